// Register bus bridge to another clock domain

module bus_bridge #(
  parameter int ANSWER_TIMEOUT_CYCLES = 2048,
  parameter int STOPPED_CYCLES        = 256,
  parameter int TARGET_TIMEOUT_CYCLES = 256
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        start,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,
  output logic        target_in_reset,

  input  logic        clk_target,
  input  logic        target_reset,
  output logic        target_request,
  output logic        target_write,
  output logic [15:0] target_address,
  output logic [31:0] target_write_data,
  output logic        target_withdraw,
  input  logic        target_ack,
  input  logic        target_error,
  input  logic [31:0] target_read_data
);

  localparam int ANSWER_BITS  = $clog2(ANSWER_TIMEOUT_CYCLES + 1);
  localparam int STOPPED_BITS = $clog2(STOPPED_CYCLES + 1);
  localparam int TARGET_BITS  = $clog2(TARGET_TIMEOUT_CYCLES + 1);

  localparam logic [ANSWER_BITS-1:0]  ANSWER_LAST  = ANSWER_BITS'(ANSWER_TIMEOUT_CYCLES);
  localparam logic [STOPPED_BITS-1:0] STOPPED_LAST = STOPPED_BITS'(STOPPED_CYCLES);
  localparam logic [TARGET_BITS-1:0]  TARGET_LAST  = TARGET_BITS'(TARGET_TIMEOUT_CYCLES);

  typedef enum logic [1:0] {IDLE, WAIT_FREE, ISSUE, WAIT_ANSWER} state_t;

  typedef enum logic [1:0] {ATTACHED, CLEARING, WAIT_CLOCK, RELEASING} withdraw_t;

  logic                    request_toggle;
  logic                    held_write;
  logic [15:0]             held_address;
  logic [31:0]             held_data;
  logic                    answer_toggle;
  logic                    answer_error;
  logic [31:0]             answer_data;
  logic                    heartbeat;
  logic                    heartbeat_last;
  logic [STOPPED_BITS-1:0] quiet_cycles;
  logic                    stopped;
  logic                    unavailable;
  state_t                  state;
  logic [ANSWER_BITS-1:0]  waited;
  logic                    target_busy;
  logic [TARGET_BITS-1:0]  target_waited;
  logic                    target_expired;
  withdraw_t               withdraw_state;
  logic                    withdraw;

  // The handshake is never reset. A request abandoned by either side
  // completes on its own, so the toggles stay paired through every reset
  // of either domain. Only a withdraw, below, clears both toggles.
  initial begin
    request_toggle = 1'b0;
    held_write     = 1'b0;
    held_address   = '0;
    held_data      = '0;
    answer_toggle  = 1'b0;
    answer_error   = 1'b0;
    answer_data    = '0;
    heartbeat      = 1'b0;
    heartbeat_last = 1'b0;
    quiet_cycles   = '0;
    stopped        = 1'b0;
    unavailable    = 1'b1;
    state          = IDLE;
    waited         = '0;
    target_busy    = 1'b0;
    target_waited  = '0;
    target_expired = 1'b0;
    withdraw_state = ATTACHED;
    withdraw       = 1'b0;
    done           = 1'b0;
    error          = 1'b0;
    read_data      = '0;
  end

  // Synchronize into clk_eth
  logic in_reset;
  logic answer_seen;
  logic heartbeat_seen;

  control_synchronizer #(.INIT(1'b1)) eth_reset_sync (
    .clk (clk_eth),
    .in  (eth_reset),
    .out (in_reset)
  );

  logic clear_seen;

  control_synchronizer #(.WIDTH(4), .INIT(4'b1000)) eth_side_sync (
    .clk (clk_eth),
    .in  ({target_reset, answer_toggle, heartbeat, target_withdraw}),
    .out ({target_in_reset, answer_seen, heartbeat_seen, clear_seen})
  );

  // Watch the target clock and reset
  always_ff @(posedge clk_eth) begin
    heartbeat_last <= heartbeat_seen;
    if (heartbeat_seen != heartbeat_last) begin
      quiet_cycles <= '0;
      stopped      <= 1'b0;
    end else if (!stopped) begin
      quiet_cycles <= quiet_cycles + 1'b1;
      stopped      <= quiet_cycles == STOPPED_LAST - 1'b1;
    end

    unavailable <= target_in_reset || stopped || withdraw_state != ATTACHED;
  end

  // Withdraw the request when the target clock stops. The clear reaches
  // the target side at once, without its clock, and is released there in
  // step with the clock once it runs again. The request toggle returns to
  // zero with the cleared answer toggle, so the handshake stays paired.
  always_ff @(posedge clk_eth) begin
    case (withdraw_state)
      ATTACHED:
        if (stopped) begin
          withdraw       <= 1'b1;
          withdraw_state <= CLEARING;
        end

      CLEARING:
        if (clear_seen)
          withdraw_state <= WAIT_CLOCK;

      WAIT_CLOCK:
        if (!stopped) begin
          withdraw       <= 1'b0;
          withdraw_state <= RELEASING;
        end

      RELEASING:
        if (!clear_seen && answer_seen == 1'b0)
          withdraw_state <= ATTACHED;

      default:
        withdraw_state <= ATTACHED;
    endcase
  end

  // Issue the request and wait for its answer
  logic free;
  logic expired;

  assign free        = answer_seen == request_toggle;
  assign expired     = waited == ANSWER_LAST;

  always_ff @(posedge clk_eth) begin
    done      <= 1'b0;
    error     <= 1'b0;
    read_data <= '0;
    if (!expired)
      waited <= waited + 1'b1;

    if (withdraw_state == CLEARING)
      request_toggle <= 1'b0;

    if (in_reset)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (start) begin
            waited <= '0;
            if (unavailable) begin
              done  <= 1'b1;
              error <= 1'b1;
            end else
              state <= WAIT_FREE;
          end

        // Wait for the answer to an abandoned request, if there is one
        WAIT_FREE:
          if (unavailable || expired) begin
            done  <= 1'b1;
            error <= 1'b1;
            state <= IDLE;
          end else if (free)
            state <= ISSUE;

        ISSUE: begin
          request_toggle <= !request_toggle;
          held_write     <= write;
          held_address   <= address;
          held_data      <= write_data;
          state          <= WAIT_ANSWER;
        end

        WAIT_ANSWER:
          if (free) begin
            done      <= 1'b1;
            error     <= answer_error;
            read_data <= answer_data;
            state     <= IDLE;
          end else if (unavailable || expired) begin
            done  <= 1'b1;
            error <= 1'b1;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  // Synchronize into the target clock
  logic request_seen;
  logic reset_seen;

  control_synchronizer #(.INIT(1'b1)) target_reset_sync (
    .clk (clk_target),
    .in  (target_reset),
    .out (reset_seen)
  );

  // Clear the target side at once on a withdraw and release it two target
  // clocks after the withdraw ends. The clear starts asserted, because an
  // ECP5 flip-flop powers up at its set value.
  logic [1:0] clear_chain;
  logic [1:0] request_chain;

  initial begin
    clear_chain   = '1;
    request_chain = '0;
  end

  always_ff @(posedge clk_target or posedge withdraw)
    if (withdraw)
      clear_chain <= '1;
    else
      clear_chain <= {clear_chain[0], 1'b0};

  assign target_withdraw = clear_chain[1];

  always_ff @(posedge clk_target or posedge target_withdraw)
    if (target_withdraw)
      request_chain <= '0;
    else
      request_chain <= {request_chain[0], request_toggle};

  assign request_seen = request_chain[1];

  always_ff @(posedge clk_target)
    heartbeat <= !heartbeat;

  // Serve the request on the target side. A target that is still in reset
  // during the two cycles the reset takes to arrive here ignores the
  // request, which then ends with the refusal below.
  assign target_write      = held_write;
  assign target_address    = held_address;
  assign target_write_data = held_data;

  always_ff @(posedge clk_target or posedge target_withdraw) begin
    if (target_withdraw) begin
      target_request <= 1'b0;
      target_busy    <= 1'b0;
      target_waited  <= '0;
      target_expired <= 1'b0;
      answer_toggle  <= 1'b0;
      answer_error   <= 1'b0;
      answer_data    <= '0;
    end else begin
      target_request <= 1'b0;
      if (!target_expired)
        target_waited <= target_waited + 1'b1;
      target_expired <= target_waited == TARGET_LAST;

      if (reset_seen) begin
        target_busy <= 1'b0;
        if (request_seen != answer_toggle) begin
          answer_toggle <= request_seen;
          answer_error  <= 1'b1;
          answer_data   <= '0;
        end
      end else if (!target_busy) begin
        if (request_seen != answer_toggle) begin
          target_request <= 1'b1;
          target_busy    <= 1'b1;
          target_waited  <= '0;
          target_expired <= 1'b0;
        end
      end else if (target_ack || target_expired) begin
        target_busy   <= 1'b0;
        answer_toggle <= request_seen;
        answer_error  <= !target_ack || target_error;
        answer_data   <= target_ack && !target_error ? target_read_data : '0;
      end
    end
  end

endmodule
