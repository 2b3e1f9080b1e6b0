`timescale 1ns / 1ps

// ============================================================================
// gbdt_cluster_tb.sv : self-checking testbench of the scoring cluster
// ============================================================================

module gbdt_cluster_tb;

  import gbdt_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_IDLE_TIMEOUT  = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_DOCS_IN       = 12'h010;
  localparam logic [11:0] REG_DOCS_OUT      = 12'h014;
  localparam logic [11:0] REG_MALFORMED     = 12'h018;
  localparam logic [11:0] REG_TABLE_DROPPED = 12'h01C;
  localparam logic [11:0] REG_CYCLES        = 12'h020;
  localparam logic [11:0] REG_BUSY0         = 12'h024;

  // reset values
  localparam logic [31:0] ID_VALUE           = 32'h4742_4454;
  localparam logic [31:0] IDLE_TIMEOUT_RESET = 32'h0000_0040;

  // model and limits
  localparam int TREES              = 4 * TREES_PER_PARTITION;
  localparam int FEATURES           = 128;
  localparam int BATCH_CYCLES_LIMIT = 160;
  localparam int ONE_BANK_LIMIT     = 256;
  localparam int APB_WAIT_LIMIT     = 400;
  localparam int RESET_HOLD_CYCLES  = 8;

  // A core access completes normally only if rst_n falls within this many
  // pclk periods of its completion, and with apb_pslverr otherwise.
  localparam real CORE_RESET_SEEN_PERIODS = 4.0;

  // A partial batch must be scored IDLE_TIMEOUT cycles later than the same
  // batch closed at once (IDLE_TIMEOUT = 0), within this many cycles.
  localparam int IDLE_TOLERANCE = 40;

  typedef enum int {
    DOC_UNIFORM,
    DOC_ZERO,
    DOC_ONES,
    DOC_BORDER,
    DOC_BETWEEN
  } doc_kind_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string test_name      = "workload";
  int    seed           = 1;
  real   clk_period_ns  = 0.937;
  real   pclk_period_ns = 10.0;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  longint cycle         = 0;
  real    clk_rise_ns   = -1.0;
  real    pclk_rise_ns  = -1.0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // The bench drives on falling edges and samples in always blocks on rising
  // edges. A task resumed by a rising edge can see the design's new register
  // values in Verilator, so tasks never sample or drive on a rising edge.
  task automatic run_clk();
    real edge_ns = 0.0;
    forever begin
      edge_ns += clk_period_ns / 2.0;
      #(edge_ns - $realtime);
      if (!clk)
        clk_rise_ns = $realtime;
      clk = ~clk;
    end
  endtask

  // pclk starts at a random phase so that the two clocks drift past each other
  task automatic run_pclk();
    real edge_ns = 0.05 + real'($urandom_range(9999)) / 1000.0;
    forever begin
      #(edge_ns - $realtime);
      if (!pclk)
        pclk_rise_ns = $realtime;
      pclk = ~pclk;
      edge_ns += pclk_period_ns / 2.0;
    end
  endtask

  task automatic clear_of_clk_edge();
    if ($realtime == clk_rise_ns)
      @(negedge clk);
  endtask

  task automatic clear_of_pclk_edge();
    if ($realtime == pclk_rise_ns)
      @(negedge pclk);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tuser  = '0;
  logic         s_axis_tdest  = 1'b0;
  logic         s_axis_tlast  = 1'b0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in   = '0;
  logic [35:0]  scan_out;

  gbdt_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan_in must be ignored in functional mode
  always @(negedge clk)
    scan_in = {4'($urandom()), 32'($urandom())};

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    error_count = 0;
  string case_label  = "";

  // the case under way, if any, leads the message
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns: %s%s", $realtime, case_label == "" ? "" : {case_label, ": "}, message);
  endfunction

  function automatic void check_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic        [15:0] border_ref [2][8][FEATURES];
  logic        [7:0]  split_ref  [TREES][6];
  logic signed [15:0] leaf_ref   [TREES][64];
  int                 set_ref = 0;

  function automatic logic [255:0] binarize(input logic [2047:0] features, input int set);
    logic [255:0] vector;
    for (int j = 0; j < FEATURES; j++)
      for (int k = 0; k < 2; k++)
        vector[2*j+k] = features[16*j +: 16] > border_ref[k][set][j];
    return vector;
  endfunction

  function automatic int leaf_index(input logic [255:0] vector, input int tree);
    int index = 0;
    for (int d = 0; d < 6; d++)
      index = index | (int'(vector[split_ref[tree][d]]) << d);
    return index;
  endfunction

  function automatic logic [31:0] reference_score(input logic [255:0] vector);
    int sum = 0;
    for (int tree = 0; tree < TREES; tree++)
      sum += int'(leaf_ref[tree][leaf_index(vector, tree)]);
    return sum;
  endfunction

  // slot j of a leaf beat at quarter q
  function automatic int slot_leaf(input int quarter, input int slot);
    return 32 * ((quarter >> 1) & 1) + 4 * (slot & 7) + 2 * (quarter & 1) + ((slot >> 3) & 1);
  endfunction

  int table_dropped_expected = 0;

  // executed table beat, in stream order
  function automatic void apply_table(input logic [31:0] user, input logic [255:0] data);
    logic [3:0] code = user[31:28];
    int         tree;
    int         quarter;
    case (code)
      TABLE_BORDER_SET:
        set_ref = int'(user[2:0]);
      TABLE_BORDER0, TABLE_BORDER1:
        for (int f = 0; f < 16; f++)
          border_ref[code - 1][user[5:3]][16 * user[2:0] + f] = data[16*f +: 16];
      TABLE_DESCRIPTOR:
        for (int d = 0; d < 6; d++)
          split_ref[user[8:0]][d] = data[8*d +: 8];
      TABLE_LEAF: begin
        tree    = int'(user[10:2]);
        quarter = int'(user[1:0]);
        for (int j = 0; j < 16; j++)
          leaf_ref[tree][slot_leaf(quarter, j)] = data[16*j +: 16];
      end
      default:
        table_dropped_expected++;
    endcase
  endfunction

  // ==========================================================================
  // Score checker
  // ==========================================================================

  logic [63:0] expected_queue [$];
  longint      output_cycles  [$];
  logic [63:0] last_output     = '0;
  int          outputs_checked = 0;
  int          docs_in_count   = 0;
  int          docs_out_count  = 0;
  int          reset_epoch     = 0;
  int          edges_since_release = 0;

  logic        hold_valid = 1'b0;
  logic [63:0] hold_data  = '0;
  int          hold_epoch = 0;

  longint      last_beat_cycle = 0;
  int          beats_taken     = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release = 0;
      hold_valid = 1'b0;
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high while rst_n is low");
      if (s_axis_tready)
        fail("s_axis_tready is high while rst_n is low");
    end else begin
      edges_since_release++;
      if (edges_since_release <= RESET_HOLD_CYCLES && s_axis_tready)
        fail($sformatf("s_axis_tready rose %0d cycles after rst_n", edges_since_release));

      // AXI stability
      if (hold_valid && hold_epoch == reset_epoch) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid fell before the beat %h was taken", hold_data));
        else if (m_axis_tdata !== hold_data)
          fail($sformatf("m_axis_tdata changed from %h to %h while not ready", hold_data, m_axis_tdata));
      end

      if (m_axis_tvalid && m_axis_tready) begin
        hold_valid = 1'b0;
        check_output();
      end else begin
        hold_valid = m_axis_tvalid;
        hold_data  = m_axis_tdata;
        hold_epoch = reset_epoch;
      end

      if (s_axis_tvalid && s_axis_tready) begin
        beats_taken++;
        last_beat_cycle = cycle;
      end
    end
  end

  function automatic void check_output();
    logic [63:0] expected;
    output_cycles.push_back(cycle);
    last_output = m_axis_tdata;
    outputs_checked++;
    docs_out_count++;
    if (m_axis_tlast !== 1'b1)
      fail("m_axis_tlast is 0 on an output beat");
    if (expected_queue.size() == 0) begin
      fail($sformatf("extra output: ID 0x%08h score 0x%08h", m_axis_tdata[63:32], m_axis_tdata[31:0]));
    end else begin
      expected = expected_queue.pop_front();
      if (m_axis_tdata !== expected)
        fail($sformatf("output ID 0x%08h score 0x%08h, expected ID 0x%08h score 0x%08h (%0d)",
                       m_axis_tdata[63:32], m_axis_tdata[31:0], expected[63:32], expected[31:0],
                       $signed(expected[31:0])));
    end
  endfunction

  real ready_rise_ns = -1.0;

  always @(posedge s_axis_tready)
    ready_rise_ns = $realtime;

  // A core reset drops every document in flight and selects border set 0.
  always @(negedge rst_n) begin
    reset_epoch++;
    expected_queue.delete();
    set_ref                = 0;
    docs_in_count          = 0;
    docs_out_count         = 0;
    table_dropped_expected = 0;
    #0.010;
    if (s_axis_tready)
      fail("s_axis_tready did not fall with rst_n");
    if (m_axis_tvalid)
      fail("m_axis_tvalid did not fall with rst_n");
  end

  // ==========================================================================
  // Score stream ready
  // ==========================================================================

  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 50;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW:  m_axis_tready = 1'b0;
      default:    m_axis_tready = $urandom_range(99) < ready_percent;
    endcase
  end

  // ==========================================================================
  // Feature stream driver
  // ==========================================================================

  bit          scramble_ignored = 1'b0;
  bit          reset_in_tables  = 1'b0;
  int          gap_percent      = 0;
  logic [31:0] next_id          = 32'h0;

  // Holds a beat until it is taken, and returns on the next falling edge with
  // tvalid low. A core reset abandons the beat and leaves it offered.
  task automatic drive_beat(input logic [255:0] data, input logic [31:0] user, input logic dest,
                            input logic last, output bit accepted);
    int epoch = reset_epoch;
    int taken = beats_taken;
    clear_of_clk_edge();
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tdest  = dest;
    s_axis_tlast  = last;
    accepted = 1'b0;
    forever begin
      @(negedge clk);
      if (beats_taken != taken) begin
        accepted      = 1'b1;
        s_axis_tvalid = 1'b0;
        return;
      end
      if (epoch != reset_epoch)
        return;
    end
  endtask

  task automatic stream_idle(input int cycles);
    clear_of_clk_edge();
    s_axis_tvalid = 1'b0;
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic random_gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      stream_idle($urandom_range(1, 4));
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom();
    return word;
  endfunction

  function automatic logic [31:0] new_id();
    next_id = next_id + 1;
    return next_id;
  endfunction

  // well-formed document; its score is expected once its last beat is taken
  task automatic send_document(input logic [2047:0] features, input logic [31:0] id, output bit completed);
    logic [255:0] vector;
    logic [31:0]  user;
    bit           accepted;
    int           epoch = reset_epoch;
    completed = 1'b0;
    for (int beat = 0; beat < 8; beat++) begin
      user = (scramble_ignored && beat != 0) ? $urandom() : id;
      drive_beat(features[256*beat +: 256], user, 1'b0, beat == 7, accepted);
      if (!accepted || epoch != reset_epoch)
        return;
      if (beat == 0)
        vector = binarize(features, set_ref);
      if (beat != 7)
        random_gap();
    end
    expected_queue.push_back({id, reference_score(vector)});
    docs_in_count++;
    completed = 1'b1;
  endtask

  task automatic send_document_simple(input logic [2047:0] features);
    bit completed;
    send_document(features, new_id(), completed);
    if (!completed)
      fail("document abandoned outside a core reset");
  endtask

  // document beats with tlast placed freely; nothing is expected from them
  task automatic send_raw_beats(input int beats, input int last_beat);
    bit          accepted;
    logic [31:0] id = new_id();
    for (int beat = 0; beat < beats; beat++) begin
      drive_beat(random_word(), id, 1'b0, beat == last_beat, accepted);
      if (!accepted)
        fail("malformed beat abandoned");
    end
  endtask

  task automatic send_table(input logic [3:0] code, input logic [27:0] address, input logic [255:0] data);
    logic [31:0]  user = {code, address};
    logic [255:0] word = data;
    logic         last = 1'b0;
    bit           accepted;

    // unnamed fields carry noise when asked
    if (scramble_ignored) begin
      case (code)
        TABLE_BORDER_SET: begin
          user[27:3] = 25'($urandom());
          word       = random_word();
        end
        TABLE_BORDER0, TABLE_BORDER1:
          user[27:6] = 22'($urandom());
        TABLE_DESCRIPTOR: begin
          user[27:9]   = 19'($urandom());
          word[255:48] = random_word();
        end
        TABLE_LEAF:
          user[27:11] = 17'($urandom());
        default:
          ;
      endcase
      last = 1'($urandom());
    end

    drive_beat(word, user, 1'b1, last, accepted);
    if (accepted)
      apply_table(user, word);
    else if (!reset_in_tables)
      fail("table beat abandoned");
  endtask

  // ==========================================================================
  // Documents
  // ==========================================================================

  function automatic logic [15:0] clamp_feature(input int value);
    if (value < 0)
      return 16'h0000;
    if (value > 65535)
      return 16'hFFFF;
    return 16'(value);
  endfunction

  function automatic logic [2047:0] make_document(input doc_kind_t kind);
    logic [2047:0] features;
    int            low;
    int            high;
    int            border;
    for (int j = 0; j < FEATURES; j++) begin
      low  = int'(border_ref[0][set_ref][j]);
      high = int'(border_ref[1][set_ref][j]);
      case (kind)
        DOC_ZERO:
          features[16*j +: 16] = 16'h0000;
        DOC_ONES:
          features[16*j +: 16] = 16'hFFFF;

        // exactly at a border, or one step either side of it
        DOC_BORDER: begin
          border = $urandom_range(1) ? high : low;
          case ($urandom_range(3))
            0, 1:    features[16*j +: 16] = 16'(border);
            2:       features[16*j +: 16] = clamp_feature(border + 1);
            default: features[16*j +: 16] = clamp_feature(border - 1);
          endcase
        end

        // above one border and not above the other
        DOC_BETWEEN: begin
          if (low == high)
            features[16*j +: 16] = 16'($urandom());
          else if (low < high)
            features[16*j +: 16] = 16'($urandom_range(high, low + 1));
          else
            features[16*j +: 16] = 16'($urandom_range(low, high + 1));
        end

        default:
          features[16*j +: 16] = 16'($urandom());
      endcase
    end
    return features;
  endfunction

  function automatic logic [31:0] score_with_set(input logic [2047:0] features, input int set);
    return reference_score(binarize(features, set));
  endfunction

  // a uniform document whose score differs between two border sets
  function automatic logic [2047:0] document_telling_sets(input int first_set, input int second_set);
    logic [2047:0] features;
    for (int attempt = 0; attempt < 50; attempt++) begin
      features = make_document(DOC_UNIFORM);
      if (score_with_set(features, first_set) != score_with_set(features, second_set))
        return features;
    end
    fail($sformatf("no document tells border set %0d from %0d", first_set, second_set));
    return features;
  endfunction

  // ==========================================================================
  // Model tables
  // ==========================================================================

  logic        [15:0] border_new [2][8][FEATURES];
  logic        [7:0]  split_new  [TREES][6];
  logic signed [15:0] leaf_new   [TREES][64];

  function automatic void random_borders(input int set);
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < FEATURES; j++)
        border_new[k][set][j] = 16'($urandom());
  endfunction

  // borders near the (1 - p) quantile, so a uniform feature exceeds them with probability p
  function automatic void skewed_borders(input int set, input real probability);
    int centre = int'(65535.0 * (1.0 - probability));
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < FEATURES; j++)
        border_new[k][set][j] = clamp_feature(centre + $urandom_range(3000) - 1500);
  endfunction

  function automatic void random_trees();
    for (int tree = 0; tree < TREES; tree++) begin
      for (int d = 0; d < 6; d++)
        split_new[tree][d] = 8'($urandom());
      for (int leaf = 0; leaf < 64; leaf++)
        leaf_new[tree][leaf] = 16'($urandom());
    end
  endfunction

  task automatic send_border_set(input int set);
    logic [255:0] word;
    for (int k = 0; k < 2; k++)
      for (int beat = 0; beat < 8; beat++) begin
        for (int f = 0; f < 16; f++)
          word[16*f +: 16] = border_new[k][set][16*beat + f];
        send_table(4'(TABLE_BORDER0 + k), 28'({set[2:0], beat[2:0]}), word);
      end
  endtask

  task automatic send_descriptor(input int tree);
    logic [255:0] word = '0;
    for (int d = 0; d < 6; d++)
      word[8*d +: 8] = split_new[tree][d];
    send_table(TABLE_DESCRIPTOR, 28'(tree), word);
  endtask

  task automatic send_leaf_quarter(input int tree, input int quarter);
    logic [255:0] word;
    for (int j = 0; j < 16; j++)
      word[16*j +: 16] = leaf_new[tree][slot_leaf(quarter, j)];
    send_table(TABLE_LEAF, 28'({tree[8:0], quarter[1:0]}), word);
  endtask

  task automatic send_model();
    for (int set = 0; set < 8; set++)
      send_border_set(set);
    for (int tree = 0; tree < TREES; tree++)
      send_descriptor(tree);
    for (int tree = 0; tree < TREES; tree++)
      for (int quarter = 0; quarter < 4; quarter++)
        send_leaf_quarter(tree, quarter);
  endtask

  task automatic load_random_model();
    for (int set = 0; set < 8; set++)
      random_borders(set);
    random_trees();
    send_model();
  endtask

  task automatic select_set(input int set);
    send_table(TABLE_BORDER_SET, 28'(set), '0);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int          apb_epoch      = 0;
  int          apb_waits      = 0;
  int          apb_done_count = 0;
  logic [31:0] apb_done_rdata = '0;
  logic        apb_done_error = 1'b0;
  real         apb_done_ns    = -1.0;

  // no APB transfer completes while presetn is low
  always @(posedge pclk) begin
    if (!presetn && apb_pready)
      fail("apb_pready is high while presetn is low");
    if (presetn && apb_psel && apb_penable && apb_pready) begin
      apb_done_count++;
      apb_done_rdata = apb_prdata;
      apb_done_error = apb_pslverr;
      apb_done_ns    = $realtime;
    end
  end

  always @(negedge presetn) begin
    apb_epoch++;
    #0.010;
    if (apb_pready)
      fail("apb_pready did not fall with presetn");
  end

  // One transfer, with its setup phase at the next rising edge of pclk. An APB
  // reset abandons it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr,
                            output bit completed);
    int epoch = apb_epoch;
    int done  = apb_done_count;
    int waits = 0;
    rdata     = '0;
    slverr    = 1'b0;
    completed = 1'b0;

    clear_of_pclk_edge();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'($urandom());
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = 3'($urandom());

    @(negedge pclk);
    if (epoch == apb_epoch) begin
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (apb_done_count != done) begin
          completed = 1'b1;
          rdata     = apb_done_rdata;
          slverr    = apb_done_error;
          break;
        end
        if (epoch != apb_epoch)
          break;
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to 0x%03h hung", address));
          break;
        end
      end
    end

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_waits   = waits;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit completed;
    apb_access(1'b0, address, '0, '0, data, slverr, completed);
    if (!completed)
      fail($sformatf("APB read of 0x%03h did not complete", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit slverr);
    logic [31:0] unused;
    bit          completed;
    apb_access(1'b1, address, data, strobe, unused, slverr, completed);
    if (!completed)
      fail($sformatf("APB write of 0x%03h did not complete", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit error_expected);
    logic [31:0] data;
    bit          slverr;
    apb_read(address, data, slverr);
    if (slverr !== error_expected)
      fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, slverr, error_expected));
    check_equal($sformatf("register 0x%03h", address), data, expected);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit error_expected);
    bit slverr;
    apb_write(address, data, strobe, slverr);
    if (slverr !== error_expected)
      fail($sformatf("write of 0x%03h: apb_pslverr %0d, expected %0d", address, slverr, error_expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr)
      fail($sformatf("read of 0x%03h: unexpected apb_pslverr", address));
  endtask

  task automatic set_idle_timeout(input int cycles);
    expect_write(REG_IDLE_TIMEOUT, 32'(cycles), 4'b1111, 1'b0);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // waits until every expected score has left, then watches for strays
  task automatic drain(input int limit_cycles);
    int waited = 0;
    stream_idle(0);
    while (expected_queue.size() != 0 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (expected_queue.size() != 0)
      fail($sformatf("%0d scores missing after %0d cycles", expected_queue.size(), limit_cycles));
    expected_queue.delete();
    repeat (300)
      @(negedge clk);
  endtask

  // LANES times the cycles per document between outputs of full batches,
  // skipping the first four batches and the last one
  function automatic int batch_cycles(input int first_output, input int documents);
    int     low     = first_output + 4 * LANES;
    int     high    = first_output + documents - 1 - LANES;
    int     batches = (high - low) / LANES;
    longint span;
    if (batches < 4 || first_output + documents > output_cycles.size()) begin
      fail("too few outputs to measure batch cycles");
      return 0;
    end
    high = low + batches * LANES;
    span = output_cycles[high] - output_cycles[low];
    return int'((span + batches - 1) / batches);
  endfunction

  // full-rate stream of documents, measured at the output
  task automatic measured_phase(input string label, input doc_kind_t kind, input int documents,
                                output int cycles_per_batch);
    int first = output_cycles.size();
    ready_mode = READY_HIGH;
    for (int i = 0; i < documents; i++)
      send_document_simple(make_document(kind));
    drain(20000);
    cycles_per_batch = batch_cycles(first, documents);
    $display("%s: %0d documents, %0d cycles per batch", label, documents, cycles_per_batch);
    if (cycles_per_batch > BATCH_CYCLES_LIMIT)
      fail($sformatf("%s: %0d cycles per batch, limit %0d", label, cycles_per_batch, BATCH_CYCLES_LIMIT));
  endtask

  // cycles from the last beat taken to the last score of a lone partial batch
  int closing_base = -1;

  task automatic measure_closing(input int first, input int documents, input string label,
                                 output int closing);
    longint last_beat = last_beat_cycle;
    int     waited    = 0;
    closing = -1;
    while (output_cycles.size() < first + documents && waited < 70000) begin
      @(negedge clk);
      waited++;
    end
    if (output_cycles.size() < first + documents)
      fail($sformatf("%s: partial batch of %0d never scored", label, documents));
    else
      closing = int'(output_cycles[first + documents - 1] - last_beat);
  endtask

  task automatic check_closing(input int first, input int documents, input int timeout, input string label);
    int closing;
    measure_closing(first, documents, label, closing);
    if (closing < 0)
      return;
    $display("%s: %0d documents, IDLE_TIMEOUT %0d, scored %0d cycles after the last beat (%0d at IDLE_TIMEOUT 0)",
             label, documents, timeout, closing, closing_base);
    if (closing_base < 0)
      fail($sformatf("%s: no closing time at IDLE_TIMEOUT 0 to compare with", label));
    else if (closing < timeout + closing_base - IDLE_TOLERANCE || closing > timeout + closing_base + IDLE_TOLERANCE)
      fail($sformatf("%s: partial batch scored %0d cycles after its last beat, expected %0d +/- %0d",
                     label, closing, timeout + closing_base, IDLE_TOLERANCE));
  endtask

  // documents separated by idle cycles, then the closing time of their batch
  task automatic timed_partial_batch(input int documents, input int spacing, input int timeout, input string label);
    int first = output_cycles.size();
    ready_mode = READY_HIGH;
    for (int i = 0; i < documents; i++) begin
      if (i != 0)
        stream_idle(spacing);
      send_document_simple(make_document(DOC_UNIFORM));
    end
    check_closing(first, documents, timeout, label);
  endtask

  // the closing time of one document with IDLE_TIMEOUT at 0, which is restored afterwards
  task automatic measure_closing_base(input int timeout);
    int first = output_cycles.size();
    set_idle_timeout(0);
    ready_mode = READY_HIGH;
    send_document_simple(make_document(DOC_UNIFORM));
    measure_closing(first, 1, "IDLE_TIMEOUT 0", closing_base);
    set_idle_timeout(timeout);
  endtask

  // documents in the background; after a core reset the next beat is presented at once
  bit stream_active = 1'b0;

  task automatic stream_documents(input int documents, input doc_kind_t kind, input bit stop_on_reset);
    int sent = 0;
    bit completed;
    stream_active = 1'b1;
    while (sent < documents) begin
      if (!rst_n) begin
        if (stop_on_reset)
          break;
        @(posedge rst_n);
      end
      send_document(make_document(kind), new_id(), completed);
      if (completed) begin
        sent++;
        random_gap();
      end else if (stop_on_reset) begin
        break;
      end
    end
    stream_active = 1'b0;
  endtask

  // rst_n falls part of the way into a cycle and rises part of the way into a later one
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b1;
  endtask

  // rst_n moves away from a rising edge of clk. An edge due later in the
  // same time step would sample the new rst_n against old outputs, so rst_n
  // then waits until just after it.
  task automatic set_core_reset(input logic value);
    clear_of_clk_edge();
    if (clk_rise_ns + clk_period_ns - $realtime < 0.003)
      #0.005;
    rst_n = value;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_stream_done();
    while (stream_active)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int cycles_per_batch;
    load_random_model();
    select_set($urandom_range(7));
    measured_phase("workload", DOC_UNIFORM, 256, cycles_per_batch);
    $display("FIGURE batch_cycles %0d", cycles_per_batch);
  endtask

  // ==========================================================================
  // Test: skewed
  // ==========================================================================

  // share of the selected bits that are 1 over the trees
  function automatic real selected_share(input logic [255:0] vector);
    int ones = 0;
    for (int tree = 0; tree < TREES; tree++)
      for (int d = 0; d < 6; d++)
        ones += int'(vector[split_ref[tree][d]]);
    return real'(ones) / real'(TREES * 6);
  endfunction

  task automatic test_skewed();
    int  quarter_cycles;
    int  tenth_cycles;
    real share;
    for (int set = 0; set < 8; set++)
      random_borders(set);
    skewed_borders(1, 0.25);
    skewed_borders(2, 0.10);
    random_trees();
    send_model();

    select_set(1);
    share = selected_share(binarize(make_document(DOC_UNIFORM), 1));
    $display("skewed: selected bits at 1 in a sample document, border set 1: %0.3f", share);
    measured_phase("skewed p=0.25", DOC_UNIFORM, 96, quarter_cycles);

    select_set(2);
    share = selected_share(binarize(make_document(DOC_UNIFORM), 2));
    $display("skewed: selected bits at 1 in a sample document, border set 2: %0.3f", share);
    measured_phase("skewed p=0.10", DOC_UNIFORM, 96, tenth_cycles);

    $display("FIGURE batch_cycles %0d", quarter_cycles > tenth_cycles ? quarter_cycles : tenth_cycles);
  endtask

  // ==========================================================================
  // Test: identical
  // ==========================================================================

  task automatic test_identical();
    logic [2047:0] features;
    int            first;
    int            cycles_per_batch;
    load_random_model();
    select_set($urandom_range(7));

    first = output_cycles.size();
    ready_mode = READY_HIGH;
    for (int batch = 0; batch < 32; batch++) begin
      features = make_document(DOC_UNIFORM);
      for (int lane = 0; lane < LANES; lane++)
        send_document_simple(features);
    end
    drain(20000);
    cycles_per_batch = batch_cycles(first, 32 * LANES);
    $display("identical: %0d documents, %0d cycles per batch", 32 * LANES, cycles_per_batch);
    if (cycles_per_batch > BATCH_CYCLES_LIMIT)
      fail($sformatf("identical: %0d cycles per batch, limit %0d", cycles_per_batch, BATCH_CYCLES_LIMIT));
    $display("FIGURE batch_cycles %0d", cycles_per_batch);
  endtask

  // ==========================================================================
  // Test: zeros
  // ==========================================================================

  // leaf 0 of every tree set to one value, rewritten through quarter 0
  task automatic set_first_leaves(input logic signed [15:0] value);
    for (int tree = 0; tree < TREES; tree++) begin
      for (int leaf = 0; leaf < 64; leaf++)
        leaf_new[tree][leaf] = leaf_ref[tree][leaf];
      leaf_new[tree][0] = value;
      send_leaf_quarter(tree, 0);
    end
  endtask

  // Features 1 to 4 carry the two bank bits and their complements, and
  // features 5 to 12 eight choices of L[5], each as its bit against border 0.
  // Splits 0 and 1 take a bank bit or its complement by the tree number, so
  // L[1:0] XOR t[1:0] is the bank that the document asks for.
  localparam int BANK_FEATURE = 1;
  localparam int WORD_FEATURE = 5;
  localparam int WORD_CHOICES = 8;

  task automatic load_one_bank_model(input int set);
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < FEATURES; j++)
        border_new[k][set][j] = border_ref[k][set][j];
    for (int j = BANK_FEATURE; j < WORD_FEATURE + WORD_CHOICES; j++)
      border_new[0][set][j] = 16'h7FFF;
    send_border_set(set);
    select_set(set);

    for (int tree = 0; tree < TREES; tree++) begin
      split_new[tree][0] = 8'(2 * (BANK_FEATURE + tree % 2));
      split_new[tree][1] = 8'(2 * (BANK_FEATURE + 2 + (tree / 2) % 2));
      for (int d = 2; d < 5; d++)
        split_new[tree][d] = 8'($urandom_range(255, 2 * (WORD_FEATURE + WORD_CHOICES)));
      split_new[tree][5] = 8'(2 * (WORD_FEATURE + tree % WORD_CHOICES));
      send_descriptor(tree);
    end
  endtask

  // Lane patterns of L[5] skip all-low and all-high, so every tree needs both
  // words of the bank.
  function automatic logic [2047:0] one_bank_document(input int bank, input int shift, input int lane);
    logic [2047:0] features = make_document(DOC_UNIFORM);
    int            pattern;
    features[16*BANK_FEATURE +: 16]       = bank % 2 == 1 ? 16'hFFFF : 16'h0000;
    features[16*(BANK_FEATURE + 1) +: 16] = bank % 2 == 1 ? 16'h0000 : 16'hFFFF;
    features[16*(BANK_FEATURE + 2) +: 16] = bank / 2 == 1 ? 16'hFFFF : 16'h0000;
    features[16*(BANK_FEATURE + 3) +: 16] = bank / 2 == 1 ? 16'h0000 : 16'hFFFF;
    for (int j = 0; j < WORD_CHOICES; j++) begin
      pattern = 1 + (j + shift) % ((1 << LANES) - 2);
      features[16*(WORD_FEATURE + j) +: 16] = pattern[lane] ? 16'hFFFF : 16'h0000;
    end
    return features;
  endfunction

  task automatic one_bank_phase(input int batches, output int cycles_per_batch);
    logic [2047:0]    features [LANES];
    logic [255:0]     vectors [LANES];
    logic [LANES-1:0] high;
    int               bank;
    int               index;
    int               first = output_cycles.size();
    ready_mode = READY_HIGH;
    for (int batch = 0; batch < batches; batch++) begin
      bank = (batch + batch / BANKS) % BANKS;
      for (int lane = 0; lane < LANES; lane++) begin
        features[lane] = one_bank_document(bank, batch, lane);
        vectors[lane]  = binarize(features[lane], set_ref);
      end

      // the stimulus itself is checked against the bank map
      for (int tree = 0; tree < TREES; tree++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          index      = leaf_index(vectors[lane], tree);
          high[lane] = index[5];
          if (((index ^ tree) & 3) != bank)
            fail($sformatf("one bank: tree %0d lane %0d reads bank %0d, not %0d", tree, lane, (index ^ tree) & 3, bank));
        end
        if (high == '0 || high == '1)
          fail($sformatf("one bank: tree %0d reads one word only", tree));
      end

      for (int lane = 0; lane < LANES; lane++)
        send_document_simple(features[lane]);
    end
    drain(20000);
    cycles_per_batch = batch_cycles(first, batches * LANES);
    $display("one bank: %0d documents, %0d cycles per batch, limit %0d", batches * LANES, cycles_per_batch, ONE_BANK_LIMIT);
    if (cycles_per_batch > ONE_BANK_LIMIT)
      fail($sformatf("one bank: %0d cycles per batch, limit %0d", cycles_per_batch, ONE_BANK_LIMIT));
  endtask

  task automatic test_zeros();
    int zero_cycles;
    int ones_cycles;
    int one_bank_cycles;
    load_random_model();
    select_set($urandom_range(7));
    measured_phase("zeros", DOC_ZERO, 96, zero_cycles);
    measured_phase("all ones", DOC_ONES, 48, ones_cycles);

    // extremes of the sum: 512 x -32768 and 512 x 32767
    set_first_leaves(16'sh8000);
    for (int i = 0; i < 2 * LANES; i++)
      send_document_simple(make_document(DOC_ZERO));
    if (reference_score(binarize(make_document(DOC_ZERO), set_ref)) != 32'hFF00_0000)
      fail("reference sum of 512 leaves of -32768 is wrong");
    drain(5000);
    set_first_leaves(16'sh7FFF);
    for (int i = 0; i < 2 * LANES; i++)
      send_document_simple(make_document(DOC_ZERO));
    drain(5000);

    // every read of a batch on one bank
    load_one_bank_model((set_ref + 1) % 8);
    one_bank_phase(24, one_bank_cycles);

    $display("FIGURE batch_cycles %0d", zero_cycles > ones_cycles ? zero_cycles : ones_cycles);
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    int first = output_cycles.size();
    load_random_model();
    select_set($urandom_range(7));
    gap_percent = 10;

    fork
      stream_documents(240, DOC_UNIFORM, 1'b0);
    join_none

    // random ready, then long stretches held low
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(2000);
    ready_mode = READY_LOW;
    wait_cycles(2500);
    ready_mode    = READY_RANDOM;
    ready_percent = 20;
    wait_cycles(1500);
    ready_mode = READY_LOW;
    wait_cycles(1200);
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    wait_stream_done();
    drain(40000);
    gap_percent = 0;

    if (output_cycles.size() - first != 240)
      fail($sformatf("backpressure: %0d scores for 240 documents", output_cycles.size() - first));

    // partial batches closed at the first idle cycle, with the score stream mostly held
    set_idle_timeout(0);
    gap_percent = 5;
    first       = output_cycles.size();
    fork
      stream_documents(60, DOC_UNIFORM, 1'b0);
    join_none
    ready_mode    = READY_RANDOM;
    ready_percent = 10;
    wait_cycles(1500);
    ready_mode = READY_LOW;
    wait_cycles(1000);
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    wait_stream_done();
    drain(40000);
    gap_percent = 0;

    if (output_cycles.size() - first != 60)
      fail($sformatf("backpressure: %0d scores for 60 documents in partial batches", output_cycles.size() - first));
  endtask

  // ==========================================================================
  // Test: tables
  // ==========================================================================

  // one document, a table beat that changes its score straight after it, and the same document again
  task automatic document_then_table(input logic [2047:0] features, input logic [3:0] code, input int tree);
    logic [255:0] vector = binarize(features, set_ref);
    logic [31:0]  old_score = reference_score(vector);
    int           leaf   = leaf_index(vector, tree);
    int           quarter;
    send_document_simple(features);
    case (code)
      TABLE_LEAF: begin
        for (int l = 0; l < 64; l++)
          leaf_new[tree][l] = leaf_ref[tree][l];
        leaf_new[tree][leaf] = leaf_ref[tree][leaf] ^ 16'h5A5A;
        quarter = 2 * ((leaf >> 5) & 1) + ((leaf >> 1) & 1);
        send_leaf_quarter(tree, quarter);
      end
      default: begin
        for (int d = 0; d < 6; d++)
          split_new[tree][d] = split_ref[tree][d];
        for (int bit_number = 0; bit_number < 256; bit_number++)
          if (vector[bit_number] != vector[split_ref[tree][0]]) begin
            split_new[tree][0] = 8'(bit_number);
            break;
          end
        send_descriptor(tree);
      end
    endcase
    send_document_simple(features);
    if (reference_score(vector) == old_score)
      $display("tables: table beat after one document left its score unchanged (tree %0d)", tree);
  endtask

  task automatic test_tables();
    logic [2047:0] features;
    int            set;
    int            next_set;
    scramble_ignored = 1'b1;
    load_random_model();
    select_set(1);

    // model A, then a full reload straight after the last document
    for (int i = 0; i < 3 * LANES; i++)
      send_document_simple(make_document(DOC_UNIFORM));
    load_random_model();
    for (int i = 0; i < 3 * LANES + 1; i++)
      send_document_simple(make_document(DOC_UNIFORM));
    select_set(2);
    for (int i = 0; i < 2 * LANES; i++)
      send_document_simple(make_document(DOC_UNIFORM));

    // border set switched between two copies of a document, back to back
    set = 2;
    for (int i = 0; i < 16; i++) begin
      next_set = (set + 1 + $urandom_range(6)) % 8;
      features = document_telling_sets(set, next_set);
      send_document_simple(features);
      select_set(next_set);
      send_document_simple(features);
      set = next_set;
    end
    drain(20000);

    // a table beat straight after a lone document, in every partition
    for (int partition = 0; partition < 4; partition++) begin
      document_then_table(make_document(DOC_UNIFORM), TABLE_LEAF, 128 * partition + $urandom_range(127));
      stream_idle(200);
      document_then_table(make_document(DOC_UNIFORM), TABLE_DESCRIPTOR, 128 * partition + $urandom_range(127));
      stream_idle(200);
    end

    // the same with batches still being scored
    for (int i = 0; i < LANES + 1; i++)
      send_document_simple(make_document(DOC_UNIFORM));
    document_then_table(make_document(DOC_UNIFORM), TABLE_LEAF, $urandom_range(TREES - 1));
    for (int i = 0; i < LANES + 2; i++)
      send_document_simple(make_document(DOC_UNIFORM));
    document_then_table(make_document(DOC_UNIFORM), TABLE_DESCRIPTOR, $urandom_range(TREES - 1));

    // a border word of the active set straight after a document
    features = make_document(DOC_UNIFORM);
    send_document_simple(features);
    random_borders(set);
    send_border_set(set);
    send_document_simple(features);
    scramble_ignored = 1'b0;
  endtask

  // ==========================================================================
  // Test: malformed
  // ==========================================================================

  task automatic good_documents(input int count);
    for (int i = 0; i < count; i++)
      send_document_simple(make_document(DOC_UNIFORM));
  endtask

  task automatic test_malformed();
    int malformed = 0;
    int good_before;
    load_random_model();
    select_set(0);
    gap_percent = 5;

    // short documents
    good_documents(3);
    send_raw_beats(4, 3);
    malformed++;
    good_documents(2);
    send_raw_beats(1, 0);
    malformed++;
    good_documents(2);

    // long documents, with tlast late or never
    send_raw_beats(16, 15);
    malformed++;
    good_documents(2);
    send_raw_beats(9, 8);
    malformed++;
    good_documents(1);
    send_raw_beats(11, -1);
    select_set(3);
    malformed++;
    good_documents(2);

    // table beat inside a document, and its remaining beats as a short one
    send_raw_beats(3, -1);
    select_set(5);
    malformed++;
    good_documents(2);
    send_raw_beats(3, -1);
    for (int tree = 0; tree < TREES; tree += 97) begin
      for (int leaf = 0; leaf < 64; leaf++)
        leaf_new[tree][leaf] = 16'($urandom());
      send_leaf_quarter(tree, $urandom_range(3));
    end
    send_raw_beats(5, 4);
    malformed += 2;
    good_documents(3);

    // table codes that address nothing, between documents, inside one and in a dropped stretch
    send_table(4'd5, 28'($urandom()), random_word());
    good_documents(1);
    send_table(4'd9, 28'($urandom()), random_word());
    send_table(4'd15, 28'($urandom()), random_word());
    good_documents(2);
    send_raw_beats(4, -1);
    send_table(4'd7, 28'($urandom()), random_word());
    malformed++;
    good_documents(2);
    send_raw_beats(10, -1);
    send_table(4'd12, 28'($urandom()), random_word());
    malformed++;
    good_documents(LANES + 1);

    drain(20000);
    gap_percent = 0;
    good_before = docs_in_count;
    expect_read(REG_MALFORMED, 32'(malformed), 1'b0);
    expect_read(REG_TABLE_DROPPED, 32'(table_dropped_expected), 1'b0);
    expect_read(REG_DOCS_IN, 32'(good_before), 1'b0);
    expect_read(REG_DOCS_OUT, 32'(docs_out_count), 1'b0);
    $display("malformed: %0d malformed, %0d dropped table beats, %0d good documents",
             malformed, table_dropped_expected, good_before);
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  task automatic test_idle();
    int cycles_per_batch;
    load_random_model();
    select_set($urandom_range(7));

    measure_closing_base(int'(IDLE_TIMEOUT_RESET));
    timed_partial_batch(1, 0, int'(IDLE_TIMEOUT_RESET), "idle default");
    set_idle_timeout(300);
    timed_partial_batch(LANES - 1, 0, 300, "idle 300");
    set_idle_timeout(1000);
    timed_partial_batch(2, 0, 1000, "idle 1000");

    // the timeout counts from the last document beat, not from the opening of the batch
    set_idle_timeout(600);
    timed_partial_batch(LANES - 1, 350, 600, "idle 600 spaced");
    set_idle_timeout(0);
    timed_partial_batch(1, 0, 0, "idle 0");

    // a full batch closes without waiting for the timeout
    set_idle_timeout(2000);
    begin
      longint last_beat;
      int     first = output_cycles.size();
      for (int i = 0; i < LANES; i++)
        send_document_simple(make_document(DOC_UNIFORM));
      last_beat = last_beat_cycle;
      drain(6000);
      if (output_cycles.size() != first + LANES)
        fail("idle: full batch not scored");
      else if (output_cycles[first + LANES - 1] - last_beat >= 2000)
        fail("idle: a full batch waited for the idle timeout");
    end

    // back-to-back documents with a zero timeout
    set_idle_timeout(0);
    gap_percent = 20;
    good_documents(6 * LANES);
    drain(20000);
    gap_percent = 0;

    // The source offers a beat in every cycle and the output is always taken,
    // so the bound of 160 cycles per batch holds at the shortest timeouts too.
    for (int timeout = 0; timeout <= 2; timeout++) begin
      set_idle_timeout(timeout);
      measured_phase($sformatf("idle %0d at full rate", timeout), DOC_UNIFORM, 24 * LANES, cycles_per_batch);
    end
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  // A table word that changes the score of a document under border set 0.
  // Kinds: 0 leaf, 1 descriptor, 2 border 0, 3 border 1.
  function automatic void changing_word(input logic [2047:0] features, input int kind,
                                        output logic [31:0] user, output logic [255:0] word);
    logic [255:0] vector = binarize(features, 0);
    logic [31:0]  score  = reference_score(vector);
    logic [255:0] changed;
    int           tree;
    int           leaf;
    int           beat;
    int           border;
    case (kind)
      0: begin
        tree = $urandom_range(TREES - 1);
        leaf = leaf_index(vector, tree);
        for (int l = 0; l < 64; l++)
          leaf_new[tree][l] = leaf_ref[tree][l];
        leaf_new[tree][leaf] = leaf_ref[tree][leaf] ^ 16'h5A5A;
        user = {TABLE_LEAF, 28'({tree[8:0], leaf[5], leaf[1]})};
        for (int j = 0; j < 16; j++)
          word[16*j +: 16] = leaf_new[tree][slot_leaf(int'(user[1:0]), j)];
      end

      // split 0 moved to a bit of the other value, onto a leaf of another value
      1: begin
        for (int attempt = 0; attempt < 100; attempt++) begin
          tree = $urandom_range(TREES - 1);
          leaf = leaf_index(vector, tree);
          if (leaf_ref[tree][leaf] != leaf_ref[tree][leaf ^ 1])
            break;
        end
        for (int d = 0; d < 6; d++)
          split_new[tree][d] = split_ref[tree][d];
        for (int bit_number = 0; bit_number < 256; bit_number++)
          if (vector[bit_number] != vector[split_ref[tree][0]]) begin
            split_new[tree][0] = 8'(bit_number);
            break;
          end
        user = {TABLE_DESCRIPTOR, 28'(tree)};
        word = '0;
        for (int d = 0; d < 6; d++)
          word[8*d +: 8] = split_new[tree][d];
      end

      default: begin
        border = kind - 2;
        for (int attempt = 0; attempt < 100; attempt++) begin
          beat    = $urandom_range(7);
          word    = random_word();
          changed = vector;
          for (int f = 0; f < 16; f++)
            changed[2 * (16 * beat + f) + border] = features[16 * (16 * beat + f) +: 16] > word[16*f +: 16];
          if (reference_score(changed) != score)
            break;
        end
        user = {4'(TABLE_BORDER0 + border), 28'({3'd0, beat[2:0]})};
      end
    endcase
  endfunction

  task automatic send_changing_word(input logic [2047:0] features, input int kind,
                                    output logic [31:0] user, output logic [255:0] word);
    logic [31:0] score = score_with_set(features, 0);
    changing_word(features, kind, user, word);
    send_table(user[31:28], user[27:0], word);
    if (score_with_set(features, 0) == score)
      fail("the table word leaves the score unchanged");
  endtask

  int table_cut_offsets [12] = '{0, 1, 2, 4, 7, 12, 20, 33, 50, 70, 95, 120};
  int table_cut_cases  = 0;
  int table_cut_early  = 0;
  int table_cut_stale  = 0;

  // Document A, then a table word that changes the score of document B. The
  // word waits for A's drain and rst_n falls some cycles after it was taken.
  // After the release, set 0 is selected and B must see the new word. The
  // word is sent again behind B, so a lost word spoils no later case.
  task automatic table_beat_cut_by_reset(input int kind, input int offset);
    logic [2047:0] first     = make_document(DOC_UNIFORM);
    logic [2047:0] second    = make_document(DOC_UNIFORM);
    logic [31:0]   old_score = score_with_set(second, 0);
    logic [31:0]   id        = 32'h0;
    logic [31:0]   user;
    logic [255:0]  word;
    int            length    = $urandom_range(10, 1);
    int            outputs;
    int            waited    = 0;
    bit            completed;
    case_label = $sformatf("table code %0d taken %0d cycles before rst_n fell for %0d cycles",
                           kind == 0 ? 4 : kind == 1 ? 3 : kind - 1, offset, length);

    send_document_simple(first);
    outputs = output_cycles.size();
    stream_idle($urandom_range(6, 2));
    send_changing_word(second, kind, user, word);

    // rst_n falls early in the low half of a cycle and rises later in one
    wait_cycles(offset);
    #(clk_period_ns * (0.05 + 0.15 * real'($urandom_range(1000)) / 1000.0));
    if (output_cycles.size() == outputs)
      table_cut_early++;
    rst_n = 1'b0;
    repeat (length)
      @(negedge clk);
    #(clk_period_ns * (0.2 + 0.2 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b1;

    // set select, document B, and the word again to close its batch
    wait (s_axis_tready);
    @(negedge clk);
    select_set(0);
    id = new_id();
    send_document(second, id, completed);
    if (!completed)
      fail("document B abandoned");
    send_table(user[31:28], user[27:0], word);
    while (expected_queue.size() != 0 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (expected_queue.size() != 0)
      fail("document B not scored");
    else if (last_output == {id, old_score})
      table_cut_stale++;
    table_cut_cases++;
    case_label = "";
  endtask

  int offered_cases     = 0;
  int offered_miscounts = 0;
  int offered_written   = 0;
  int offered_lost      = 0;

  // A table beat is offered just after a clk edge, and rst_n falls later in
  // the same cycle, so s_axis_tready is low at the next edge and no transfer
  // takes place there. A held beat stays on the wires until it is taken once
  // s_axis_tready rises. A withdrawn beat is dropped just after that edge, as
  // by a source reset with the cluster, and is never sent again. Kinds: 0 to
  // 3 as for changing_word, 4 a beat of code 7. Behind a document being
  // scored and a table word waiting for its drain, the offered beat lands in
  // the skid register, and that word must still be executed.
  task automatic table_beat_at_reset_fall(input int kind, input int length, input bit held, input bit behind);
    logic [2047:0] features  = make_document(DOC_UNIFORM);
    logic [31:0]   old_score = score_with_set(features, 0);
    logic [31:0]   user      = {4'd7, 28'($urandom())};
    logic [255:0]  word      = random_word();
    real           fall      = 0.1 + 0.75 * real'($urandom_range(1000)) / 1000.0;
    real           rise      = 0.1 + 0.75 * real'($urandom_range(1000)) / 1000.0;
    bit            changes   = behind || (held && kind < 4);
    logic [31:0]   id        = 32'h0;
    logic [31:0]   first_user;
    logic [255:0]  first_word;
    logic [31:0]   dropped;
    int            waited    = 0;
    bit            completed;
    string         source    = "withdrawn";
    if (held)
      source = "held";
    if (behind)
      source = {source, " behind a waiting table word"};
    if (kind < 4)
      changing_word(features, kind, user, word);
    case_label = $sformatf("table code %0d %s, rst_n falling %0.2f of a cycle after an edge, low for %0d cycles",
                           user[31:28], source, fall, length);

    // a document in flight and a table word waiting for its drain
    if (behind) begin
      send_document_simple(make_document(DOC_UNIFORM));
      send_changing_word(features, length % 4, first_user, first_word);
      if (expected_queue.size() == 0)
        fail("the document ahead was scored before the offer");
    end

    // offer, then rst_n before the next edge
    @(posedge clk);
    #(clk_period_ns * 0.05);
    if (!s_axis_tready)
      fail("s_axis_tready is low before the offer");
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = word;
    s_axis_tuser  = user;
    s_axis_tdest  = 1'b1;
    s_axis_tlast  = 1'b0;
    #(clk_period_ns * (fall - 0.05));
    rst_n = 1'b0;
    fork
      begin
        repeat (length)
          @(posedge clk);
        #(clk_period_ns * rise);
        rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        #(clk_period_ns * 0.05);
        if (!held)
          s_axis_tvalid = 1'b0;
      end
    join

    // the held beat is taken once s_axis_tready rises
    if (held)
      send_table(user[31:28], user[27:0], word);
    else
      wait (s_axis_tready);
    @(negedge clk);

    if (kind == 4) begin
      wait_cycles(20);
      read_value(REG_TABLE_DROPPED, dropped);
      if (dropped != 32'(table_dropped_expected)) begin
        offered_miscounts++;
        fail($sformatf("TABLE_DROPPED reads %0d, expected %0d", dropped, table_dropped_expected));
      end
    end

    if (kind < 4 || behind) begin
      id = new_id();
      send_document(features, id, completed);
      if (!completed)
        fail("document abandoned");
      while (expected_queue.size() != 0 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (expected_queue.size() != 0)
        fail("document not scored");
      else if (changes && last_output == {id, old_score})
        offered_lost++;
      else if (!changes && last_output != {id, old_score})
        offered_written++;

      // words sent anew, so that the tables agree with the model in any case
      if (kind < 4)
        send_table(user[31:28], user[27:0], word);
      if (behind)
        send_table(first_user[31:28], first_user[27:0], first_word);
      if (score_with_set(features, 0) == old_score)
        fail("the table word leaves the score unchanged");
    end
    offered_cases++;
    case_label = "";
  endtask

  task automatic test_core_reset();
    logic [2047:0] features;
    logic [31:0]   value;
    int            waited = 0;
    int            first;
    bit            both_high = 1'b0;
    load_random_model();
    select_set(3);
    measure_closing_base(496);

    // reset with a beat offered, a beat being taken and a score waiting
    ready_mode = READY_LOW;
    fork
      stream_documents(60, DOC_UNIFORM, 1'b1);
    join_none
    while (waited < 6000 && !both_high) begin
      @(negedge clk);
      #(clk_period_ns * 0.1);
      waited++;
      both_high = s_axis_tvalid && s_axis_tready && m_axis_tvalid;
    end
    if (!both_high)
      fail("core_reset: s_axis_tready and m_axis_tvalid were never high together");
    rst_n = 1'b0;
    ready_mode = READY_HIGH;
    wait_stream_done();
    wait_cycles(12);
    #(clk_period_ns * 0.3);

    // beat 0 offered in the first cycle after rst_n rises; border set 0 applies again
    features = document_telling_sets(0, 3);
    first    = output_cycles.size();
    rst_n    = 1'b1;
    send_document_simple(features);
    check_closing(first, 1, 496, "core_reset");
    expect_read(REG_IDLE_TIMEOUT, 32'd496, 1'b0);
    expect_read(REG_DOCS_IN, 32'd1, 1'b0);
    expect_read(REG_DOCS_OUT, 32'd1, 1'b0);

    // one-cycle pulse in mid-traffic
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    select_set(4);
    fork
      stream_documents(80, DOC_UNIFORM, 1'b0);
    join_none
    wait_cycles($urandom_range(900, 500));
    core_reset_pulse(1);
    wait_stream_done();
    drain(20000);

    // reset while table beats rewrite the tables with their own contents, so
    // that any beat may or may not have been executed and nothing may change
    for (int tree = 0; tree < TREES; tree++) begin
      for (int d = 0; d < 6; d++)
        split_new[tree][d] = split_ref[tree][d];
      for (int leaf = 0; leaf < 64; leaf++)
        leaf_new[tree][leaf] = leaf_ref[tree][leaf];
    end
    for (int set = 0; set < 8; set++)
      for (int k = 0; k < 2; k++)
        for (int j = 0; j < FEATURES; j++)
          border_new[k][set][j] = border_ref[k][set][j];
    reset_in_tables = 1'b1;
    fork
      begin
        for (int set = 0; set < 8; set++)
          send_border_set(set);
        for (int tree = 0; tree < TREES; tree++) begin
          send_descriptor(tree);
          for (int quarter = 0; quarter < 4; quarter++)
            send_leaf_quarter(tree, quarter);
        end
      end
      begin
        wait_cycles($urandom_range(1500, 300));
        core_reset_pulse($urandom_range(6, 1));
      end
    join
    reset_in_tables = 1'b0;
    stream_idle(0);
    wait_cycles(40);
    good_documents(4 * LANES);
    select_set(4);
    good_documents(4 * LANES);
    drain(20000);

    // longer resets at random points
    for (int i = 0; i < 3; i++) begin
      fork
        stream_documents(40, DOC_UNIFORM, 1'b0);
      join_none
      wait_cycles($urandom_range(600, 150));
      core_reset_pulse($urandom_range(30, 2));
      wait_stream_done();
      drain(20000);
    end

    // counters restart at every core reset and the tables survive
    good_documents(2 * LANES);
    drain(20000);
    expect_read(REG_DOCS_IN, 32'(docs_in_count), 1'b0);
    expect_read(REG_DOCS_OUT, 32'(docs_out_count), 1'b0);
    read_value(REG_IDLE_TIMEOUT, value);
    check_equal("IDLE_TIMEOUT after core resets", value, 32'd496);

    // table beats taken and waiting for a drain when rst_n falls
    set_idle_timeout(3000);
    ready_mode = READY_HIGH;
    select_set(0);
    foreach (table_cut_offsets[i])
      for (int kind = 0; kind < 3; kind++)
        table_beat_cut_by_reset(kind == 2 ? 2 + i % 2 : kind, table_cut_offsets[i]);
    $display("core_reset: %0d table beats cut by rst_n, %0d of them ahead of the score before them, %0d lost",
             table_cut_cases, table_cut_early, table_cut_stale);
    if (table_cut_stale != 0)
      fail($sformatf("%0d of %0d table beats taken before a core reset were not executed",
                     table_cut_stale, table_cut_cases));
    if (table_cut_early == 0)
      fail("no core reset fell before the score of the document ahead of the table beat");

    // table beats offered as rst_n falls, at every reset length
    set_idle_timeout(0);
    for (int length = 1; length <= 12; length++) begin
      table_beat_at_reset_fall(4, length, 1'b1, 1'b0);
      table_beat_at_reset_fall(length % 4, length, 1'b0, 1'b0);
      table_beat_at_reset_fall((length + 2) % 4, length, 1'b1, 1'b0);
      table_beat_at_reset_fall(4, length, 1'b0, 1'b0);
      table_beat_at_reset_fall(4, length, length % 2 == 1, 1'b1);
    end
    $display("core_reset: %0d table beats offered as rst_n fell, %0d wrong TABLE_DROPPED reads, %0d withdrawn beats written, %0d table words lost",
             offered_cases, offered_miscounts, offered_written, offered_lost);
    if (offered_written != 0)
      fail($sformatf("%0d table beats refused at the reset and withdrawn were executed", offered_written));
    if (offered_lost != 0)
      fail($sformatf("%0d table words taken before or after the reset were not executed", offered_lost));
  endtask

  // ==========================================================================
  // Test: apb_reset
  // ==========================================================================

  // presetn falls in the access phase of the given transfer, after its first wait state
  task automatic apb_reset_in_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed = 1'b1;
    int          done;
    for (int attempt = 0; attempt < 8 && completed; attempt++) begin
      @(posedge pclk);
      done = apb_done_count;
      fork
        apb_access(write, address, wdata, 4'b1111, rdata, slverr, completed);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(pclk_period_ns * 0.3);
          if (apb_done_count == done)
            presetn = 1'b0;
        end
      join
    end
    if (completed)
      fail($sformatf("apb_reset: every access to 0x%03h finished before the reset could be asserted", address));
    repeat (4)
      @(posedge pclk);
    #(pclk_period_ns * 0.4);
    presetn = 1'b1;
  endtask

  // presetn falls in the cycle in which apb_pready is high, before the edge that would complete the transfer
  task automatic apb_reset_at_ready(input logic [11:0] address);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    bit          asserted = 1'b0;
    @(posedge pclk);
    fork
      apb_access(1'b0, address, '0, '0, rdata, slverr, completed);
      for (int waited = 0; waited < APB_WAIT_LIMIT && !asserted; waited++) begin
        @(negedge pclk);
        #(pclk_period_ns * 0.1);
        if (apb_psel && apb_penable && apb_pready) begin
          presetn  = 1'b0;
          asserted = 1'b1;
        end
      end
    join
    if (!asserted)
      fail("apb_reset: apb_pready never rose during the access");
    if (completed)
      fail($sformatf("apb_reset: read of 0x%03h completed although presetn fell with apb_pready high", address));
    repeat (3)
      @(posedge pclk);
    #(pclk_period_ns * 0.7);
    presetn = 1'b1;
  endtask

  // presetn low for whole pclk cycles, released late in one
  task automatic apb_reset_pulse(input int cycles);
    @(posedge pclk);
    #(pclk_period_ns * (0.1 + 0.4 * real'($urandom_range(1000)) / 1000.0));
    presetn = 1'b0;
    repeat (cycles)
      @(posedge pclk);
    #(pclk_period_ns * (0.5 + 0.4 * real'($urandom_range(1000)) / 1000.0));
    presetn = 1'b1;
  endtask

  // DOCS_IN read exactly, or within one document while documents stream in
  task automatic expect_docs_in();
    int          low = docs_in_count - (stream_active ? 1 : 0);
    logic [31:0] data;
    bit          slverr;
    apb_read(REG_DOCS_IN, data, slverr);
    if (slverr)
      fail("read of DOCS_IN: apb_pslverr 1, expected 0");
    if (int'(data) < low || int'(data) > docs_in_count)
      fail($sformatf("DOCS_IN reads %0d, expected %0d to %0d", data, low, docs_in_count));
  endtask

  // An APB reset alone, then an access with its setup phase at the first
  // pclk edge after presetn rises. Kinds: 0 STATUS, 1 DOCS_IN, 2 write.
  task automatic access_after_apb_reset(input int cycles, input int kind);
    string access = "IDLE_TIMEOUT write";
    if (kind == 0)
      access = "STATUS read";
    else if (kind == 1)
      access = "DOCS_IN read";
    case_label = $sformatf("%s after presetn low for %0d pclk cycles", access, cycles);
    apb_reset_pulse(cycles);
    case (kind)
      0: begin
        expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
        expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
        expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);
      end
      1: begin
        expect_docs_in();
        expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
        expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);
      end
      default: begin
        expect_write(REG_IDLE_TIMEOUT, 32'd33, 4'b1111, 1'b0);
        expect_read(REG_IDLE_TIMEOUT, 32'd33, 1'b0);
        expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
      end
    endcase
    case_label = "";
  endtask

  task automatic test_apb_reset();
    int docs_before;
    load_random_model();
    select_set($urandom_range(7));
    measure_closing_base(768);
    expect_read(REG_IDLE_TIMEOUT, 32'd768, 1'b0);

    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    gap_percent   = 5;
    docs_before   = docs_in_count;
    fork
      stream_documents(160, DOC_UNIFORM, 1'b0);
    join_none
    wait_cycles(300);

    // mid-read of a core register; an access in the first pclk cycle afterwards
    apb_reset_in_transfer(1'b0, REG_DOCS_IN, '0);
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);

    // mid-write of IDLE_TIMEOUT
    set_idle_timeout(768);
    wait_cycles(200);
    apb_reset_in_transfer(1'b1, REG_IDLE_TIMEOUT, 32'h555);
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);

    // with apb_pready high
    set_idle_timeout(768);
    apb_reset_at_ready(REG_DOCS_OUT);
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);

    // accesses at once after short resets, documents still streaming
    for (int i = 0; i < 6; i++)
      access_after_apb_reset(1 + i % 5, i % 3);

    // alone, with no transfer
    set_idle_timeout(768);
    wait_cycles(150);
    @(posedge pclk);
    #(pclk_period_ns * 0.3);
    presetn = 1'b0;
    repeat (3)
      @(posedge pclk);
    #(pclk_period_ns * 0.6);
    presetn = 1'b1;
    expect_read(REG_ID, ID_VALUE, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);

    wait_stream_done();
    drain(20000);
    gap_percent = 0;
    if (docs_in_count - docs_before != 160)
      fail($sformatf("apb_reset: %0d of 160 documents taken", docs_in_count - docs_before));

    // the core copy is back at its reset value
    timed_partial_batch(1, 0, int'(IDLE_TIMEOUT_RESET), "after APB reset");

    // every reset length with every first access, the core idle
    for (int cycles = 1; cycles <= 5; cycles++)
      for (int kind = 0; kind < 3; kind++)
        access_after_apb_reset(cycles, kind);

    // a write in the first cycle meets the reset value on its way to the core
    case_label = "write in the first pclk cycle after presetn rose";
    apb_reset_pulse($urandom_range(5, 1));
    expect_write(REG_IDLE_TIMEOUT, 32'd900, 4'b1111, 1'b0);
    case_label = "";
    expect_read(REG_IDLE_TIMEOUT, 32'd900, 1'b0);
    timed_partial_batch(1, 0, 900, "written after APB reset");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  real release_ns = 0.0;

  task automatic timed_cycles_read(output longint low, output longint high, output logic [31:0] value);
    real start_ns = $realtime;
    read_value(REG_CYCLES, value);
    low  = longint'((start_ns - release_ns) / clk_period_ns) - 2;
    high = longint'(($realtime - release_ns) / clk_period_ns) + 2;
  endtask

  // STATUS[0] crosses into pclk a few cycles after s_axis_tready rises
  task automatic wait_status_ready();
    logic [31:0] status = 32'h1;
    for (int poll = 0; poll < 20 && status[0]; poll++)
      read_value(REG_STATUS, status);
    if (status[0])
      fail("STATUS still shows the core in reset after s_axis_tready rose");
  endtask

  int status_reloading = 0;

  // A core reset of one to two clk periods that ends the given number of
  // pclk periods before the setup phase of a STATUS read. While
  // s_axis_tready has not risen, the reload is not complete.
  task automatic status_after_short_reset(input real length_cycles, input real lead_periods);
    real         length_ns = clk_period_ns * length_cycles;
    logic [31:0] value;
    bit          slverr;
    bit          reloading;
    case_label = $sformatf("STATUS read %0.2f pclk periods after a core reset of %0.2f clk periods",
                           lead_periods, length_cycles);
    @(posedge pclk);
    #(pclk_period_ns * (2.0 - lead_periods) - length_ns);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
    release_ns = $realtime;
    @(posedge pclk);
    apb_read(REG_STATUS, value, slverr);
    reloading = ready_rise_ns < release_ns || ready_rise_ns > apb_done_ns;
    if (slverr)
      fail("read of STATUS: apb_pslverr 1, expected 0");
    if (reloading) begin
      status_reloading++;
      check_equal("STATUS with s_axis_tready still low", value, (32'(LANES) << 4) | 32'd1);
    end else if (value !== (32'(LANES) << 4) && value !== ((32'(LANES) << 4) | 32'd1)) begin
      fail($sformatf("STATUS reads 0x%08h", value));
    end
    case_label = "";
    wait (s_axis_tready);
    wait_status_ready();
  endtask

  // STATUS from a core reset until the reload. A read served before
  // s_axis_tready rose again after fall_ns must show the core in reset, and
  // once it reads 0 it stays 0.
  task automatic status_through_reload(input real fall_ns);
    logic [31:0] value = 32'h1;
    bit          slverr;
    bit          reloaded;
    for (int poll = 0; poll < 20 && value[0]; poll++) begin
      apb_read(REG_STATUS, value, slverr);
      reloaded = ready_rise_ns > fall_ns && ready_rise_ns < apb_done_ns;
      if (slverr)
        fail("read of STATUS: apb_pslverr 1, expected 0");
      if (value === (32'(LANES) << 4)) begin
        if (!reloaded)
          fail("STATUS reads 0 before s_axis_tready rose after the core reset");
      end else if (value !== ((32'(LANES) << 4) | 32'd1)) begin
        fail($sformatf("STATUS reads 0x%08h", value));
        value = '0;
      end
    end
    if (value[0])
      fail("STATUS still shows the core in reset 20 reads after the core reset");
    expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
  endtask

  // outcomes of core accesses cut by a core reset
  logic [31:0] committed_timeout    = '0;
  int          cut_normal [2]       = '{0, 0};
  int          cut_error [2]        = '{0, 0};
  int          cut_normal_early [2] = '{0, 0};
  real         cut_normal_lead [2]  = '{0.0, 0.0};
  real         cut_error_lead [2]   = '{1.0e9, 1.0e9};

  // A DOCS_IN read or an IDLE_TIMEOUT write, with rst_n asserted the given
  // number of pclk periods after its setup edge. It completes either as it
  // would without the reset or with apb_pslverr, and the core then comes
  // back with the committed IDLE_TIMEOUT.
  task automatic core_access_cut(input bit write, input real offset_periods, input int hold_cycles);
    logic [11:0] address  = write ? REG_IDLE_TIMEOUT : REG_DOCS_IN;
    logic [31:0] written  = committed_timeout == 32'd60 ? 32'd220 : 32'd60;
    logic [31:0] expected = 32'(docs_in_count);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    real         setup_ns;
    real         fall_ns;
    real         lead;
    string       access = "DOCS_IN read";
    if (write)
      access = "IDLE_TIMEOUT write";
    case_label = $sformatf("%s with rst_n asserted %0.2f pclk periods after its setup edge", access, offset_periods);

    @(negedge pclk);
    setup_ns = $realtime + pclk_period_ns / 2.0;
    fork
      apb_access(write, address, written, 4'b1111, rdata, slverr, completed);
      begin
        #(setup_ns + offset_periods * pclk_period_ns - $realtime);
        set_core_reset(1'b0);
        fall_ns = $realtime;
        repeat (hold_cycles)
          @(posedge clk);
        #(clk_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
        set_core_reset(1'b1);
        release_ns = $realtime;
      end
    join

    // one outcome or the other, never a mix
    lead = (apb_done_ns - fall_ns) / pclk_period_ns;
    if (!completed) begin
      fail("access did not complete");
    end else if (slverr) begin
      cut_error[write]++;
      if (lead < cut_error_lead[write])
        cut_error_lead[write] = lead;
      check_equal("apb_prdata with apb_pslverr", rdata, 32'd0);
      if (lead <= 0.0)
        fail("apb_pslverr for an access that completed before rst_n fell");
    end else begin
      cut_normal[write]++;
      if (lead > 0.0)
        cut_normal_early[write]++;
      if (lead > cut_normal_lead[write])
        cut_normal_lead[write] = lead;
      if (apb_done_ns - fall_ns > CORE_RESET_SEEN_PERIODS * pclk_period_ns + 0.010)
        fail($sformatf("access completed normally %0.2f pclk periods after rst_n fell", lead));
      if (write)
        committed_timeout = written;
      else
        check_equal("DOCS_IN read without apb_pslverr", rdata, expected);
    end

    // the core comes back with the committed value
    status_through_reload(fall_ns);
    expect_read(REG_IDLE_TIMEOUT, committed_timeout, 1'b0);
    if (write)
      timed_partial_batch(1, 0, int'(committed_timeout), case_label);
    case_label = "";
  endtask

  // rst_n asserted the given number of pclk periods after presetn rises, so
  // that it meets the reload of the reset IDLE_TIMEOUT at different points.
  // With accesses, rst_n stays low until a DOCS_IN read and an IDLE_TIMEOUT
  // write have ended with apb_pslverr, so a reload left waiting on the core
  // shows as a hung access.
  task automatic reload_cut(input real delay_periods, input int hold_cycles, input bit accesses);
    real fall_ns;
    case_label = $sformatf("rst_n asserted %0.2f pclk periods after presetn rose", delay_periods);
    if (accesses)
      case_label = {case_label, ", accesses during the core reset"};
    set_idle_timeout(250);
    apb_reset_pulse($urandom_range(3, 1));
    #(delay_periods * pclk_period_ns);
    set_core_reset(1'b0);
    fall_ns = $realtime;
    if (accesses) begin
      expect_read(REG_DOCS_IN, 0, 1'b1);
      expect_write(REG_IDLE_TIMEOUT, 32'd250, 4'b1111, 1'b1);
    end
    repeat (hold_cycles)
      @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    set_core_reset(1'b1);
    release_ns = $realtime;

    status_through_reload(fall_ns);
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);
    timed_partial_batch(1, 0, int'(IDLE_TIMEOUT_RESET), case_label);
    case_label = "";
  endtask

  // rst_n at every pclk cycle from the setup edge of a core access to past
  // its completion, three phases in each. Each write leaves one document in
  // DOCS_IN for the read that follows it.
  task automatic core_access_sweep();
    committed_timeout = 32'd60;
    set_idle_timeout(60);
    for (int step = 0; step < 37; step++)
      for (int write = 1; write >= 0; write--)
        core_access_cut(write != 0, -0.4 + real'(step) / 3.0 + real'($urandom_range(100)) / 1000.0,
                        1 + (2 * step + write + 2) * 5 % 12);
    for (int write = 0; write < 2; write++) begin
      string accesses = "DOCS_IN reads";
      if (write != 0)
        accesses = "IDLE_TIMEOUT writes";
      $display("registers: %s cut by rst_n, %0d normal (%0d with rst_n asserted up to %0.2f pclk periods before completion), %0d with apb_pslverr (rst_n at least %0.2f periods before)",
               accesses, cut_normal[write], cut_normal_early[write], cut_normal_lead[write], cut_error[write],
               cut_error_lead[write]);
      if (cut_error[write] == 0)
        fail($sformatf("%s: no access of the sweep ended with apb_pslverr", accesses));
    end

    for (int step = 0; step < 24; step++)
      reload_cut(0.3 + 0.4 * real'(step) + real'($urandom_range(100)) / 1000.0, 1 + (step * 7) % 12, step % 2 != 0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] busy [4];
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    longint      low_first;
    longint      high_first;
    longint      low_second;
    longint      high_second;
    int          batches;
    logic [11:0] unmapped [7] = '{12'h00C, 12'h034, 12'h038, 12'h040, 12'h104, 12'h404, 12'hFFC};
    logic [11:0] read_only [11] = '{REG_ID, REG_STATUS, REG_DOCS_IN, REG_DOCS_OUT, REG_MALFORMED,
                                    REG_TABLE_DROPPED, REG_CYCLES, REG_BUSY0, REG_BUSY0 + 4,
                                    REG_BUSY0 + 8, REG_BUSY0 + 12};

    // reset values
    wait (s_axis_tready);
    wait_status_ready();
    expect_read(REG_ID, ID_VALUE, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);
    expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
    expect_read(REG_DOCS_IN, 0, 1'b0);
    expect_read(REG_DOCS_OUT, 0, 1'b0);
    expect_read(REG_MALFORMED, 0, 1'b0);
    expect_read(REG_TABLE_DROPPED, 0, 1'b0);
    for (int p = 0; p < 4; p++)
      expect_read(12'(REG_BUSY0 + 4 * p), 0, 1'b0);

    // CYCLES follows the core clock past the carry out of its low 16 bits
    timed_cycles_read(low_first, high_first, cycles_first);
    $display("registers: a read of CYCLES took %0d wait states", apb_waits);
    wait_cycles(66000);
    timed_cycles_read(low_second, high_second, cycles_second);
    if (longint'(cycles_second) > high_second || longint'(cycles_second) < low_second - 100)
      fail($sformatf("CYCLES reads %0d, expected about %0d to %0d", cycles_second, low_second, high_second));
    if (longint'(cycles_second - cycles_first) < low_second - high_first
        || longint'(cycles_second - cycles_first) > high_second - low_first)
      fail($sformatf("CYCLES advanced by %0d between reads, expected %0d to %0d",
                     cycles_second - cycles_first, low_second - high_first, high_second - low_first));

    // read-only and unmapped addresses
    foreach (read_only[i]) begin
      read_value(read_only[i], value);
      expect_write(read_only[i], ~value, 4'b1111, 1'b1);
    end
    expect_read(REG_ID, ID_VALUE, 1'b0);
    expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
    expect_read(REG_DOCS_IN, 0, 1'b0);
    expect_read(REG_BUSY0, 0, 1'b0);
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 0, 1'b1);
      expect_write(unmapped[i], 32'h0000_1234, 4'b1111, 1'b1);
    end
    expect_read(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 1'b0);

    // byte strobes of IDLE_TIMEOUT
    expect_write(REG_IDLE_TIMEOUT, 32'hDEAD_BEEF, 4'b1111, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'h0000_BEEF, 1'b0);
    expect_write(REG_IDLE_TIMEOUT, 32'h1234_5678, 4'b0001, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'h0000_BE78, 1'b0);
    expect_write(REG_IDLE_TIMEOUT, 32'hAAAA_11AA, 4'b0010, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'h0000_1178, 1'b0);
    expect_write(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF, 4'b1100, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'h0000_1178, 1'b0);
    expect_write(REG_IDLE_TIMEOUT, 32'h0000_0000, 4'b0000, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'h0000_1178, 1'b0);
    set_idle_timeout(IDLE_TIMEOUT_RESET);

    // a model load is no batch, so no partition turns busy
    load_random_model();
    select_set($urandom_range(7));
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      expect_read(12'(REG_BUSY0 + 4 * p), 0, 1'b0);
    expect_read(REG_DOCS_IN, 0, 1'b0);

    // counters after traffic
    batches = 6;
    good_documents(batches * LANES);
    drain(20000);
    expect_read(REG_DOCS_IN, 32'(batches * LANES), 1'b0);
    expect_read(REG_DOCS_OUT, 32'(batches * LANES), 1'b0);
    expect_read(REG_MALFORMED, 0, 1'b0);
    expect_read(REG_TABLE_DROPPED, 0, 1'b0);
    read_value(REG_CYCLES, cycles_first);
    for (int p = 0; p < 4; p++) begin
      read_value(12'(REG_BUSY0 + 4 * p), busy[p]);
      $display("registers: BUSY%0d %0d cycles for %0d batches, CYCLES %0d", p, busy[p], batches, cycles_first);
      if (busy[p] < 32 * batches || busy[p] > cycles_first)
        fail($sformatf("BUSY%0d reads %0d for %0d batches in %0d cycles", p, busy[p], batches, cycles_first));
    end

    // table beats leave BUSY0 to BUSY3 unchanged
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 6; d++)
        split_new[128 * p][d] = split_ref[128 * p][d];
      send_descriptor(128 * p);
    end
    wait_cycles(500);
    for (int p = 0; p < 4; p++)
      expect_read(12'(REG_BUSY0 + 4 * p), busy[p], 1'b0);

    // DOCS_OUT counts scores taken, not scores made
    ready_mode = READY_LOW;
    good_documents(LANES);
    wait_cycles(1500);
    expect_read(REG_DOCS_IN, 32'((batches + 1) * LANES), 1'b0);
    expect_read(REG_DOCS_OUT, 32'(batches * LANES), 1'b0);
    ready_mode = READY_HIGH;
    drain(5000);
    expect_read(REG_DOCS_OUT, 32'((batches + 1) * LANES), 1'b0);

    // accesses during a core reset
    measure_closing_base(200);
    @(posedge clk);
    #(clk_period_ns * 0.5);
    set_core_reset(1'b0);
    repeat (4)
      @(posedge pclk);
    expect_read(REG_ID, ID_VALUE, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'd200, 1'b0);
    expect_read(REG_STATUS, (32'(LANES) << 4) | 32'd1, 1'b0);
    expect_write(REG_IDLE_TIMEOUT, 32'd333, 4'b1111, 1'b1);
    expect_read(REG_IDLE_TIMEOUT, 32'd200, 1'b0);
    expect_read(REG_DOCS_IN, 0, 1'b1);
    expect_read(REG_CYCLES, 0, 1'b1);
    expect_read(REG_BUSY0 + 12, 0, 1'b1);
    set_core_reset(1'b1);
    release_ns = $realtime;
    wait (s_axis_tready);
    wait_status_ready();
    expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);
    expect_read(REG_IDLE_TIMEOUT, 32'd200, 1'b0);
    expect_read(REG_DOCS_IN, 0, 1'b0);

    // a core reset asserted as an access starts
    @(posedge pclk);
    #(pclk_period_ns * 0.5);
    set_core_reset(1'b0);
    expect_write(REG_IDLE_TIMEOUT, 32'd444, 4'b1111, 1'b1);
    @(posedge pclk);
    #(pclk_period_ns * 0.5);
    set_core_reset(1'b1);
    release_ns = $realtime;
    wait (s_axis_tready);
    @(posedge pclk);
    #(pclk_period_ns * 0.5);
    fork
      expect_read(REG_DOCS_OUT, 0, 1'b1);
      begin
        #(pclk_period_ns * 0.1);
        set_core_reset(1'b0);
      end
    join
    wait_cycles(5);
    set_core_reset(1'b1);
    release_ns = $realtime;
    wait (s_axis_tready);

    // a core reset asserted one pclk cycle into the access phase
    for (int write = 0; write < 2; write++) begin
      @(posedge pclk);
      #(pclk_period_ns * 0.5);
      fork
        if (write != 0)
          expect_write(REG_IDLE_TIMEOUT, 32'd555, 4'b1111, 1'b1);
        else
          expect_read(REG_DOCS_OUT, 0, 1'b1);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(pclk_period_ns * 0.3);
          set_core_reset(1'b0);
        end
      join
      wait_cycles(5);
      set_core_reset(1'b1);
      release_ns = $realtime;
      wait (s_axis_tready);
    end

    // core resets across a whole core access and across the reload after an APB reset
    core_access_sweep();
    set_idle_timeout(200);

    // STATUS[0] through core resets shorter than a pclk period
    for (int i = 0; i < 15; i++)
      status_after_short_reset(1.0 + 0.25 * real'(i % 5), 1.1 + 0.1 * real'(i / 5));
    $display("registers: %0d of 15 STATUS reads served before s_axis_tready rose", status_reloading);
    if (status_reloading == 0)
      fail("no STATUS read came before s_axis_tready rose after a short core reset");
    wait_status_ready();
    expect_read(REG_IDLE_TIMEOUT, 32'd200, 1'b0);
    expect_read(REG_STATUS, 32'(LANES) << 4, 1'b0);

    // the committed value is the one the core uses
    timed_partial_batch(1, 0, 200, "registers");
    set_idle_timeout(IDLE_TIMEOUT_RESET);
    expect_read(REG_DOCS_IN, 32'd1, 1'b0);
  endtask

  // ==========================================================================
  // Test: equality
  // ==========================================================================

  // features whose border-0 bits select the leaf index of the directed trees
  int control_features [6] = '{3, 20, 45, 66, 90, 121};

  task automatic test_equality();
    logic [2047:0] features;
    int            feature;
    for (int set = 0; set < 8; set++)
      random_borders(set);
    random_trees();

    // border extremes in set 0
    border_new[0][0][0]  = 16'h0000;
    border_new[1][0][0]  = 16'hFFFF;
    border_new[0][0][1]  = 16'hFFFF;
    border_new[1][0][1]  = 16'h0000;
    border_new[0][0][2]  = 16'h8000;
    border_new[1][0][2]  = 16'h8000;
    border_new[0][0][127] = 16'hFFFE;
    border_new[1][0][127] = 16'h0001;
    foreach (control_features[i]) begin
      border_new[0][0][control_features[i]] = 16'($urandom_range(60000, 1000));
      border_new[1][0][control_features[i]] = 16'(int'(border_new[0][0][control_features[i]]) + 2000);
    end

    // directed trees in every partition, with 64 distinct leaves each
    for (int partition = 0; partition < 4; partition++) begin
      int base = 128 * partition;
      for (int d = 0; d < 6; d++) begin
        split_new[base][d]     = 8'(2 * control_features[d]);
        split_new[base + 1][d] = 8'(2 * control_features[5 - d] + 1);
        split_new[base + 2][d] = 8'(2 * control_features[d / 2] + d % 2);
        split_new[base + 3][d] = 8'(2 * d + (d >= 3 ? 1 : 0));
        split_new[base + 4][d] = 8'(255 - 2 * d);
      end
      for (int tree = base; tree < base + 5; tree++)
        for (int leaf = 0; leaf < 64; leaf++)
          leaf_new[tree][leaf] = 16'(leaf * 1031 + tree * 7 + 16'h4000);
    end
    send_model();
    select_set(0);

    // every leaf of the directed trees, reached with features equal to or one above border 0
    for (int leaf = 0; leaf < 64; leaf++) begin
      features = make_document(DOC_UNIFORM);
      foreach (control_features[d]) begin
        feature = control_features[d];
        features[16*feature +: 16] = border_ref[0][0][feature] + 16'(((leaf >> d) & 1));
      end
      for (int tree = 0; tree < TREES; tree += 128)
        if (leaf_index(binarize(features, 0), tree) != leaf)
          fail("equality: directed tree does not reach the intended leaf in the reference");
      send_document_simple(features);
    end

    // extremes: equal to 0 and to 0xFFFF, one above 0xFFFE
    features = make_document(DOC_BORDER);
    features[16*0 +: 16]   = 16'h0000;
    features[16*1 +: 16]   = 16'hFFFF;
    features[16*2 +: 16]   = 16'h8001;
    features[16*127 +: 16] = 16'hFFFF;
    send_document_simple(features);
    features[16*0 +: 16]   = 16'h0001;
    features[16*1 +: 16]   = 16'h0000;
    features[16*2 +: 16]   = 16'h8000;
    features[16*127 +: 16] = 16'h0001;
    send_document_simple(features);

    // every feature at a border, and every feature between its two borders
    for (int i = 0; i < 24; i++)
      send_document_simple(make_document(DOC_BORDER));
    for (int i = 0; i < 16; i++)
      send_document_simple(make_document(DOC_BETWEEN));

    // the same in another set
    select_set(6);
    for (int i = 0; i < 12; i++)
      send_document_simple(make_document(i % 2 ? DOC_BETWEEN : DOC_BORDER));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    $display("BENCH FAIL: watchdog, %0d errors", error_count);
    $finish;
  endtask

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    next_id = $urandom();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "backpressure", "core_reset":
        limit_ns = 60000.0;
      "registers":
        limit_ns = 250000.0;
      "apb_reset":
        limit_ns = 50000.0;
      default:
        limit_ns = 40000.0;
    endcase

    fork
      run_clk();
      run_pclk();
      watchdog(limit_ns);
    join_none

    // Both resets fall 20 ps after time zero, ahead of any clock edge, so
    // that the synchronizers' asynchronous clears see an edge in gate-level
    // runs that start from random register contents.
    #0.02;
    rst_n   = 1'b0;
    presetn = 1'b0;

    // both resets released part of the way into a cycle
    #(pclk_period_ns * (3.0 + real'($urandom_range(1000)) / 1000.0));
    presetn = 1'b1;
    wait_cycles(20);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    release_ns = $realtime;

    case (test_name)
      "workload":     test_workload();
      "skewed":       test_skewed();
      "identical":    test_identical();
      "zeros":        test_zeros();
      "backpressure": test_backpressure();
      "tables":       test_tables();
      "malformed":    test_malformed();
      "idle":         test_idle();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      "equality":     test_equality();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain(20000);
    if (outputs_checked == 0)
      fail("no score was checked");
    $display("%0d scores checked, %0d cycles", outputs_checked, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
