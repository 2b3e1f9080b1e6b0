// ============================================================================
// broadcast.sv : batch control and partition port registers
// ============================================================================

module broadcast
  import gbdt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        partition_rst_n,
  input  logic              test_mode,

  input  logic              out_valid,
  input  logic              out_table,
  input  logic [1:0]        out_kind,
  input  logic [1:0]        out_partition,
  input  logic [8:0]        out_address,
  input  logic [255:0]      out_data,
  output logic              out_take,

  input  logic              table_waiting,
  input  logic              document_beat_seen,
  input  logic              input_idle,
  input  logic [15:0]       idle_timeout,
  input  logic [3:0]        batch_returned,
  output logic              vector_taken,
  output logic              cluster_idle,

  output logic [3:0]        bcast_valid,
  output logic [3:0][1:0]   bcast_kind,
  output logic [3:0][1:0]   bcast_slot,
  output logic [3:0]        bcast_close,
  output logic [3:0][8:0]   bcast_addr,
  output logic [3:0][255:0] bcast_data
);

  // batches per partition that have not returned their last partial score
  localparam logic [1:0] BATCHES_IN_FLIGHT = 2'd2;

  logic                 batch_open;
  logic [LANE_BITS-1:0] slot;
  logic [1:0]           outstanding [4];
  logic [1:0]           outstanding_next [4];
  logic [15:0]          idle_count;
  logic [15:0]          idle_elapsed;

  logic                 room;
  logic                 send_vector;
  logic                 send_table;
  logic                 idle_close;
  logic                 close;
  logic                 open_batch;
  logic                 batch_open_next;
  logic                 all_returned;
  logic [3:0]           target;
  logic [3:0]           copy_clk;

  // ==========================================================================
  // Batch control
  // ==========================================================================

  always_comb begin
    room = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (outstanding[p] >= BATCHES_IN_FLIGHT) begin
        room = 1'b0;
      end
    end
  end

  assign send_vector = out_valid & !out_table & (batch_open | room);
  assign send_table  = out_valid & out_table;
  assign out_take    = send_vector | send_table;
  assign open_batch  = send_vector & !batch_open;

  // An idle cycle is one in which the input is ready and no beat is offered.
  // Cycles in which the cluster holds s_axis_tready low do not count, so a
  // batch that opens while the input is stalled waits for the next document.
  // Idle cycles count from the last document beat or the opening of the
  // batch, whichever is later, and a timeout of 0 closes at the first.
  assign idle_elapsed = batch_open ? idle_count : 16'd0;
  assign idle_close   = input_idle && idle_elapsed >= idle_timeout;

  always_comb begin
    close = 1'b0;
    if (send_vector) begin
      close = slot == LANE_BITS'(LANES - 1) || idle_close || table_waiting;
    end else if (batch_open) begin
      close = idle_close || table_waiting;
    end
  end

  assign batch_open_next = send_vector ? !close : batch_open & !close;

  always_comb begin
    all_returned = !batch_open_next;
    for (int p = 0; p < 4; p++) begin
      outstanding_next[p] = outstanding[p] + {1'b0, open_batch} - {1'b0, batch_returned[p]};
      if (outstanding_next[p] != 2'd0) begin
        all_returned = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open   <= 1'b0;
      slot         <= '0;
      idle_count   <= 16'd0;
      vector_taken <= 1'b0;
      cluster_idle <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        outstanding[p] <= 2'd0;
      end
    end else begin
      batch_open <= batch_open_next;
      if (close) begin
        slot <= '0;
      end else if (send_vector) begin
        slot <= slot + 1'b1;
      end

      if (document_beat_seen || open_batch) begin
        idle_count <= 16'd0;
      end else if (input_idle && idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end

      vector_taken <= send_vector;
      cluster_idle <= all_returned;
      for (int p = 0; p < 4; p++) begin
        outstanding[p] <= outstanding_next[p];
      end
    end
  end

  // ==========================================================================
  // Port registers, one copy next to each partition
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : gen_copy
    assign target[p] = send_vector | (send_table && out_partition == 2'(p));

    (* keep *)
    always_ff @(posedge clk) begin
      if (!partition_rst_n[p]) begin
        bcast_valid[p] <= 1'b0;
        bcast_close[p] <= 1'b0;
      end else begin
        bcast_valid[p] <= target[p];
        bcast_close[p] <= close;
      end
    end

    clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (target[p]),
      .test_mode (test_mode),
      .gated_clk (copy_clk[p])
    );

    logic [1:0]   copy_kind;
    logic [1:0]   copy_slot;
    logic [8:0]   copy_addr;
    logic [255:0] copy_data;

    always_ff @(posedge copy_clk[p]) begin
      copy_kind <= out_kind;
      copy_slot <= slot;
      copy_addr <= out_address;
      copy_data <= out_data;
    end

    assign bcast_kind[p] = copy_kind;
    assign bcast_slot[p] = copy_slot;
    assign bcast_addr[p] = copy_addr;
    assign bcast_data[p] = copy_data;
  end

endmodule
