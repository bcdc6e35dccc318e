// EHXPLLL model testbench

`timescale 1ns / 1ps

module tb_pll;

  localparam realtime REFERENCE_PERIOD = 25.0;
  localparam realtime OUTPUT_PERIOD = REFERENCE_PERIOD / 6;
  localparam realtime TICK = OUTPUT_PERIOD / 16;

  logic clki = 1'b0;
  logic reset = 1'b1;
  logic select_high = 1'b0;
  logic select_low = 1'b0;
  logic direction = 1'b0;
  logic step = 1'b0;
  logic load = 1'b0;
  bit   reference_on = 1'b1;
  wire  clkop;
  wire  clkos;
  wire  lock;

  int passed = 0;
  int failed = 0;

  // lane PLL settings, with CLKOS as the stepped output and CLKOP as feedback
  EHXPLLL #(
    .PLLRST_ENA   ("ENABLED"),
    .DPHASE_SOURCE("ENABLED"),
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_DIV    (2),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI(clki), .CLKFB(clkop), .RST(reset), .STDBY(1'b0),
    .PHASESEL1(select_high), .PHASESEL0(select_low), .PHASEDIR(direction), .PHASESTEP(step),
    .PHASELOADREG(load), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // reference clock, stopped on request
  initial forever begin
    #(REFERENCE_PERIOD / 2);
    clki = reference_on ? ~clki : 1'b0;
  end

  // rising-edge phases against CLKI, wrapped to half an output period
  realtime reference_rise = 0.0;
  realtime op_phase = 0.0;
  realtime os_phase = 0.0;
  realtime os_last_edge = 0.0;
  realtime os_shortest = 1.0e9;
  realtime os_longest = 0.0;
  int      op_rises = 0;

  function automatic realtime wrapped(realtime difference);
    return difference - OUTPUT_PERIOD * $floor(difference / OUTPUT_PERIOD + 0.5);
  endfunction

  initial forever begin
    @(posedge clki);
    reference_rise = $realtime;
  end

  initial forever begin
    @(posedge clkop);
    op_phase = wrapped($realtime - reference_rise);
    op_rises++;
  end

  initial forever begin
    @(posedge clkos);
    os_phase = wrapped($realtime - reference_rise);
  end

  // every CLKOS half period, to catch an edge lost at a step
  initial forever begin
    @(clkos);
    if (os_last_edge > 0.0 && lock) begin
      if ($realtime - os_last_edge < os_shortest) os_shortest = $realtime - os_last_edge;
      if ($realtime - os_last_edge > os_longest) os_longest = $realtime - os_last_edge;
    end
    os_last_edge = $realtime;
  end

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
      $display("[%0.3f us] pass: %s", $realtime / 1000.0, text);
    end else begin
      failed++;
      $display("[%0.3f us] FAIL: %s", $realtime / 1000.0, text);
    end
  endtask

  function automatic bit near(realtime value, realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  // compare two measured times, each within 2 ps
  task automatic check_pair(string label, realtime first, realtime second, realtime first_expected,
                            realtime second_expected);
    check(near(first, first_expected) && near(second, second_expected),
          $sformatf("%s %0.3f and %0.3f ns, expected %0.3f and %0.3f", label, first, second, first_expected,
                    second_expected));
  endtask

  task automatic check_phases(string label, realtime op_expected, realtime os_expected);
    check_pair({label, ": CLKOP and CLKOS against CLKI at"}, op_phase, os_phase, op_expected, os_expected);
  endtask

  // pulse a port with PHASESEL and PHASEDIR set 10 ns ahead
  task automatic pulse(bit [1:0] selected, bit later, bit reload, realtime width);
    {select_high, select_low} = selected;
    direction = !later;
    #10.0;
    if (reload) load = 1'b1;
    else step = 1'b1;
    #(width);
    load = 1'b0;
    step = 1'b0;
    #200.0;
  endtask

  task automatic clear_half_periods();
    os_shortest = 1.0e9;
    os_longest = 0.0;
  endtask

  task automatic check_half_periods(string label, realtime shortest, realtime longest);
    check_pair({label, ": shortest and longest CLKOS half periods"}, os_shortest, os_longest, shortest, longest);
  endtask

  task automatic wait_lock(string label);
    realtime start;
    start = $realtime;
    fork
      wait (lock);
      #20000.0;
    join_any
    disable fork;
    check(lock === 1'b1, $sformatf("%s: LOCK after %0.2f us", label, ($realtime - start) / 1000.0));
  endtask

  initial begin
    int violations;
    $display("[%0.3f us] pll: lane PLL, CLKI 40 MHz, VCO 480 MHz, step %0.1f ps", $realtime / 1000.0, TICK * 1000.0);

    // lock from reset
    #100.0 reset = 1'b0;
    wait_lock("start");
    #500.0;
    check_phases("static phase", 0.0, 0.0);

    // step CLKOS later, then earlier twice
    clear_half_periods();
    pulse(2'b00, 1'b1, 1'b0, 10.0);
    check_phases("CLKOS one step later", 0.0, TICK);
    check_half_periods("CLKOS one step later", OUTPUT_PERIOD / 2, OUTPUT_PERIOD / 2 + TICK);
    check(lock === 1'b1, "LOCK held through a CLKOS step");
    clear_half_periods();
    pulse(2'b00, 1'b0, 1'b0, 10.0);
    pulse(2'b00, 1'b0, 1'b0, 10.0);
    check_phases("CLKOS two steps earlier", 0.0, -TICK);
    check_half_periods("CLKOS two steps earlier", OUTPUT_PERIOD / 2 - TICK, OUTPUT_PERIOD / 2);

    // a full output period of steps brings CLKOS back onto its grid
    for (int count = 0; count < 17; count++)
      pulse(2'b00, 1'b1, 1'b0, 10.0);
    check_phases("CLKOS after 17 steps later", 0.0, 0.0);

    // step the feedback output: the loop pulls it back and CLKOS moves earlier
    pulse(2'b11, 1'b1, 1'b0, 10.0);
    check(lock === 1'b0, "LOCK falls at a step of the feedback output");
    check_phases("feedback step, at once", 0.0, -TICK);
    wait_lock("feedback step");
    #2000.0;
    check_phases("feedback step, after relock", 0.0, -TICK);

    // reload the static phase of each output
    pulse(2'b11, 1'b0, 1'b1, 20.0);
    check_phases("CLKOP reloaded", 0.0, 0.0);
    wait_lock("CLKOP reload");
    pulse(2'b00, 1'b1, 1'b0, 10.0);
    pulse(2'b00, 1'b0, 1'b1, 20.0);
    check_phases("CLKOS reloaded", 0.0, 0.0);

    // short pulses are counted
    violations = pll.port_violations;
    pulse(2'b00, 1'b1, 1'b0, 2.0);
    check(pll.port_violations == violations + 1, "a 2 ns PHASESTEP pulse counted as a violation");
    check(violations == 0, $sformatf("no violation before the short pulse (%0d)", violations));
    pulse(2'b00, 1'b0, 1'b0, 10.0);

    // a step ignored on request
    pll.ignore_steps = 1'b1;
    pulse(2'b00, 1'b1, 1'b0, 10.0);
    check_phases("step ignored", 0.0, 0.0);
    pll.ignore_steps = 1'b0;

    // a delay that is no whole number of ticks
    pll.output_delay = 0.3;
    #500.0;
    check_phases("outputs 0.3 ns late", 0.3, 0.3);
    pll.output_delay = -1.1;
    #500.0;
    check_phases("outputs 1.1 ns early", -1.1, -1.1);
    pulse(2'b00, 1'b1, 1'b0, 10.0);
    check_phases("step on top of a 1.1 ns early delay", -1.1, -1.1 + TICK);
    pll.output_delay = 0.0;

    // reset clears the steps
    reset = 1'b1;
    #100.0 reset = 1'b0;
    wait_lock("after reset");
    #500.0;
    check_phases("reset clears the step", 0.0, 0.0);

    // a stopped reference stops the outputs low and drops LOCK
    reference_on = 1'b0;
    #200.0;
    check(lock === 1'b0 && clkop === 1'b0 && clkos === 1'b0, "reference stopped: LOCK low, outputs low");
    op_rises = 0;
    #1000.0;
    check(op_rises == 0, $sformatf("reference stopped: %0d CLKOP rises in 1 us", op_rises));
    reference_on = 1'b1;
    wait_lock("reference back");
    #500.0;
    check_phases("reference back", 0.0, 0.0);

    // unlock_until holds LOCK low with the outputs running
    pll.unlock_until = $realtime + 2000.0;
    #100.0;
    op_rises = 0;
    #1000.0;
    check(lock === 1'b0 && op_rises >= 239 && op_rises <= 241, $sformatf("unlock_until: LOCK %b, %0d CLKOP rises in 1 us", lock, op_rises));
    wait_lock("unlock_until");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
