// ============================================================================
// stream_out.sv : score stream output register with skid
// ============================================================================

module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        async_rst_n,
  input  logic        port_enable,
  input  logic        test_mode,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        output_taken,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  logic        out_valid;
  logic        out_load;
  logic        out_clk;
  logic        transfer;
  logic        transferred;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [63:0] skid_data;

  // score_merge holds a credit for each entry, so a push never finds both full
  assign transfer  = out_valid & m_axis_tready & port_enable;
  assign out_load  = !out_valid | transfer;
  assign skid_load = push & (out_load ? skid_valid : 1'b1);

  assign m_axis_tvalid = out_valid & async_rst_n;
  assign m_axis_tlast  = 1'b1;

  // A score taken at the edge at which the reset chain first samples rst_n
  // low met m_axis_tvalid low, so it is not reported as taken.
  assign output_taken = transferred & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      transferred  <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid  <= skid_valid | push;
        skid_valid <= skid_valid & push;
      end else begin
        skid_valid <= skid_valid | push;
      end
      transferred  <= transfer;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : push_data;
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
