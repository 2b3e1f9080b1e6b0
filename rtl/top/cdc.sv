// ============================================================================
// cdc.sv : configuration and counter handshake between pclk and clk
// ============================================================================

module cdc (
  // APB side
  input  logic             pclk,
  input  logic             apb_reset_n,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             request,
  input  logic             request_write,
  input  logic [3:0]       request_index,
  input  logic [15:0]      request_data,
  input  logic [15:0]      load_value,
  output logic             done,
  output logic             error,
  output logic [31:0]      read_data,
  output logic             core_status,

  // core side
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             table_clear,
  input  logic [8:0][31:0] counter,
  output logic             config_valid,
  output logic [15:0]      idle_timeout
);

  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'h0040;

  typedef enum logic [1:0] {
    OP_READ  = 2'd0,
    OP_WRITE = 2'd1,
    OP_LOAD  = 2'd2
  } operation_t;

  typedef enum logic [1:0] {
    STATE_DROP = 2'd0,
    STATE_IDLE = 2'd1,
    STATE_BUSY = 2'd2
  } state_t;

  // held under the handshake
  logic             handshake_request;
  operation_t       operation;
  logic [3:0]       operation_index;
  logic [15:0]      operation_data;
  logic             handshake_acknowledge;
  logic             acknowledge_error;
  logic [31:0]      acknowledge_data;

  // APB side
  state_t           state;
  logic [1:0]       request_delay;
  logic             serving_access;
  logic             load_needed;
  logic             acknowledge_seen;
  logic             core_ready_seen;
  logic             core_reset_free;
  logic [1:0]       core_reset_delay;
  logic             core_free;
  logic             core_up;

  // core side
  logic             request_seen;
  logic             answer;
  logic [31:0]      selected_counter;

  // ==========================================================================
  // APB side synchronizers
  // ==========================================================================

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_reset_n),
    .d     (handshake_acknowledge),
    .q     (acknowledge_seen)
  );

  reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_free)
  );

  // Every decision on pclk takes the core reset from two plain flops, since
  // the synchronizer's output falls at any moment and separate cones could
  // otherwise see it on either side of one edge.
  always_ff @(posedge pclk) begin
    core_reset_delay <= {core_reset_delay[0], core_reset_free};
  end

  assign core_free = core_reset_delay[1];

  // The configuration-valid copy is cleared by the core reset, not by the
  // APB reset, which leaves the core configured.
  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (core_free),
    .d     (config_valid),
    .q     (core_ready_seen)
  );

  assign core_up = core_free & core_ready_seen;

  // STATUS[0] alone sees the assertion at once. It is one register bit, so
  // an assertion close to an edge reads as either value.
  assign core_status = core_reset_free & core_up;

  // ==========================================================================
  // APB side handshake
  // ==========================================================================

  // A request is taken two pclk cycles after apb_regs raises it. The master
  // of a transfer that an APB reset interrupts may drop its outputs before
  // the reset synchronizer sees presetn, so apb_regs can take a torn write.
  // The delay lets the reset reach this side before the core sees it.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request_delay <= 2'b00;
    end else begin
      request_delay <= {request_delay[0], request & !done};
    end
  end

  // An access aborts as soon as a core reset is seen, so it never waits on a
  // core in reset. The request is still dropped and its acknowledge awaited
  // before the next one starts.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state             <= STATE_DROP;
      handshake_request <= 1'b0;
      serving_access    <= 1'b0;
      load_needed       <= 1'b1;
      done              <= 1'b0;
      error             <= 1'b0;
      read_data         <= 32'd0;
    end else begin
      done <= 1'b0;

      case (state)
        STATE_DROP: begin
          if (!acknowledge_seen) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (request && request_delay[1] && !done) begin
            if (!core_up) begin
              done      <= 1'b1;
              error     <= 1'b1;
              read_data <= 32'd0;
            end else begin
              if (request_write) begin
                operation <= OP_WRITE;
              end else begin
                operation <= OP_READ;
              end
              operation_index   <= request_index;
              operation_data    <= request_data;
              serving_access    <= 1'b1;
              handshake_request <= 1'b1;
              state             <= STATE_BUSY;
            end
          end else if (core_free && (load_needed || !core_ready_seen)) begin
            operation         <= OP_LOAD;
            operation_data    <= load_value;
            serving_access    <= 1'b0;
            handshake_request <= 1'b1;
            state             <= STATE_BUSY;
          end
        end

        default: begin
          if (serving_access && !core_up) begin
            done              <= 1'b1;
            error             <= 1'b1;
            read_data         <= 32'd0;
            handshake_request <= 1'b0;
            state             <= STATE_DROP;
          end else if (!serving_access && !core_free) begin
            handshake_request <= 1'b0;
            state             <= STATE_DROP;
          end else if (acknowledge_seen) begin
            handshake_request <= 1'b0;
            state             <= STATE_DROP;
            if (serving_access) begin
              done      <= 1'b1;
              error     <= acknowledge_error;
              read_data <= acknowledge_error ? 32'd0 : acknowledge_data;
            end else begin
              load_needed <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The request's copy on clk is cleared only at power-up, when both resets
  // are asserted, so the core side sees every fall of the request, in reset
  // or not.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (!table_clear),
    .d     (handshake_request),
    .q     (request_seen)
  );

  assign selected_counter = counter[operation_index];

  // The core answers a request once, when it is out of reset, and holds its
  // acknowledge until it sees the request fall. A core reset leaves the
  // acknowledge as it is, so a request answered before the reset is not
  // answered again while the pclk side may still be taking its answer.
  assign answer = core_rst_n && request_seen && !handshake_acknowledge;

  always_ff @(posedge clk) begin
    if (table_clear || !request_seen) begin
      handshake_acknowledge <= 1'b0;
    end else if (answer) begin
      handshake_acknowledge <= 1'b1;
    end
  end

  // A write or read is refused until the reload, so a request that reaches
  // the core before its reload can never change the copy or return a new
  // counter.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_valid <= 1'b0;
      idle_timeout <= IDLE_TIMEOUT_RESET;
    end else if (answer) begin
      case (operation)
        OP_LOAD: begin
          idle_timeout <= operation_data;
          config_valid <= 1'b1;
        end
        OP_WRITE: begin
          if (config_valid) begin
            idle_timeout <= operation_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      acknowledge_error <= operation != OP_LOAD && !config_valid;
      acknowledge_data  <= selected_counter;
    end
  end

endmodule
