// Per-lane monitor counters

module lane_monitors
  import slt_pkg::*;
(
  input  logic                 clk_proc,
  input  logic                 reset,
  input  logic                 power_up_reset,

  // lane flags from the assembler, one strobe per event
  input  logic                 flag_valid,
  input  logic [NUM_LANES-1:0] flag_crc,
  input  logic [NUM_LANES-1:0] flag_tag,
  input  logic [NUM_LANES-1:0] flag_late,
  input  logic [NUM_LANES-1:0] flag_unaligned,

  // receiver status, already in clk_proc
  input  logic [NUM_LANES-1:0] alignment_loss_pulse,
  input  logic [6:0]           scan_width [NUM_LANES],

  // processing register target
  input  logic                 request,
  input  logic                 withdraw,
  input  logic                 write,
  input  logic [15:0]          address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 ack,
  output logic                 error,
  output logic [31:0]          read_data
);

  localparam logic [15:0] MONITOR_CLEAR = 16'h01F0;
  localparam int          QUIET_CYCLES  = 64;
  localparam int          FIELDS        = 6;

  typedef struct packed {
    logic [6:0]  scan_width;
    logic [15:0] alignment_losses;
    logic [15:0] late;
    logic [15:0] tag_errors;
    logic [15:0] crc_errors;
    logic [31:0] frames;
  } counters_t;

  // Add one and stop at all ones
  // The carry out marks a full counter, which keeps the test for all ones
  // out of the path into the carry chain. A cleared lane counts from zero.
  function automatic logic [31:0] count32(input logic [31:0] value, input logic increment, input logic cleared);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(increment);
    return cleared ? 32'(increment) : sum[31:0] | {32{sum[32]}};
  endfunction

  function automatic logic [15:0] count16(input logic [15:0] value, input logic increment, input logic cleared);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return cleared ? 16'(increment) : sum[15:0] | {16{sum[16]}};
  endfunction

  // Pick one lane's bit with a one-hot select
  function automatic logic pick(input logic [NUM_LANES-1:0] values, input logic [NUM_LANES-1:0] select);
    return |(values & select);
  endfunction

  // Take the processing reset on a clock edge
  // The synchronizer asserts it at any time, so a write and its answer that
  // decided on it directly could each see it at a different edge.
  logic reset_taken;

  initial reset_taken = 1'b1;

  always_ff @(posedge clk_proc)
    reset_taken <= reset;

  // Requests
  logic        held;
  logic        held_write;
  logic [15:0] held_address;
  logic        execute;

  // A request that the bridge withdraws is dropped while it waits for a pass
  // to end, and so is its answer.
  always_ff @(posedge clk_proc)
    if (reset_taken || withdraw)
      held <= 1'b0;
    else if (request && address[15:8] == 8'h01) begin
      held         <= 1'b1;
      held_write   <= write;
      held_address <= address;
    end else if (execute)
      held <= 1'b0;

  logic [4:0] held_lane;
  logic [2:0] held_field;
  logic       held_counter;
  logic       held_clear;

  assign held_lane    = held_address[7:3];
  assign held_field   = held_address[2:0];
  assign held_counter = held_lane < 5'(NUM_LANES) && held_field < 3'(FIELDS);
  assign held_clear   = held_address == MONITOR_CLEAR;

  // Hold the flags of the latest event
  logic [NUM_LANES-1:0] crc_seen;
  logic [NUM_LANES-1:0] tag_seen;
  logic [NUM_LANES-1:0] late_seen;
  logic [NUM_LANES-1:0] aligned_seen;

  always_ff @(posedge clk_proc)
    if (flag_valid) begin
      crc_seen     <= flag_crc;
      tag_seen     <= flag_tag;
      late_seen    <= flag_late;
      aligned_seen <= ~flag_unaligned;
    end

  // Pass control
  // A pass reads, updates and writes every lane once. An event pass follows
  // each flag strobe. An idle pass carries alignment losses while no events
  // arrive, and stops at once when a strobe comes so that the event pass
  // still ends within the event. An idle pass must not start in the cycle of
  // a strobe, because the stop only sees strobes while the pass is active.
  // The event pass then carries the pending losses instead.
  logic                 event_waiting;
  logic                 pass_active;
  logic                 pass_event;
  logic                 pass_start;
  logic                 pass_stop;
  logic [4:0]           pass_lane;
  logic [NUM_LANES-1:0] pass_select;
  logic [6:0]           quiet;
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 write_valid;
  logic                 answer_pending;
  logic                 busy;
  logic [NUM_LANES-1:0] loss_pending;

  assign busy       = pass_active || stage1_valid || stage2_valid || write_valid || answer_pending;
  assign execute    = held && !busy && !reset_taken && !withdraw;
  assign pass_start = !reset_taken && !busy && !held
                      && (event_waiting || (quiet == 7'(QUIET_CYCLES) && |loss_pending && !flag_valid));
  assign pass_stop  = pass_active && (pass_lane == 5'(NUM_LANES - 1) || (flag_valid && !pass_event));

  always_ff @(posedge clk_proc)
    if (reset_taken) begin
      event_waiting <= 1'b0;
      pass_active   <= 1'b0;
      pass_event    <= 1'b0;
      quiet         <= '0;
    end else begin
      if (quiet != 7'(QUIET_CYCLES))
        quiet <= quiet + 1'b1;

      if (pass_start) begin
        pass_active   <= 1'b1;
        pass_event    <= event_waiting;
        event_waiting <= 1'b0;
        quiet         <= '0;
      end else if (pass_stop) begin
        pass_active <= 1'b0;
      end

      if (flag_valid) begin
        quiet         <= '0;
        event_waiting <= 1'b1;
      end
    end

  always_ff @(posedge clk_proc)
    pass_lane <= pass_active ? pass_lane + 1'b1 : '0;

  // Shift a single one along the lanes, cleared when the pass stops early
  always_ff @(posedge clk_proc)
    if (reset_taken || (pass_stop && pass_lane != 5'(NUM_LANES - 1)))
      pass_select <= '0;
    else
      pass_select <= {pass_select[NUM_LANES-2:0], pass_start};

  // Catch a strobe that would overwrite flags still in use
  // synthesis translate_off
  always_ff @(posedge clk_proc)
    if (!reset_taken && flag_valid && (event_waiting || (pass_active && pass_event)))
      $error("lane_monitors: flag strobe arrived before the previous event was counted");
  // synthesis translate_on

  // Keep losses and clears until a pass has written them
  // Both survive a processing reset, so a clear is never undone and a loss
  // seen during the reset is still counted.
  logic [NUM_LANES-1:0] cleared;
  logic [NUM_LANES-1:0] write_select;
  logic                 write_loss;
  logic                 clear_all;

  always_ff @(posedge clk_proc)
    if (power_up_reset) begin
      loss_pending <= '0;
      cleared      <= '0;
    end else begin
      loss_pending <= alignment_loss_pulse | (loss_pending & ~(write_select & {NUM_LANES{write_loss}}));
      cleared      <= clear_all ? '1 : cleared & ~write_select;
    end

  // Counter memory, one word per lane
  // Three DP16KD in 512 x 36 mode hold the word, port A writing and port B
  // reading. They are instantiated for the output register, which yosys
  // never infers, so a read leaves a register two cycles after its address
  // instead of 5 ns into the cycle.
  localparam int MEMORIES = ($bits(counters_t) + 35) / 36;

  logic                    memory_read;
  logic [4:0]              memory_read_lane;
  logic [4:0]              write_lane;
  counters_t               write_word;
  logic [36*MEMORIES-1:0]  memory_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36*MEMORIES-1:0]  memory_out;
  /* verilator lint_on UNUSEDSIGNAL */
  counters_t               memory_word;
  logic [13:0]             row_write;
  logic [13:0]             row_read;

  assign memory_read      = pass_active || (execute && !held_write && held_counter);
  assign memory_read_lane = pass_active ? pass_lane : held_lane;

  // Place the row pair on address bits 13:5, with all four byte enables set
  // for the write
  assign row_write   = {4'd0, write_lane, 5'b01111};
  assign row_read    = {4'd0, memory_read_lane, 5'b00000};
  // Gate the write data, because a flip-flop that drives the block RAM's
  // data input directly can be placed beside it with no routing between
  // (route 27, grade 7 seed 4: write_word into DIB13, 72 ps short of hold).
  // Port A writes only with write_valid, so the gate changes no stored word.
  assign memory_in   = write_valid ? (36*MEMORIES)'(write_word) : '0;
  assign memory_word = memory_out[$bits(counters_t)-1:0];

  for (genvar index = 0; index < MEMORIES; index++) begin : g_memory
    logic [35:0] word_in;
    logic [35:0] word_out;

    assign word_in = memory_in[36 * index +: 36];
    assign memory_out[36 * index +: 36] = word_out;

    DP16KD #(
      .DATA_WIDTH_A (36),
      .DATA_WIDTH_B (36),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED")
    ) ram (
      .DIA17(word_in[17]), .DIA16(word_in[16]), .DIA15(word_in[15]), .DIA14(word_in[14]), .DIA13(word_in[13]), .DIA12(word_in[12]),
      .DIA11(word_in[11]), .DIA10(word_in[10]), .DIA9(word_in[9]), .DIA8(word_in[8]), .DIA7(word_in[7]), .DIA6(word_in[6]),
      .DIA5(word_in[5]), .DIA4(word_in[4]), .DIA3(word_in[3]), .DIA2(word_in[2]), .DIA1(word_in[1]), .DIA0(word_in[0]),
      .ADA13(row_write[13]), .ADA12(row_write[12]), .ADA11(row_write[11]), .ADA10(row_write[10]), .ADA9(row_write[9]), .ADA8(row_write[8]), .ADA7(row_write[7]),
      .ADA6(row_write[6]), .ADA5(row_write[5]), .ADA4(row_write[4]), .ADA3(row_write[3]), .ADA2(row_write[2]), .ADA1(row_write[1]), .ADA0(row_write[0]),
      .DOA17(word_out[17]), .DOA16(word_out[16]), .DOA15(word_out[15]), .DOA14(word_out[14]), .DOA13(word_out[13]), .DOA12(word_out[12]),
      .DOA11(word_out[11]), .DOA10(word_out[10]), .DOA9(word_out[9]), .DOA8(word_out[8]), .DOA7(word_out[7]), .DOA6(word_out[6]),
      .DOA5(word_out[5]), .DOA4(word_out[4]), .DOA3(word_out[3]), .DOA2(word_out[2]), .DOA1(word_out[1]), .DOA0(word_out[0]),
      .CEA(write_valid), .OCEA(1'b1), .CLKA(clk_proc), .WEA(write_valid), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DIB17(word_in[35]), .DIB16(word_in[34]), .DIB15(word_in[33]), .DIB14(word_in[32]), .DIB13(word_in[31]), .DIB12(word_in[30]),
      .DIB11(word_in[29]), .DIB10(word_in[28]), .DIB9(word_in[27]), .DIB8(word_in[26]), .DIB7(word_in[25]), .DIB6(word_in[24]),
      .DIB5(word_in[23]), .DIB4(word_in[22]), .DIB3(word_in[21]), .DIB2(word_in[20]), .DIB1(word_in[19]), .DIB0(word_in[18]),
      .ADB13(row_read[13]), .ADB12(row_read[12]), .ADB11(row_read[11]), .ADB10(row_read[10]), .ADB9(row_read[9]), .ADB8(row_read[8]), .ADB7(row_read[7]),
      .ADB6(row_read[6]), .ADB5(row_read[5]), .ADB4(row_read[4]), .ADB3(row_read[3]), .ADB2(row_read[2]), .ADB1(row_read[1]), .ADB0(row_read[0]),
      .DOB17(word_out[35]), .DOB16(word_out[34]), .DOB15(word_out[33]), .DOB14(word_out[32]), .DOB13(word_out[31]), .DOB12(word_out[30]),
      .DOB11(word_out[29]), .DOB10(word_out[28]), .DOB9(word_out[27]), .DOB8(word_out[26]), .DOB7(word_out[25]), .DOB6(word_out[24]),
      .DOB5(word_out[23]), .DOB4(word_out[22]), .DOB3(word_out[21]), .DOB2(word_out[20]), .DOB1(word_out[19]), .DOB0(word_out[18]),
      .CEB(memory_read), .OCEB(1'b1), .CLKB(clk_proc), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0)
    );
  end

  // Stage 1: memory word out, sample the lane's inputs
  logic                 stage1_event;
  logic [4:0]           stage1_lane;
  logic [NUM_LANES-1:0] stage1_select;
  logic                 stage2_event;
  logic [4:0]           stage2_lane;
  logic [NUM_LANES-1:0] stage2_select;
  counters_t            stage2_word;
  logic                 stage2_crc;
  logic                 stage2_tag;
  logic                 stage2_late;
  logic                 stage2_aligned;
  logic                 stage2_loss;
  logic [6:0]           stage2_width;

  always_ff @(posedge clk_proc) begin
    stage1_valid <= pass_active && !reset_taken;
    stage1_event <= pass_event;
    stage1_lane  <= pass_lane;

    stage2_valid   <= stage1_valid && !reset_taken;
    stage2_event   <= stage1_event;
    stage2_lane    <= stage1_lane;
    stage2_crc     <= pick(crc_seen, stage1_select);
    stage2_tag     <= pick(tag_seen, stage1_select);
    stage2_late    <= pick(late_seen, stage1_select);
    stage2_aligned <= pick(aligned_seen, stage1_select);
    stage2_loss    <= pick(loss_pending, stage1_select);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      logic [NUM_LANES-1:0] width_bits;
      for (int lane = 0; lane < NUM_LANES; lane++)
        width_bits[lane] = scan_width[lane][bit_index];
      stage2_width[bit_index] <= pick(width_bits, stage1_select);
    end
  end

  // Read a cleared lane as zero
  logic stage1_cleared;
  logic stage2_cleared;
  logic answer_cleared;

  assign stage1_cleared = stage1_valid ? pick(cleared, stage1_select) : answer_cleared;
  assign stage2_word    = stage2_cleared ? '0 : memory_word;

  always_ff @(posedge clk_proc)
    stage2_cleared <= stage1_cleared;

  always_ff @(posedge clk_proc)
    if (reset_taken) begin
      stage1_select <= '0;
      stage2_select <= '0;
      write_select  <= '0;
    end else begin
      stage1_select <= pass_select;
      stage2_select <= stage1_select;
      write_select  <= stage2_select;
    end

  // Stage 2: update the counters
  // A frame counts as seen when any frame arrived for the event. The scan
  // width is copied only for a lane that was aligned in the event. The
  // receiver changes it only at the end of a scan, at least 16 frames before
  // the lane counts as aligned, so the copy never catches it moving.
  counters_t updated;
  always_comb begin
    updated.frames           = count32(memory_word.frames, stage2_event && (!stage2_late || stage2_tag), stage2_cleared);
    updated.crc_errors       = count16(memory_word.crc_errors, stage2_event && stage2_crc, stage2_cleared);
    updated.tag_errors       = count16(memory_word.tag_errors, stage2_event && stage2_tag, stage2_cleared);
    updated.late             = count16(memory_word.late, stage2_event && stage2_late, stage2_cleared);
    updated.alignment_losses = count16(memory_word.alignment_losses, stage2_loss, stage2_cleared);
    updated.scan_width       = stage2_event && stage2_aligned ? stage2_width : stage2_word.scan_width;
  end

  // Stage 3: write back
  always_ff @(posedge clk_proc) begin
    write_valid <= stage2_valid && !reset_taken;
    write_lane  <= stage2_lane;
    write_loss  <= stage2_loss;
    write_word  <= updated;
  end

  // Answer requests between passes
  // A counter read takes the memory for one cycle and answers two cycles
  // later. Every other request is answered in the cycle after it executes.
  logic [1:0]  answer_stage;
  logic [2:0]  answer_field;
  logic [31:0] answer_value;

  assign clear_all      = execute && held_write && held_clear;
  assign answer_pending = |answer_stage;

  always_comb
    case (answer_field)
      3'd0:    answer_value = stage2_word.frames;
      3'd1:    answer_value = {16'd0, stage2_word.crc_errors};
      3'd2:    answer_value = {16'd0, stage2_word.tag_errors};
      3'd3:    answer_value = {16'd0, stage2_word.late};
      3'd4:    answer_value = {16'd0, stage2_word.alignment_losses};
      default: answer_value = {25'd0, stage2_word.scan_width};
    endcase

  always_ff @(posedge clk_proc) begin
    ack       <= 1'b0;
    error     <= 1'b0;
    read_data <= '0;

    if (reset_taken || withdraw) begin
      answer_stage <= '0;
    end else begin
      answer_stage <= {answer_stage[0], 1'b0};
      if (execute) begin
        answer_field   <= held_field;
        answer_cleared <= held_counter && cleared[held_lane];
        if (!held_write && held_counter)
          answer_stage[0] <= 1'b1;
        else begin
          ack   <= 1'b1;
          error <= !held_clear;
        end
      end
      if (answer_stage[1]) begin
        ack       <= 1'b1;
        read_data <= answer_value;
      end
    end
  end

endmodule
