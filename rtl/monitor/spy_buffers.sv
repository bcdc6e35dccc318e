// Spy buffers for the last 48 events

module spy_buffers
  import slt_pkg::*;
#(
  parameter int PROC_RATIO_NUM = 5,
  parameter int PROC_RATIO_DEN = 2,
  localparam int CAPTURE_LANES = 2 * NUM_LANES / 3
) (
  input  logic                    clk_proc,
  input  logic                    reset,
  input  logic                    power_up_reset,

  // the assembler's frame registers, each strobe a cycle ahead of its words
  input  logic                    capture_valid,
  input  logic [2:0]              capture_index,
  input  logic [EB_WORD_BITS-1:0] capture_words [CAPTURE_LANES],
  input  logic                    spill_valid,
  input  logic [2:0]              spill_index,
  input  logic [EB_WORD_BITS-1:0] spill_words [NUM_LANES - CAPTURE_LANES],

  // event bundle
  input  logic                    event_valid,
  input  logic [7:0]              event_tag,
  input  logic [NUM_LANES-1:0]    emptied_mask,

  // lane flags
  input  logic                    flag_valid,
  input  logic [3:0]              flag_any,

  // ranked output, payloads held for six cycles after the strobe
  input  logic                    ranked_valid,
  input  logic [PAYLOAD_BITS-1:0] ranked_payloads [NUM_OUT_LANES],
  input  logic [7:0]              ranked_tag,

  // matcher result, the event's dense flag
  input  logic                    match_valid,
  input  logic                    dense,

  // processing register target
  input  logic                    request,
  input  logic                    withdraw,
  input  logic                    write,
  input  logic [15:0]             address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    ack,
  output logic                    error,
  output logic [31:0]             read_data
);

  localparam int CYCLES_PER_EVENT = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int EVENTS           = 48;
  localparam int DIRECT_LANES     = 10;
  localparam int INPUT_MEMORIES   = 2 * DIRECT_LANES;
  localparam int OUTPUT_MEMORIES  = 4;
  localparam int MEMORIES         = INPUT_MEMORIES + OUTPUT_MEMORIES;
  localparam int OUTPUT_PORTS     = 2 * OUTPUT_MEMORIES;
  localparam int OUTPUT_CYCLES    = 6;
  localparam int RECORD_WORDS     = OUTPUT_PORTS * OUTPUT_CYCLES;
  localparam int LANE_RECORD_WORDS = 11;
  localparam int TAG_WORD         = NUM_OUT_LANES * LANE_RECORD_WORDS;
  localparam int MASK_WORD        = TAG_WORD + 1;
  localparam int USED_WORDS       = MASK_WORD + 2;

  localparam logic [15:0] SPY_CONTROL      = 16'h2000;
  localparam logic [15:0] SPY_TRIGGER_MASK = 16'h2001;
  localparam logic [15:0] SPY_LAST_INDEX   = 16'h2002;

  // Check that an event's output arrives before the next event's bundle,
  // which lets the output take the slot of the latest bundle
  if (POS_RANKED <= POS_EVENT || POS_RANKED >= CYCLES_PER_EVENT + POS_EVENT) begin : g_check_order
    $error("spy_buffers: ranked output at %0d does not fall between bundles at %0d and %0d",
           POS_RANKED, POS_EVENT, CYCLES_PER_EVENT + POS_EVENT);
  end

  // Check that an event's ranked output comes after its matcher result and
  // before the next one, so the held dense flag belongs to that output
  if (POS_RANKED <= POS_MATCH || POS_RANKED >= CYCLES_PER_EVENT + POS_MATCH) begin : g_check_match
    $error("spy_buffers: ranked output at %0d does not fall between matcher results at %0d and %0d",
           POS_RANKED, POS_MATCH, CYCLES_PER_EVENT + POS_MATCH);
  end

  // Freeze state
  // Control state follows power-up only, so a frozen spy survives a
  // processing reset.
  logic       freeze_pending;
  logic       input_frozen;
  logic       output_frozen;
  logic       output_final;
  logic [7:0] frozen_tag;
  logic [3:0] trigger_mask;
  logic [5:0] write_slot;
  logic [5:0] last_slot;
  logic [5:0] recorded;
  logic       armed;

  assign armed = !freeze_pending && !input_frozen;

  // Trigger on a selected lane flag
  logic trigger;

  // flag_any holds each kind of lane flag on any lane, {unaligned, late,
  // tag, CRC}, registered by the assembler with the flags
  assign trigger = flag_valid && |(trigger_mask & flag_any);

  // Place a word in an input memory
  // Each slot holds 18 words of 18 bits per memory: offsets 0 to 15 at
  // 16 x slot + offset, offsets 16 and 17 at 768 + 2 x slot + (offset - 16).
  function automatic logic [9:0] input_address(input logic [5:0] slot, input logic [4:0] offset);
    return offset[4] ? {3'b110, slot, offset[0]} : {slot, offset[3:0]};
  endfunction

  // Record the input words
  // Lanes 0 to 9 go to port A of memory pair k = lane at offset w, lanes 10
  // to 19 to port B of pair lane - 10 at offset 6 + w, both as the
  // assembler captures them. Lanes 20 to 29 go to port B of pair lane - 20
  // at offset 12 + w when they spill after the bundle. The high half of a
  // word goes to the even memory.
  logic       burst_recording;
  logic       burst_recorded;
  logic       spill_pending;
  logic [5:0] burst_slot;
  logic       recording_next;
  logic [5:0] slot_next;

  assign recording_next = capture_index == 3'd0 ? !input_frozen : burst_recording;
  assign slot_next      = capture_index == 3'd0 ? write_slot : burst_slot;

  // Take one spill after each recorded burst, and no other
  always_ff @(posedge clk_proc)
    if (power_up_reset) begin
      burst_recording <= 1'b0;
      burst_recorded  <= 1'b0;
      spill_pending   <= 1'b0;
    end else begin
      if (event_valid)
        burst_recorded <= 1'b0;
      if (spill_valid && spill_index == 3'(EB_FRAME_WORDS - 1))
        spill_pending <= 1'b0;
      if (capture_valid && capture_index == 3'd0) begin
        burst_recording <= !input_frozen;
        burst_recorded  <= !input_frozen;
        spill_pending   <= !input_frozen;
        burst_slot      <= write_slot;
      end
    end

  // Catch a spill that overlaps a capture
  // synthesis translate_off
  always_ff @(posedge clk_proc)
    if (capture_valid && spill_valid)
      $error("spy_buffers: spilled words arrived during a capture");
  // synthesis translate_on

  // Set up the write ports a cycle ahead of the words, so that every block
  // RAM address and enable leaves a register
  logic       input_write_a;
  logic       input_write_b;
  logic       spill_select;
  logic [9:0] input_address_b;

  always_ff @(posedge clk_proc)
    if (power_up_reset) begin
      input_write_a <= 1'b0;
      input_write_b <= 1'b0;
    end else begin
      input_write_a <= capture_valid && recording_next;
      input_write_b <= capture_valid ? recording_next : spill_valid && spill_pending;
    end

  always_ff @(posedge clk_proc) begin
    spill_select    <= !capture_valid;
    input_address_b <= capture_valid
                       ? input_address(slot_next, 5'(capture_index) + 5'(EB_FRAME_WORDS))
                       : input_address(burst_slot, 5'(spill_index) + 5'(2 * EB_FRAME_WORDS));
  end

  // Record the output
  // Record word k (18 bits) goes to port k mod 8 in write cycle k div 8, at
  // address 16 x slot + 2 x cycle + port parity. Words 0 to 43 hold the four
  // payloads, eleven words each, zero-extended at the top. Word 44 holds the
  // bundle tag, the output tag and the dense flag, words 45 and 46 the
  // emptied mask. The dense flag is taken at match_valid and follows the
  // payloads, because both come out of the same processing chain.
  logic                     held_dense;
  logic                     record_dense;
  logic [7:0]               held_event_tag;
  logic [NUM_LANES-1:0]     held_mask;
  logic [7:0]               record_event_tag;
  logic [NUM_LANES-1:0]     record_mask;
  logic [7:0]               record_output_tag;
  logic                     output_due;
  logic                     output_start;
  logic [OUTPUT_CYCLES-1:0] output_phase;
  logic                     output_write;
  logic                     output_last;
  logic [5:0]               output_slot;
  logic [2:0]               output_cycle_next;

  assign output_start = ranked_valid && output_due && !output_frozen;

  always_ff @(posedge clk_proc)
    if (power_up_reset) begin
      output_phase <= '0;
      output_write <= 1'b0;
    end else begin
      output_phase <= {output_phase[OUTPUT_CYCLES-2:0], output_start};
      output_write <= |output_phase;
    end

  assign output_last = output_write && !(|output_phase);

  always_comb begin
    output_cycle_next = '0;
    for (int cycle = 0; cycle < OUTPUT_CYCLES; cycle++)
      if (output_phase[cycle])
        output_cycle_next = 3'(cycle);
  end

  always_ff @(posedge clk_proc)
    if (output_start) begin
      output_slot       <= last_slot;
      record_event_tag  <= held_event_tag;
      record_mask       <= held_mask;
      record_output_tag <= ranked_tag;
      record_dense      <= held_dense;
    end

  always_ff @(posedge clk_proc)
    if (match_valid)
      held_dense <= dense;

  // Lay out the output record
  logic [17:0] record_word [RECORD_WORDS];

  always_comb begin
    for (int word = 0; word < RECORD_WORDS; word++)
      record_word[word] = '0;
    for (int lane = 0; lane < NUM_OUT_LANES; lane++) begin
      logic [18*LANE_RECORD_WORDS-1:0] padded;
      padded = (18*LANE_RECORD_WORDS)'(ranked_payloads[lane]);
      for (int word = 0; word < LANE_RECORD_WORDS; word++)
        record_word[LANE_RECORD_WORDS * lane + word] = padded[18 * (LANE_RECORD_WORDS - word) - 1 -: 18];
    end
    record_word[TAG_WORD]      = {1'b0, record_dense, record_event_tag, record_output_tag};
    record_word[MASK_WORD]     = 18'(record_mask[NUM_LANES-1:18]);
    record_word[MASK_WORD + 1] = record_mask[17:0];
  end

  // Load one bank per cycle and OR the banks
  // A bank is held at zero outside its cycle, so the port data is a plain OR
  // of the banks rather than a multiplexer.
  logic [17:0] bank [OUTPUT_CYCLES][OUTPUT_PORTS];
  logic [17:0] output_data [OUTPUT_PORTS];

  always_ff @(posedge clk_proc)
    for (int cycle = 0; cycle < OUTPUT_CYCLES; cycle++)
      for (int port = 0; port < OUTPUT_PORTS; port++)
        if (!output_phase[cycle])
          bank[cycle][port] <= '0;
        else
          bank[cycle][port] <= record_word[OUTPUT_PORTS * cycle + port];

  always_comb
    for (int port = 0; port < OUTPUT_PORTS; port++) begin
      output_data[port] = '0;
      for (int cycle = 0; cycle < OUTPUT_CYCLES; cycle++)
        output_data[port] |= bank[cycle][port];
    end

  // Requests
  // The address is decoded as the request is taken, so that a memory read
  // starts from registers.
  logic        held;
  logic        held_write;
  logic [3:0]  held_data;
  logic        held_memory;
  logic        held_control;
  logic        held_trigger_mask;
  logic        held_last_index;
  logic        held_valid_read;
  logic [4:0]  held_memory_index;
  logic [9:0]  held_memory_address;
  logic        execute;
  logic        read_start;

  logic       request_input;
  logic       request_output;
  logic [5:0] request_slot;
  logic [4:0] request_lane;
  logic [2:0] request_word;
  logic [5:0] request_record_word;
  logic [1:0] request_stripe;
  logic [3:0] request_pair;

  // Input words are at 0x8000 + 0x200 x slot + 0x10 x lane + 2 x word + half,
  // output record words at 0xE000 + 0x40 x slot + word.
  assign request_input       = address[15] && address[14:13] != 2'b11;
  assign request_output      = address[15:12] == 4'hE && address[11:6] < 6'(EVENTS);
  assign request_lane        = address[8:4];
  assign request_word        = address[3:1];
  assign request_record_word = address[5:0];
  assign request_slot        = request_input ? address[14:9] : address[11:6];
  assign request_stripe      = request_lane >= 5'(2 * DIRECT_LANES) ? 2'd2
                               : request_lane >= 5'(DIRECT_LANES) ? 2'd1 : 2'd0;
  assign request_pair        = 4'(request_lane - (request_stripe[1] ? 5'(2 * DIRECT_LANES) : request_stripe[0] ? 5'(DIRECT_LANES) : 5'd0));

  // Take the processing reset on a clock edge
  // The synchronizer asserts it at any time, so a write and its answer that
  // decided on it directly could each see it at a different edge.
  logic reset_taken;

  initial reset_taken = 1'b1;

  always_ff @(posedge clk_proc)
    reset_taken <= reset;

  // A request that the bridge withdraws is dropped wherever it waits, and so
  // is its answer, because the bridge has already ended it with bus_error.
  always_ff @(posedge clk_proc)
    if (reset_taken || withdraw)
      held <= 1'b0;
    else if (request && (address[15] || (address >= SPY_CONTROL && address <= SPY_LAST_INDEX))) begin
      held            <= 1'b1;
      held_write      <= write;
      held_data       <= write_data[3:0];
      held_memory       <= address[15];
      held_control      <= address == SPY_CONTROL;
      held_trigger_mask <= address == SPY_TRIGGER_MASK;
      held_last_index   <= address == SPY_LAST_INDEX;
      held_valid_read <= !write
                         && ((request_input && request_lane < 5'(NUM_LANES) && request_word < 3'(EB_FRAME_WORDS))
                             || (request_output && request_record_word < 6'(USED_WORDS)));
      if (request_input) begin
        held_memory_index   <= {request_pair, address[0]};
        held_memory_address <= input_address(request_slot, (request_stripe[1] ? 5'(2 * EB_FRAME_WORDS)
                                             : request_stripe[0] ? 5'(EB_FRAME_WORDS) : 5'd0) + 5'(request_word));
      end else begin
        held_memory_index   <= 5'(INPUT_MEMORIES) + 5'(request_record_word[2:1]);
        held_memory_address <= {request_slot, request_record_word[5:3], request_record_word[0]};
      end
    end else if (execute || read_start)
      held <= 1'b0;

  // Start a memory read one cycle ahead, when port A will be free
  logic        memory_read;
  logic        memory_fetch;
  logic [9:0]  input_address_a;
  logic [9:0]  output_address_a;

  assign read_start = held && !reset_taken && !withdraw && held_memory && held_valid_read && !capture_valid
                      && !spill_valid && !(|output_phase);
  assign execute    = held && !reset_taken && !withdraw && !(held_memory && held_valid_read);

  always_ff @(posedge clk_proc) begin
    memory_read      <= read_start;
    memory_fetch     <= memory_read;
    input_address_a  <= read_start ? held_memory_address : input_address(slot_next, 5'(capture_index));
    output_address_a <= read_start ? held_memory_address : {output_slot, output_cycle_next, 1'b0};
  end

  // Memories
  logic [17:0] memory_read_data [MEMORIES];

  for (genvar pair = 0; pair < DIRECT_LANES; pair++) begin : g_input_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int INDEX = 2 * pair + half;
      localparam int TOP   = EB_WORD_BITS - 1 - 18 * half;

      logic        selected;
      logic [17:0] data_b;

      assign selected = held_memory_index == 5'(INDEX);
      assign data_b   = spill_select ? spill_words[pair][TOP -: 18] : capture_words[DIRECT_LANES + pair][TOP -: 18];

      spy_memory memory (
        .clk          (clk_proc),
        .address_a    (input_address_a),
        .write_a      (input_write_a),
        .write_data_a (capture_words[pair][TOP -: 18]),
        .read_a       (memory_read && selected),
        .read_clear_a (memory_read && !selected),
        .read_hold_a  (memory_fetch && !selected),
        .read_data_a  (memory_read_data[INDEX]),
        .address_b    (input_address_b),
        .write_b      (input_write_b),
        .write_data_b (data_b)
      );
    end
  end

  for (genvar index = 0; index < OUTPUT_MEMORIES; index++) begin : g_output
    logic selected;

    assign selected = held_memory_index == 5'(INPUT_MEMORIES + index);

    spy_memory memory (
      .clk          (clk_proc),
      .address_a    (output_address_a),
      .write_a      (output_write),
      .write_data_a (output_data[2 * index]),
      .read_a       (memory_read && selected),
      .read_clear_a (memory_read && !selected),
      .read_hold_a  (memory_fetch && !selected),
      .read_data_a  (memory_read_data[INPUT_MEMORIES + index]),
      .address_b    ({output_address_a[9:1], 1'b1}),
      .write_b      (output_write),
      .write_data_b (output_data[2 * index + 1])
    );
  end

  // Combine the memory output registers
  // Every memory but the selected one reads as zero, so an OR picks the word.
  logic [17:0] memory_data;

  always_comb begin
    memory_data = '0;
    for (int index = 0; index < MEMORIES; index++)
      memory_data |= memory_read_data[index];
  end

  // Event bookkeeping and freeze
  // A freeze, by command or trigger, completes the first event whose bundle
  // arrives in the same cycle or later. The output side stops after that
  // event's output is written, or at the next bundle if it never comes.
  logic control_write;
  logic freeze_command;
  logic rearm_command;
  logic freeze_request;
  logic commit;

  assign control_write  = execute && held_write && held_control;
  assign rearm_command  = control_write && held_data[1];
  assign freeze_command = control_write && held_data[0];
  assign freeze_request = (armed || rearm_command) && (freeze_command || (trigger && armed));
  assign commit         = event_valid && burst_recorded && !input_frozen;

  always_ff @(posedge clk_proc)
    if (power_up_reset) begin
      freeze_pending <= 1'b0;
      input_frozen   <= 1'b0;
      output_frozen  <= 1'b0;
      output_final   <= 1'b0;
      output_due     <= 1'b0;
      frozen_tag     <= '0;
      trigger_mask   <= '0;
      write_slot     <= '0;
      last_slot      <= 6'(EVENTS - 1);
      recorded       <= '0;
    end else begin
      if (freeze_request)
        freeze_pending <= 1'b1;

      if (commit) begin
        last_slot      <= write_slot;
        write_slot     <= write_slot == 6'(EVENTS - 1) ? '0 : write_slot + 1'b1;
        held_event_tag <= event_tag;
        held_mask      <= emptied_mask;
        output_due     <= 1'b1;
        if (recorded != 6'(EVENTS))
          recorded <= recorded + 1'b1;
        if (freeze_pending || freeze_request) begin
          freeze_pending <= 1'b0;
          input_frozen   <= 1'b1;
          frozen_tag     <= event_tag;
        end
      end

      // Stop the output side after its last write
      if (output_start) begin
        output_due   <= 1'b0;
        output_final <= input_frozen;
      end
      if (output_last && output_final)
        output_frozen <= 1'b1;
      if (event_valid && input_frozen && !output_final && !output_write)
        output_frozen <= 1'b1;

      if (execute && held_write && held_trigger_mask)
        trigger_mask <= held_data[3:0];

      if (rearm_command) begin
        freeze_pending <= freeze_command;
        input_frozen   <= 1'b0;
        output_frozen  <= 1'b0;
        output_final   <= 1'b0;
        output_due     <= commit;
        recorded       <= 6'(commit);
      end
    end

  // Answer requests
  // Registers answer in the cycle after the request executes, memory reads
  // four cycles after they start.
  logic [2:0] answer_stage;

  always_ff @(posedge clk_proc) begin
    ack       <= 1'b0;
    error     <= 1'b0;
    read_data <= '0;

    if (reset_taken || withdraw) begin
      answer_stage <= '0;
    end else begin
      answer_stage <= {answer_stage[1:0], read_start};
      if (answer_stage[2]) begin
        ack       <= 1'b1;
        read_data <= {14'd0, memory_data};
      end else if (execute) begin
        ack <= 1'b1;
        if (held_control)
          read_data <= held_write ? '0 : {16'd0, frozen_tag, 6'd0, output_frozen, armed};
        else if (held_trigger_mask)
          read_data <= held_write ? '0 : {28'd0, trigger_mask};
        else if (held_last_index) begin
          read_data <= held_write ? '0 : {18'd0, recorded, 2'd0, last_slot};
          error     <= held_write;
        end else
          error <= 1'b1;
      end
    end
  end

endmodule
