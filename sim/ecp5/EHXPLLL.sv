// EHXPLLL PLL model

`timescale 1ns / 1ps

// The declared values are the power-up state that GSR gives the real cell,
// and the cell library parameters and pins are kept even where unused.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// Every computed delay is positive.
/* verilator lint_off ZERODLY */

// The outputs are built from the measured CLKI period. Every CLKI_DIV rising
// edges of CLKI the feedback output is placed with a rising edge on the CLKI
// edge, and every other output is placed from its phase settings against
// the feedback output, so the outputs follow a drifting CLKI exactly. Zero
// phase is CPHASE equal to DIV - 1, as the vendor tools set it, and FPHASE
// adds eighths of a VCO period. The CLKFB pin is not read: the loop is taken
// to be closed through the output that FEEDBK_PATH names.
//
// The outputs run from the second CLKI edge after RST falls. LOCK rises after
// LOCK_PERIODS CLKI periods that each differ from the one before by less
// than 2 %. If CLKI stops for three periods, LOCK falls and the outputs stop
// low, and once CLKI returns the outputs restart and LOCK rises again after
// the same count. A testbench can set unlock_until to a later time to make
// LOCK fall with CLKI running, as a disturbed reference would: no period
// before that time counts towards the lock, and the outputs keep running. It
// can also set output_delay, in ns and of either sign, to move every output
// against CLKI by any fraction of a VCO period, as a PLL whose reference
// arrives through a longer route would be.
//
// With DPHASE_SOURCE "ENABLED" the dynamic phase ports step one output by an
// eighth of a VCO period, as the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and
// Usage Guide describes in its section on dynamic phase adjustment. The
// falling edge of PHASESTEP applies a step to the output that PHASESEL
// selects (0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP), later for PHASEDIR 0 and
// earlier for PHASEDIR 1. The falling edge of PHASELOADREG returns the
// selected output to its static CPHASE and FPHASE setting, and so does RST.
// PHASESEL and PHASEDIR must be steady 5 ns before either falling edge,
// PHASESTEP high for 5 ns and PHASELOADREG for 10 ns, and each miss is
// counted in port_violations. A step takes effect at the next group of
// CLKI_DIV input periods. The testbench can set ignore_steps to make the
// cell ignore PHASESTEP, as a search that can never align.
//
// A step of the feedback output is pulled back by the loop. The model keeps
// the feedback output on CLKI, moves every other output the opposite way by
// the step, and drops LOCK for a new lock count, because the loop must slew
// the VCO to pull the step back. The slew itself is not modelled.
// ENCLKx and PLLWAKESYNC are not modelled.
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  localparam int LOCK_PERIODS = 300;

  // outputs 0 to 3 are CLKOP, CLKOS, CLKOS2, CLKOS3, output 4 is CLKINTFB
  /* verilator lint_off WIDTHEXPAND */
  localparam int FEEDBACK =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam bit USER_FEEDBACK = FEEDBK_PATH == "USERCLOCK";
  /* verilator lint_on WIDTHEXPAND */

  function automatic int divider(int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      3:       return CLKOS3_DIV;
      default: return divider(FEEDBACK);
    endcase
  endfunction

  // phase in eighths of a VCO period
  function automatic int phase(int index);
    case (index)
      0:       return 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
      1:       return 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
      2:       return 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
      3:       return 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
      default: return phase(FEEDBACK);
    endcase
  endfunction

  // dynamic steps of CLKOP to CLKOS3 in eighths of a VCO period, later positive
  int step_ticks[4] = '{0, 0, 0, 0};

  function automatic int dynamic(int index);
    return index < 4 ? step_ticks[index] : step_ticks[FEEDBACK];
  endfunction

  // place of an output against the feedback output, in eighths of a VCO period
  function automatic int offset(int index);
    return phase(index) + dynamic(index) - phase(FEEDBACK) - dynamic(FEEDBACK);
  endfunction

  function automatic bit enabled(int index);
    case (index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      3:       return CLKOS3_ENABLE == "ENABLED";
      default: return 1'b1;
    endcase
  endfunction

  // eighth-VCO ticks in one group of CLKI_DIV input periods
  localparam longint GROUP_TICKS = 8 * CLKFB_DIV * divider(FEEDBACK);

  initial begin
    if (USER_FEEDBACK)
      $fatal(1, "EHXPLLL: FEEDBK_PATH USERCLOCK is not modelled");
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      $fatal(1, "EHXPLLL: CLKI_DIV %0d or CLKFB_DIV %0d out of range", CLKI_DIV, CLKFB_DIV);
    for (int index = 0; index < 4; index++)
      if (divider(index) < 1 || divider(index) > 128)
        $fatal(1, "EHXPLLL: output %0d divider %0d out of range", index, divider(index));
  end

  bit      in_reset;
  bit      running = 1'b0;
  bit      seen_edge = 1'b0;
  bit      locked = 1'b0;
  bit      range_warned = 1'b0;
  realtime last_edge = 0.0;
  realtime period = 0.0;
  int      stable = 0;
  int      edge_in_group = 0;
  int      group_count = 0;
  longint  group_start_tick = 0;
  realtime group_time = 0.0;
  realtime group_period = 0.0;
  realtime unlock_until = 0.0;
  realtime output_delay = 0.0;
  bit      ignore_steps = 1'b0;
  int      port_violations = 0;
  reg [4:0] clocks = 5'b0;

  assign in_reset = RST !== 1'b0 || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  // measure CLKI and start groups
  initial forever begin : measure
    realtime now;
    realtime new_period;
    real vco_mhz;
    @(posedge CLKI or posedge in_reset);
    now = $realtime;
    if (in_reset) begin
      running = 1'b0;
      seen_edge = 1'b0;
      locked = 1'b0;
      stable = 0;
    end else begin
      if (seen_edge) begin
        new_period = now - last_edge;
        if (running && (new_period > 1.02 * period || new_period < 0.98 * period)) begin
          stable = 0;
          locked = 1'b0;
        end
        period = new_period;
        if (!running) begin
          running = 1'b1;
          edge_in_group = 0;
          group_start_tick = 0;
        end else begin
          edge_in_group = (edge_in_group + 1) % CLKI_DIV;
          if (edge_in_group == 0)
            group_start_tick = group_start_tick + GROUP_TICKS;
        end
        if (edge_in_group == 0) begin
          group_time = now;
          group_period = CLKI_DIV * period;
          group_count = group_count + 1;
        end
        if (now < unlock_until) begin
          stable = 0;
          locked = 1'b0;
        end else if (stable < LOCK_PERIODS)
          stable = stable + 1;
        else
          locked = 1'b1;
        vco_mhz = 1000.0 * CLKFB_DIV * divider(FEEDBACK) / (CLKI_DIV * period);
        if (!range_warned && (vco_mhz < 400.0 || vco_mhz > 800.0)) begin
          range_warned = 1'b1;
          $warning("EHXPLLL: VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
        end
      end
      seen_edge = 1'b1;
      last_edge = now;
    end
  end

  // watch for a stopped CLKI
  initial forever begin
    #((running && period > 0.0) ? period : 10.0);
    if (running && $realtime - last_edge > 3.0 * period) begin
      running = 1'b0;
      seen_edge = 1'b0;
      locked = 1'b0;
      stable = 0;
    end
  end

  // generate the outputs
  for (genvar index = 0; index < 5; index++) begin : output_clock
    localparam longint HALF_TICKS = 4 * divider(index);

    initial begin : generator
      int      handled;
      bit      restarted;
      longint  start_tick;
      longint  edge_index;
      realtime start_time;
      realtime span;
      realtime target;
      real     shift;
      real     position;
      handled = group_count;
      restarted = 1'b1;
      forever begin
        while (group_count == handled && running)
          @(group_count or running);
        if (!running || !enabled(index)) begin
          clocks[index] = 1'b0;
          while (!running)
            @(running);
          handled = group_count;
          restarted = 1'b1;
        end else begin
          handled = group_count;
          start_tick = group_start_tick;
          start_time = group_time;
          span = group_period;

          // Edge k of the output lies at shift + k * HALF_TICKS on the tick
          // count of the feedback output, and a rising edge has an even k.
          shift = real'(offset(index)) + output_delay * GROUP_TICKS / span;
          edge_index = longint'($ceil((real'(start_tick) - shift) / HALF_TICKS));

          // Set the level before the first edge. A step can move an edge
          // across the start of the group, and that edge would be lost.
          if (!restarted)
            clocks[index] = level(edge_index - 1);
          restarted = 1'b0;

          forever begin
            position = shift + real'(edge_index * HALF_TICKS - start_tick);
            if (position >= GROUP_TICKS)
              break;
            target = start_time + span * position / GROUP_TICKS;
            if (target > $realtime)
              #(target - $realtime);
            if (!running || group_count != handled)
              break;
            clocks[index] = level(edge_index);
            edge_index++;
          end
        end
      end
    end
  end

  // dynamic phase ports
  realtime select_changed = 0.0;
  realtime step_rose = 0.0;
  realtime load_rose = 0.0;
  bit      step_warned = 1'b0;

  initial forever begin
    @(PHASESEL1 or PHASESEL0 or PHASEDIR);
    select_changed = $realtime;
  end

  initial forever begin
    @(posedge PHASESTEP);
    step_rose = $realtime;
  end

  initial forever begin
    @(posedge PHASELOADREG);
    load_rose = $realtime;
  end

  initial forever begin
    @(posedge in_reset);
    for (int index = 0; index < 4; index++)
      step_ticks[index] = 0;
  end

  // apply a step
  initial forever begin : apply_step
    int index;
    @(negedge PHASESTEP);
    index = selected_output(PHASESEL1, PHASESEL0);
    if (DPHASE_SOURCE != "ENABLED") begin
      if ($realtime > 0.0 && !step_warned) begin
        step_warned = 1'b1;
        $warning("EHXPLLL: PHASESTEP ignored because DPHASE_SOURCE is not ENABLED");
      end
    end else if ($realtime > 0.0 && step_rose > 0.0 && !in_reset) begin
      check_port("PHASESTEP", step_rose, 5.0);
      if (!ignore_steps) begin
        step_ticks[index] = step_ticks[index] + (PHASEDIR ? -1 : 1);
        if (index == FEEDBACK)
          pull_back();
      end
    end
  end

  // return to the static phase
  initial forever begin : apply_load
    int index;
    @(negedge PHASELOADREG);
    index = selected_output(PHASESEL1, PHASESEL0);
    if (DPHASE_SOURCE == "ENABLED" && $realtime > 0.0 && load_rose > 0.0 && !in_reset) begin
      check_port("PHASELOADREG", load_rose, 10.0);
      if (step_ticks[index] != 0) begin
        step_ticks[index] = 0;
        if (index == FEEDBACK)
          pull_back();
      end
    end
  end

  function automatic bit level(longint edge_index);
    return edge_index % 2 == 0;
  endfunction

  function automatic int selected_output(logic high, logic low);
    case ({high, low})
      2'b00:   return 1;
      2'b01:   return 2;
      2'b10:   return 3;
      default: return 0;
    endcase
  endfunction

  // count a pulse or setup time below the minimum
  task automatic check_port(string name, realtime rose, realtime minimum);
    if ($realtime - rose < minimum || $realtime - select_changed < 5.0) begin
      port_violations++;
      $warning("EHXPLLL: %s high for %0.3f ns, select steady for %0.3f ns", name, $realtime - rose,
               $realtime - select_changed);
    end
  endtask

  // The loop slews the VCO to bring the feedback output back onto CLKI.
  task automatic pull_back();
    stable = 0;
    locked = 1'b0;
  endtask

  assign CLKOP = clocks[0];
  assign CLKOS = clocks[1];
  assign CLKOS2 = clocks[2];
  assign CLKOS3 = clocks[3];
  assign CLKINTFB = clocks[4];
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;

endmodule
