// Output framer and serializers

module output_framer
  import slt_pkg::*;
#(
  parameter int LEFT_LANES = 18
) (
  // processing side
  input  logic                    clk_proc,
  input  logic                    reset_proc,
  input  logic                    timeline_locked,
  input  logic                    relock_toggle,
  input  logic [4:0]              reference_lane,
  input  logic                    event_valid,
  input  logic [7:0]              event_tag,
  input  logic                    ranked_next,
  input  logic [PAYLOAD_BITS-1:0] ranked_payloads [NUM_OUT_LANES],

  // receiver frame-done toggles, frame bit offsets and delay-line bits,
  // each on its own side's sclk
  input  logic                    sclk_left,
  input  logic [NUM_LANES-1:0]    done_toggle,
  input  logic [1:0]              frame_offset [NUM_LANES],
  input  logic [1:0]              delay_bits [NUM_LANES],

  // free-running clock that samples the side phase, and the side phase
  // verdict for the left PLL's steering, held between toggles
  input  logic                    clk_sample,
  output logic                    phase_toggle,
  output logic                    phase_aligned,
  output logic                    phase_late,

  // output side
  input  logic                    eclk_right,
  input  logic                    sclk_right,
  input  logic                    reset_output,
  input  logic                    serializer_reset,
  output logic [NUM_OUT_LANES-1:0] lane_out,
  output logic                    lane_out_clock,
  output logic                    output_locked
);

  // Launch timing in UI from the last bit of the reference frame at the pad.
  // A lane with frame offset 0 and no delay-line bits toggles done_toggle
  // 11 UI after that bit. On a right lane the first sclk_right stage holds it
  // 4 UI later, the lock edge comes 16 UI after that, and a word leaves the
  // pin 12 UI after its timeline position.
  // Every build launches one UI inside the latency, because a left lane is
  // timed against the right UI grid only to the residue of the left PLL's
  // phase steering, which would otherwise carry it past 72 words.
  localparam int RECEIVER_UI   = 11;
  localparam int CAPTURE_UI    = 4;
  localparam int LOCK_UI       = 16;
  localparam int SERIALIZER_UI = 12;
  localparam int MARGIN_UI     = 1;
  localparam int LAUNCH_UI     = LATENCY_WORDS * WORD_BITS - RECEIVER_UI - CAPTURE_UI - LOCK_UI
                                 - SERIALIZER_UI - MARGIN_UI;

  localparam int HEADER_WORDS      = 4;
  localparam int CRC_WORDS         = 4;
  localparam int LAST_WORD         = FRAME_WORDS - 1;
  localparam int POSITION_BITS     = $clog2(FRAME_WORDS);

  if (NUM_LANES % 6 != 0) begin : g_check_groups
    $error("output_framer: %0d lanes do not form groups of six", NUM_LANES);
  end
  if (LAUNCH_UI < WORD_BITS + 5) begin : g_check_launch
    $error("output_framer: a launch %0d UI after the frame end is too early", LAUNCH_UI);
  end

  // Timeline position at the lock edge that puts word 0 launch_ui later
  function automatic logic [POSITION_BITS-1:0] lock_position(input int launch_ui);
    return POSITION_BITS'((FRAME_WORDS - (launch_ui / WORD_BITS) % FRAME_WORDS) % FRAME_WORDS);
  endfunction

  // Processing side

  // Publish each event's tag half an event before its header is chosen,
  // at POS_FEATURES, so that a tag is never taken by the frame before its own.
  localparam int TAG_DELAY = POS_FEATURES - POS_EVENT;

  logic [$clog2(TAG_DELAY+1)-1:0] tag_delay;
  logic [7:0]                     tag_buffer;
  logic                           tag_toggle;
  logic                           payload_toggle;

  // Keep the toggles through a processing reset, because clearing one
  // would send a false handshake to sclk_right.
  initial begin
    tag_toggle     = 1'b0;
    payload_toggle = 1'b0;
  end

  always_ff @(posedge clk_proc)
    if (reset_proc)
      tag_delay <= '0;
    else if (event_valid && timeline_locked)
      tag_delay <= ($bits(tag_delay))'(TAG_DELAY);
    else if (tag_delay != 0) begin
      tag_delay <= tag_delay - 1'b1;
      if (tag_delay == 1) begin
        tag_buffer <= event_tag;
        tag_toggle <= !tag_toggle;
      end
    end

  // Hand the output buffer over at POS_OUTPUT
  // The ranker's payload registers are the output buffer: they load at
  // POS_RANKED, the edge at which the handshake toggles here (ranked_next
  // comes a cycle ahead), and hold until the next event's ranking, an event
  // later. sclk_right takes them within the few cycles after the toggle that
  // the held-data crossing allows (Clock crossings, output_payload_data).
  // A ranking while the timeline is not locked loads them with no toggle,
  // and no frame takes it.
  logic [7:0] payload_tag;

  always_ff @(posedge clk_proc)
    if (ranked_next && timeline_locked && !reset_proc) begin
      payload_tag    <= event_tag;
      payload_toggle <= !payload_toggle;
    end

  // Synchronize the qualifiers into sclk_right
  logic [1:0] tag_sync;
  logic [1:0] payload_sync;
  logic [1:0] locked_sync;
  logic [1:0] relock_sync;
  logic       tag_seen;
  logic       payload_seen;
  logic       relock_seen;

  initial begin
    tag_sync     = '0;
    payload_sync = '0;
    locked_sync  = '0;
    relock_sync  = '0;
    tag_seen     = 1'b0;
    payload_seen = 1'b0;
    relock_seen  = 1'b0;
  end

  always_ff @(posedge sclk_right) begin
    tag_sync     <= {tag_sync[0], tag_toggle};
    payload_sync <= {payload_sync[0], payload_toggle};
    locked_sync  <= {locked_sync[0], timeline_locked};
    relock_sync  <= {relock_sync[0], relock_toggle};
    tag_seen     <= tag_sync[1];
    payload_seen <= payload_sync[1];
    relock_seen  <= relock_sync[1];
  end

  // Side phase detector
  // sclk_left and sclk_right share the UI grid of clk_bx only if the two lane
  // PLLs are phase-aligned, so the delay of sclk_left behind sclk_right is
  // measured to the UI. The divide-by-two beats of both sides, and the right
  // beat half a word later, are sampled on clk_sample, which is not locked to
  // clk_bx, so over many samples the fraction of samples in which two beats
  // differ is their distance over a word. The two fractions place the left
  // beat on a circle of eight UI, and its delay modulo a word is rounded to
  // the UI.
  localparam int SAMPLE_BITS = 9;
  localparam int SAMPLES     = 2 ** SAMPLE_BITS;

  logic                   left_beat;
  logic                   right_beat;
  logic                   right_beat_late;
  logic [2:0]             beat_meta;
  logic [2:0]             beat_sample;
  logic [SAMPLE_BITS-1:0] sample_count;
  logic [SAMPLE_BITS:0]   apart_count;
  logic [SAMPLE_BITS:0]   late_count;
  logic [1:0]             side_delay;

  initial begin
    left_beat       = 1'b0;
    right_beat      = 1'b0;
    right_beat_late = 1'b0;
    sample_count    = '0;
    apart_count     = '0;
    late_count      = '0;
    side_delay      = '0;
    phase_toggle    = 1'b0;
    phase_aligned   = 1'b0;
    phase_late      = 1'b0;
  end

  always_ff @(posedge sclk_left)
    left_beat <= !left_beat;

  always_ff @(posedge sclk_right)
    right_beat <= !right_beat;

  always_ff @(negedge sclk_right)
    right_beat_late <= right_beat;

  // Each beat is copied once more on its own clock before it is sampled.
  // The copies are fed by a flip-flop with no logic between, so the
  // floorplan can bind them and their clk_sample stages as one block and
  // keep the three routes within the crossing's skew (Clock crossings
  // document). All three copies lag by one cycle of clocks of one
  // frequency, which inverts each beat alike and leaves both differences,
  // and so the measured delay, as they were.
  logic left_beat_copy;
  logic right_beat_copy;
  logic right_beat_late_copy;

  initial begin
    left_beat_copy       = 1'b1;
    right_beat_copy      = 1'b1;
    right_beat_late_copy = 1'b1;
  end

  always_ff @(posedge sclk_left)
    left_beat_copy <= left_beat;

  always_ff @(posedge sclk_right)
    right_beat_copy <= right_beat;

  always_ff @(negedge sclk_right)
    right_beat_late_copy <= right_beat_late;

  // Count the samples in which the beats differ. The delay is computed from
  // the two final counts in three registered steps (the counts centred and
  // folded, the delay in samples, then rounded), each with at most one carry
  // chain, and phase_toggle moves with the result, three clk_sample cycles
  // after the last sample of the period.
  logic signed [SAMPLE_BITS+1:0] fold_apart;
  logic signed [SAMPLE_BITS+1:0] fold_late;
  logic [SAMPLE_BITS:0]          delay_samples;
  logic [2:0]                    fold_step;

  // Judge the left PLL's phase against the right UI grid
  // sclk_left counts as aligned within an eighth of a UI of the grid, a
  // single phase step, and as late when it trails the nearest grid point.
  localparam int UI_SAMPLES      = SAMPLES / 4;
  localparam int STEER_TOLERANCE = UI_SAMPLES / 8;

  logic [SAMPLE_BITS-3:0] delay_fraction;

  assign delay_fraction = delay_samples[SAMPLE_BITS-3:0];

  initial fold_step = '0;

  always_ff @(posedge clk_sample) begin
    beat_meta   <= {left_beat_copy, right_beat_copy, right_beat_late_copy};
    beat_sample <= beat_meta;
    sample_count <= sample_count + 1'b1;
    fold_step    <= {fold_step[1:0], sample_count == '1};
    if (fold_step[0]) begin
      fold_apart <= folded_distance(fold_apart, fold_late, 1'b1);
      fold_late  <= folded_distance(fold_apart, fold_late, 1'b0);
    end
    if (fold_step[1])
      delay_samples <= sample_delay(fold_apart, fold_late);
    if (fold_step[2]) begin
      side_delay    <= rounded_delay(delay_samples);
      phase_aligned <= delay_fraction <= (SAMPLE_BITS-2)'(STEER_TOLERANCE)
                       || delay_fraction >= (SAMPLE_BITS-2)'(UI_SAMPLES - STEER_TOLERANCE);
      phase_late    <= !delay_fraction[SAMPLE_BITS-3];
      phase_toggle  <= !phase_toggle;
    end
    if (sample_count == '1) begin
      fold_apart   <= (SAMPLE_BITS+2)'(apart_count) - (SAMPLE_BITS+2)'(SAMPLES / 2);
      fold_late    <= (SAMPLE_BITS+2)'(late_count) - (SAMPLE_BITS+2)'(SAMPLES / 2);
      apart_count  <= (SAMPLE_BITS+1)'(beat_sample[2] ^ beat_sample[1]);
      late_count   <= (SAMPLE_BITS+1)'(beat_sample[2] ^ beat_sample[0]);
    end else begin
      apart_count <= apart_count + (SAMPLE_BITS+1)'(beat_sample[2] ^ beat_sample[1]);
      late_count  <= late_count + (SAMPLE_BITS+1)'(beat_sample[2] ^ beat_sample[0]);
    end
  end

  // Delay in UI, modulo a word, from the two counts. A count less half the
  // samples is the beat distance less 2 UI, in SAMPLES / 4 per UI. The
  // centred counts u and v are negated together when v is positive
  // (folded_distance), and the delay is then -v for u <= 0 and u + SAMPLES
  // / 2 otherwise (sample_delay), 0 to SAMPLES, rounded to the UI
  // (rounded_delay). The signs are tested on the sign bit and a zero test,
  // so that no compare adds a carry chain in front of the negation.
  function automatic logic signed [SAMPLE_BITS+1:0] folded_distance(input logic signed [SAMPLE_BITS+1:0] u,
                                                                     input logic signed [SAMPLE_BITS+1:0] v,
                                                                     input logic take_u);
    logic signed [SAMPLE_BITS+1:0] value;
    value = take_u ? u : v;
    return !v[SAMPLE_BITS+1] && v != 0 ? -value : value;
  endfunction

  function automatic logic [SAMPLE_BITS:0] sample_delay(input logic signed [SAMPLE_BITS+1:0] u,
                                                        input logic signed [SAMPLE_BITS+1:0] v);
    if (u[SAMPLE_BITS+1] || u == 0)
      return (SAMPLE_BITS+1)'(-v);
    else
      return u[SAMPLE_BITS:0] + (SAMPLE_BITS+1)'(SAMPLES / 2);
  endfunction

  function automatic logic [1:0] rounded_delay(input logic [SAMPLE_BITS:0] delay);
    return 2'((delay + (SAMPLE_BITS+1)'(SAMPLES / 8)) >> (SAMPLE_BITS - 2));
  endfunction

  // Copy the output reset for the timeline
  // The copy is kept apart from the serializers' own copies, so the output
  // reset stays a short local net in each.
  logic reset_local;

  initial reset_local = 1'b1;

  (* keep *)
  always_ff @(posedge sclk_right)
    reset_local <= reset_output;

  // Take the detector result into sclk_right
  // The first result after a reset may hold samples from before the side
  // clocks restarted, so the timeline waits for the second one.
  logic [2:0] phase_sync;
  logic [1:0] phase_results;
  logic       phase_known;
  logic [1:0] left_delay;
  logic       delay_moved;

  assign phase_known = phase_results[1];

  initial begin
    phase_sync  = '0;
    left_delay  = '0;
    delay_moved = 1'b0;
  end

  always_ff @(posedge sclk_right) begin
    phase_sync  <= {phase_sync[1:0], phase_toggle};
    delay_moved <= phase_sync[2] != phase_sync[1] && side_delay != left_delay;
    if (reset_local)
      phase_results <= '0;
    else if (phase_sync[2] != phase_sync[1]) begin
      left_delay    <= side_delay;
      phase_results <= {phase_results[0], 1'b1};
    end
  end

  // Synchronize the frame-done toggles
  // The left toggles are first retimed on sclk_left next to the capture
  // flip-flops, so that the crossing sees the clock phase and not the route
  // across the die. Both sclk_right edges then take them with no logic in
  // between, and the edge at least half a word after sclk_left is used: the
  // falling edge when sclk_left is 0 or 3 UI behind sclk_right, else the
  // rising edge.
  // The floorplan binds done_left, done_fall and done_rise to a small block
  // at the left edge, because the crossing has no timing constraint that
  // would hold them together. done_taken follows through its half-cycle
  // path from done_fall.
  logic [LEFT_LANES-1:0]           done_left;
  logic [LEFT_LANES-1:0]           done_fall;
  logic [LEFT_LANES-1:0]           done_rise;
  logic [LEFT_LANES-1:0]           done_taken;
  logic                            capture_fall;
  logic [NUM_LANES-LEFT_LANES-1:0] done_meta;
  logic [NUM_LANES-1:0]            done_all;

  always_ff @(posedge sclk_left)
    done_left <= done_toggle[LEFT_LANES-1:0];

  // Follow every new side delay with the capture edge, and not only at the
  // lock, because the left PLL's phase steering can move sclk_left by whole
  // UI after the timeline has locked on a right lane, and a probe of a left
  // lane must then see the edge that matches its side delay.
  initial capture_fall = 1'b0;

  always_ff @(posedge sclk_right)
    capture_fall <= phase_known && (left_delay == 2'd0 || left_delay == 2'd3);

  always_ff @(negedge sclk_right)
    done_fall <= done_left;

  always_ff @(posedge sclk_right) begin
    done_rise  <= done_left;
    done_taken <= capture_fall ? done_fall : done_rise;
    done_meta  <= done_toggle[NUM_LANES-1:LEFT_LANES];
  end

  assign done_all = {done_meta, done_taken};

  // Pending tag and payload
  logic [7:0] next_tag;
  logic       tag_pending;
  logic       payload_pending;

  // Launch choices
  // Every bit of frame offset and every delay-line bit makes the receiver one
  // UI later. A left toggle that leaves sclk_left d UI after sclk_right (d of
  // 1 to 4, 4 for 0) reaches the lock edge 8 - d UI later than a right one:
  // a word in the retiming stage, the wait for the capture edge, and the
  // half word from a falling capture edge. The launch is set to the UI by a
  // word position and a shift of 0 to 3 UI.
  localparam int EXTRA_UI = 16;

  logic [POSITION_BITS-1:0] launch_positions [EXTRA_UI];
  logic [1:0]               launch_shifts [EXTRA_UI];

  for (genvar extra = 0; extra < EXTRA_UI; extra++) begin : g_launch
    localparam int UI = LAUNCH_UI - extra;

    assign launch_positions[extra] = lock_position(UI);
    assign launch_shifts[extra]    = 2'(UI % WORD_BITS);
  end

  logic [2:0] left_extra;

  assign left_extra = left_delay == 2'd0 ? 3'd4 : 3'd0 - {1'b0, left_delay};

  // Output timeline
  // The timeline runs from reset and jumps when it takes the phase of the
  // reference lane. Once locked it probes every lane in turn, one frame each,
  // and jumps again to a lane that arrives at least one UI earlier, so that
  // the launch follows the earliest lane to the bit, which the processing
  // timeline can only order to the clk_proc cycle.
  typedef enum logic [3:0] {
    WAIT_TIMELINE, SELECT, SETTLE, WATCH, LAUNCH, LOCKED, PROBE_SETTLE, PROBE_WATCH, PROBE_DECIDE, PROBE_SUM,
    PROBE_DIFFERENCE, PROBE_JUMP, PROBE_LAUNCH
  } lock_t;

  localparam int GROUP_LANES = 6;
  localparam int GROUPS      = NUM_LANES / GROUP_LANES;
  localparam int EARLY_UI    = 12;
  localparam int PROBE_WORDS = 64;

  lock_t                    lock_state;
  logic [4:0]               reference;
  logic [2:0]               reference_group;
  logic [2:0]               reference_member;
  logic [GROUPS-1:0]        group_toggle;
  logic [1:0]               group_offset [GROUPS];
  logic [1:0]               group_delay [GROUPS];
  logic                     reference_toggle;
  logic                     reference_last;
  logic [1:0]               reference_offset;
  logic [1:0]               reference_delay;
  logic [2:0]               side_extra;
  logic [3:0]               extra;
  logic [1:0]               settle;
  logic [6:0]               probe_words;
  logic [POSITION_BITS-1:0] launch_position;
  logic [1:0]               launch_shift;
  logic [POSITION_BITS-1:0] candidate_position;
  logic [1:0]               candidate_shift;
  logic [POSITION_BITS-1:0] current_position;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic                     lock_now;
  logic                     launching;

  // Select the reference lane in two registered steps, the member of each
  // group of six lanes and then the group. The group step stands where a
  // second synchronizer stage stood, so the toggle keeps its latency. The
  // offset and delay bits are read only once the toggle has been seen to
  // change, long after the receiver set them.
  //
  // Each group selects with its own registered copy of the member, kept
  // apart in synthesis, so that the copy sits beside the group's six lanes
  // and the select logic is not shared across the die (route 19 with the
  // right elastic buffers anchored: one shared decode drove the left and
  // right groups, 7.6 ns of routing). The copy lags the member by one
  // cycle. The last toggle stage, reference_last, then holds the new lane
  // from the fourth edge after the member changes, the edge at which
  // PROBE_SETTLE ends (SETTLE ends one later), which a simulation check
  // below asserts. The copies are a packed array, because synthesis turns
  // an unpacked one into a memory and merges the copies.
  logic [GROUPS-1:0][2:0] group_member;

  for (genvar group = 0; group < GROUPS; group++) begin : g_member
    (* keep *) always_ff @(posedge sclk_right)
      group_member[group] <= reference_member;
  end

  // Hold every lane's offset and delay bits in a register of their own
  // before the member select, so that the route from a receiver across the
  // die ends on a flip-flop (route 27, grade 7 seed 2: lane 19's offset
  // through 7.5 ns of routing and two levels, -0.056 ns). The bits are
  // read a cycle later than the toggle, which is safe because a receiver
  // sets them while hunting, frames before it publishes again; a
  // simulation check below compares the bits taken at every lock with the
  // lane's own.
  logic [NUM_LANES-1:0][1:0] lane_offset;
  logic [NUM_LANES-1:0][1:0] lane_delay;

  always_ff @(posedge sclk_right)
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_offset[lane] <= frame_offset[lane];
      lane_delay[lane]  <= delay_bits[lane];
    end

  always_ff @(posedge sclk_right) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_toggle[group] <= done_all[GROUP_LANES * group + 32'(group_member[group])];
      group_offset[group] <= lane_offset[GROUP_LANES * group + 32'(group_member[group])];
      group_delay[group]  <= lane_delay[GROUP_LANES * group + 32'(group_member[group])];
    end
    reference_toggle <= group_toggle[reference_group];
    reference_last   <= reference_toggle;
    reference_offset <= group_offset[reference_group];
    reference_delay  <= group_delay[reference_group];
  end

  assign lock_now  = (lock_state == WATCH || lock_state == PROBE_WATCH) && reference_toggle != reference_last;

  // The offset and delay bits taken at a lock must be the reference lane's
  // synthesis translate_off
  always_ff @(posedge sclk_right)
    if (!reset_local && lock_now
        && (reference_offset != frame_offset[reference] || reference_delay != delay_bits[reference]))
      $error("output_framer: lock on lane %0d takes offset %0d and delay %0d, the lane has %0d and %0d",
             reference, reference_offset, reference_delay, frame_offset[reference], delay_bits[reference]);
  // synthesis translate_on

  // The toggle and the held toggle that lock_now compares must both come
  // from the lane in reference whenever a change is taken
  // synthesis translate_off
  logic [4:0] toggle_lane [4];

  always_ff @(posedge sclk_right) begin
    toggle_lane[0] <= reference;
    toggle_lane[1] <= toggle_lane[0];
    toggle_lane[2] <= toggle_lane[1];
    toggle_lane[3] <= toggle_lane[2];
    if (!reset_local && (lock_state == WATCH || lock_state == PROBE_WATCH)
        && (toggle_lane[2] != reference || toggle_lane[3] != reference))
      $error("output_framer: lock_now compares toggles of lanes %0d and %0d while the reference is lane %0d",
             toggle_lane[2], toggle_lane[3], reference);
  end
  // synthesis translate_on

  assign launching = lock_state == LAUNCH || lock_state == PROBE_LAUNCH;
  assign extra     = 4'(side_extra) + 4'(reference_offset) + 4'(reference_delay);

  // position_last holds position == LAST_WORD, registered from the next
  // position, so that the wrap compare is not on the path from position to
  // the four lanes' decodes (route 19, grade 7 seed 1: 9 levels with the
  // carry chain, -0.671 ns to a lane's header nibble)
  logic position_last;

  initial begin
    position      = '0;
    position_last = 1'b0;
  end

  // Step the word position
  function automatic logic [POSITION_BITS-1:0] next_position(input logic                     clear,
                                                             input logic                     launch,
                                                             input logic [POSITION_BITS-1:0] launch_at,
                                                             input logic [POSITION_BITS-1:0] current,
                                                             input logic                     wrap);
    if (clear)
      return '0;
    else if (launch)
      return launch_at;
    else if (wrap)
      return '0;
    else
      return current + 1'b1;
  endfunction

  assign position_next = next_position(reset_local, launching, launch_position, position, position_last);

  // Compare a probed lane with the running launch
  // A launch taken from the lane in the detect cycle would put the timeline
  // at candidate_position two cycles later, where the running timeline
  // stands at current_position + 2. The word difference and the shifts give
  // how many UI earlier the probed lane would send word 0. The sum of the
  // positions and then the word difference are registered before the rest
  // of the comparison, so the verdict is ready three cycles after the
  // candidate registers (PROBE_SUM, PROBE_DIFFERENCE, then PROBE_JUMP reads
  // it). The word difference took its own cycle after route 19 at grade 7
  // seed 1 missed sclk_right from word_sum to probe_earlier (-0.399 ns).
  logic [POSITION_BITS+1:0] word_sum;
  logic [POSITION_BITS+1:0] word_difference;
  logic [POSITION_BITS+1:0] word_difference_held;
  logic [POSITION_BITS+3:0] ui_lead;
  logic                     probe_earlier;
  logic [4:0]               next_probe;

  assign next_probe = reference == 5'(NUM_LANES - 1) ? '0 : reference + 5'd1;

  // Split a lane number into its group and member by table. The division by
  // six that this replaces took 13 logic levels on sclk_right.
  function automatic logic [5:0] lane_place(input logic [4:0] lane);
    logic [5:0] place;
    place = '0;
    for (int number = 0; number < NUM_LANES; number++)
      if (lane == 5'(number))
        place = {3'(number / GROUP_LANES), 3'(number % GROUP_LANES)};
    return place;
  endfunction

  always_ff @(posedge sclk_right)
    word_sum <= (POSITION_BITS+2)'(candidate_position) + (POSITION_BITS+2)'(2 * FRAME_WORDS - 2)
                - (POSITION_BITS+2)'(current_position);

  always_comb
    if (word_sum >= (POSITION_BITS+2)'(2 * FRAME_WORDS))
      word_difference = word_sum - (POSITION_BITS+2)'(2 * FRAME_WORDS);
    else if (word_sum >= (POSITION_BITS+2)'(FRAME_WORDS))
      word_difference = word_sum - (POSITION_BITS+2)'(FRAME_WORDS);
    else
      word_difference = word_sum;

  always_ff @(posedge sclk_right)
    word_difference_held <= word_difference;

  assign ui_lead = {word_difference_held, 2'b00} + (POSITION_BITS+4)'(launch_shift)
                   - (POSITION_BITS+4)'(candidate_shift);

  // Register the verdict, a lead of 1 to EARLY_UI UI with the word
  // difference taken below half a frame
  always_ff @(posedge sclk_right)
    probe_earlier <= word_difference_held < (POSITION_BITS+2)'(FRAME_WORDS / 2)
                     && ui_lead >= (POSITION_BITS+4)'(1) && ui_lead <= (POSITION_BITS+4)'(EARLY_UI);

  always_ff @(posedge sclk_right)
    if (reset_local) begin
      lock_state   <= WAIT_TIMELINE;
      launch_shift <= '0;
    end else begin
      case (lock_state)
        WAIT_TIMELINE:
          if (locked_sync[1] && phase_known) begin
            reference                           <= reference_lane;
            {reference_group, reference_member} <= lane_place(reference_lane);
            lock_state       <= SELECT;
          end

        // let the toggle pipeline refill
        SELECT: begin
          side_extra   <= reference < 5'(LEFT_LANES) ? left_extra : 3'd0;
          settle       <= '0;
          lock_state   <= SETTLE;
        end
        SETTLE, PROBE_SETTLE: begin
          settle      <= settle + 1'b1;
          probe_words <= '0;
          if (settle == 2'd3)
            lock_state <= lock_state == SETTLE ? WATCH : PROBE_WATCH;
        end

        WATCH:
          if (lock_now) begin
            launch_position <= launch_positions[extra];
            launch_shift    <= launch_shifts[extra];
            lock_state      <= LAUNCH;
          end

        // Step to the next lane
        LOCKED: begin
          reference                           <= next_probe;
          {reference_group, reference_member} <= lane_place(next_probe);
          side_extra                          <= next_probe < 5'(LEFT_LANES) ? left_extra : 3'd0;
          settle           <= '0;
          lock_state       <= PROBE_SETTLE;
        end

        // Wait a frame for the probed lane, which may not be publishing
        PROBE_WATCH: begin
          probe_words <= probe_words + 1'b1;
          if (lock_now) begin
            candidate_position <= launch_positions[extra];
            candidate_shift    <= launch_shifts[extra];
            current_position   <= position;
            lock_state         <= PROBE_DECIDE;
          end else if (probe_words == 7'(PROBE_WORDS - 1)) begin
            lock_state <= LOCKED;
          end
        end

        PROBE_DECIDE:
          lock_state <= PROBE_SUM;

        PROBE_SUM:
          lock_state <= PROBE_DIFFERENCE;

        PROBE_DIFFERENCE:
          lock_state <= PROBE_JUMP;

        // Jump four cycles later than a lock would, so the position gains
        // four
        PROBE_JUMP:
          if (probe_earlier) begin
            launch_position <= candidate_position >= POSITION_BITS'(LAST_WORD - 3)
                               ? candidate_position - POSITION_BITS'(LAST_WORD - 3)
                               : candidate_position + POSITION_BITS'(4);
            launch_shift    <= candidate_shift;
            lock_state      <= PROBE_LAUNCH;
          end else begin
            lock_state <= LOCKED;
          end

        default:
          lock_state <= LOCKED;
      endcase

      // Wait again for a lane whose side delay moved under it
      // A left toggle is taken on the edge of the side delay at its capture
      // and timed with the side delay of its settle, so a lock or probe
      // that spans a new delay starts again.
      if (delay_moved)
        case (lock_state)
          SETTLE, WATCH:             lock_state <= SELECT;
          PROBE_SETTLE, PROBE_WATCH: lock_state <= LOCKED;
          default:                   ;
        endcase

      // Measure again when the processing timeline takes a new phase
      if (relock_sync[1] != relock_seen)
        lock_state <= WAIT_TIMELINE;
    end

  always_ff @(posedge sclk_right) begin
    position      <= position_next;
    position_last <= position_next == POSITION_BITS'(LAST_WORD);
  end

  logic locked_now;

  assign locked_now = lock_state >= LOCKED;

  // Register the lock for the status LED, because it crosses to clk_mgmt
  initial output_locked = 1'b0;

  always_ff @(posedge sclk_right)
    output_locked <= locked_now;

  // Choose the header tag at word 0 and the payload at word 2. Tags and
  // payloads that cross before the timeline has its phase are dropped,
  // because the jump at lock would pair them with the wrong frame.
  logic [7:0] header_tag;
  logic       accept_next;

  assign accept_next = payload_pending && payload_tag == header_tag;

  always_ff @(posedge sclk_right)
    if (reset_local) begin
      header_tag      <= '1;
      tag_pending     <= 1'b0;
      payload_pending <= 1'b0;
    end else begin
      if (tag_seen != tag_sync[1] && locked_now) begin
        next_tag    <= tag_buffer;
        tag_pending <= 1'b1;
      end else if (position == '0)
        tag_pending <= 1'b0;

      if (position == '0)
        header_tag <= tag_pending ? next_tag : header_tag + 1'b1;

      if (payload_seen != payload_sync[1] && locked_now)
        payload_pending <= 1'b1;
      else if (position == POSITION_BITS'(HEADER_WORDS - 2))
        payload_pending <= 1'b0;
    end

  // Serialize the four lanes
  logic [WORD_BITS-1:0] lane_word [NUM_OUT_LANES];

  for (genvar lane = 0; lane < NUM_OUT_LANES; lane++) begin : g_lane
    // Decode the next word position for this lane
    // Each lane keeps its own copy of the reset, of the word position and of
    // its wrap compare, computes the next position from them, and registers
    // its own decode and payload select, because one copy would drive the
    // registers of all four lanes. Only launching, launch_position and
    // header_tag come from the shared timeline, each a register or one
    // level after one. With the shared next position, route 20 at grade 7
    // seed 1 missed sclk_right by 0.932 ns from reset_local through the
    // shared decode to a lane's header nibble, 8.2 ns of it routing. The
    // copies are loaded as position and position_last are, from the same
    // inputs, so they always hold the same values, which a simulation check
    // below asserts.
    logic                     lane_reset;
    logic [POSITION_BITS-1:0] lane_position;
    logic                     lane_last;
    logic [POSITION_BITS-1:0] lane_next;
    logic                     header_word;
    logic                     crc_word;
    logic                     first_word;
    logic                     load_payload;
    logic                     accept_payload;
    logic [WORD_BITS-1:0]     header_nibble;

    initial begin
      lane_reset    = 1'b1;
      lane_position = '0;
      lane_last     = 1'b0;
    end

    assign lane_next = next_position(lane_reset, launching, launch_position, lane_position, lane_last);

    (* keep *)
    always_ff @(posedge sclk_right) begin
      lane_reset    <= reset_output;
      lane_position <= lane_next;
      lane_last     <= lane_next == POSITION_BITS'(LAST_WORD);
      header_word   <= lane_next < POSITION_BITS'(HEADER_WORDS);
      crc_word      <= lane_next > POSITION_BITS'(LAST_WORD - CRC_WORDS);
      first_word    <= lane_next == '0;
      load_payload  <= lane_next == POSITION_BITS'(HEADER_WORDS - 1);
      case (lane_next[1:0])
        2'd0:    header_nibble <= SYNC_PATTERN[7:4];
        2'd1:    header_nibble <= SYNC_PATTERN[3:0];
        2'd2:    header_nibble <= header_tag[7:4];
        default: header_nibble <= header_tag[3:0];
      endcase
    end

    // Send the payload only with the tag already in the header
    (* keep *)
    always_ff @(posedge sclk_right)
      if (lane_reset)
        accept_payload <= 1'b0;
      else if (lane_position == POSITION_BITS'(HEADER_WORDS - 2))
        accept_payload <= accept_next;

    // The lane's copies must follow the shared timeline in every cycle
    // synthesis translate_off
    logic copies_loaded;

    initial copies_loaded = 1'b0;

    always_ff @(posedge sclk_right) begin
      copies_loaded <= 1'b1;
      if (copies_loaded && (lane_reset !== reset_local || lane_position !== position
                            || lane_last !== position_last))
        $error("output_framer: lane %0d holds position %0d, last %b, reset %b against %0d, %b, %b",
               lane, lane_position, lane_last, lane_reset, position, position_last, reset_local);
    end
    // synthesis translate_on

    frame_serializer serializer (
      .sclk          (sclk_right),
      .reset         (lane_reset),
      .header_word   (header_word),
      .crc_word      (crc_word),
      .first_word    (first_word),
      .load_payload  (load_payload),
      .shift         (launch_shift),
      .header_nibble (header_nibble),
      .payload       (accept_payload ? ranked_payloads[lane] : '0),
      .word          (lane_word[lane])
    );

    ODDRX2F gearing (
      .SCLK (sclk_right),
      .ECLK (eclk_right),
      .RST  (serializer_reset),
      .D0   (lane_word[lane][3]),
      .D1   (lane_word[lane][2]),
      .D2   (lane_word[lane][1]),
      .D3   (lane_word[lane][0]),
      .Q    (lane_out[lane])
    );
  end

  // Forward the clock through an identical cell
  ODDRX2F clock_gearing (
    .SCLK (sclk_right),
    .ECLK (eclk_right),
    .RST  (serializer_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (lane_out_clock)
  );

endmodule
