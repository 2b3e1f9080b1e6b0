// ============================================================================
// stream_in.sv : feature stream input buffer and beat decode
// ============================================================================

module stream_in
  import gbdt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_rst_n,
  input  logic         port_enable,
  input  logic         table_clear,
  input  logic         test_mode,
  input  logic         config_valid,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tdest,
  input  logic         s_axis_tlast,

  input  logic         cluster_idle,
  input  logic         vector_taken,
  output logic         table_waiting,
  output logic         document_beat_seen,
  output logic         input_idle,

  output logic         issue_valid,
  output logic         issue_table,
  output logic [2:0]   issue_beat,
  output logic         issue_commit,
  output logic [31:0]  issue_user,
  output logic [255:0] issue_data,

  output logic         document_accepted,
  output logic         document_malformed,
  output logic         table_dropped
);

  // documents between here and the broadcast: one assembling, one waiting
  localparam logic [1:0] DOCUMENT_SLOTS = 2'd2;

  logic         ready;
  logic         accept;
  logic         pop;
  logic         running;
  logic         keep_main;
  logic         keep_skid;
  logic         accepted;
  logic         drop_newest;
  logic         document_beat_taken;

  logic         main_valid;
  logic         main_load;
  logic         main_clk;
  logic [255:0] main_data;
  logic [31:0]  main_user;
  logic         main_dest;
  logic         main_last;

  logic         skid_valid;
  logic         skid_next;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic [31:0]  skid_user;
  logic         skid_dest;
  logic         skid_last;

  logic [2:0]   beat;
  logic         discard;
  logic [1:0]   pending;

  logic [3:0]   table_code;
  logic         table_known;
  logic         in_document;
  logic         last_beat;
  logic         drained;
  logic         slot_free;

  logic         open_document;
  logic         abort_document;
  logic         short_document;
  logic         long_document;
  logic         drop_table;
  logic         end_discard;

  // ==========================================================================
  // Input register with skid
  // ==========================================================================

  assign running       = rst_n & port_enable;
  assign accept        = s_axis_tvalid & ready & port_enable;
  assign s_axis_tready = ready & async_rst_n;
  assign drop_newest   = accepted & !port_enable;
  assign keep_main     = main_valid & main_dest & !(drop_newest & !skid_valid);
  assign keep_skid     = skid_valid & skid_dest & !drop_newest;
  assign main_load     = running ? (!main_valid | pop) : !keep_main;
  assign skid_next     = main_load ? 1'b0 : (skid_valid | accept);

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_valid),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
    skid_dest <= s_axis_tdest;
    skid_last <= s_axis_tlast;
  end

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : s_axis_tdata;
    main_user <= skid_valid ? skid_user : s_axis_tuser;
    main_dest <= skid_valid ? skid_dest : s_axis_tdest;
    main_last <= skid_valid ? skid_last : s_axis_tlast;
  end

  // A core reset drops the document beats held here and keeps the table
  // beats, in their order, since their handshakes have completed. The beat
  // taken at the edge at which the reset chain first samples rst_n low met
  // s_axis_tready low, so it is the newest entry and is dropped as well.
  always_ff @(posedge clk) begin
    if (table_clear) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
      accepted   <= 1'b0;
    end else if (!running) begin
      main_valid <= keep_main | keep_skid;
      skid_valid <= keep_main & keep_skid;
      ready      <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      main_valid <= main_load ? (skid_valid | accept) : 1'b1;
      skid_valid <= skid_next;
      ready      <= config_valid & !skid_next;
      accepted   <= accept;
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  assign table_code  = main_user[31:28];
  assign table_known = table_code <= TABLE_LEAF;
  assign in_document = beat != 3'd0;
  assign last_beat   = beat == 3'd7;
  assign drained     = pending == 2'd0 && cluster_idle;
  assign slot_free   = pending < DOCUMENT_SLOTS;

  always_comb begin
    pop            = 1'b0;
    issue_valid    = 1'b0;
    open_document  = 1'b0;
    abort_document = 1'b0;
    short_document = 1'b0;
    long_document  = 1'b0;
    drop_table     = 1'b0;
    end_discard    = 1'b0;

    if (main_valid && running) begin
      if (main_dest) begin
        // table beat: first end an open document, then wait for the drain
        if (in_document) begin
          abort_document = 1'b1;
        end else if (!table_known) begin
          pop         = 1'b1;
          drop_table  = 1'b1;
          end_discard = 1'b1;
        end else if (drained) begin
          pop         = 1'b1;
          issue_valid = 1'b1;
          end_discard = 1'b1;
        end
      end else if (discard) begin
        pop         = 1'b1;
        end_discard = main_last;
      end else if (!in_document) begin
        if (main_last) begin
          pop            = 1'b1;
          short_document = 1'b1;
        end else if (slot_free) begin
          pop           = 1'b1;
          issue_valid   = 1'b1;
          open_document = 1'b1;
        end
      end else begin
        pop = 1'b1;
        if (main_last && !last_beat) begin
          abort_document = 1'b1;
        end else if (!main_last && last_beat) begin
          abort_document = 1'b1;
          long_document  = 1'b1;
        end else begin
          issue_valid = 1'b1;
        end
      end
    end
  end

  assign issue_table  = main_dest;
  assign issue_beat   = beat;
  assign issue_commit = last_beat;
  assign issue_user   = main_user;
  assign issue_data   = main_data;

  assign table_waiting = main_valid & main_dest & table_known & !in_document;

  // ==========================================================================
  // Document state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat    <= 3'd0;
      discard <= 1'b0;
      pending <= 2'd0;
    end else begin
      if (abort_document) begin
        beat <= 3'd0;
      end else if (issue_valid && !main_dest) begin
        beat <= beat + 3'd1;
      end

      if (long_document) begin
        discard <= 1'b1;
      end else if (end_discard) begin
        discard <= 1'b0;
      end

      pending <= pending + {1'b0, open_document} - {1'b0, abort_document} - {1'b0, vector_taken};
    end
  end

  // ==========================================================================
  // Events for the counters and the idle timeout
  // ==========================================================================

  assign document_beat_seen = document_beat_taken & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      document_beat_taken <= 1'b0;
      input_idle          <= 1'b0;
      document_accepted   <= 1'b0;
      document_malformed  <= 1'b0;
      table_dropped       <= 1'b0;
    end else begin
      document_beat_taken <= accept & !s_axis_tdest;
      input_idle          <= ready & port_enable & !s_axis_tvalid;
      document_accepted   <= issue_valid & !main_dest & last_beat;
      document_malformed  <= abort_document | short_document;
      table_dropped       <= drop_table;
    end
  end

endmodule
