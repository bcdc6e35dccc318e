// Board management and reset sequencing

module management #(
  parameter int POWER_UP_CYCLES       = 250,
  parameter int PHY_RESET_CYCLES      = 250_000,
  parameter int PHY_SETTLE_CYCLES     = 25_000,
  parameter int ABSENT_CYCLES         = 25,
  parameter int PRESENT_CYCLES        = 2_500,
  parameter int STEP_CYCLES           = 16,
  parameter int SELECT_SETTLE_CYCLES  = 8,
  parameter int SELECT_TIMEOUT_CYCLES = 128,
  parameter int MDC_HALF_CYCLES       = 6,
  parameter int PHY_DELAY_CYCLES      = 1024,
  parameter int ACTIVITY_CYCLES       = 1_250_000
) (
  input  logic        clk_mgmt,
  input  logic        clk_bx,
  output logic        power_up_reset,

  output logic        pll_reset,
  input  logic        left_pll_locked,
  input  logic        right_pll_locked,
  input  logic        core_pll_locked,
  output logic        eclk_stop_left,
  output logic        eclk_stop_right,
  output logic        clock_present,
  input  logic        phase_lost_toggle,
  output logic        steer_request,
  input  logic        steer_done,
  input  logic        left_phase_unsteered,

  output logic        left_reset_request,
  output logic        right_reset_request,
  output logic        processing_reset_request,
  output logic        phase_clear,
  output logic        output_reset_request,
  output logic        eth_reset_request,
  output logic        rx_reset_request,

  output logic        phy_reset_n,
  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,

  input  logic        lanes_aligned,
  input  logic        output_locked,
  input  logic        answer_toggle,
  output logic [3:0]  led,

  output logic        forest_bank_request,
  input  logic        forest_bank_active,
  input  logic        processing_reset,
  input  logic        timeline_locked,

  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic        error,
  output logic [31:0] read_data
);

  localparam logic [15:0] STATUS        = 16'h0003;
  localparam logic [15:0] FOREST_SELECT = 16'h0012;
  localparam logic [15:0] MDIO_COMMAND  = 16'h0040;
  localparam logic [15:0] MDIO_STATUS   = 16'h0041;
  localparam logic [15:0] PHY_CONTROL   = 16'h0042;

  localparam int PHY_CYCLES = PHY_RESET_CYCLES + PHY_SETTLE_CYCLES;

  // Counter widths and limits
  localparam int POWER_UP_BITS = $clog2(POWER_UP_CYCLES + 1);
  localparam int ABSENT_BITS   = $clog2(ABSENT_CYCLES + 1);
  localparam int PRESENT_BITS  = $clog2(PRESENT_CYCLES + 1);
  localparam int STEP_BITS     = $clog2(STEP_CYCLES + 1);
  localparam int PHY_BITS      = $clog2(PHY_CYCLES + 1);
  localparam int MDC_BITS      = $clog2(MDC_HALF_CYCLES);
  localparam int SELECT_BITS   = $clog2(SELECT_TIMEOUT_CYCLES + 1);
  localparam int DELAY_BITS    = $clog2(PHY_DELAY_CYCLES + 1);
  localparam int ACTIVITY_BITS = $clog2(ACTIVITY_CYCLES + 1);

  localparam logic [POWER_UP_BITS-1:0] POWER_UP_LAST  = POWER_UP_BITS'(POWER_UP_CYCLES);
  localparam logic [ABSENT_BITS-1:0]   ABSENT_LAST    = ABSENT_BITS'(ABSENT_CYCLES);
  localparam logic [PRESENT_BITS-1:0]  PRESENT_LAST   = PRESENT_BITS'(PRESENT_CYCLES);
  localparam logic [STEP_BITS-1:0]     STEP_LAST      = STEP_BITS'(STEP_CYCLES);
  localparam logic [PHY_BITS-1:0]      PHY_RESET_LAST = PHY_BITS'(PHY_RESET_CYCLES);
  localparam logic [PHY_BITS-1:0]      PHY_LAST       = PHY_BITS'(PHY_CYCLES);
  localparam logic [MDC_BITS-1:0]      MDC_LAST       = MDC_BITS'(MDC_HALF_CYCLES - 1);
  localparam logic [SELECT_BITS-1:0]   SELECT_SETTLE  = SELECT_BITS'(SELECT_SETTLE_CYCLES);
  localparam logic [SELECT_BITS-1:0]   SELECT_LAST    = SELECT_BITS'(SELECT_TIMEOUT_CYCLES);
  localparam logic [DELAY_BITS-1:0]    PHY_DELAY_LAST = DELAY_BITS'(PHY_DELAY_CYCLES - 3);
  localparam logic [ACTIVITY_BITS-1:0] ACTIVITY_LAST  = ACTIVITY_BITS'(ACTIVITY_CYCLES);

  typedef enum logic [3:0] {
    POWER_UP, WAIT_CLOCK, WAIT_LOCK, STOP_CLOCKS, START_CLOCKS, RUN_CLOCKS, START_PROCESSING,
    STEER_LEFT, RUNNING
  } sequence_t;

  typedef enum logic {IDLE, SELECT} target_t;

  logic [POWER_UP_BITS-1:0] power_up_count;
  logic [1:0]               bx_divider;
  logic                     bx_last;
  logic [ABSENT_BITS-1:0]   quiet_cycles;
  logic [PRESENT_BITS-1:0]  present_cycles;
  logic                     phase_lost_last;
  sequence_t                step;
  logic [STEP_BITS-1:0]     step_cycles;
  logic [4:0]               resets;
  logic                     restarted;
  logic [1:0]               stops;
  logic                     steer;
  logic [PHY_BITS-1:0]      phy_cycles;
  logic                     phy_released;
  logic                     control_reset;
  logic [MDC_BITS-1:0]      mdc_cycles;
  logic                     mdc;
  target_t                  target;
  logic                     forest_bank;
  logic [SELECT_BITS-1:0]   select_cycles;
  logic                     phy_start;
  logic [DELAY_BITS-1:0]    phy_delay;
  logic                     mdio_accept;
  logic [27:0]              mdio_command;
  logic                     mdio_busy;
  logic                     mdio_started;
  logic                     mdio_done;
  logic [15:0]              mdio_result;
  logic [ACTIVITY_BITS-1:0] activity_cycles;

  // Start from configuration with every reset asserted
  initial begin
    power_up_count  = '0;
    power_up_reset  = 1'b1;
    bx_divider      = '0;
    bx_last         = 1'b0;
    quiet_cycles    = '0;
    present_cycles  = '0;
    clock_present   = 1'b0;
    phase_lost_last = 1'b0;
    step            = POWER_UP;
    step_cycles     = '0;
    resets          = '1;
    restarted       = 1'b0;
    stops           = '0;
    steer           = 1'b0;
    phy_cycles      = '0;
    phy_released    = 1'b0;
    control_reset   = 1'b1;
    mdc_cycles      = '0;
    mdc             = 1'b0;
    target          = IDLE;
    forest_bank     = 1'b0;
    select_cycles   = '0;
    phy_start       = 1'b0;
    phy_delay       = '0;
    mdio_accept     = 1'b0;
    mdio_command    = '0;
    mdio_busy       = 1'b0;
    mdio_started    = 1'b0;
    mdio_done       = 1'b0;
    mdio_result     = '0;
    mdio_out        = 1'b1;
    mdio_drive      = 1'b0;
    activity_cycles = '0;
    led             = '0;
  end

  // Count out the power-up reset. It leaves from a flip-flop, because it
  // feeds reset synchronizers and a bridge in other clock domains.
  always_ff @(posedge clk_mgmt) begin
    if (power_up_count != POWER_UP_LAST)
      power_up_count <= power_up_count + 1'b1;
    power_up_reset <= power_up_count != POWER_UP_LAST;
  end

  // Synchronize the status inputs
  logic left_locked;
  logic right_locked;
  logic core_locked;
  logic active_seen;
  logic processing_reset_seen;
  logic timeline_seen;
  logic phase_lost_seen;

  control_synchronizer #(.WIDTH(7), .INIT(7'b0000100)) status_sync (
    .clk (clk_mgmt),
    .in  ({left_pll_locked, right_pll_locked, core_pll_locked, forest_bank_active,
           timeline_locked, processing_reset, phase_lost_toggle}),
    .out ({left_locked, right_locked, core_locked, active_seen,
           timeline_seen, processing_reset_seen, phase_lost_seen})
  );

  // Detect a phase loss reported from the processing domain
  logic phase_lost;

  always_ff @(posedge clk_mgmt)
    phase_lost_last <= phase_lost_seen;

  assign phase_lost = phase_lost_seen != phase_lost_last;

  // Watch clk_bx through a divided toggle
  logic bx_seen;

  always_ff @(posedge clk_bx)
    bx_divider <= bx_divider + 1'b1;

  control_synchronizer bx_sync (
    .clk (clk_mgmt),
    .in  (bx_divider[1]),
    .out (bx_seen)
  );

  logic absent;
  logic restart;

  logic waited;

  assign absent = quiet_cycles == ABSENT_LAST;
  assign waited = present_cycles == PRESENT_LAST;

  // The presence shown in STATUS and on LED 0 follows clk_bx alone. The
  // count restarts with every restart of the sequence, so the sequence waits
  // its full time again after a PLL lock loss or a phase loss.
  always_ff @(posedge clk_mgmt) begin
    bx_last <= bx_seen;

    if (bx_seen != bx_last)
      quiet_cycles <= '0;
    else if (!absent)
      quiet_cycles <= quiet_cycles + 1'b1;

    if (absent || restart)
      present_cycles <= '0;
    else if (!waited)
      present_cycles <= present_cycles + 1'b1;

    if (absent)
      clock_present <= 1'b0;
    else if (waited)
      clock_present <= 1'b1;
  end

  // Sequence the PLLs and the lane, processing and output resets
  logic all_locked;
  logic step_done;

  assign all_locked = left_locked && right_locked && core_locked;
  assign step_done  = step_cycles == STEP_LAST;
  assign restart    = step > WAIT_LOCK && (!clock_present || !all_locked || phase_lost);

  always_ff @(posedge clk_mgmt) begin
    if (!step_done)
      step_cycles <= step_cycles + 1'b1;

    if (power_up_reset)
      step <= POWER_UP;
    else if (restart || (step == WAIT_LOCK && !clock_present))
      step <= WAIT_CLOCK;
    else begin
      case (step)
        POWER_UP:
          step <= WAIT_CLOCK;

        WAIT_CLOCK:
          if (waited)
            step <= WAIT_LOCK;

        WAIT_LOCK:
          if (all_locked) begin
            step        <= STOP_CLOCKS;
            step_cycles <= '0;
          end

        STEER_LEFT:
          if (steer_done)
            step <= RUNNING;

        RUNNING:
          step <= RUNNING;

        default:
          if (step_done) begin
            step        <= sequence_t'(step + 1'b1);
            step_cycles <= '0;
          end
      endcase
    end
  end

  // Register the controls
  // Both side dividers restart under their stopped edge clocks, which also
  // aligns the output words, before any receiver counts on sclk_right. The
  // receivers of both sides wait for the phase steering of the left lane
  // PLL, so that the two sides start together, and the steering waits for
  // the PHY reset and settling time to end, because its detector runs on the
  // PHY's clock.
  always_ff @(posedge clk_mgmt) begin
    resets <= {step <= WAIT_CLOCK, step < RUNNING, step < RUNNING,
               step < START_PROCESSING, step < START_CLOCKS};
    stops  <= {2{step == STOP_CLOCKS || step == START_CLOCKS}};
    steer  <= step == STEER_LEFT && phy_cycles == PHY_LAST;
  end

  assign {pll_reset, left_reset_request, right_reset_request,
          processing_reset_request, output_reset_request} = resets;
  assign {eclk_stop_left, eclk_stop_right} = stops;
  assign steer_request = steer;

  // Clear the stored processing phase from a restart until processing starts
  // The level spans the PLL lock and three steps of the running core clock,
  // so clk_proc sees it through two flip-flops even though it stopped for
  // part of the restart.
  always_ff @(posedge clk_mgmt)
    if (power_up_reset || step == START_PROCESSING)
      restarted <= 1'b0;
    else if (restart)
      restarted <= 1'b1;

  assign phase_clear = restarted;

  // Hold the PHY in reset, then let its clocks settle before the control
  // path starts. A PHY_CONTROL write runs the same sequence after a delay
  // that lets the answer to its frame leave. The delay count starts two
  // cycles after the acknowledge and the resets follow a cycle after it
  // ends, hence the three cycles taken off.
  logic phy_pending;
  logic phy_delay_done;

  initial phy_pending = 1'b0;

  assign phy_delay_done = phy_delay == PHY_DELAY_LAST;

  always_ff @(posedge clk_mgmt) begin
    if (power_up_reset)
      phy_pending <= 1'b0;
    else if (phy_start && !phy_pending && phy_cycles == PHY_LAST)
      phy_pending <= 1'b1;
    else if (phy_pending && phy_delay_done)
      phy_pending <= 1'b0;

    if (!phy_pending)
      phy_delay <= '0;
    else if (!phy_delay_done)
      phy_delay <= phy_delay + 1'b1;

    if (power_up_reset || (phy_pending && phy_delay_done))
      phy_cycles <= '0;
    else if (phy_cycles != PHY_LAST)
      phy_cycles <= phy_cycles + 1'b1;

    phy_released  <= !power_up_reset && phy_cycles >= PHY_RESET_LAST && !(phy_pending && phy_delay_done);
    control_reset <= power_up_reset || phy_cycles != PHY_LAST || (phy_pending && phy_delay_done);
  end

  assign phy_reset_n       = phy_released;
  assign eth_reset_request = control_reset;
  assign rx_reset_request  = control_reset;

  // Run MDC, high for half the period and low for the other half
  logic mdc_fall;
  logic mdc_rise;

  assign mdc_fall = mdc && mdc_cycles == MDC_LAST;
  assign mdc_rise = !mdc && mdc_cycles == MDC_LAST;

  always_ff @(posedge clk_mgmt) begin
    if (mdc_cycles == MDC_LAST) begin
      mdc_cycles <= '0;
      mdc        <= !mdc;
    end else
      mdc_cycles <= mdc_cycles + 1'b1;
  end

  assign phy_mdc = mdc;

  // Shift out one clause 22 frame per command, changing MDIO as MDC falls
  // and sampling it as MDC rises. The frame after the preamble is held in
  // a 32-bit shift register, and a read releases the line from bit 46.
  // mdio_bit counts the bits begun, one more than the bit in progress.
  logic mdio_seen;

  control_synchronizer #(.INIT(1'b1)) mdio_sync (
    .clk (clk_mgmt),
    .in  (mdio_in),
    .out (mdio_seen)
  );

  logic        mdio_read;
  logic [6:0]  mdio_bit;
  logic [31:0] mdio_shift;
  logic [15:0] mdio_capture;
  logic        mdio_answered;

  initial begin
    mdio_read     = 1'b0;
    mdio_bit      = '0;
    mdio_shift    = '1;
    mdio_capture  = '0;
    mdio_answered = 1'b0;
  end

  always_ff @(posedge clk_mgmt) begin
    if (mdio_busy && mdc_rise && mdio_bit != 0) begin
      if (mdio_bit == 7'd48)
        mdio_answered <= !mdio_seen;
      if (mdio_bit > 7'd48)
        mdio_capture <= {mdio_capture[14:0], mdio_seen};
    end

    if (mdio_accept) begin
      mdio_busy     <= 1'b1;
      mdio_started  <= 1'b0;
      mdio_read     <= mdio_command[27:26] == 2'b10;
      mdio_done     <= 1'b0;
      mdio_answered <= 1'b0;
      mdio_result   <= '0;
      mdio_shift    <= {2'b01, mdio_command[27:16], mdio_command[27:26] == 2'b10 ? 2'b11 : 2'b10,
                        mdio_command[15:0]};
    end else if (mdio_busy && mdc_fall) begin
      mdio_started <= 1'b1;
      if (!mdio_started) begin
        mdio_bit   <= 7'd1;
        mdio_out   <= 1'b1;
        mdio_drive <= 1'b1;
      end else if (mdio_bit == 7'd64) begin
        mdio_bit   <= '0;
        mdio_out   <= 1'b1;
        mdio_drive <= 1'b0;
        mdio_busy  <= 1'b0;
        if (mdio_read) begin
          mdio_done   <= 1'b1;
          mdio_result <= mdio_capture;
        end
      end else begin
        mdio_bit <= mdio_bit + 1'b1;
        if (mdio_bit >= 7'd32) begin
          mdio_out   <= mdio_shift[31];
          mdio_shift <= {mdio_shift[30:0], 1'b1};
        end
        if (mdio_read && mdio_bit == 7'd46)
          mdio_drive <= 1'b0;
      end
    end
  end

  // Drive the status LEDs from clk_mgmt copies of their conditions
  logic aligned_seen;
  logic output_seen;
  logic answer_seen;
  logic answer_last;

  control_synchronizer #(.WIDTH(3)) led_sync (
    .clk (clk_mgmt),
    .in  ({lanes_aligned, output_locked, answer_toggle}),
    .out ({aligned_seen, output_seen, answer_seen})
  );

  always_ff @(posedge clk_mgmt) begin
    answer_last <= answer_seen;
    if (answer_seen != answer_last)
      activity_cycles <= ACTIVITY_LAST;
    else if (activity_cycles != 0)
      activity_cycles <= activity_cycles - 1'b1;

    led[0] <= clock_present;
    led[1] <= all_locked;
    led[2] <= clock_present && all_locked && aligned_seen && timeline_seen && output_seen;
    led[3] <= activity_cycles != 0;
  end

  // Serve STATUS, FOREST_SELECT and the MDIO registers
  logic [31:0] status_value;
  logic        requested_bank;
  logic        mdio_valid_operation;

  assign status_value         = {27'd0, left_phase_unsteered, timeline_seen, core_locked, left_locked && right_locked,
                                 clock_present};
  assign requested_bank       = write_data[0];
  assign forest_bank_request  = forest_bank;
  assign mdio_valid_operation = write_data[27:26] == 2'b01 || write_data[27:26] == 2'b10;

  always_ff @(posedge clk_mgmt) begin
    ack         <= 1'b0;
    error       <= 1'b0;
    read_data   <= '0;
    mdio_accept <= 1'b0;
    phy_start   <= 1'b0;
    if (select_cycles != SELECT_LAST)
      select_cycles <= select_cycles + 1'b1;

    if (power_up_reset) begin
      target       <= IDLE;
      forest_bank  <= 1'b0;
      mdio_command <= '0;
    end else begin
      case (target)
        IDLE:
          if (request) begin
            case (address)
              STATUS: begin
                ack       <= 1'b1;
                error     <= write;
                read_data <= write ? '0 : status_value;
              end

              FOREST_SELECT:
                if (!write) begin
                  ack       <= 1'b1;
                  read_data <= {31'd0, forest_bank};
                end else if (processing_reset_seen) begin
                  ack   <= 1'b1;
                  error <= 1'b1;
                end else begin
                  forest_bank   <= requested_bank;
                  select_cycles <= '0;
                  target        <= SELECT;
                end

              MDIO_COMMAND: begin
                ack <= 1'b1;
                if (!write)
                  read_data <= {4'd0, mdio_command};
                else if (mdio_busy || mdio_accept || !mdio_valid_operation)
                  error <= 1'b1;
                else begin
                  mdio_command <= write_data[27:0];
                  mdio_accept  <= 1'b1;
                end
              end

              MDIO_STATUS: begin
                ack       <= 1'b1;
                error     <= write;
                read_data <= write ? '0 : {13'd0, mdio_answered && mdio_done, mdio_done,
                                           mdio_busy || mdio_accept, mdio_result};
              end

              PHY_CONTROL: begin
                ack <= 1'b1;
                if (!write)
                  read_data <= {31'd0, phy_pending || phy_cycles != PHY_LAST};
                else if (write_data[0])
                  phy_start <= 1'b1;
              end

              default: begin
                ack   <= 1'b1;
                error <= 1'b1;
              end
            endcase
          end

        // A switch already under way can still change the active bank, so
        // a match counts only after the request has had time to reach the
        // processing domain and come back
        SELECT:
          if (processing_reset_seen || select_cycles == SELECT_LAST) begin
            ack    <= 1'b1;
            error  <= 1'b1;
            target <= IDLE;
          end else if (active_seen == forest_bank && select_cycles >= SELECT_SETTLE) begin
            ack    <= 1'b1;
            target <= IDLE;
          end

        default:
          target <= IDLE;
      endcase
    end
  end

endmodule
