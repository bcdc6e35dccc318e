// Processing register testbench

`timescale 1ns / 1ps

module tb_registers;

  `include "unit_support.svh"

  localparam int RESET_TRIALS = 80;
  localparam int ANSWER_LIMIT = 8;

  localparam logic [15:0] TRACK_WINDOW = 16'h0010;
  localparam logic [15:0] JET_CONE     = 16'h0011;
  localparam logic [15:0] DENSE_EVENTS = 16'h0024;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic power_up_reset = 1'b1;

  always #5 clk = ~clk;

  logic        event_start = 1'b0;
  logic        request = 1'b0;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        ack;
  logic        error;
  logic [31:0] read_data;
  logic        match_valid = 1'b0;
  logic        dense = 1'b0;
  logic [7:0]  track_window;
  logic [7:0]  jet_cone;

  processing_registers dut (
    .clk, .reset, .power_up_reset, .event_start, .request, .write, .address, .write_data, .ack, .error,
    .read_data, .lane_aligned (30'h2AAA_5555), .emptied_mask (30'h0000_0003), .event_count (32'd4711),
    .timeline_locked (1'b1), .reference_lane (5'd13), .expected_tag (8'hA5), .match_valid, .dense,
    .track_window, .jet_cone
  );

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(bit good, string text);
    if (good)
      passed++;
    else begin
      failed++;
      show(text);
    end
  endtask

  // Present the request fields from a register, as the bridge does
  // The fields are staged on the falling edge. Driving them from a task on
  // the rising edge races with the module's own sampling in Verilator.
  logic        next_request = 1'b0;
  logic        next_write = 1'b0;
  logic [15:0] next_address = '0;
  logic [31:0] next_data = '0;

  always @(posedge clk) begin
    request    <= next_request;
    write      <= next_write;
    address    <= next_address;
    write_data <= next_data;
  end

  // Watch the request qualifiers
  // The module has no net for its store and answer enables, so they are
  // rebuilt here from its request inputs and reset_taken.
  logic store_enable;
  logic answer_enable;

  assign store_enable  = dut.request && dut.write && !dut.reset_taken
                         && (dut.address == TRACK_WINDOW || dut.address == JET_CONE);
  assign answer_enable = dut.request && !dut.reset_taken;

  always @(posedge clk)
    edge_time = $realtime;

  always @(dut.reset_taken or store_enable or answer_enable or dut.ack)
    judge_qualifier_move($sformatf("reset_taken %b store %b answer %b ack %b", dut.reset_taken, store_enable,
                                   answer_enable, dut.ack));

  // Register requests
  bit awaiting = 1'b0;

  always @(negedge clk)
    if (ack === 1'b1 && !awaiting) begin
      show($sformatf("cycle %0d: ack without a request in flight", cycle));
      failed++;
    end

  // Send a request on the rising edge after the next falling edge. A request
  // that a processing reset may drop is allowed to go unanswered, and every
  // answer must come exactly one cycle after the request.
  task automatic access(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                        output bit answered, output logic answer_error, output logic [31:0] answer_data,
                        input bit may_drop = 1'b0);
    int waited;
    @(negedge clk);
    next_request = 1'b1;
    next_write   = is_write;
    next_address = where;
    next_data    = data;
    awaiting     = 1'b1;
    @(negedge clk);

    // Scramble the request fields, which the module must have taken already
    next_request = 1'b0;
    next_write   = 1'($urandom);
    next_address = 16'($urandom);
    next_data    = $urandom;
    waited       = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ack !== 1'b1 && waited < ANSWER_LIMIT);
    answered     = ack === 1'b1;
    answer_error = error;
    answer_data  = read_data;
    if (answered && waited != 1) begin
      show($sformatf("request to %04h answered %0d cycles after it, expected 1", where, waited));
      failed++;
    end

    // Check that the answer lasts one cycle
    @(negedge clk);
    if (answered && ack === 1'b1) begin
      show($sformatf("request to %04h answered for more than one cycle", where));
      failed++;
    end
    awaiting = 1'b0;
    if (!answered && !may_drop) begin
      show($sformatf("%s %04h: no answer within %0d cycles", is_write ? "write" : "read", where, ANSWER_LIMIT));
      failed++;
    end
  endtask

  task automatic read_expect(logic [15:0] where, logic [31:0] wanted, string stage);
    bit          answered;
    logic        answer_error;
    logic [31:0] answer_data;
    access(1'b0, where, $urandom, answered, answer_error, answer_data);
    check(answered && answer_error === 1'b0 && answer_data === wanted,
          $sformatf("%s: read %04h answered %b error %b data %0d, expected %0d", stage, where, answered, answer_error,
                    answer_data, wanted));
  endtask

  task automatic write_expect(logic [15:0] where, logic [31:0] data);
    bit          answered;
    logic        answer_error;
    logic [31:0] answer_data;
    access(1'b1, where, data, answered, answer_error, answer_data);
    check(answered && answer_error === 1'b0 && answer_data === '0,
          $sformatf("write %04h: answered %b error %b data %h", where, answered, answer_error, answer_data));
  endtask

  task automatic request_under_reset(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                                     output bit answered, output logic answer_error,
                                     output logic [31:0] answer_data);
    `UNIT_REQUEST_UNDER_RESET(access(is_write, where, data, answered, answer_error, answer_data, 1'b1))
  endtask

  // Model of the stored windows and the dense event count
  logic [7:0] stored_window = 8'd32;
  logic [7:0] stored_cone   = 8'd128;
  int         dense_count   = 0;

  function automatic logic [7:0] clamp(logic [31:0] value);
    return value > 32'd255 ? 8'd255 : value[7:0];
  endfunction

  function automatic logic [7:0] stored(logic [15:0] where);
    return where == TRACK_WINDOW ? stored_window : stored_cone;
  endfunction

  // Read both windows back and check the matcher outputs after an event boundary
  // Take the stored values into the model after a mismatch, so that one wrong
  // write is counted once and not again in every later trial.
  task automatic check_windows(string stage);
    int previous;
    previous = failed;
    read_expect(TRACK_WINDOW, 32'(stored_window), stage);
    read_expect(JET_CONE, 32'(stored_cone), stage);
    if (failed != previous) begin
      stored_window = dut.track_window_stored;
      stored_cone   = dut.jet_cone_stored;
    end
    @(negedge clk);
    event_start <= 1'b1;
    @(negedge clk);
    event_start <= 1'b0;
    @(negedge clk);
    check(track_window === stored_window && jet_cone === stored_cone,
          $sformatf("%s: matcher takes window %0d and cone %0d, expected %0d and %0d", stage, track_window, jet_cone,
                    stored_window, stored_cone));
  endtask

  // Present dense matcher results, each with match_valid for one cycle
  task automatic dense_results(int count);
    repeat (count) begin
      @(negedge clk);
      match_valid <= 1'b1;
      dense       <= 1'b1;
      @(negedge clk);
      match_valid <= 1'b0;
      dense       <= 1'($urandom);
    end
    dense_count += count;
  endtask

  int taken_writes   = 0;
  int refused_writes = 0;
  int answered_reads = 0;
  int dense_writes   = 0;

  initial begin
    // Leave power-up, then the processing reset on a rising edge
    repeat (3) @(negedge clk);
    power_up_reset <= 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);

    // Check the power-up values, the clamp and the dense event count
    check_windows("after power-up");
    write_expect(TRACK_WINDOW, 300);
    stored_window = 8'd255;
    write_expect(JET_CONE, 7);
    stored_cone = 8'd7;
    check_windows("after writes of 300 and 7");
    read_expect(DENSE_EVENTS, 0, "after power-up");
    dense_results(3);
    read_expect(DENSE_EVENTS, 32'(dense_count), "after three dense events");
    write_expect(DENSE_EVENTS, $urandom);
    dense_count = 0;
    read_expect(DENSE_EVENTS, 0, "after a write");
    $display("tb_registers: %0d passed, %0d failed before the resets between edges", passed, failed);

    // Meet window writes, window reads and DENSE_EVENTS writes with a
    // processing reset asserted between clock edges. A window write must
    // take effect exactly when it is answered, and the windows are kept
    // through the reset.
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      bit          answered;
      logic        answer_error;
      logic [31:0] answer_data;
      logic [15:0] where;
      logic [31:0] data;
      string       stage;
      case (trial % 5)
        0, 1, 2, 3: begin
          where = trial % 2 == 0 ? TRACK_WINDOW : JET_CONE;
          do data = $urandom_range(600); while (clamp(data) == stored(where));
          stage = $sformatf("trial %0d, write of %0d to %04h", trial, data, where);
          request_under_reset(1'b1, where, data, answered, answer_error, answer_data);
          check(!answered || (answer_error === 1'b0 && answer_data === '0),
                $sformatf("%s: error %b data %h", stage, answer_error, answer_data));
          if (answered) begin
            if (where == TRACK_WINDOW)
              stored_window = clamp(data);
            else
              stored_cone = clamp(data);
            taken_writes++;
          end else
            refused_writes++;
          stage = {stage, answered ? ", answered" : ", not answered"};
        end
        default:
          if (trial % 10 == 4) begin
            where = $urandom_range(1) == 0 ? TRACK_WINDOW : JET_CONE;
            stage = $sformatf("trial %0d, read of %04h", trial, where);
            request_under_reset(1'b0, where, $urandom, answered, answer_error, answer_data);
            check(!answered || (answer_error === 1'b0 && answer_data === 32'(stored(where))),
                  $sformatf("%s: error %b data %0d, expected %0d", stage, answer_error, answer_data, stored(where)));
            answered_reads += int'(answered);
          end else begin
            dense_results($urandom_range(1, 4));
            stage = $sformatf("trial %0d, DENSE_EVENTS write", trial);
            request_under_reset(1'b1, DENSE_EVENTS, $urandom, answered, answer_error, answer_data);
            check(!answered || (answer_error === 1'b0 && answer_data === '0),
                  $sformatf("%s: error %b data %h", stage, answer_error, answer_data));
            dense_writes += int'(answered);
          end
      endcase

      // Read back after the reset, which clears the dense event count
      dense_count = 0;
      check_windows(stage);
      dense_results($urandom_range(2));
      read_expect(DENSE_EVENTS, 32'(dense_count), stage);
      if (trial % 20 == 19)
        $display("tb_registers: %0d trials, %0d passed, %0d failed", trial + 1, passed, failed);
    end

    check(qualifier_moves > 0, "the qualifiers never moved");
    check(taken_writes > 0, "no window write under a reset was answered");
    check(refused_writes > 0, "every window write under a reset was answered");
    $display("tb_registers: %0d trials under a reset between edges, %0d window writes taken, %0d not taken",
             RESET_TRIALS, taken_writes, refused_writes);
    $display("tb_registers: %0d reads and %0d DENSE_EVENTS writes answered, %0d qualifier moves", answered_reads,
             dense_writes, qualifier_moves);
    finish_run();
  end

endmodule
