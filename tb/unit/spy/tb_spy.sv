// Spy buffer testbench

`timescale 1ns / 1ps

module tb_spy #(
  parameter int PROC_RATIO_NUM = 5,
  parameter int PROC_RATIO_DEN = 2
);
  import slt_pkg::*;

  `include "unit_support.svh"

  localparam int CPE           = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int EVENTS        = 48;
  localparam int RING          = 4096;
  localparam int WORD_LEAD     = 3;
  localparam int STROBE_LEAD   = WORD_LEAD + 1;
  localparam int CAPTURE_LANES = 2 * NUM_LANES / 3;
  localparam int SPILL_LANES   = NUM_LANES - CAPTURE_LANES;
  localparam int FLAG_POSITION = 1;
  localparam int HOLD_CYCLES   = 6;
  localparam int RECORD_WORDS  = 47;
  localparam int LANE_WORDS    = 11;
  localparam int ANSWER_LIMIT  = 64;
  localparam int SILENT_CYCLES = 100;
  localparam int FILL_EVENTS   = 56;
  localparam int RESET_TRIALS  = 40;

  localparam logic [15:0] SPY_CONTROL      = 16'h2000;
  localparam logic [15:0] SPY_TRIGGER_MASK = 16'h2001;
  localparam logic [15:0] SPY_LAST_INDEX   = 16'h2002;
  localparam logic [15:0] INPUT_WINDOW     = 16'h8000;
  localparam logic [15:0] OUTPUT_WINDOW    = 16'hE000;

  localparam int CRC       = 0;
  localparam int TAG       = 1;
  localparam int LATE      = 2;
  localparam int UNALIGNED = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic power_up_reset = 1'b1;

  always #5 clk = ~clk;

  logic                    capture_valid = 1'b0;
  logic [2:0]              capture_index;
  logic [EB_WORD_BITS-1:0] capture_words [CAPTURE_LANES];
  logic                    spill_valid = 1'b0;
  logic [2:0]              spill_index;
  logic [EB_WORD_BITS-1:0] spill_words [SPILL_LANES];
  logic                    event_valid = 1'b0;
  logic [7:0]              event_tag;
  logic [NUM_LANES-1:0]    emptied_mask;
  logic                    flag_valid = 1'b0;
  logic [NUM_LANES-1:0]    flag_crc;
  logic [NUM_LANES-1:0]    flag_tag;
  logic [NUM_LANES-1:0]    flag_late;
  logic [NUM_LANES-1:0]    flag_unaligned;
  logic                    ranked_valid = 1'b0;
  logic [PAYLOAD_BITS-1:0] ranked_payloads [NUM_OUT_LANES];
  logic [7:0]              ranked_tag;
  logic                    request = 1'b0;
  logic                    write;
  logic [15:0]             address;
  logic [31:0]             write_data;
  logic                    ack;
  logic                    error;
  logic [31:0]             read_data;

  spy_buffers #(.PROC_RATIO_NUM(PROC_RATIO_NUM), .PROC_RATIO_DEN(PROC_RATIO_DEN)) dut (
    .clk_proc (clk), .reset, .power_up_reset, .capture_valid, .capture_index, .capture_words,
    .spill_valid, .spill_index, .spill_words,
    .event_valid, .event_tag, .emptied_mask, .flag_valid,
    .flag_any ({|flag_unaligned, |flag_late, |flag_tag, |flag_crc}),
    .ranked_valid, .ranked_payloads, .ranked_tag, .match_valid (1'b1), .dense (1'b0), .request, .withdraw (1'b0), .write, .address, .write_data, .ack, .error,
    .read_data
  );

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Event contents
  // Words and payloads are a hash of the event number, so that any past
  // event can be recomputed when its slot is read back.
  logic [63:0] salt;

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [EB_WORD_BITS-1:0] input_word(int n, int lane, int word);
    return EB_WORD_BITS'(mix(salt ^ {32'(n), 16'(lane), 16'(word)}));
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] payload(int n, int lane);
    logic [191:0] bits;
    for (int part = 0; part < 3; part++)
      bits[64 * part +: 64] = mix(salt ^ {32'(n), 16'(lane + 64), 16'(part)});
    return bits[PAYLOAD_BITS-1:0];
  endfunction

  // Per-event record of what was driven
  int                   started = 0;
  int                   start_of [RING];
  logic [NUM_LANES-1:0] flags_of [RING][4];
  logic [7:0]           output_tag_of [RING];
  bit                   drop_of [RING];

  function automatic logic [NUM_LANES-1:0] mask_of(int n);
    return flags_of[n % RING][CRC] | flags_of[n % RING][TAG] | flags_of[n % RING][LATE]
           | flags_of[n % RING][UNALIGNED];
  endfunction

  function automatic int bundle_of(int n);
    return start_of[n % RING] + POS_EVENT;
  endfunction

  // Flag plan for the events to come
  // Noise puts a flag of an allowed kind on one lane in some events. An
  // injection puts a flag of one kind on one lane of the next event to start.
  logic [3:0] noise_kinds = '0;
  int         inject_kind = -1;
  int         injected_event = -1;
  bit         drop_next = 1'b0;
  int         dropped_event = -1;

  // Drive the events
  // Words w = 0 to 5 of lanes 0 to 19 come at positions w - 3 and those of
  // lanes 20 to 29 at POS_EVENT + w, each strobe a cycle ahead of its word.
  // The flags come at position 1, the bundle at POS_EVENT and the ranked
  // payloads at POS_RANKED, held for six cycles. Outside those cycles every
  // data input carries random values.
  bit running = 1'b0;
  int next_start = 0;
  int last_ranked = -1000;

  always @(negedge clk) begin
    capture_valid <= 1'b0;
    capture_index <= 3'($urandom);
    spill_valid   <= 1'b0;
    spill_index   <= 3'($urandom);
    for (int lane = 0; lane < CAPTURE_LANES; lane++)
      capture_words[lane] <= {4'($urandom), $urandom};
    for (int lane = 0; lane < SPILL_LANES; lane++)
      spill_words[lane] <= {4'($urandom), $urandom};
    flag_valid     <= 1'b0;
    flag_crc       <= 30'($urandom);
    flag_tag       <= 30'($urandom);
    flag_late      <= 30'($urandom);
    flag_unaligned <= 30'($urandom);
    event_valid    <= 1'b0;
    ranked_valid   <= 1'b0;
    if (cycle - last_ranked > HOLD_CYCLES) begin
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        ranked_payloads[lane] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ranked_tag <= 8'($urandom);
    end

    // Start an event
    if (running && cycle >= next_start - STROBE_LEAD) begin
      int n;
      n = started;
      start_of[n % RING] = cycle + STROBE_LEAD;
      for (int kind = 0; kind < 4; kind++)
        flags_of[n % RING][kind] = '0;
      if (noise_kinds != 0 && $urandom_range(99) < 40) begin
        int kind;
        do kind = $urandom_range(3); while (!noise_kinds[kind]);
        flags_of[n % RING][kind][$urandom_range(NUM_LANES - 1)] = 1'b1;
      end
      if (inject_kind >= 0) begin
        flags_of[n % RING][inject_kind][$urandom_range(NUM_LANES - 1)] = 1'b1;
        injected_event = n;
        inject_kind    = -1;
      end
      drop_of[n % RING] = drop_next;
      if (drop_next)
        dropped_event = n;
      drop_next            = 1'b0;
      output_tag_of[n % RING] = 8'($urandom);
      next_start           = cycle + STROBE_LEAD + CPE;
      started++;
    end

    for (int n = started - 2; n < started; n++)
      if (n >= 0) begin
        int position;
        position = cycle - start_of[n % RING];
        if (position >= -STROBE_LEAD && position < EB_FRAME_WORDS - STROBE_LEAD) begin
          capture_valid <= 1'b1;
          capture_index <= 3'(position + STROBE_LEAD);
        end
        if (position >= -WORD_LEAD && position < EB_FRAME_WORDS - WORD_LEAD)
          for (int lane = 0; lane < CAPTURE_LANES; lane++)
            capture_words[lane] <= input_word(n, lane, position + WORD_LEAD);
        if (position >= POS_EVENT - 1 && position < POS_EVENT - 1 + EB_FRAME_WORDS) begin
          spill_valid <= 1'b1;
          spill_index <= 3'(position - POS_EVENT + 1);
        end
        if (position >= POS_EVENT && position < POS_EVENT + EB_FRAME_WORDS)
          for (int lane = 0; lane < SPILL_LANES; lane++)
            spill_words[lane] <= input_word(n, CAPTURE_LANES + lane, position - POS_EVENT);
        if (position == FLAG_POSITION) begin
          flag_valid     <= 1'b1;
          flag_crc       <= flags_of[n % RING][CRC];
          flag_tag       <= flags_of[n % RING][TAG];
          flag_late      <= flags_of[n % RING][LATE];
          flag_unaligned <= flags_of[n % RING][UNALIGNED];
        end
        if (position == POS_EVENT) begin
          event_valid  <= 1'b1;
          event_tag    <= 8'(n);
          emptied_mask <= mask_of(n);
        end
        if (position == POS_RANKED && !drop_of[n % RING]) begin
          ranked_valid <= 1'b1;
          for (int lane = 0; lane < NUM_OUT_LANES; lane++)
            ranked_payloads[lane] <= payload(n, lane);
          ranked_tag  <= output_tag_of[n % RING];
          last_ranked = cycle;
        end
      end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_events(int count);
    int target;
    target = started + count;
    while (started < target)
      @(negedge clk);
  endtask

  // Stop the events and let the last one finish
  task automatic stop_events();
    running = 1'b0;
    wait_cycles(CPE + POS_RANKED + HOLD_CYCLES);
  endtask

  task automatic start_events();
    if (next_start < cycle + STROBE_LEAD + 1)
      next_start = cycle + STROBE_LEAD + 1;
    running = 1'b1;
  endtask

  // Register requests
  bit awaiting = 1'b0;
  int request_cycle;

  always @(negedge clk)
    if (ack === 1'b1 && !awaiting) begin
      show($sformatf("cycle %0d: ack without a request in flight", cycle));
      failed++;
    end

  // Watch the request qualifiers
  // The memory read start is left out, because it also follows the capture
  // strobes, which this testbench drives on the falling edge.
  always @(posedge clk)
    edge_time = $realtime;

  always @(dut.reset_taken or dut.execute or dut.control_write)
    judge_qualifier_move($sformatf("reset_taken %b execute %b control_write %b", dut.reset_taken, dut.execute,
                                   dut.control_write));

  // Send a request, at the given cycle when one is given. A request that a
  // processing reset may drop is allowed to go unanswered.
  task automatic access(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                        output bit answered, output logic answer_error, output logic [31:0] answer_data,
                        input int at = -1, input bit may_drop = 1'b0);
    int waited;
    if (at < 0)
      @(negedge clk);
    else begin
      while (cycle < at)
        @(negedge clk);
      if (cycle != at) begin
        show($sformatf("request to %04h missed cycle %0d", where, at));
        failed++;
      end
    end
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
    if (!answered && !may_drop) begin
      show($sformatf("%s %04h: no answer within %0d cycles", is_write ? "write" : "read", where, ANSWER_LIMIT));
      failed++;
    end
  endtask

  task automatic check(bit good, string text);
    if (good)
      passed++;
    else begin
      failed++;
      show(text);
    end
  endtask

  task automatic read_register(logic [15:0] where, output logic [31:0] value, input int at = -1);
    bit   answered;
    logic answer_error;
    access(1'b0, where, $urandom, answered, answer_error, value, at);
    if (answered && answer_error !== 1'b0) begin
      show($sformatf("read %04h: bus_error", where));
      failed++;
    end
  endtask

  task automatic write_register(logic [15:0] where, logic [31:0] data, input int at = -1);
    bit          answered;
    logic        answer_error;
    logic [31:0] answer_data;
    access(1'b1, where, data, answered, answer_error, answer_data, at);
    if (answered && answer_error !== 1'b0) begin
      show($sformatf("write %04h: bus_error", where));
      failed++;
    end
  endtask

  task automatic expect_error(bit is_write, logic [15:0] where);
    bit          answered;
    logic        answer_error;
    logic [31:0] answer_data;
    access(is_write, where, $urandom, answered, answer_error, answer_data);
    check(answered && answer_error === 1'b1 && (is_write || answer_data === '0),
          $sformatf("%s %04h: error %b data %h, expected bus_error", is_write ? "write" : "read", where,
                    answer_error, answer_data));
  endtask

  task automatic expect_silence(bit is_write, logic [15:0] where);
    int heard;
    @(negedge clk);
    request    <= 1'b1;
    write      <= is_write;
    address    <= where;
    write_data <= $urandom;
    awaiting   = 1'b1;
    @(negedge clk);
    request <= 1'b0;
    heard   = 0;
    repeat (SILENT_CYCLES) begin
      @(negedge clk);
      heard += int'(ack === 1'b1);
    end
    awaiting = 1'b0;
    check(heard == 0, $sformatf("%s %04h: answered, but the address belongs to another unit",
                                is_write ? "write" : "read", where));
  endtask

  // Request at a position of the next event to start
  function automatic int position_cycle(int n, int position);
    return start_of[n % RING] + position;
  endfunction

  task automatic wait_start(output int n);
    n = started;
    while (started <= n)
      @(negedge clk);
  endtask

  task automatic write_under_reset(input logic [15:0] where, input logic [31:0] data, output bit answered,
                                   output logic answer_error);
    logic [31:0] answer_data;
    `UNIT_REQUEST_UNDER_RESET(access(1'b1, where, data, answered, answer_error, answer_data, -1, 1'b1))
  endtask

  // Expected window contents
  function automatic logic [15:0] input_address(int slot, int lane, int word, int half);
    return INPUT_WINDOW + 16'('h200 * slot + 'h10 * lane + 2 * word + half);
  endfunction

  function automatic logic [15:0] output_address(int slot, int k);
    return OUTPUT_WINDOW + 16'('h40 * slot + k);
  endfunction

  function automatic logic [17:0] input_half(int n, int lane, int word, int half);
    logic [EB_WORD_BITS-1:0] value;
    value = input_word(n, lane, word);
    return half == 0 ? value[35:18] : value[17:0];
  endfunction

  function automatic logic [17:0] record_word(int n, int k);
    logic [18*LANE_WORDS-1:0] padded;
    if (k < NUM_OUT_LANES * LANE_WORDS) begin
      padded = (18*LANE_WORDS)'(payload(n, k / LANE_WORDS));
      return padded[18 * (LANE_WORDS - k % LANE_WORDS) - 1 -: 18];
    end
    if (k == NUM_OUT_LANES * LANE_WORDS)
      return {2'd0, 8'(n), output_tag_of[n % RING]};
    if (k == NUM_OUT_LANES * LANE_WORDS + 1)
      return 18'(mask_of(n) >> 18);
    return 18'(mask_of(n));
  endfunction

  // Freeze bookkeeping
  int rearm_cycle = -1000000;

  // First event whose bundle comes in the given cycle or later
  function automatic int event_for(int when);
    int n;
    n = started;
    while (n > 0 && bundle_of(n - 1) > when)
      n--;
    return n;
  endfunction

  function automatic int recorded_until(int frozen);
    int count;
    count = 0;
    for (int n = frozen; n >= 0 && count < EVENTS && bundle_of(n) > rearm_cycle; n--)
      count++;
    return count;
  endfunction

  task automatic rearm(logic [31:0] data = 2, int at = -1);
    write_register(SPY_CONTROL, data, at);
    rearm_cycle = request_cycle;
  endtask

  // Wait for the freeze to finish, watching the state from the request on
  task automatic wait_frozen(string what, int since);
    logic [31:0] control;
    int          polls;
    bit          steady;
    polls  = 0;
    steady = 1'b1;
    do begin
      read_register(SPY_CONTROL, control);
      if (request_cycle > since && control[0] !== 1'b0)
        steady = 1'b0;
      polls++;
    end while (control[1] !== 1'b1 && polls < 200);
    check(control[1] === 1'b1 && steady, $sformatf("%s: no steady freeze, last SPY_CONTROL %h after %0d polls",
                                                   what, control, polls));
  endtask

  // Compare the frozen spies with the events that were driven
  // Slot s holds the frozen event, and slot (s - j) mod 48 the event j
  // before it, for every event recorded since the re-arm.
  int checked_slots;

  task automatic check_frozen(string what, int frozen, int lanes [$], bit old_output = 1'b0);
    logic [31:0] control;
    logic [31:0] index;
    int          slot;
    int          recorded;
    int          previous;

    read_register(SPY_CONTROL, control);
    read_register(SPY_LAST_INDEX, index);
    recorded = recorded_until(frozen);
    slot     = index[5:0];
    check(control === {16'd0, 8'(frozen), 8'b10},
          $sformatf("%s: SPY_CONTROL %h, expected frozen on event %0d (tag %02h)", what, control, frozen,
                    8'(frozen)));
    check(index[31:14] === '0 && index[7:6] === '0 && index[13:8] === 6'(recorded) && slot < EVENTS,
          $sformatf("%s: SPY_LAST_INDEX %h, expected %0d recorded", what, index, recorded));
    if (slot >= EVENTS)
      return;

    previous = failed;
    for (int j = 0; j < recorded; j++) begin
      int          n;
      int          at;
      bit          good;
      bit          answered;
      logic        answer_error;
      logic [31:0] answer_data;
      n  = frozen - j;
      at = (slot - j + EVENTS) % EVENTS;

      foreach (lanes[i])
        for (int word = 0; word < EB_FRAME_WORDS; word++)
          for (int half = 0; half < 2; half++) begin
            logic [17:0] wanted;
            wanted = input_half(n, lanes[i], word, half);
            access(1'b0, input_address(at, lanes[i], word, half), $urandom, answered, answer_error, answer_data);
            check(answered && answer_error === 1'b0 && answer_data === {14'd0, wanted},
                  $sformatf("%s: slot %0d event %0d lane %0d word %0d half %0d: %h, expected %h", what, at, n,
                            lanes[i], word, half, answer_data, wanted));
          end

      // A frozen event whose output never came keeps the record written 48 events before
      for (int k = 0; k < RECORD_WORDS; k++) begin
        logic [17:0] wanted;
        wanted = old_output && j == 0 ? record_word(n - EVENTS, k) : record_word(n, k);
        access(1'b0, output_address(at, k), $urandom, answered, answer_error, answer_data);
        check(answered && answer_error === 1'b0 && answer_data === {14'd0, wanted},
              $sformatf("%s: slot %0d event %0d record word %0d: %h, expected %h", what, at, n, k, answer_data,
                        wanted));
      end
      checked_slots++;
    end

    // Confirm that the spies stayed frozen during the reads
    read_register(SPY_CONTROL, control);
    check(control === {16'd0, 8'(frozen), 8'b10}, $sformatf("%s: SPY_CONTROL %h after the reads", what, control));
    read_register(SPY_LAST_INDEX, index);
    check(index === {18'd0, 6'(recorded), 2'd0, 6'(slot)},
          $sformatf("%s: SPY_LAST_INDEX %h after the reads", what, index));
    $display("tb_spy: %s, frozen on event %0d in slot %0d, %0d events, lanes %p, %0d wrong", what, frozen, slot,
             recorded, lanes, failed - previous);
  endtask

  function automatic void pick_lanes(output int lanes [$]);
    lanes = {$urandom_range(9), 10 + $urandom_range(9), 20 + $urandom_range(9), $urandom_range(NUM_LANES - 1)};
  endfunction

  initial begin
    int          period;
    int          lanes [$];
    int          frozen;
    int          freeze_cycle;
    int          n;
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] index;
    int          answered_writes;
    int          answered_rearms;

    if ($value$plusargs("period=%d", period) && period != CPE) begin
      $display("tb_spy: %0d cycles per event, this build has %0d", period, CPE);
      failed++;
      finish_run();
    end
    salt = {$urandom, $urandom};
    $display("tb_spy: %0d cycles per event", CPE);

    // Release the resets and start the events
    wait_cycles(4);
    reset          <= 1'b0;
    power_up_reset <= 1'b0;
    wait_cycles(4);
    read_register(SPY_CONTROL, control);
    check(control[1:0] === 2'b01, $sformatf("SPY_CONTROL %h after power-up, expected armed", control));
    write_register(SPY_TRIGGER_MASK, 32'hFFFF_FFF0);
    read_register(SPY_TRIGGER_MASK, value);
    check(value === 32'd0, $sformatf("SPY_TRIGGER_MASK reads %h after a write of FFFFFFF0", value));
    noise_kinds = 4'hF;
    start_events();

    // Record random events with masked flags, then freeze by command
    wait_events(20);
    read_register(SPY_LAST_INDEX, index);
    check(index[13:8] === 6'(event_for(request_cycle)) || index[13:8] === 6'(event_for(request_cycle) + 1),
          $sformatf("SPY_LAST_INDEX %h after %0d events", index, started));
    wait_events(FILL_EVENTS - 20);
    wait_cycles($urandom_range(CPE - 1));
    write_register(SPY_CONTROL, 1);
    freeze_cycle = request_cycle;
    wait_frozen("command", freeze_cycle);
    frozen = event_for(freeze_cycle);
    pick_lanes(lanes);
    check_frozen("command", frozen, lanes);

    // Ignore a command and triggers while frozen
    write_register(SPY_CONTROL, 1);
    write_register(SPY_TRIGGER_MASK, 4'hF);
    wait_events(4);
    read_register(SPY_CONTROL, control);
    read_register(SPY_LAST_INDEX, value);
    check(control === {16'd0, 8'(frozen), 8'b10} && value[13:8] === 6'(EVENTS),
          $sformatf("SPY_CONTROL %h SPY_LAST_INDEX %h after a command and flags while frozen", control, value));

    // Freeze on each flag kind alone while the other kinds come and go
    for (int kind = 0; kind < 4; kind++) begin
      string name;
      name        = kind == CRC ? "crc trigger" : kind == TAG ? "tag trigger" : kind == LATE ? "late trigger"
                    : "unaligned trigger";
      noise_kinds = 4'hF & ~(4'd1 << kind);
      write_register(SPY_TRIGGER_MASK, 32'd1 << kind);
      read_register(SPY_TRIGGER_MASK, value);
      check(value === 32'd1 << kind, $sformatf("SPY_TRIGGER_MASK reads %h", value));
      wait_start(n);
      rearm(2, position_cycle(n, POS_EVENT + 2 + $urandom_range(CPE - POS_EVENT - 8)));
      read_register(SPY_CONTROL, control);
      check(control[1:0] === 2'b01, $sformatf("%s: SPY_CONTROL %h after the re-arm", name, control));
      wait_events(FILL_EVENTS);
      inject_kind = kind;
      wait_events(1);
      frozen = injected_event;
      wait_frozen(name, position_cycle(frozen, FLAG_POSITION));
      pick_lanes(lanes);
      check_frozen(name, frozen, lanes);
    end

    // Send a command in the cycle of a triggering flag
    noise_kinds = 4'b1110;
    write_register(SPY_TRIGGER_MASK, 1 << CRC);
    rearm();
    wait_events(FILL_EVENTS);
    inject_kind = CRC;
    wait_start(n);
    write_register(SPY_CONTROL, 1, position_cycle(n, FLAG_POSITION));
    frozen = event_for(request_cycle);
    check(injected_event == n && frozen == n, "command and trigger fell in different events");
    wait_frozen("command with trigger", request_cycle);
    pick_lanes(lanes);
    check_frozen("command with trigger", n, lanes);

    // Re-arm and freeze in one write
    write_register(SPY_TRIGGER_MASK, 0);
    wait_start(n);
    rearm(3, position_cycle(n, POS_EVENT + 2 + $urandom_range(CPE - POS_EVENT - 8)));
    freeze_cycle = request_cycle;
    wait_frozen("re-arm and freeze", freeze_cycle);
    frozen = event_for(freeze_cycle);
    pick_lanes(lanes);
    check_frozen("re-arm and freeze", frozen, lanes);

    // Send a command in the cycle of a bundle and in the cycle after
    for (int offset = 0; offset < 2; offset++) begin
      rearm();
      wait_events(FILL_EVENTS);
      wait_start(n);
      write_register(SPY_CONTROL, 1, position_cycle(n, POS_EVENT + offset));
      wait_frozen($sformatf("command at bundle + %0d", offset), request_cycle);
      read_register(SPY_CONTROL, control);
      read_register(SPY_LAST_INDEX, index);
      check(control[15:8] === 8'(n + 1) && index[13:8] == 6'(EVENTS),
            $sformatf("command in the cycle %0d after the bundle of event %0d: frozen on tag %02h, expected %02h",
                      offset, n, control[15:8], 8'(n + 1)));
      $display("tb_spy: command %0d cycles after the bundle of event %0d froze tag %02h", offset, n, control[15:8]);
    end

    // Ignore a second command while the output side is still recording
    rearm();
    wait_events(FILL_EVENTS);
    wait_start(n);
    write_register(SPY_CONTROL, 1, position_cycle(n, 2));
    write_register(SPY_CONTROL, 1, position_cycle(n, POS_EVENT + 4));
    read_register(SPY_CONTROL, control);
    check(control[1:0] === 2'b00, $sformatf("SPY_CONTROL %h while the output side records", control));
    wait_frozen("second command", request_cycle);
    pick_lanes(lanes);
    check_frozen("second command", n, lanes);

    // Keep a freeze pending while no events come, then cancel it
    stop_events();
    rearm();
    write_register(SPY_CONTROL, 1);
    read_register(SPY_CONTROL, control);
    check(control[1:0] === 2'b00, $sformatf("SPY_CONTROL %h with a freeze pending", control));
    wait_cycles(4 * CPE);
    read_register(SPY_CONTROL, control);
    check(control[1:0] === 2'b00, $sformatf("SPY_CONTROL %h with a freeze pending without events", control));
    rearm();
    read_register(SPY_CONTROL, control);
    check(control[1:0] === 2'b01, $sformatf("SPY_CONTROL %h after a re-arm cancelled the freeze", control));

    // Freeze the first event after a pause
    write_register(SPY_CONTROL, 1);
    freeze_cycle = request_cycle;
    wait_cycles(2 * CPE);
    frozen = started;
    start_events();
    wait_frozen("first event after a pause", freeze_cycle);
    check_frozen("first event after a pause", frozen, {0, 15, 29});

    // Freeze an event whose output never comes
    rearm();
    wait_events(FILL_EVENTS);
    drop_next = 1'b1;
    wait_start(n);
    write_register(SPY_CONTROL, 1, position_cycle(n, 2));
    read_register(SPY_CONTROL, control, position_cycle(n, POS_EVENT + CPE - 2));
    check(control[1:0] === 2'b00, $sformatf("SPY_CONTROL %h before the next bundle, without output", control));
    wait_frozen("lost output", request_cycle);
    pick_lanes(lanes);
    check(dropped_event == n, "lost output fell in another event");
    check_frozen("lost output", n, lanes, 1'b1);

    // Keep the frozen state through a processing reset
    stop_events();
    @(negedge clk);
    reset <= 1'b1;
    wait_cycles(20);
    reset <= 1'b0;
    wait_cycles(4);
    start_events();
    read_register(SPY_TRIGGER_MASK, value);
    check(value === 32'd0, $sformatf("SPY_TRIGGER_MASK %h after a processing reset", value));
    check_frozen("after a processing reset", n, {$urandom_range(NUM_LANES - 1)}, 1'b1);

    // Refuse writes to the windows and reads of their holes
    for (int trial = 0; trial < 8; trial++) begin
      logic [15:0] where;
      where = input_address($urandom_range(EVENTS - 1), $urandom_range(NUM_LANES - 1), $urandom_range(5),
                            $urandom_range(1));
      expect_error(1'b1, where);
      where = output_address($urandom_range(EVENTS - 1), $urandom_range(RECORD_WORDS - 1));
      expect_error(1'b1, where);
      expect_error(1'b0, input_address($urandom_range(EVENTS - 1), 30 + $urandom_range(1), $urandom_range(7),
                                       $urandom_range(1)));
      expect_error(1'b0, input_address($urandom_range(EVENTS - 1), $urandom_range(NUM_LANES - 1),
                                       6 + $urandom_range(1), $urandom_range(1)));
      expect_error(1'b0, output_address($urandom_range(EVENTS - 1), RECORD_WORDS + $urandom_range(16)));
      expect_error(1'b0, output_address(EVENTS + $urandom_range(15), $urandom_range(63)));
      expect_error(1'b0, 16'hF000 + 16'($urandom_range(16'h0FFF)));
      expect_error(1'b1, 16'hF000 + 16'($urandom_range(16'h0FFF)));
    end
    expect_error(1'b1, SPY_LAST_INDEX);
    expect_error(1'b0, 16'hFFFF);
    expect_error(1'b0, 16'hEBFF);
    expect_silence(1'b0, 16'h2003);
    expect_silence(1'b1, 16'h1FFF);
    expect_silence(1'b0, 16'h7FFF);
    expect_silence(1'b0, 16'h01F0);
    check_frozen("after the refused writes", n, {$urandom_range(NUM_LANES - 1)}, 1'b1);

    // Meet trigger mask writes and spy commands with a processing reset
    // asserted between clock edges. A write must take effect exactly when it
    // is answered with success.
    noise_kinds     = '0;
    answered_writes = 0;
    answered_rearms = 0;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      logic [31:0] old_mask;
      logic [31:0] new_mask;
      logic [3:0]  wanted;
      bit          answered;
      logic        answer_error;
      read_register(SPY_TRIGGER_MASK, old_mask);
      do wanted = 4'($urandom); while (wanted == old_mask[3:0]);
      write_under_reset(SPY_TRIGGER_MASK, {28'($urandom), wanted}, answered, answer_error);
      read_register(SPY_TRIGGER_MASK, new_mask);
      check(answered && answer_error === 1'b0 ? new_mask === 32'(wanted) : new_mask === old_mask,
            $sformatf("trigger mask write of %h under a reset: answered %b error %b, mask %h before and %h after",
                      wanted, answered, answer_error, old_mask, new_mask));
      answered_writes += int'(answered);
    end
    write_register(SPY_TRIGGER_MASK, 0);
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      bit   answered;
      logic answer_error;
      read_register(SPY_CONTROL, control);
      if (control[1:0] !== 2'b10) begin
        write_register(SPY_CONTROL, 1);
        wait_frozen("freeze before a re-arm under a reset", request_cycle);
      end
      write_under_reset(SPY_CONTROL, 2, answered, answer_error);
      read_register(SPY_CONTROL, control);
      check(answered && answer_error === 1'b0 ? control[1:0] === 2'b01 : control[1:0] === 2'b10,
            $sformatf("re-arm under a reset: answered %b error %b, SPY_CONTROL %h after", answered, answer_error,
                      control));
      answered_rearms += int'(answered);
    end
    check(qualifier_moves > 0, "the qualifiers never moved");
    $display("tb_spy: %0d mask writes and %0d re-arms under a reset between edges, %0d and %0d answered, %0d %s",
             RESET_TRIALS, RESET_TRIALS, answered_writes, answered_rearms, qualifier_moves, "qualifier moves");

    $display("tb_spy: %0d events driven, %0d slots compared", started, checked_slots);
    finish_run();
  end

endmodule
