// ============================================================================
// core_reset.sv : core reset synchronizer, stretcher and partition copies
// ============================================================================

module core_reset #(
  parameter int STRETCH_CYCLES = 8,
  parameter int DRAIN_CYCLES   = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       async_rst_n,
  output logic       port_enable,
  output logic       table_clear,
  output logic       core_rst_n,
  output logic [3:0] partition_rst_n
);

  localparam int DELAY_STAGES = 2 + DRAIN_CYCLES;

  logic [DELAY_STAGES-1:0] reset_delay;
  logic                    apb_async_rst_n;
  logic [1:0]              apb_reset_delay;
  logic [3:0]              stretch_count;
  logic                    stretch_done;

  // synchronizer
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (async_rst_n)
  );

  // Two plain flops put both edges of every core reset on a clock edge, so
  // a late rst_n can never reset half of an SRAM write. The stream ports stop
  // at the first of them. A beat that the ports take at that edge met a low
  // ready or valid, so stream_in and stream_out void it in the next cycle.
  // The core reset then waits DRAIN_CYCLES more, so that a table beat issued
  // before the ports stopped reaches its table before the path behind it is
  // reset. The ports stay stopped until the whole chain is clear, so that a
  // short pulse cannot reopen them before the core reset has begun.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[DELAY_STAGES-2:0], async_rst_n};
  end

  assign port_enable = &reset_delay;

  // APB reset on clk
  reset_sync u_apb_reset_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_async_rst_n)
  );

  always_ff @(posedge clk) begin
    apb_reset_delay <= {apb_reset_delay[0], apb_async_rst_n};
  end

  // Table beats held at the input survive a core reset. Only both resets
  // together, as at power-up, clear them, since the input registers hold
  // any value until then.
  always_ff @(posedge clk) begin
    table_clear <= !reset_delay[1] && !apb_reset_delay[1];
  end

  // stretcher
  assign stretch_done = stretch_count == 4'(STRETCH_CYCLES);

  always_ff @(posedge clk) begin
    if (!reset_delay[DELAY_STAGES-1]) begin
      stretch_count <= '0;
      core_rst_n    <= 1'b0;
    end else begin
      if (!stretch_done) begin
        stretch_count <= stretch_count + 4'd1;
      end
      core_rst_n <= stretch_done;
    end
  end

  // partition copies, one flop next to each partition
  for (genvar p = 0; p < 4; p++) begin : gen_partition_reset
    (* keep *)
    always_ff @(posedge clk) begin
      partition_rst_n[p] <= core_rst_n;
    end
  end

endmodule
