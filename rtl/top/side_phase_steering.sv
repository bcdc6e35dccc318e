// Left lane PLL phase steering

module side_phase_steering #(
  parameter int MAX_STEPS  = 16,
  parameter int MAX_CYCLES = 6_250
) (
  input  logic clk_mgmt,

  // management sequence on clk_mgmt
  input  logic steer_request,
  output logic steer_done,
  output logic unsteered,

  // side phase detector results on clk_sample, held between toggles
  input  logic result_toggle,
  input  logic result_aligned,
  input  logic result_late,

  // dynamic phase ports of the left lane PLL
  output logic phase_direction,
  output logic phase_step
);

  localparam int STEP_BITS  = $clog2(MAX_STEPS + 1);
  localparam int CYCLE_BITS = $clog2(MAX_CYCLES + 1);

  typedef enum logic [2:0] {IDLE, WAIT_RESULT, DECIDE, STEP_HIGH, STEP_LOW, DONE} state_t;

  state_t                state;
  logic [1:0]            result_meta;
  logic                  result_last;
  logic                  verdict_aligned;
  logic                  verdict_late;
  logic                  verdict_new;
  logic [1:0]            results;
  logic [STEP_BITS-1:0]  steps;
  logic [CYCLE_BITS-1:0] cycles;

  initial begin
    state           = IDLE;
    result_meta     = '0;
    result_last     = 1'b0;
    verdict_aligned = 1'b0;
    verdict_late    = 1'b0;
    verdict_new     = 1'b0;
    results         = '0;
    steps           = '0;
    cycles          = '0;
    unsteered       = 1'b0;
    phase_direction = 1'b0;
    phase_step      = 1'b0;
  end

  // Take each detector result
  // The verdict is copied in the cycle after the toggle is seen to change,
  // while the detector holds it for a whole sample period.
  always_ff @(posedge clk_mgmt) begin
    result_meta <= {result_meta[0], result_toggle};
    result_last <= result_meta[1];
    verdict_new <= result_meta[1] != result_last;
    if (result_meta[1] != result_last) begin
      verdict_aligned <= result_aligned;
      verdict_late    <= result_late;
    end
  end

  // Step until aligned, within the step and time bounds
  // A result is judged only when it is the second since the search began or
  // since the last step, because the first one may hold samples from before.
  always_ff @(posedge clk_mgmt) begin
    if (state != IDLE && cycles != CYCLE_BITS'(MAX_CYCLES))
      cycles <= cycles + 1'b1;

    if (!steer_request) begin
      state      <= IDLE;
      phase_step <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          results <= '0;
          steps   <= '0;
          cycles  <= '0;
          state   <= WAIT_RESULT;
        end

        WAIT_RESULT:
          if (cycles == CYCLE_BITS'(MAX_CYCLES)) begin
            unsteered <= 1'b1;
            state     <= DONE;
          end else if (verdict_new) begin
            results <= results + 1'b1;
            if (results == 2'd1)
              state <= DECIDE;
          end

        DECIDE:
          if (verdict_aligned) begin
            unsteered <= 1'b0;
            state     <= DONE;
          end else if (steps == STEP_BITS'(MAX_STEPS)) begin
            unsteered <= 1'b1;
            state     <= DONE;
          end else begin
            phase_direction <= verdict_late;
            state           <= STEP_HIGH;
          end

        // Hold PHASESTEP high for a cycle, and PHASEDIR a cycle before it
        STEP_HIGH: begin
          phase_step <= 1'b1;
          state      <= STEP_LOW;
        end

        STEP_LOW: begin
          phase_step <= 1'b0;
          steps      <= steps + 1'b1;
          results    <= '0;
          state      <= WAIT_RESULT;
        end

        default:
          state <= DONE;
      endcase
    end
  end

  assign steer_done = state == DONE;

endmodule
