// Lane monitor testbench

`timescale 1ns / 1ps

module tb_monitors #(
  parameter int PROC_RATIO_NUM = 5,
  parameter int PROC_RATIO_DEN = 2
);
  import slt_pkg::*;

  `include "unit_support.svh"

  localparam int CPE            = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int FIELDS         = 6;
  localparam int HISTORY        = 1024;
  localparam int RANDOM_EVENTS  = 300;
  localparam int ANSWER_LIMIT   = 64;
  localparam int SILENT_CYCLES  = 100;
  localparam int LOSS_SPACING   = 3;
  localparam int RESET_TRIALS   = 40;
  localparam longint LIMIT_16   = 64'hFFFF;
  localparam longint LIMIT_32   = 64'hFFFF_FFFF;

  localparam logic [15:0] MONITOR_BASE  = 16'h0100;
  localparam logic [15:0] MONITOR_CLEAR = 16'h01F0;

  localparam int FRAMES      = 0;
  localparam int CRC_ERRORS  = 1;
  localparam int TAG_ERRORS  = 2;
  localparam int LATE_FRAMES = 3;
  localparam int LOSSES      = 4;
  localparam int SCAN_WIDTH  = 5;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic power_up_reset = 1'b1;

  always #5 clk = ~clk;

  logic                 flag_valid = 1'b0;
  logic [NUM_LANES-1:0] flag_crc;
  logic [NUM_LANES-1:0] flag_tag;
  logic [NUM_LANES-1:0] flag_late;
  logic [NUM_LANES-1:0] flag_unaligned;
  logic [NUM_LANES-1:0] alignment_loss_pulse = '0;
  logic [6:0]           scan_width [NUM_LANES];
  logic                 request = 1'b0;
  logic                 write;
  logic [15:0]          address;
  logic [31:0]          write_data;
  logic                 ack;
  logic                 error;
  logic [31:0]          read_data;

  lane_monitors dut (
    .clk_proc (clk), .reset, .power_up_reset, .flag_valid, .flag_crc, .flag_tag, .flag_late,
    .flag_unaligned, .alignment_loss_pulse, .scan_width, .request, .withdraw (1'b0), .write, .address, .write_data,
    .ack, .error, .read_data
  );

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Model of every counter
  longint expected [NUM_LANES][FIELDS];
  longint history [HISTORY][NUM_LANES][FIELDS];
  int     events = 0;
  int     strobe_cycle [HISTORY];
  int     last_loss [NUM_LANES];

  function automatic longint add(longint value, bit increment, longint limit);
    return increment && value < limit ? value + 1 : value;
  endfunction

  function automatic void clear_model();
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int field = 0; field < FIELDS; field++)
        expected[lane][field] = 0;
  endfunction

  // Count one event the way the counters are documented
  function automatic void count_event(logic [NUM_LANES-1:0] crc, logic [NUM_LANES-1:0] tag,
                                      logic [NUM_LANES-1:0] late, logic [NUM_LANES-1:0] unaligned);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      expected[lane][FRAMES]      = add(expected[lane][FRAMES], !late[lane] || tag[lane], LIMIT_32);
      expected[lane][CRC_ERRORS]  = add(expected[lane][CRC_ERRORS], crc[lane], LIMIT_16);
      expected[lane][TAG_ERRORS]  = add(expected[lane][TAG_ERRORS], tag[lane], LIMIT_16);
      expected[lane][LATE_FRAMES] = add(expected[lane][LATE_FRAMES], late[lane], LIMIT_16);
      if (!unaligned[lane])
        expected[lane][SCAN_WIDTH] = scan_width[lane];
    end
    history[events % HISTORY] = expected;
    strobe_cycle[events % HISTORY] = cycle;
    events++;
  endfunction

  // Register requests
  bit awaiting = 1'b0;
  int request_cycle;

  always @(negedge clk)
    if (ack === 1'b1 && !awaiting && !reset) begin
      show($sformatf("cycle %0d: ack without a request in flight", cycle));
      failed++;
    end

  // Watch the request qualifiers
  // The pass start is left out, because it also follows the flag strobe,
  // which this testbench drives on the falling edge.
  always @(posedge clk)
    edge_time = $realtime;

  always @(dut.reset_taken or dut.execute or dut.clear_all)
    judge_qualifier_move($sformatf("reset_taken %b execute %b clear_all %b", dut.reset_taken, dut.execute,
                                   dut.clear_all));

  task automatic access(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                        output bit answered, output logic answer_error, output logic [31:0] answer_data);
    int waited;
    @(negedge clk);
    request       <= 1'b1;
    write         <= is_write;
    address       <= where;
    write_data    <= data;
    request_cycle = cycle;
    awaiting      = 1'b1;
    @(negedge clk);

    // Scramble the request fields, which the unit must have taken already
    request    <= 1'b0;
    write      <= 1'($urandom);
    address    <= 16'($urandom);
    write_data <= $urandom;
    waited     = 1;
    while (ack !== 1'b1 && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    answered     = ack === 1'b1;
    answer_error = error;
    answer_data  = read_data;

    // Check that the answer lasts one cycle
    @(negedge clk);
    if (answered && ack === 1'b1) begin
      show($sformatf("request to %04h answered for more than one cycle", where));
      failed++;
    end
    awaiting = 1'b0;
  endtask

  function automatic string place(logic [15:0] where);
    if (where >= MONITOR_BASE && where < MONITOR_CLEAR)
      return $sformatf("%04h (lane %0d field %0d)", where, where[7:3], where[2:0]);
    return $sformatf("%04h", where);
  endfunction

  // Check one answer against a list of acceptable values
  function automatic bit judge(string what, bit answered, logic answer_error, logic [31:0] answer_data,
                               bit want_error, longint wanted [$]);
    bit good;
    good = 1'b0;
    foreach (wanted[i])
      if (answer_data === 32'(wanted[i]))
        good = 1'b1;
    good = good && answered && answer_error === want_error;
    if (good)
      passed++;
    else begin
      string list;
      list = "";
      foreach (wanted[i])
        list = {list, i == 0 ? "" : " or ", $sformatf("%0d", wanted[i])};
      failed++;
      if (!answered)
        show($sformatf("%s: no answer within %0d cycles", what, ANSWER_LIMIT));
      else
        show($sformatf("%s: error %b data %0d, expected error %b data %s", what, answer_error,
                       answer_data, want_error, list));
    end
    return good;
  endfunction

  task automatic read_expect(logic [15:0] where, longint wanted [$], bit want_error = 1'b0);
    bit          answered;
    logic        answer_error;
    logic [31:0] answer_data;
    access(1'b0, where, $urandom, answered, answer_error, answer_data);
    void'(judge({"read ", place(where)}, answered, answer_error, answer_data, want_error, wanted));
  endtask

  task automatic write_expect(logic [15:0] where, logic [31:0] data, bit want_error);
    bit          answered;
    logic        answer_error;
    logic [31:0] answer_data;
    access(1'b1, where, data, answered, answer_error, answer_data);
    void'(judge({"write ", place(where)}, answered, answer_error, 32'd0, want_error, {0}));
  endtask

  task automatic expect_silence(logic [15:0] where, bit is_write);
    int heard;
    @(negedge clk);
    request    <= 1'b1;
    write      <= is_write;
    address    <= where;
    write_data <= $urandom;
    @(negedge clk);
    request <= 1'b0;
    heard = 0;
    awaiting = 1'b1;
    repeat (SILENT_CYCLES) begin
      @(negedge clk);
      heard += int'(ack === 1'b1);
    end
    awaiting = 1'b0;
    if (heard == 0)
      passed++;
    else begin
      failed++;
      show($sformatf("%s %04h: answered, but the address belongs to another unit", is_write ? "write" : "read",
                     where));
    end
  endtask

  task automatic write_under_reset(input logic [15:0] where, output bit answered, output logic answer_error);
    logic [31:0] answer_data;
    `UNIT_REQUEST_UNDER_RESET(access(1'b1, where, $urandom, answered, answer_error, answer_data))
  endtask

  function automatic logic [15:0] counter_address(int lane, int field);
    return MONITOR_BASE + 16'(8 * lane + field);
  endfunction

  // Compare every counter of every lane with the model
  task automatic read_all(string stage);
    int previous;
    previous = failed;
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int field = 0; field < FIELDS; field++)
        read_expect(counter_address(lane, field), {expected[lane][field]});
    $display("tb_monitors: %s, %0d counters read, %0d wrong", stage, NUM_LANES * FIELDS, failed - previous);
  endtask

  // Events
  // Flags are strobed at position 1, and loss pulses come at random
  // positions, at most one per lane every few events, as a rescan takes far
  // longer than an event.
  typedef enum {RANDOM, SATURATE, LOSS_AHEAD} pattern_t;

  bit losses_on = 1'b0;

  task automatic run_events(int count, pattern_t pattern);
    for (int n = 0; n < count; n++) begin
      logic [NUM_LANES-1:0] crc;
      logic [NUM_LANES-1:0] tag;
      logic [NUM_LANES-1:0] late;
      logic [NUM_LANES-1:0] unaligned;
      int                   loss_position [NUM_LANES];

      crc       = '0;
      tag       = '0;
      late      = '0;
      unaligned = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        loss_position[lane] = -1;
        if (pattern == RANDOM) begin
          crc[lane]       = $urandom_range(99) < 20;
          tag[lane]       = $urandom_range(99) < 20;
          late[lane]      = $urandom_range(99) < 25;
          unaligned[lane] = $urandom_range(99) < 25;
          if (losses_on && events - last_loss[lane] >= LOSS_SPACING && $urandom_range(99) < 15) begin
            loss_position[lane] = $urandom_range(CPE - 1);
            last_loss[lane]     = events;
          end
        end
      end
      if (pattern == SATURATE) begin
        crc[0]  = 1'b1;
        tag[1]  = 1'b1;
        late[2] = 1'b1;
        {crc[3], tag[3], late[3]} = '1;
        loss_position[5] = 3;
      end
      if (pattern == LOSS_AHEAD) begin
        crc[11]           = 1'b1;
        late[12]          = 1'b1;
        loss_position[13] = 0;
      end

      for (int position = 0; position < CPE; position++) begin
        @(negedge clk);
        flag_valid           <= position == 1;
        alignment_loss_pulse <= '0;
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (loss_position[lane] == position)
            alignment_loss_pulse[lane] <= 1'b1;

        if (position == 1) begin
          flag_crc       <= crc;
          flag_tag       <= tag;
          flag_late      <= late;
          flag_unaligned <= unaligned;

          // Move the scan width only of lanes that are unaligned in this event
          for (int lane = 0; lane < NUM_LANES; lane++)
            if (pattern == RANDOM && unaligned[lane] && $urandom_range(1))
              scan_width[lane] <= 7'($urandom);
          count_event(crc, tag, late, unaligned);
        end else if (pattern != SATURATE) begin
          flag_crc       <= $urandom;
          flag_tag       <= $urandom;
          flag_late      <= $urandom;
          flag_unaligned <= $urandom;
        end

        for (int lane = 0; lane < NUM_LANES; lane++)
          if (loss_position[lane] == position)
            expected[lane][LOSSES] = add(expected[lane][LOSSES], 1'b1, LIMIT_16);
      end
    end
    @(negedge clk);
    flag_valid           <= 1'b0;
    alignment_loss_pulse <= '0;
  endtask

  // Read counters while events run
  // A read must show whole events. One issued in the cycle of a flag strobe
  // or the cycle after may see that event or not.
  bit reading = 1'b0;
  bit reader_idle = 1'b1;
  int live_reads = 0;

  initial forever begin
    @(negedge clk);
    if (reading) begin
      int          lane;
      int          field;
      int          seen;
      bit          answered;
      logic        answer_error;
      logic [31:0] answer_data;
      longint      wanted [$];

      reader_idle = 1'b0;
      repeat ($urandom_range(12)) @(negedge clk);
      lane  = $urandom_range(NUM_LANES - 1);
      field = $urandom_range(4);
      if (field == LOSSES)
        field = SCAN_WIDTH;
      access(1'b0, counter_address(lane, field), $urandom, answered, answer_error, answer_data);

      seen = events;
      while (seen > 0 && strobe_cycle[(seen - 1) % HISTORY] > request_cycle)
        seen--;
      wanted = {};
      if (seen > 0)
        wanted.push_back(history[(seen - 1) % HISTORY][lane][field]);
      else
        wanted.push_back(0);
      if (seen > 1 && request_cycle - strobe_cycle[(seen - 1) % HISTORY] <= 1)
        wanted.push_back(history[(seen - 2) % HISTORY][lane][field]);
      void'(judge($sformatf("read %s during events", place(counter_address(lane, field))), answered,
                  answer_error, answer_data, 1'b0, wanted));
      live_reads++;
      reader_idle = 1'b1;
    end
  end

  // Clear once while events run, at least two cycles after the strobe so
  // that the event is counted first
  int clear_after = -1;

  initial forever begin
    @(negedge clk);
    if (clear_after >= 0 && events == clear_after) begin
      bit          answered;
      logic        answer_error;
      logic [31:0] answer_data;
      wait_cycles($urandom_range(2, CPE - 4));
      access(1'b1, MONITOR_CLEAR, $urandom, answered, answer_error, answer_data);
      void'(judge("clear during events", answered, answer_error, 32'd0, 1'b0, {0}));
      $display("tb_monitors: cleared %0d cycles after the strobe of event %0d", request_cycle
               - strobe_cycle[(events - 1) % HISTORY], events - 1);
      clear_model();
      for (int lane = 0; lane < NUM_LANES; lane++)
        expected[lane][SCAN_WIDTH] = -1;
      clear_after = -1;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int period;
    int answered_clears;
    if ($value$plusargs("period=%d", period) && period != CPE) begin
      $display("tb_monitors: %0d cycles per event, this build has %0d", period, CPE);
      failed++;
      finish_run();
    end
    $display("tb_monitors: %0d cycles per event", CPE);

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      scan_width[lane] = 7'($urandom);
      last_loss[lane]  = -LOSS_SPACING;
    end
    flag_crc       = '0;
    flag_tag       = '0;
    flag_late      = '0;
    flag_unaligned = '0;
    clear_model();

    // Release the resets
    wait_cycles(4);
    reset          <= 1'b0;
    power_up_reset <= 1'b0;
    wait_cycles(4);

    // Clear once, because the counters have no reset value
    write_expect(MONITOR_CLEAR, $urandom, 1'b0);
    read_all("after the first clear");

    // Random flags with reads in between
    losses_on = 1'b1;
    reading   = 1'b1;
    run_events(RANDOM_EVENTS - 3, RANDOM);
    losses_on = 1'b0;
    run_events(3, RANDOM);
    reading = 1'b0;
    while (!reader_idle)
      @(negedge clk);
    wait_cycles(2 * CPE);
    $display("tb_monitors: %0d random events, %0d reads while running", RANDOM_EVENTS, live_reads);
    read_all("after the random events");

    // Refuse writes to counters and the unused fields
    for (int trial = 0; trial < 12; trial++) begin
      int lane;
      int field;
      lane  = $urandom_range(NUM_LANES - 1);
      field = trial % FIELDS;
      write_expect(counter_address(lane, field), $urandom, 1'b1);
      read_expect(counter_address(lane, field), {expected[lane][field]});
    end
    for (int lane = 0; lane < NUM_LANES; lane += 7) begin
      read_expect(counter_address(lane, 6), {0}, 1'b1);
      read_expect(counter_address(lane, 7), {0}, 1'b1);
      write_expect(counter_address(lane, 6), $urandom, 1'b1);
      write_expect(counter_address(lane, 7), $urandom, 1'b1);
    end
    for (int where = 16'h01F1; where <= 16'h01FF; where++) begin
      read_expect(16'(where), {0}, 1'b1);
      write_expect(16'(where), $urandom, 1'b1);
    end
    read_expect(MONITOR_CLEAR, {0});
    expect_silence(16'h0023, 1'b0);
    expect_silence(16'h00FF, 1'b0);
    expect_silence(16'h0200, 1'b1);
    expect_silence(16'h2000, 1'b0);
    expect_silence(16'h8100, 1'b0);
    read_all("after the refused writes");

    // Clear while events run
    clear_after = events + 4;
    run_events(8, RANDOM);
    if (clear_after >= 0) begin
      show("the clear during events was never sent");
      failed++;
    end
    wait_cycles(2 * CPE);

    // Widths copied since the clear are in the model, the rest read zero
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (expected[lane][SCAN_WIDTH] < 0)
        expected[lane][SCAN_WIDTH] = 0;
    read_all("after a clear between events");

    // Keep a pending loss and a pending clear through a processing reset
    losses_on = 1'b0;
    wait_cycles(CPE);
    write_expect(MONITOR_CLEAR, $urandom, 1'b0);
    clear_model();
    @(negedge clk);
    alignment_loss_pulse[7] <= 1'b1;
    @(negedge clk);
    alignment_loss_pulse <= '0;
    reset                <= 1'b1;
    wait_cycles(5);
    alignment_loss_pulse[8] <= 1'b1;
    @(negedge clk);
    alignment_loss_pulse <= '0;
    wait_cycles(15);
    reset <= 1'b0;
    wait_cycles(4);
    read_expect(counter_address(3, CRC_ERRORS), {0});
    read_expect(counter_address(9, FRAMES), {0});
    read_expect(counter_address(20, SCAN_WIDTH), {0});
    expected[7][LOSSES] = 1;
    expected[8][LOSSES] = 1;
    run_events(3, RANDOM);
    wait_cycles(2 * CPE);
    read_all("after a processing reset");

    // Saturate the 16-bit counters, checking one count short and past the limit
    write_expect(MONITOR_CLEAR, $urandom, 1'b0);
    clear_model();
    $display("tb_monitors: driving %0d events with errors on lanes 0 to 3", 65534);
    for (int block = 0; block < 65534; block += 8192) begin
      run_events(block + 8192 <= 65534 ? 8192 : 65534 - block, SATURATE);
      $display("tb_monitors: %0d events", block + (block + 8192 <= 65534 ? 8192 : 65534 - block));
    end
    wait_cycles(2 * CPE);
    for (int lane = 0; lane < 6; lane++)
      for (int field = 0; field < FIELDS; field++)
        read_expect(counter_address(lane, field), {expected[lane][field]});
    if (expected[0][CRC_ERRORS] != 65534) begin
      show($sformatf("model counted %0d CRC errors", expected[0][CRC_ERRORS]));
      failed++;
    end
    run_events(3, SATURATE);
    wait_cycles(2 * CPE);
    read_all("past the 16-bit limit");
    if (expected[0][CRC_ERRORS] != LIMIT_16 || expected[5][LOSSES] != LIMIT_16) begin
      show("model did not reach the 16-bit limit");
      failed++;
    end

    // Send a loss one cycle before the first strobe after a quiet spell
    $display("tb_monitors: %0d passed, %0d failed before the loss ahead of a strobe", passed, failed);
    wait_cycles(2 * CPE);
    run_events(1, LOSS_AHEAD);
    run_events(3, RANDOM);
    wait_cycles(2 * CPE);
    read_all("after a loss one cycle ahead of a strobe");

    // Meet clears with a processing reset asserted between clock edges. The
    // counters must read zero exactly when the clear is answered with success.
    answered_clears = 0;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      bit   answered;
      logic answer_error;
      run_events(2, RANDOM);
      wait_cycles(2 * CPE);
      write_under_reset(MONITOR_CLEAR, answered, answer_error);
      if (answered && answer_error === 1'b0) begin
        clear_model();
        answered_clears++;
      end
      for (int read = 0; read < 4; read++) begin
        int lane;
        int field;
        lane  = $urandom_range(NUM_LANES - 1);
        field = read == 0 ? FRAMES : $urandom_range(LATE_FRAMES);
        read_expect(counter_address(lane, field), {expected[lane][field]});
      end
    end
    read_all("after clears under a reset");
    if (qualifier_moves == 0) begin
      show("the qualifiers never moved");
      failed++;
    end
    $display("tb_monitors: %0d clears under a reset between edges, %0d answered, %0d qualifier moves",
             RESET_TRIALS, answered_clears, qualifier_moves);

    finish_run();
  end

endmodule
