// ============================================================================
// gbdt_cluster.sv : top level of the scoring cluster
// ============================================================================

module gbdt_cluster
  import gbdt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tdest,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // resets
  logic              async_rst_n;
  logic              port_enable;
  logic              table_clear;
  logic              core_rst_n;
  logic [3:0]        partition_rst_n;

  // configuration
  logic              config_valid;
  logic [15:0]       idle_timeout;

  // stream_in to binarizer
  logic              cluster_idle;
  logic              vector_taken;
  logic              table_waiting;
  logic              document_beat_seen;
  logic              input_idle;
  logic              issue_valid;
  logic              issue_table;
  logic [2:0]        issue_beat;
  logic              issue_commit;
  logic [31:0]       issue_user;
  logic [255:0]      issue_data;

  // binarizer to doc_assembler
  logic              bits_valid;
  logic [2:0]        bits_beat;
  logic              bits_commit;
  logic [31:0]       bits_id;
  logic [31:0]       bits;
  logic              table_valid;
  logic [3:0]        table_code;
  logic [10:0]       table_address;
  logic [255:0]      table_data;

  // doc_assembler to broadcast
  logic              out_valid;
  logic              out_table;
  logic [1:0]        out_kind;
  logic [1:0]        out_partition;
  logic [8:0]        out_address;
  logic [255:0]      out_data;
  logic              out_take;

  // ID FIFO
  logic              id_push;
  logic [31:0]       id_value;
  logic              id_pop;
  logic [31:0]       id_popped;

  // partition ports
  logic [3:0]        bcast_valid;
  logic [3:0][1:0]   bcast_kind;
  logic [3:0][1:0]   bcast_slot;
  logic [3:0]        bcast_close;
  logic [3:0][8:0]   bcast_addr;
  logic [3:0][255:0] bcast_data;
  logic [3:0]        result_valid;
  // lanes return in order, so the lane number is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]   result_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        result_last;
  logic [3:0][31:0]  result_score;
  logic [3:0]        result_credit;
  logic [3:0]        status_busy;

  // score path
  logic [3:0]        batch_returned;
  logic [3:0]        partition_busy;
  logic              push;
  logic [63:0]       push_data;
  logic              output_taken;

  // counters
  logic              document_accepted;
  logic              document_malformed;
  logic              table_dropped;
  logic [8:0][31:0]  counter;

  // APB to cdc
  logic              apb_reset_n;
  logic              request;
  logic              request_write;
  logic [3:0]        request_index;
  logic [15:0]       request_data;
  logic [15:0]       committed_timeout;
  logic              done;
  logic              error;
  logic [31:0]       read_data;
  logic              core_status;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  core_reset u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .async_rst_n     (async_rst_n),
    .port_enable     (port_enable),
    .table_clear     (table_clear),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n)
  );

  // ==========================================================================
  // Feature stream to partitions
  // ==========================================================================

  stream_in u_stream_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .async_rst_n        (async_rst_n),
    .port_enable        (port_enable),
    .table_clear        (table_clear),
    .test_mode          (test_mode),
    .config_valid       (config_valid),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tlast       (s_axis_tlast),
    .cluster_idle       (cluster_idle),
    .vector_taken       (vector_taken),
    .table_waiting      (table_waiting),
    .document_beat_seen (document_beat_seen),
    .input_idle         (input_idle),
    .issue_valid        (issue_valid),
    .issue_table        (issue_table),
    .issue_beat         (issue_beat),
    .issue_commit       (issue_commit),
    .issue_user         (issue_user),
    .issue_data         (issue_data),
    .document_accepted  (document_accepted),
    .document_malformed (document_malformed),
    .table_dropped      (table_dropped)
  );

  binarizer u_binarizer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .issue_valid   (issue_valid),
    .issue_table   (issue_table),
    .issue_beat    (issue_beat),
    .issue_commit  (issue_commit),
    .issue_user    (issue_user),
    .issue_data    (issue_data),
    .bits_valid    (bits_valid),
    .bits_beat     (bits_beat),
    .bits_commit   (bits_commit),
    .bits_id       (bits_id),
    .bits          (bits),
    .table_valid   (table_valid),
    .table_code    (table_code),
    .table_address (table_address),
    .table_data    (table_data)
  );

  doc_assembler u_doc_assembler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bits_valid    (bits_valid),
    .bits_beat     (bits_beat),
    .bits_commit   (bits_commit),
    .bits_id       (bits_id),
    .bits          (bits),
    .table_valid   (table_valid),
    .table_code    (table_code),
    .table_address (table_address),
    .table_data    (table_data),
    .out_valid     (out_valid),
    .out_table     (out_table),
    .out_kind      (out_kind),
    .out_partition (out_partition),
    .out_address   (out_address),
    .out_data      (out_data),
    .out_take      (out_take),
    .id_push       (id_push),
    .id_value      (id_value)
  );

  broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .partition_rst_n    (partition_rst_n),
    .test_mode          (test_mode),
    .out_valid          (out_valid),
    .out_table          (out_table),
    .out_kind           (out_kind),
    .out_partition      (out_partition),
    .out_address        (out_address),
    .out_data           (out_data),
    .out_take           (out_take),
    .table_waiting      (table_waiting),
    .document_beat_seen (document_beat_seen),
    .input_idle         (input_idle),
    .idle_timeout       (idle_timeout),
    .batch_returned     (batch_returned),
    .vector_taken       (vector_taken),
    .cluster_idle       (cluster_idle),
    .bcast_valid        (bcast_valid),
    .bcast_kind         (bcast_kind),
    .bcast_slot         (bcast_slot),
    .bcast_close        (bcast_close),
    .bcast_addr         (bcast_addr),
    .bcast_data         (bcast_data)
  );

  id_fifo u_id_fifo (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .push    (id_push),
    .push_id (id_value),
    .pop     (id_pop),
    .pop_id  (id_popped)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  gbdt_partition u_partition0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .bcast_valid   (bcast_valid[0]),
    .bcast_kind    (bcast_kind[0]),
    .bcast_slot    (bcast_slot[0]),
    .bcast_close   (bcast_close[0]),
    .bcast_addr    (bcast_addr[0]),
    .bcast_data    (bcast_data[0]),
    .result_valid  (result_valid[0]),
    .result_lane   (result_lane[0]),
    .result_last   (result_last[0]),
    .result_score  (result_score[0]),
    .result_credit (result_credit[0]),
    .status_busy   (status_busy[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  gbdt_partition u_partition1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .bcast_valid   (bcast_valid[1]),
    .bcast_kind    (bcast_kind[1]),
    .bcast_slot    (bcast_slot[1]),
    .bcast_close   (bcast_close[1]),
    .bcast_addr    (bcast_addr[1]),
    .bcast_data    (bcast_data[1]),
    .result_valid  (result_valid[1]),
    .result_lane   (result_lane[1]),
    .result_last   (result_last[1]),
    .result_score  (result_score[1]),
    .result_credit (result_credit[1]),
    .status_busy   (status_busy[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  gbdt_partition u_partition2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .bcast_valid   (bcast_valid[2]),
    .bcast_kind    (bcast_kind[2]),
    .bcast_slot    (bcast_slot[2]),
    .bcast_close   (bcast_close[2]),
    .bcast_addr    (bcast_addr[2]),
    .bcast_data    (bcast_data[2]),
    .result_valid  (result_valid[2]),
    .result_lane   (result_lane[2]),
    .result_last   (result_last[2]),
    .result_score  (result_score[2]),
    .result_credit (result_credit[2]),
    .status_busy   (status_busy[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  gbdt_partition u_partition3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .bcast_valid   (bcast_valid[3]),
    .bcast_kind    (bcast_kind[3]),
    .bcast_slot    (bcast_slot[3]),
    .bcast_close   (bcast_close[3]),
    .bcast_addr    (bcast_addr[3]),
    .bcast_data    (bcast_data[3]),
    .result_valid  (result_valid[3]),
    .result_lane   (result_lane[3]),
    .result_last   (result_last[3]),
    .result_score  (result_score[3]),
    .result_credit (result_credit[3]),
    .status_busy   (status_busy[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[35:32] = 4'b0000;

  // ==========================================================================
  // Scores to the output stream
  // ==========================================================================

  score_merge u_score_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .test_mode       (test_mode),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_score    (result_score),
    .status_busy     (status_busy),
    .result_credit   (result_credit),
    .batch_returned  (batch_returned),
    .partition_busy  (partition_busy),
    .id_pop          (id_pop),
    .id_value        (id_popped),
    .push            (push),
    .push_data       (push_data),
    .output_taken    (output_taken)
  );

  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .async_rst_n   (async_rst_n),
    .port_enable   (port_enable),
    .test_mode     (test_mode),
    .push          (push),
    .push_data     (push_data),
    .output_taken  (output_taken),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  core_counters u_core_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .document_accepted  (document_accepted),
    .document_scored    (output_taken),
    .document_malformed (document_malformed),
    .table_dropped      (table_dropped),
    .partition_busy     (partition_busy),
    .counter            (counter)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_reset_n   (apb_reset_n),
    .request       (request),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .idle_timeout  (committed_timeout),
    .done          (done),
    .error         (error),
    .read_data     (read_data),
    .core_status   (core_status)
  );

  cdc u_cdc (
    .pclk          (pclk),
    .apb_reset_n   (apb_reset_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .request       (request),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .load_value    (committed_timeout),
    .done          (done),
    .error         (error),
    .read_data     (read_data),
    .core_status   (core_status),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .table_clear   (table_clear),
    .counter       (counter),
    .config_valid  (config_valid),
    .idle_timeout  (idle_timeout)
  );

endmodule
