// Link receiver, one lane

module link_receiver
  import slt_pkg::*;
#(
  parameter int SCAN_TAPS   = 128,
  parameter int TAP_STEP    = 128 / SCAN_TAPS,
  parameter int SCAN_FRAMES = 4
) (
  input  logic        eclk,
  input  logic        sclk,
  input  logic        reset,
  input  logic        lane_pad,

  output logic        done_toggle,
  output logic [7:0]  done_tag,
  output logic        done_crc_ok,
  output logic        aligned,
  output logic [1:0]  frame_offset,
  output logic [1:0]  delay_bits,

  output logic        frame_lock,
  output logic [6:0]  sample_tap,
  output logic [6:0]  scan_width,
  output logic        alignment_loss_toggle,

  input  logic        clk_proc,
  input  logic [5:0]  eb_read_address,
  output logic [35:0] eb_read_data
);

  localparam int LAST_NIBBLE   = EB_WORD_BITS / WORD_BITS - 1;
  localparam int LAST_EB_WORD  = EB_FRAME_WORDS - 1;
  localparam int FIRST_CRC     = FRAME_WORDS - 16 / WORD_BITS - LAST_EB_WORD * (LAST_NIBBLE + 1);
  localparam int LOSS_FRAMES   = 4;
  localparam int CLEAN_FRAMES  = 16;
  localparam int TAP_TIMEOUT   = SCAN_FRAMES + 12;
  localparam int LOCK_TIMEOUT  = 8;
  localparam int TIMER_BITS    = $clog2((TAP_TIMEOUT > LOCK_TIMEOUT ? TAP_TIMEOUT : LOCK_TIMEOUT) + 1);
  localparam int GOOD_BITS     = $clog2(SCAN_FRAMES + 1);
  localparam int STEP_SHIFT    = $clog2(TAP_STEP);
  localparam logic [6:0] STEP_MASK = 7'(TAP_STEP - 1);
  localparam logic [6:0] LAST_TAP  = 7'((SCAN_TAPS - 1) * TAP_STEP);
  localparam logic [6:0] HALF_STEP = 7'(TAP_STEP / 2);
  localparam logic [15:0] CRC_AFTER_SYNC =
      crc16_word(crc16_word(CRC_INIT, SYNC_PATTERN[7:4]), SYNC_PATTERN[3:0]);

  if (SCAN_TAPS < 2 || SCAN_TAPS > 128 || TAP_STEP != 1 << STEP_SHIFT ||
      (SCAN_TAPS - 1) * TAP_STEP + TAP_STEP / 2 > 127 || SCAN_FRAMES < 1 || SCAN_FRAMES > 9) begin : bad_scan
    $error("link_receiver: scan of %0d taps by %0d, %0d frames each, is out of range",
           SCAN_TAPS, TAP_STEP, SCAN_FRAMES);
  end

  // local reset copy
  // Keep one copy per lane so the domain reset stays a short local net. The
  // keep attribute stops yosys from merging the copies of all lanes.
  logic reset_local;

  initial reset_local = 1'b1;

  (* keep *)
  always_ff @(posedge sclk)
    reset_local <= reset;

  // input delay and deserializer
  // The scan never steps past tap 127, so the end flag is left open.
  logic       delay_loadn;
  // DELAYF steps on the falling edge of MOVE
  /* verilator lint_off SYNCASYNCNET */
  logic       delay_move;
  /* verilator lint_on SYNCASYNCNET */
  logic       lane_delayed;
  logic [3:0] lane_word;

  DELAYF #(
    .DEL_MODE ("USER_DEFINED"),
    .DEL_VALUE(0)
  ) input_delay (
    .A        (lane_pad),
    .LOADN    (delay_loadn),
    .MOVE     (delay_move),
    .DIRECTION(1'b0),
    .Z        (lane_delayed),
    /* verilator lint_off PINCONNECTEMPTY */
    .CFLAG    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // The word boundary is found in the fabric, so ALIGNWD stays low. RST stays
  // low too because the side's clock start-up owns the gearing phase.
  IDDRX2F deserializer (
    .D      (lane_delayed),
    .SCLK   (sclk),
    .ECLK   (eclk),
    .RST    (1'b0),
    .ALIGNWD(1'b0),
    .Q0     (lane_word[3]),
    .Q1     (lane_word[2]),
    .Q2     (lane_word[1]),
    .Q3     (lane_word[0])
  );

  // keep recent bits, newest in bit 0
  // The deserializer word is registered before any logic, because the
  // receiver's logic can be placed well away from its pad. The stage adds
  // one word to the receiver's latency.
  logic [3:0]  word_captured;
  logic [3:0]  word_last;
  logic [2:0]  word_older;
  logic [10:0] history;

  assign history = {word_older, word_last, word_captured};

  always_ff @(posedge sclk) begin
    word_captured <= lane_word;
    word_last     <= word_captured;
    word_older    <= word_last[2:0];
  end

  // look for the sync pattern at every bit offset
  // At offset k the pattern covers history bits k to k + 7. Bits 4 and up
  // are the two older words, which were known a cycle before, so their part
  // of each compare is registered then, and only the newest word's bits are
  // compared in the cycle of the hit. sync_found is the same as comparing
  // history[k +: 8] with the pattern, with fewer logic levels after the
  // pad's register.
  logic [6:0] history_high_next;
  logic [3:0] sync_high;
  logic [3:0] sync_found;
  logic [1:0] found_offset;

  assign history_high_next = {word_last[2:0], word_captured};

  always_ff @(posedge sclk)
    for (int k = 0; k < 4; k++)
      sync_high[k] <= ((history_high_next ^ 7'(SYNC_PATTERN >> (4 - k))) & 7'((1 << (k + 4)) - 1)) == '0;

  always_comb begin
    found_offset = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      sync_found[k] = sync_high[k] && ((word_captured ^ 4'(SYNC_PATTERN << k)) & 4'(4'hF << k)) == '0;
      if (sync_found[k])
        found_offset = 2'(k);
    end
  end

  // take the frame word at the chosen offset
  logic [1:0] offset;
  logic [3:0] word;

  assign word         = history[{2'b0, offset} +: 4];
  assign frame_offset = offset;

  // Count the words of a frame period
  // The count runs free through resets, so that frame positions taken at
  // different sampling points compare.
  logic [5:0] frame_clock;

  initial frame_clock = '0;

  always_ff @(posedge sclk)
    frame_clock <= frame_clock == 6'(FRAME_WORDS - 1) ? '0 : frame_clock + 6'd1;

  // flag the last word of each frame period, a cycle ahead
  logic period_end;

  initial period_end = 1'b0;

  always_ff @(posedge sclk)
    period_end <= frame_clock == 6'(FRAME_WORDS - 2);

  // frame alignment
  typedef enum logic [1:0] {HUNT, CONFIRM, LOCKED, CHECK} framer_t;

  typedef enum logic [2:0] {
    SCAN_START, SCAN_TEST, SCAN_MOVE, SCAN_END, CENTRE_MOVE, TRACK
  } control_t;

  framer_t     framer;
  control_t    control;
  logic        framer_restart;
  logic [3:0]  nibble;
  logic [2:0]  eb_word;
  logic        first_eb_word;
  logic        crc_eb_word;
  logic        last_word;
  logic        sync_load;
  logic        frame_end;
  logic        frame_good;
  logic        verdict;
  logic        verdict_good;
  logic        check_end;
  logic        next_frame_ok;
  logic [1:0]  bad_frames;
  logic        strict;

  logic [15:0] crc;
  logic        crc_mismatch;
  logic        sync_high_ok;
  logic        sync_ok;
  logic [3:0]  tag_high;
  logic [7:0]  tag;
  logic [7:0]  tag_next;
  logic [31:0] word_shift;

  // A frame word is counted as nibble of an elastic buffer word, so word
  // 9e + n of the frame is nibble n of buffer word e.
  initial begin
    nibble    = '0;
    eb_word   = '0;
    last_word = 1'b0;
    verdict   = 1'b0;
    check_end = 1'b0;
  end

  assign first_eb_word = eb_word == 3'd0;
  assign crc_eb_word   = eb_word == 3'(LAST_EB_WORD);
  assign frame_end     = framer != HUNT && last_word;
  assign frame_good    = sync_ok && !crc_mismatch && word == crc[15:12];
  assign strict        = control != TRACK;

  // Hold the framer while the delay walks to the centre, so that it
  // starts the hunt at the chosen tap.
  assign framer_restart = control == CENTRE_MOVE;

  // The frame verdict is registered before the framer and the scan use it,
  // which keeps the word path short. Only the published bundle takes it
  // straight from the last word.
  always_ff @(posedge sclk) begin
    verdict      <= frame_end;
    verdict_good <= frame_good;
  end

  // The word counters also run while hunting, where they time the scan. A
  // sync hit ends the second word of a frame, so counting resumes at word 2.
  assign sync_load = !(reset_local || framer_restart) && framer == HUNT && |sync_found;

  always_ff @(posedge sclk) begin
    nibble <= nibble == 4'(LAST_NIBBLE) ? '0 : nibble + 4'd1;
    if (nibble == 4'(LAST_NIBBLE))
      eb_word <= crc_eb_word ? '0 : eb_word + 3'd1;
    if (sync_load) begin
      nibble  <= 4'd2;
      eb_word <= '0;
    end
  end

  // flag the last word a cycle ahead
  // The flag is decoded from the counters' next values, so it equals the
  // counter compare. This takes the decode off the scan control path.
  // last_word_counted leaves out the sync load, which cannot happen while
  // the framer is LOCKED, so the frame-done toggle, which is decided only
  // while publishing, takes it without the sync compare's logic.
  logic last_word_counted;
  logic last_word_next;

  assign last_word_counted = crc_eb_word && nibble == 4'(LAST_NIBBLE - 1);
  assign last_word_next    = !sync_load && last_word_counted;

  always_ff @(posedge sclk)
    last_word <= last_word_next;

  // flag the end of a header check a cycle ahead
  // check_end is nibble 4 of the first buffer word while the framer is in
  // CHECK. Nibble 3 of that word is always followed by nibble 4, because
  // a sync load needs HUNT, and the framer enters CHECK only at a verdict,
  // which falls on nibble 0. A reset or a restart in the cycle before
  // sends the framer to HUNT, so both are taken into the flag.
  always_ff @(posedge sclk)
    check_end <= !(reset_local || framer_restart) && framer == CHECK && first_eb_word && nibble == 4'd3;

  // During a scan a bad frame does not drop the boundary at once. The
  // framer keeps it while the sync pattern and tag of the next frame are
  // checked, and hunts again only if they do not follow. The tag is needed
  // because a sync hit six bits late repeats for tags 0xC8 to 0xCB. A false
  // sync hit in the payload then costs about a frame instead of the tap,
  // while a lane with bad CRCs keeps its boundary and fails each tap quickly.
  always_ff @(posedge sclk) begin
    if (reset_local || framer_restart) begin
      framer     <= HUNT;
      bad_frames <= '0;
    end else if (framer == HUNT) begin
      if (|sync_found) begin
        framer <= CONFIRM;
        offset <= found_offset;
      end
    end else if (framer == CHECK) begin
      if (check_end)
        framer <= next_frame_ok ? LOCKED : HUNT;
    end else if (verdict) begin
      if (verdict_good) begin
        framer     <= LOCKED;
        bad_frames <= '0;
      end else if (strict) begin
        framer     <= CHECK;
        bad_frames <= '0;
      end else if (framer == CONFIRM || bad_frames == 2'(LOSS_FRAMES - 1)) begin
        framer     <= HUNT;
        bad_frames <= '0;
      end else begin
        bad_frames <= bad_frames + 2'd1;
      end
    end
  end

  // check sync, tag and CRC
  // The CRC register is preset to its value after a good sync, and held
  // there while hunting. The received CRC is compared a word at a time.
  always_ff @(posedge sclk) begin
    word_shift <= {word_shift[27:0], word};

    if (first_eb_word && nibble == 4'd0)
      sync_high_ok <= word == SYNC_PATTERN[7:4];
    if (framer == HUNT)
      sync_ok <= 1'b1;
    else if (first_eb_word && nibble == 4'd1)
      sync_ok <= sync_high_ok && word == SYNC_PATTERN[3:0];
    if (first_eb_word && nibble == 4'd2)
      tag_high <= word;
    if (first_eb_word && nibble == 4'd3)
      tag <= {tag_high, word};

    tag_next <= tag + 8'd1;
    if (first_eb_word && nibble == 4'd3)
      next_frame_ok <= sync_ok && {tag_high, word} == tag_next;

    if (framer == HUNT || (first_eb_word && nibble == 4'd1))
      crc <= CRC_AFTER_SYNC;
    else if (crc_eb_word && nibble >= 4'(FIRST_CRC))
      crc <= {crc[11:0], 4'h0};
    else
      crc <= crc16_word(crc, word);

    if (crc_eb_word && nibble == 4'(FIRST_CRC))
      crc_mismatch <= word != crc[15:12];
    else
      crc_mismatch <= crc_mismatch || word != crc[15:12];
  end

  // elastic buffer, one slot of six words per tag
  logic        publishing;
  logic        eb_write;
  logic [5:0]  eb_write_address;
  logic [35:0] eb_write_data;

  (* ram_style = "block" *)
  logic [35:0] buffer [64];

  assign publishing       = control == TRACK && framer == LOCKED && !reset_local;
  assign eb_write         = publishing && nibble == 4'(LAST_NIBBLE);
  assign eb_write_address = {tag[2:0], eb_word};
  // The write data passes through a gate, which clears it whenever no frame
  // is published. A flip-flop that drives the block RAM's data input
  // directly was placed beside it with no routing between: route 20 at grade
  // 7 seed 1 held word_shift's data 0.456 ns against the block RAM's 0.228 ns
  // hold time and the 0.3 ns clock skew allowance, 72 ps short (Clock
  // crossings and hold, Hold check). The gate adds a logic level and a route.
  assign eb_write_data    = publishing ? {word_shift, word} : '0;

  initial begin
    for (int i = 0; i < 64; i++)
      buffer[i] = '0;
    eb_read_data = '0;
  end

  always_ff @(posedge sclk)
    if (eb_write)
      buffer[eb_write_address] <= eb_write_data;

  always_ff @(posedge clk_proc)
    eb_read_data <= buffer[eb_read_address];

  // publish each frame after its last word is written
  // The toggles are never reset, so a reset cannot look like an event.
  // done_early toggles a cycle ahead, from the state of that cycle and the
  // last-word flag's next value (without the sync load, which cannot happen
  // while publishing), and done_toggle copies it. done_toggle
  // therefore changes at the edge that writes the frame's last word, as
  // publishing && frame_end would change it, and is a flip-flop with no
  // logic before it, which the floorplan binds beside the assembler's first
  // synchronizer stage (Clock crossings document, frame done). The two
  // rules differ only when publishing changes in the cycle before the last
  // word, and only a reset can do that, because the framer leaves LOCKED
  // and the control leaves TRACK after a verdict, and publishing starts two
  // cycles after a last word. A lane reset there still toggles but keeps
  // the tag and CRC bit of its previous frame, so the assembler flags it
  // with a tag error and empties it.
  logic done_early;

  initial begin
    done_early            = 1'b0;
    done_toggle           = 1'b0;
    done_tag              = '0;
    done_crc_ok           = 1'b0;
    alignment_loss_toggle = 1'b0;
  end

  always_ff @(posedge sclk) begin
    if (publishing && last_word_counted)
      done_early <= ~done_early;
    done_toggle <= done_early;
  end

  // The sync load is left out of done_early's condition above
  // synthesis translate_off
  always_ff @(posedge sclk)
    if (publishing && sync_load)
      $error("link_receiver: a sync load while publishing");
  // synthesis translate_on

  always_ff @(posedge sclk)
    if (publishing && frame_end) begin
      done_tag    <= tag;
      done_crc_ok <= frame_good;
    end

  // frame lock, losses and alignment
  logic [3:0] clean_frames;

  always_ff @(posedge sclk) begin
    frame_lock <= publishing;
    if (frame_lock && !publishing)
      alignment_loss_toggle <= ~alignment_loss_toggle;
  end

  always_ff @(posedge sclk)
    if (!publishing) begin
      clean_frames <= '0;
      aligned      <= 1'b0;
    end else if (verdict && !aligned) begin
      if (!verdict_good)
        clean_frames <= '0;
      else if (clean_frames == 4'(CLEAN_FRAMES - 1))
        aligned <= 1'b1;
      else
        clean_frames <= clean_frames + 4'd1;
    end

  // bits added by the delay line
  // Every edge of the lane that the sampling point passes on its way along
  // the delay line makes the frame one UI later. The frame position in bits
  // is taken at the first passing scan point and again at the centre, and
  // the difference is reported, so that the latency can be counted from the
  // first scan point whatever the tap of the centre.
  // The difference is taken apart in words and bits. It is below 4 when the
  // words are equal, or when the word of position is one more and its bits
  // are below those of first_position, and its low bits are the difference
  // of the bits. The word after first_position's is registered with it, so
  // delay_bits loads through two compares instead of a subtraction (route 22
  // at grade 7 seed 1 missed sclk_right by 0.661 ns on the subtraction, 13
  // levels). A simulation check at the end asserts both against it.
  localparam logic [5:0] LAST_FRAME_WORD = 6'(FRAME_WORDS - 1);

  logic [7:0] position;
  logic [7:0] first_position;
  logic [5:0] first_word_next;
  logic       first_valid;
  logic       position_borrow;
  logic       position_near;
  logic [1:0] position_bits;

  assign position_borrow = position[1:0] < first_position[1:0];
  assign position_near   = position_borrow ? position[7:2] == first_word_next
                                           : position[7:2] == first_position[7:2];
  assign position_bits   = position[1:0] - first_position[1:0];

  // take the frame position from the counter and the offset
  // The offset moves the position back into the word before frame_clock's
  // unless it is 0. A copy of the counter a cycle behind holds that word, so
  // no subtraction is needed.
  logic [5:0] frame_clock_last;

  initial frame_clock_last = LAST_FRAME_WORD;

  always_ff @(posedge sclk) begin
    frame_clock_last <= frame_clock;
    position         <= {offset == '0 ? frame_clock : frame_clock_last, 2'(-offset)};
  end

  // delay scan
  // A window is kept as its count of passing scan points and its start, half
  // a step below its first passing point, so that the start plus half of
  // count times TAP_STEP is the middle of the passing points. The start is
  // taken while the delay walks past it. A run of passing points can only
  // overtake the best window by growing one point past it, so an equality
  // test is enough. A tap that sees no bit change at all means the lane was
  // absent, and the pass is then repeated, to avoid centring on a window cut
  // short by a sender that returned during the scan.
  // A tap is judged only on frames that the framer takes at a boundary it
  // holds, so the hunt after a move across a lane edge, or at tap 0, is not
  // counted against the tap. A bad frame that comes before any good one is
  // held as suspect until the next sync pattern and tag show that the
  // boundary was real. The tap time-out and the lock time-out at the centre
  // both count free-running frame periods, so that false sync hits cannot
  // stretch the time a rescan takes. The tap time-out leaves room for nine
  // or more of them.
  // A passing tap at which the frame has moved by a bit against the passing
  // tap before it starts a new run, because a lane edge lies between the two.
  // An edge without jitter fails no tap, and a window across it would centre
  // the sampling point on the edge. Comparing the bit offset is enough,
  // because a move of one bit always changes it and the framer holds it
  // steady from a frame before the verdict.
  // The timer and frame count limits are kept as flags that are set with the
  // counters, one step ahead, to keep the compares off the control path. So
  // are run_count == 0 and run_count == best_count (run_empty, run_at_best):
  // route 20 at grade 7 seed 1 missed sclk_left by 0.530 ns from the verdict
  // through both compares to best_count, 10 levels. A simulation check below
  // asserts that the flags always equal the compares.
  // The tap verdict is prepared in the same way, in flags registered at
  // the frame's last word, so that the scan reads a pass or a fail as one
  // verdict_good term on a flip-flop (route 24 at grade 7 missed sclk_right
  // by 1.171 ns from the framer state through the verdict into run_count,
  // 7 levels).
  logic [6:0]            tap;
  logic                  activity;
  logic                  spoiled;
  logic [TIMER_BITS-1:0] timer;
  logic                  tap_timeout;
  logic                  lock_timeout;
  logic [GOOD_BITS-1:0]  good_frames;
  logic                  good_enough;
  logic                  skip_frame;
  logic                  suspect;
  logic                  judged_good;
  logic                  judged_bad;
  logic                  tap_pass;
  logic                  fail_armed;
  logic                  tap_fail;
  logic [6:0]            run_first;
  logic [7:0]            run_count;
  logic [1:0]            run_offset;
  logic                  moved;
  logic [6:0]            best_first;
  logic [7:0]            best_count;
  logic                  run_empty;
  logic                  run_at_best;
  logic [7:0]            best_span;
  logic [6:0]            centre;

  assign sample_tap = tap;

  // Judge the frame at its last word
  // The verdict follows the last word by one cycle, in which the framer,
  // skip_frame, good_enough and good_frames hold while the scan stays in
  // SCAN_TEST: each of them moves only at a verdict, at the scan's own
  // steps or at a sync hit while hunting, and no verdict falls on a last
  // word. A reset or a restart in that cycle leaves SCAN_TEST, where
  // nothing reads the flags. A frame at a confirmed boundary counts only
  // if good. The frame check stays in verdict_good and is applied in the
  // verdict cycle, because taking it into the flags put its own levels in
  // front of them (commit 4e53ed0 at 7/3, grade 7 seed 2: lane 29's word
  // into judged_good, 6 levels, -0.378 ns). A simulation check below
  // compares the flags with the verdict.
  logic judge_next;
  logic judge_open;
  logic judge_held;
  logic pass_armed;

  assign judge_next = last_word && control == SCAN_TEST && !skip_frame;

  always_ff @(posedge sclk) begin
    judge_open <= judge_next && (framer == LOCKED || framer == CONFIRM);
    judge_held <= judge_next && framer == LOCKED;
    pass_armed <= judge_next && (framer == LOCKED || framer == CONFIRM) && good_enough;
    fail_armed <= judge_next && framer == LOCKED && good_frames != '0;
  end

  assign judged_good = judge_open && verdict_good;
  assign judged_bad  = judge_held && !verdict_good;
  assign tap_pass    = pass_armed && verdict_good;
  assign tap_fail    = (fail_armed && !verdict_good) || (check_end && suspect && next_frame_ok) ||
                       (period_end && tap_timeout);

  assign best_span = best_count << STEP_SHIFT;

  always_ff @(posedge sclk)
    moved <= offset != run_offset;

  always_ff @(posedge sclk) begin
    delay_loadn <= 1'b1;

    if (reset_local) begin
      control     <= SCAN_START;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
      tap         <= '0;
      scan_width  <= '0;
      delay_bits  <= '0;
    end else begin
      case (control)
        // restart from tap 0
        SCAN_START: begin
          delay_loadn  <= 1'b0;
          tap          <= '0;
          first_valid  <= 1'b0;
          activity     <= 1'b0;
          spoiled      <= 1'b0;
          run_first    <= -HALF_STEP;
          run_count    <= '0;
          best_count   <= '0;
          run_empty    <= 1'b1;
          run_at_best  <= 1'b1;
          timer        <= '0;
          tap_timeout  <= 1'b0;
          lock_timeout <= 1'b0;
          good_frames  <= '0;
          good_enough  <= SCAN_FRAMES == 1;
          skip_frame   <= 1'b1;
          suspect      <= 1'b0;
          control      <= SCAN_TEST;
        end

        // judge the current tap
        SCAN_TEST: begin
          if (lane_word != '0 && lane_word != '1)
            activity <= 1'b1;
          if (period_end) begin
            timer        <= timer + 1'b1;
            tap_timeout  <= timer == TIMER_BITS'(TAP_TIMEOUT - 2);
            lock_timeout <= timer == TIMER_BITS'(LOCK_TIMEOUT - 2);
          end
          if (verdict)
            skip_frame <= 1'b0;
          if (judged_good) begin
            good_frames <= good_frames + 1'b1;
            good_enough <= good_frames == GOOD_BITS'(SCAN_FRAMES - 2);
          end

          // hold a bad frame until the next header
          if (judged_bad)
            suspect <= 1'b1;
          else if (check_end)
            suspect <= 1'b0;

          if (tap_pass && !first_valid) begin
            first_position  <= position;
            first_word_next <= position[7:2] == LAST_FRAME_WORD ? '0 : position[7:2] + 6'd1;
            first_valid     <= 1'b1;
          end

          if (tap_pass)
            run_offset <= offset;

          if (tap_pass && !run_empty && moved) begin
            run_count   <= 8'd1;
            run_first   <= tap - HALF_STEP;
            run_empty   <= 1'b0;
            run_at_best <= best_count == 8'd1;
          end else if (tap_pass) begin
            run_count   <= run_count + 8'd1;
            run_empty   <= 1'b0;
            run_at_best <= run_at_best || run_count + 8'd1 == best_count;
            if (run_at_best) begin
              best_count <= run_count + 8'd1;
              best_first <= run_first;
            end
          end else if (tap_fail) begin
            run_count   <= '0;
            run_empty   <= 1'b1;
            run_at_best <= best_count == '0;
          end

          if (tap_pass || tap_fail) begin
            activity <= 1'b0;
            if (!activity)
              spoiled <= 1'b1;
            if (tap == LAST_TAP) begin
              control <= SCAN_END;
            end else begin
              delay_move <= 1'b1;
              control    <= SCAN_MOVE;
            end
          end
        end

        // step to the next scan point, or to the centre
        SCAN_MOVE, CENTRE_MOVE: begin
          if (delay_move) begin
            delay_move <= 1'b0;
            tap        <= tap + 7'd1;
            if (control == SCAN_MOVE && run_empty && ((tap + 7'd1) & STEP_MASK) == HALF_STEP)
              run_first <= tap + 7'd1;
          end else if (control == SCAN_MOVE ? (tap & STEP_MASK) != '0 : tap != centre) begin
            delay_move <= 1'b1;
          end else if (control == SCAN_MOVE) begin
            timer        <= '0;
            tap_timeout  <= 1'b0;
            lock_timeout <= 1'b0;
            good_frames  <= '0;
            good_enough  <= SCAN_FRAMES == 1;
            skip_frame   <= 1'b1;
            suspect      <= 1'b0;
            control      <= SCAN_TEST;
          end else begin
            timer        <= '0;
            tap_timeout  <= 1'b0;
            lock_timeout <= 1'b0;
            control      <= TRACK;
          end
        end

        // centre the widest passing window
        SCAN_END: begin
          if (best_count == '0 || spoiled) begin
            control <= SCAN_START;
          end else begin
            scan_width  <= best_span[7] ? 7'd127 : best_span[6:0];
            centre      <= best_first + best_span[7:1];
            delay_loadn <= 1'b0;
            tap         <= '0;
            control     <= CENTRE_MOVE;
          end
        end

        // hold the lane, rescan when lock is lost or never found
        TRACK: begin
          if (verdict && verdict_good)
            delay_bits <= position_near ? position_bits : 2'd0;
          if (frame_lock && framer != LOCKED) begin
            control <= SCAN_START;
          end else if (framer == LOCKED) begin
            timer        <= '0;
            tap_timeout  <= 1'b0;
            lock_timeout <= 1'b0;
          end else if (period_end) begin
            timer        <= timer + 1'b1;
            tap_timeout  <= timer == TIMER_BITS'(TAP_TIMEOUT - 2);
            lock_timeout <= timer == TIMER_BITS'(LOCK_TIMEOUT - 2);
            if (lock_timeout)
              control <= SCAN_START;
          end
        end

        default: control <= SCAN_START;
      endcase
    end
  end

  // The run flags must equal the compares they stand for whenever the scan
  // reads them (from the first SCAN_TEST after SCAN_START)
  // synthesis translate_off
  logic flags_loaded;

  initial flags_loaded = 1'b0;

  always_ff @(posedge sclk) begin
    if (reset_local)
      flags_loaded <= 1'b0;
    else if (control == SCAN_START)
      flags_loaded <= 1'b1;
    if (flags_loaded && !reset_local
        && (run_empty !== (run_count == '0) || run_at_best !== (run_count == best_count)))
      $error("link_receiver: run flags %b, %b against run %0d and best %0d",
             run_empty, run_at_best, run_count, best_count);
  end
  // synthesis translate_on

  // The verdict flags and check_end must equal the decodes they stand for,
  // the flags wherever SCAN_TEST reads them
  // synthesis translate_off
  logic judged_direct;

  assign judged_direct = verdict && !skip_frame && (framer == LOCKED || (framer == CONFIRM && verdict_good));

  always_ff @(posedge sclk)
    if (!reset_local) begin
      if (check_end !== (framer == CHECK && first_eb_word && nibble == 4'd4))
        $error("link_receiver: check_end %b against framer %0d, word %0d, nibble %0d",
               check_end, framer, eb_word, nibble);
      if (control == SCAN_TEST
          && (judged_good !== (judged_direct && verdict_good) || judged_bad !== (judged_direct && !verdict_good)
              || tap_pass !== (judged_direct && verdict_good && good_enough)
              || (fail_armed && !verdict_good) !== (judged_direct && !verdict_good && good_frames != '0)))
        $error("link_receiver: tap verdict %b%b%b%b against the framer (%0d) at the verdict",
               judged_good, judged_bad, tap_pass, fail_armed && !verdict_good, framer);
    end
  // synthesis translate_on

  // The position and the delay bits must equal the subtractions they stand
  // for, the delay bits whenever TRACK loads them
  // synthesis translate_off
  localparam logic [7:0] PERIOD_BITS = 8'(FRAME_BITS);

  logic [7:0] position_expected;
  logic [7:0] position_shift;
  logic       position_checked;

  initial position_checked = 1'b0;

  assign position_shift = position >= first_position ? position - first_position
                                                     : position + PERIOD_BITS - first_position;

  always_ff @(posedge sclk) begin
    position_expected <= {frame_clock, 2'b00} >= {6'd0, offset} ? {frame_clock, 2'b00} - {6'd0, offset}
                                                                : {frame_clock, 2'b00} + PERIOD_BITS - {6'd0, offset};
    position_checked  <= 1'b1;
    if (position_checked && position !== position_expected)
      $error("link_receiver: position %0d against %0d", position, position_expected);
    if (!reset_local && control == TRACK && verdict && verdict_good
        && (position_near !== (position_shift < 8'd4) || (position_near && position_bits !== position_shift[1:0])))
      $error("link_receiver: delay bits %b, %0d against a shift of %0d", position_near, position_bits,
             position_shift);
  end
  // synthesis translate_on

endmodule
