// ============================================================================
// reset_window_tb.sv : APB accesses against resets near pclk edges
// ============================================================================

`timescale 1ns/1ps

module reset_window_tb;

  localparam real         CLK_HALF      = 0.4685;
  localparam real         CLK_PERIOD    = 2 * CLK_HALF;
  localparam real         PCLK_PERIOD   = 10.0;
  localparam real         DRIVE_DELAY   = 1.0;
  localparam real         RESET_HOLD    = 25.3;
  localparam int          ACCESS_LIMIT  = 60;
  localparam int          READY_POLLS   = 40;
  localparam int          SETTLE_CYCLES = 60;
  localparam int          GAP_CYCLES    = 4;
  localparam int          REPORT_LIMIT  = 40;
  localparam int          ANSWER_EDGES  = 3;
  localparam int          TAKE_EDGES    = 2;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0040;

  localparam logic [11:0] ADDRESS_IDLE_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_DOCS_IN      = 12'h010;
  localparam logic [11:0] ADDRESS_BUSY0        = 12'h024;

  localparam int COMPLETED = 0;
  localparam int ABANDONED = 1;
  localparam int HUNG      = 2;

  logic             clk         = 1'b0;
  logic             rst_n       = 1'b0;
  logic             pclk        = 1'b0;
  logic             presetn     = 1'b0;
  logic             apb_psel    = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite  = 1'b0;
  logic [11:0]      apb_paddr   = '0;
  logic [31:0]      apb_pwdata  = '0;
  logic [3:0]       apb_pstrb   = '0;
  wire  [31:0]      apb_prdata;
  wire              apb_pready;
  wire              apb_pslverr;
  logic [8:0][31:0] counter;
  wire              config_valid;
  wire  [15:0]      idle_timeout;
  wire              core_rst_n;

  gbdt_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (32'd0),
    .s_axis_tdest  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .counter       (counter),
    .config_valid  (config_valid),
    .idle_timeout  (idle_timeout),
    .core_rst_n    (core_rst_n)
  );

  // The short reset sweep sets clk_resume before each trial to move the
  // clock's edges against pclk. The clock then stays low for up to two
  // periods, while the core is idle.
  realtime clk_resume = 0.0;

  always begin
    #(CLK_HALF) clk = 1'b1;
    #(CLK_HALF) clk = 1'b0;
    if (clk_resume > $realtime) begin
      #(clk_resume - $realtime);
    end
  end

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // clock and core reset edges
  realtime clk_rise     = 0.0;
  realtime clk_period   = CLK_PERIOD;
  realtime core_release = 0.0;

  always @(posedge clk) begin
    clk_period = $realtime - clk_rise;
    clk_rise   = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_release = clk_rise;
  end

  // Every counter holds its own constant, so a read that returns another
  // register's value is seen.
  for (genvar c = 0; c < 9; c++) begin : gen_counter
    assign counter[c] = 32'h9E37_79B9 * (c + 1);
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  string reset_name;
  string access_name;
  string master_name;
  int    first_edge;
  int    last_edge;
  int    from_ps;
  int    to_ps;
  int    step_ps;
  int    seed;
  bit    core_case;
  bit    short_case;
  bit    write_case;
  bit    master_at_once;

  // ==========================================================================
  // Results
  // ==========================================================================

  int trials      = 0;
  int completions = 0;
  int normal      = 0;
  int refused     = 0;
  int abandoned   = 0;
  int faults      = 0;

  // second answer against the pclk edge that takes the first, ps
  int placed          = 0;
  int answer_lowest   = 0;
  int answer_highest  = 0;
  int answer_previous = 0;
  int answer_gap      = 0;

  task automatic fault(input string text);
    if (faults < REPORT_LIMIT) begin
      $display("RESET_WINDOW FAULT %s", text);
    end
    faults++;
  endtask

  // ==========================================================================
  // Core copy
  // ==========================================================================

  // The copy is sampled on clk, where its bits are settled. It may hold the
  // reset value, the value committed when the trial began, or the value the
  // trial writes, and nothing else.
  logic        watching   = 1'b0;
  int          reported   = -1;
  logic [15:0] allowed[3] = '{TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET};
  string       trial_name = "power-up";

  always @(posedge clk) begin
    if (watching && reported != trials && idle_timeout !== allowed[0] && idle_timeout !== allowed[1]
        && idle_timeout !== allowed[2]) begin
      fault($sformatf("%s: core copy took %h, only %h, %h or %h were written",
                      trial_name, idle_timeout, allowed[0], allowed[1], allowed[2]));
      reported = trials;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  realtime completed_at = 0.0;

  // One transfer, starting at the pclk edge the task is called on. The
  // master is reset by presetn, so an assertion abandons the transfer. A
  // master with an asynchronous reset drops its outputs at once, others at
  // the next edge.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [15:0] data,
                          output int outcome, output logic error, output logic [31:0] value);
    #(DRIVE_DELAY);
    outcome = HUNG;
    error   = 1'bx;
    value   = 'x;
    if (!presetn) begin
      outcome = ABANDONED;
      return;
    end
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = {16'h5A5A, data};
    apb_pstrb  = write ? 4'hf : 4'h0;
    @(posedge pclk);
    if (presetn && apb_psel) begin
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
    end else begin
      outcome = ABANDONED;
    end
    for (int cycle = 0; cycle < ACCESS_LIMIT && outcome == HUNG; cycle++) begin
      @(posedge pclk);
      if (!presetn || !apb_psel) begin
        outcome = ABANDONED;
        break;
      end
      if (apb_pready === 1'b1) begin
        outcome      = COMPLETED;
        error        = apb_pslverr;
        value        = apb_prdata;
        completed_at = $realtime;
        break;
      end
    end
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The next clk edges are moved so that one rises at the given time.
  task automatic align_clock(input realtime rise);
    int cycles;
    cycles     = int'($floor((rise - $realtime - clk_period * 1.5) / clk_period));
    clk_resume = rise - clk_period / 2 - cycles * clk_period;
  endtask

  task automatic reset_pulse(input realtime fall);
    #(fall - $realtime);
    if (core_case) begin
      rst_n = 1'b0;
    end else begin
      presetn = 1'b0;
      if (master_at_once) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        apb_pstrb   = '0;
      end
    end
    #(short_case ? CLK_PERIOD : RESET_HOLD);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // An access that needs no core must complete normally.
  task automatic local_read(input logic [11:0] address, output logic [31:0] value, output bit good);
    int          outcome;
    logic        error;
    transfer(1'b0, address, 16'd0, outcome, error, value);
    good = outcome == COMPLETED && error === 1'b0;
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  logic [15:0] committed = TIMEOUT_RESET;

  // A core that stays in reset after a trial ends the sweep, since every
  // later trial would only wait out the same hang.
  bit          stuck     = 1'b0;

  task automatic trial(input int edge_number, input int offset_ps);
    int          outcome;
    logic        error;
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] written;
    bit          good;
    realtime     start;
    realtime     fall;
    int          answer_ps;
    int          distance;
    int          polls;
    int          waited;

    trial_name = $sformatf("%s reset, %s, edge %0d, offset %0d ps", reset_name, access_name,
                           edge_number, offset_ps);
    if (!core_case) begin
      trial_name = $sformatf("%s reset, %s, master %s, edge %0d, offset %0d ps", reset_name, access_name,
                             master_name, edge_number, offset_ps);
    end
    trials++;

    // previous read leaves another register's value in the crossing
    @(posedge pclk);
    transfer(1'b0, ADDRESS_BUSY0, 16'd0, outcome, error, value);
    if (outcome != COMPLETED || error !== 1'b0 || value !== counter[5]) begin
      fault($sformatf("%s: BUSY0 read before the trial gave outcome %0d, pslverr %b, prdata %h",
                      trial_name, outcome, error, value));
    end
    repeat (GAP_CYCLES) @(posedge pclk);

    // After an APB reset the cdc holds the reset value, so the APB sweeps
    // write its complement. A word the cdc loads in part then differs
    // from both values.
    if (core_case) begin
      do begin
        written = 16'($urandom);
      end while (written == committed || written == TIMEOUT_RESET);
    end else begin
      written = ~TIMEOUT_RESET;
    end
    allowed[1] = committed;
    allowed[2] = write_case ? written : committed;

    start = $realtime;
    fall  = start + edge_number * PCLK_PERIOD + offset_ps / 1000.0;
    // The short reset falls half a clk period before a clk edge, so that
    // every core edge of the trial moves with the offset.
    if (short_case) begin
      align_clock(fall + clk_period / 2);
    end
    fork
      reset_pulse(fall);
      if (write_case) begin
        transfer(1'b1, ADDRESS_IDLE_TIMEOUT, written, outcome, error, value);
      end else begin
        transfer(1'b0, ADDRESS_DOCS_IN, 16'd0, outcome, error, value);
      end
    join

    // A core that answered again would do so ANSWER_EDGES clk edges after
    // core_rst_n rose (two synchronizer flops, then the answer). The cdc
    // takes an answer TAKE_EDGES pclk edges before apb_pready is seen.
    if (short_case && outcome == COMPLETED && core_release > fall) begin
      answer_ps = int'((core_release + ANSWER_EDGES * clk_period
                        - (completed_at - TAKE_EDGES * PCLK_PERIOD)) * 1000.0);
      distance = answer_ps > answer_previous ? answer_ps - answer_previous : answer_previous - answer_ps;
      if (placed == 0) begin
        answer_lowest  = answer_ps;
        answer_highest = answer_ps;
      end else begin
        answer_lowest  = answer_ps < answer_lowest ? answer_ps : answer_lowest;
        answer_highest = answer_ps > answer_highest ? answer_ps : answer_highest;
        answer_gap     = distance > answer_gap ? distance : answer_gap;
      end
      answer_previous = answer_ps;
      placed++;
    end

    // outcome of the transfer
    expected = write_case ? 32'd0 : counter[0];
    if (outcome == HUNG) begin
      fault($sformatf("%s: no completion in %0d pclk cycles", trial_name, ACCESS_LIMIT));
    end else if (outcome == ABANDONED) begin
      abandoned++;
      if (core_case) begin
        fault($sformatf("%s: transfer abandoned without an APB reset", trial_name));
      end
    end else begin
      completions++;
      if (error === 1'b0 && value === expected) begin
        normal++;
        if (write_case) begin
          committed = written;
        end
      end else if (error === 1'b1 && value === 32'd0) begin
        refused++;
      end else begin
        fault($sformatf("%s: completed with pslverr %b and prdata %h, expected %h with pslverr 0 or 0 with pslverr 1",
                        trial_name, error, value, expected));
      end
    end
    if (!core_case) begin
      committed = TIMEOUT_RESET;
    end

    // both resets released and the core configured again
    polls = 0;
    do begin
      @(posedge pclk);
      local_read(ADDRESS_STATUS, value, good);
      polls++;
      if (!good) begin
        fault($sformatf("%s: STATUS read failed after the reset", trial_name));
      end
    end while (value[0] !== 1'b0 && polls < READY_POLLS);
    if (value[0] !== 1'b0) begin
      fault($sformatf("%s: STATUS[0] still 1 after %0d reads", trial_name, polls));
      stuck = 1'b1;
    end

    waited = 0;
    while (idle_timeout !== committed && waited < SETTLE_CYCLES) begin
      @(posedge pclk);
      waited++;
    end
    @(posedge pclk);
    local_read(ADDRESS_IDLE_TIMEOUT, value, good);
    if (!good || value !== {16'd0, committed}) begin
      fault($sformatf("%s: IDLE_TIMEOUT reads %h, the transfers committed %h", trial_name, value, committed));
      committed = value[15:0];
    end
    if (idle_timeout !== committed) begin
      fault($sformatf("%s: core copy %h differs from the committed %h", trial_name, idle_timeout, committed));
    end
    allowed[0] = TIMEOUT_RESET;
    allowed[1] = committed;
    allowed[2] = committed;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          polls;
    logic [31:0] value;
    bit          good;

    if (!$value$plusargs("reset=%s", reset_name)) reset_name = "core";
    if (!$value$plusargs("access=%s", access_name)) access_name = "read";
    if (!$value$plusargs("master=%s", master_name)) master_name = "held";
    if (!$value$plusargs("first_edge=%d", first_edge)) first_edge = 2;
    if (!$value$plusargs("last_edge=%d", last_edge)) last_edge = 10;
    if (!$value$plusargs("from_ps=%d", from_ps)) from_ps = -600;
    if (!$value$plusargs("to_ps=%d", to_ps)) to_ps = 100;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 5;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    short_case = reset_name == "short";
    core_case  = reset_name == "core" || short_case;
    write_case = access_name == "write";
    master_at_once = master_name == "dropped";
    void'($urandom(seed));

    // power-up, both resets together
    repeat (20) @(posedge pclk);
    #3.1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    polls   = 0;
    do begin
      @(posedge pclk);
      local_read(ADDRESS_STATUS, value, good);
      polls++;
    end while (!(good && value[0] === 1'b0) && polls < READY_POLLS);
    if (!(good && value[0] === 1'b0)) begin
      $display("RESET_WINDOW FAULT the core never came up after power-up");
      $display("RESET_WINDOW RESULT trials 0 completions 0 normal 0 refused 0 abandoned 0 faults 1");
      $finish;
    end
    repeat (SETTLE_CYCLES) @(posedge pclk);
    watching = 1'b1;

    // Offsets run across a window around each edge. Except in the short
    // sweep, one more falls mid-cycle, where every cone sees the reset in
    // time.
    for (int edge_number = first_edge; edge_number <= last_edge && !stuck; edge_number++) begin
      if (!short_case) begin
        trial(edge_number, -int'(PCLK_PERIOD * 500));
      end
      for (int offset = from_ps; offset <= to_ps && !stuck; offset += step_ps) begin
        trial(edge_number, offset);
      end
    end
    if (stuck) begin
      fault($sformatf("sweep ended after %s, the core did not come up again", trial_name));
    end

    $display("RESET_WINDOW RESULT trials %0d completions %0d normal %0d refused %0d abandoned %0d faults %0d",
             trials, completions, normal, refused, abandoned, faults);
    $display("RESET_WINDOW SPAN placed %0d from %0d to %0d ps, gap %0d ps", placed, answer_lowest, answer_highest,
             answer_gap);
    $finish;
  end

endmodule
