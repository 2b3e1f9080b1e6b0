// ============================================================================
// apb_regs.sv : APB4 register block on pclk
// ============================================================================

module apb_regs
  import gbdt_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        apb_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [15:0] request_data,
  output logic [15:0] idle_timeout,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] read_data,
  input  logic        core_status
);

  localparam logic [31:0] BLOCK_ID           = 32'h4742_4454;
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'h0040;

  // word addresses
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_IDLE_TIMEOUT = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_DOCS_IN      = 10'h004;
  localparam logic [9:0] WORD_BUSY3        = 10'h00C;

  logic        preset_n;
  logic [1:0]  preset_delay;
  logic        ready;
  logic        access;
  logic        aligned;
  logic [9:0]  word;
  logic        is_id;
  logic        is_idle_timeout;
  logic        is_status;
  logic        is_counter;
  logic        local_read;
  logic [31:0] local_data;
  logic [15:0] written_timeout;
  logic [31:0] status;

  // synchronizer
  reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_n)
  );

  // Every register takes the APB reset from two plain flops, for the same
  // reason as the core reset on clk. apb_pready alone falls at once.
  always_ff @(posedge pclk) begin
    preset_delay <= {preset_delay[0], preset_n};
  end

  assign apb_reset_n = preset_delay[1];
  assign apb_pready  = ready & preset_n;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign access          = apb_psel & apb_penable & !ready & !request;
  assign aligned         = apb_paddr[1:0] == 2'b00;
  assign word            = apb_paddr[11:2];
  assign is_id           = aligned && word == WORD_ID;
  assign is_idle_timeout = aligned && word == WORD_IDLE_TIMEOUT;
  assign is_status       = aligned && word == WORD_STATUS;
  assign is_counter      = aligned && word >= WORD_DOCS_IN && word <= WORD_BUSY3;

  assign status = {24'd0, 4'(LANES), 3'd0, !core_status};

  always_comb begin
    local_read = !apb_pwrite;
    local_data = 32'd0;
    if (is_id) begin
      local_data = BLOCK_ID;
    end else if (is_idle_timeout) begin
      local_data = {16'd0, idle_timeout};
    end else if (is_status) begin
      local_data = status;
    end else begin
      local_read = 1'b0;
    end
  end

  assign written_timeout[15:8] = apb_pstrb[1] ? apb_pwdata[15:8] : idle_timeout[15:8];
  assign written_timeout[7:0]  = apb_pstrb[0] ? apb_pwdata[7:0]  : idle_timeout[7:0];

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // A write of IDLE_TIMEOUT and a counter read wait for the core, every other
  // access completes after one wait state.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      ready         <= 1'b0;
      apb_pslverr   <= 1'b0;
      apb_prdata    <= 32'd0;
      request       <= 1'b0;
      request_write <= 1'b0;
      request_index <= 4'd0;
      request_data  <= 16'd0;
      idle_timeout  <= IDLE_TIMEOUT_RESET;
    end else begin
      ready <= 1'b0;

      if (access) begin
        if (apb_pwrite && is_idle_timeout) begin
          request       <= 1'b1;
          request_write <= 1'b1;
          request_data  <= written_timeout;
        end else if (!apb_pwrite && is_counter) begin
          request       <= 1'b1;
          request_write <= 1'b0;
          request_index <= 4'(word - WORD_DOCS_IN);
        end else begin
          ready       <= 1'b1;
          apb_pslverr <= !local_read;
          apb_prdata  <= local_read ? local_data : 32'd0;
        end
      end

      if (request && done) begin
        request     <= 1'b0;
        ready       <= 1'b1;
        apb_pslverr <= error;
        apb_prdata  <= request_write ? 32'd0 : read_data;
        if (request_write && !error) begin
          idle_timeout <= request_data;
        end
      end
    end
  end

endmodule
