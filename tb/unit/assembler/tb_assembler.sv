// Event assembler testbench

`timescale 1ns / 1ps

module tb_assembler #(
  parameter int PROC_RATIO_NUM = 5,
  parameter int PROC_RATIO_DEN = 2
);
  import slt_pkg::*;

  `include "unit_support.svh"

  localparam int CPE          = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int MAX_EVENTS   = 1024;
  localparam int FIRST_TOGGLE = 60;
  localparam int WORD_CYCLES  = 8;
  localparam int ALIGN_LEAD   = 20;
  localparam int ACCEPT       = 2;
  localparam int OFF_EVENTS   = 8;
  localparam int RESET_CYCLES = 4;

  // A relock onto an earlier lane is decided two cycles after R of the
  // eighth event, taken a cycle later and seen on timeline_locked after one more
  localparam int EARLY_UNLOCK = 4;

  // The tag sweep tries 32 tags per event and starts from tag 0 after a
  // reset, so a relock can take nine events of sweeping before the wait
  // for the next arrival. Allow twelve events to the lock and two more
  // to the first bundle, well inside the specified 0.1 ms.
  localparam int RELOCK_EVENTS = 12;
  localparam int BUNDLE_EVENTS = RELOCK_EVENTS + 2;

  // From this event on the lanes send the frames of TAG_JUMP events later
  // at the same phase, as they appear after clk_proc stops for whole events.
  // The events up to the end of the vectors must be free of other episodes.
  localparam int TAG_JUMP_EVENT = 268;
  localparam int TAG_JUMP       = 3;

  // The sweep covers every tag in eight events and the first arrival comes
  // within one, so the timeline locks again within nine events of giving
  // up the old tag
  localparam int TAG_LOCK_EVENTS = 9;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic power_up_reset = 1'b1;
  logic phase_clear = 1'b0;

  always #5 clk = ~clk;

  // Receiver side
  logic                    done_toggle [NUM_LANES];
  logic [7:0]              done_tag [NUM_LANES];
  logic                    done_crc_ok [NUM_LANES];
  logic                    aligned [NUM_LANES];
  logic [5:0]              eb_read_address [NUM_LANES];
  logic [EB_WORD_BITS-1:0] eb_read_data [NUM_LANES];

  // Bundle and list ports
  logic                       event_start;
  logic                       event_valid;
  logic [7:0]                 event_tag;
  logic                       event_parity;
  muon_t                      muons [NUM_MUONS];
  jet_t                       jet_bus [NUM_JETS / 2];
  logic [10:0]                sector_boundary [NUM_SECTORS];
  logic [NUM_SECTORS-1:0]     sector_present;
  logic [4:0]                 sector_count;
  logic [NUM_LANES-1:0]       emptied_mask;
  logic                       timeline_locked;
  logic [4:0]                 reference_lane;
  logic                       relock_toggle;
  logic                       phase_lost;
  logic [3:0]                 sector_read_sector [NUM_MUONS];
  logic                       sector_read_parity [NUM_MUONS];
  list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS];

  /* verilator lint_off PINCONNECTEMPTY */
  event_assembler #(.PROC_RATIO_NUM(PROC_RATIO_NUM), .PROC_RATIO_DEN(PROC_RATIO_DEN)) dut (
    .clk_proc (clk), .reset, .power_up_reset, .power_up_bundle (power_up_reset), .phase_clear, .done_toggle,
    .done_tag, .done_crc_ok, .aligned,
    .eb_read_address, .eb_read_data, .event_start, .event_valid, .event_tag, .event_parity, .muons, .jet_bus,
    .sector_boundary, .sector_present, .sector_count, .emptied_mask, .sector_read_sector,
    .sector_read_parity, .sector_read_data, .lane_aligned (), .timeline_locked, .reference_lane,
    .expected_tag (), .event_count (), .phase_lost, .relock_toggle, .flag_valid, .flag_crc, .flag_tag,
    .flag_late, .flag_unaligned, .flag_any
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The spy's trigger takes each kind of flag on any lane from flag_any,
  // which must equal the OR of the lane flags whenever they are valid
  logic                 flag_valid;
  logic [NUM_LANES-1:0] flag_crc;
  logic [NUM_LANES-1:0] flag_tag;
  logic [NUM_LANES-1:0] flag_late;
  logic [NUM_LANES-1:0] flag_unaligned;
  logic [3:0]           flag_any;
  int                   flag_events = 0;
  int                   flag_kinds_seen [4] = '{0, 0, 0, 0};
  int                   flag_any_failed = 0;

  always_ff @(posedge clk)
    if (flag_valid === 1'b1) begin
      flag_events++;
      for (int kind = 0; kind < 4; kind++)
        if (flag_any[kind] === 1'b1)
          flag_kinds_seen[kind]++;
      if (flag_any !== {|flag_unaligned, |flag_late, |flag_tag, |flag_crc}) begin
        if (flag_any_failed < 5)
          $display("tb_assembler: flag_any %b, lane flags give %b", flag_any,
                   {|flag_unaligned, |flag_late, |flag_tag, |flag_crc});
        flag_any_failed++;
      end
    end

  // Behavioural elastic buffers, read data one cycle after the address
  logic [EB_WORD_BITS-1:0] buffer [NUM_LANES][64];

  always_ff @(posedge clk)
    for (int lane = 0; lane < NUM_LANES; lane++)
      eb_read_data[lane] <= buffer[lane][eb_read_address[lane]];

  // Vectors
  int                    period = CPE;
  int                    event_count;
  int                    warmup;
  int                    shift_of [MAX_EVENTS];
  int                    reset_of [MAX_EVENTS];
  int                    reference_of [MAX_EVENTS];
  bit                    relock_of [MAX_EVENTS];
  int                    skew_of [MAX_EVENTS][NUM_LANES];
  logic                  aligned_of [MAX_EVENTS][NUM_LANES];
  logic                  crc_ok_of [MAX_EVENTS][NUM_LANES];
  logic [FRAME_BITS-1:0] frame_of [MAX_EVENTS][NUM_LANES];
  logic [29:0]           mask_of [MAX_EVENTS];
  logic [15:0]           present_of [MAX_EVENTS];
  logic [4:0]            count_of [MAX_EVENTS];
  logic [10:0]           boundary_of [MAX_EVENTS][NUM_SECTORS];
  muon_t                 muon_of [MAX_EVENTS][NUM_MUONS];
  jet_t                  jet_of [MAX_EVENTS][NUM_JETS];
  list_word_t            track_of [MAX_EVENTS][NUM_TRACKS];

  function automatic void load_vectors();
    open_vectors("tb_assembler");
    if ($value$plusargs("period=%d", period) && period != CPE)
      vector_error($sformatf("%0d cycles per event, this build has %0d", period, CPE));

    expect_word("assembler");
    event_count = read_number("event count");
    warmup      = read_number("warm-up events");
    if (event_count < 1 || event_count > MAX_EVENTS || warmup >= event_count)
      vector_error($sformatf("%0d events with %0d warm-up", event_count, warmup));

    for (int n = 0; n < event_count; n++) begin
      expect_word("event");
      if (read_number("event number") != n)
        vector_error($sformatf("event %0d out of order", n));
      if (read_number("tag") != n % 256)
        vector_error($sformatf("event %0d has the wrong tag", n));
      shift_of[n]     = read_number("lane shift");
      reset_of[n]     = read_number("reset");
      reference_of[n] = read_number("reference lane");
      relock_of[n]    = 1'(read_number("relock"));
      if (shift_of[n] < -4 || shift_of[n] > 16)
        vector_error($sformatf("event %0d: lane shift %0d", n, shift_of[n]));
      if (reset_of[n] < 0 || reset_of[n] > 2 || reference_of[n] < 0 || reference_of[n] >= NUM_LANES)
        vector_error($sformatf("event %0d: reset %0d, reference lane %0d", n, reset_of[n], reference_of[n]));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        expect_word("lane");
        if (read_number("lane") != lane)
          vector_error($sformatf("event %0d: lane %0d out of order", n, lane));
        skew_of[n][lane]    = read_number("skew");
        aligned_of[n][lane] = 1'(read_number("aligned"));
        crc_ok_of[n][lane]  = 1'(read_number("crc verdict"));
        frame_of[n][lane]   = FRAME_BITS'(read_hex("frame", FRAME_BITS));
        if (skew_of[n][lane] < -1 || skew_of[n][lane] > 10)
          vector_error($sformatf("event %0d lane %0d: skew %0d", n, lane, skew_of[n][lane]));
      end
      expect_word("expect");
      mask_of[n]    = 30'(read_hex("emptied mask", NUM_LANES));
      present_of[n] = 16'(read_hex("present", NUM_SECTORS));
      count_of[n]   = 5'(read_number("sector count"));
      expect_word("boundary");
      for (int a = 0; a < NUM_SECTORS; a++)
        boundary_of[n][a] = 11'(read_hex("boundary", 11));
      expect_word("muon");
      for (int k = 0; k < NUM_MUONS; k++)
        muon_of[n][k] = muon_t'(read_hex("muon", $bits(muon_t)));
      expect_word("jet");
      for (int k = 0; k < NUM_JETS; k++)
        jet_of[n][k] = jet_t'(read_hex("jet", $bits(jet_t)));
      expect_word("list");
      for (int k = 0; k < NUM_TRACKS; k++)
        track_of[n][k] = list_word_t'(read_hex("list word", $bits(list_word_t)));
    end
    close_vectors();
    $display("tb_assembler: %0d events from %s, %0d warm-up, %0d cycles per event", event_count, file, warmup, CPE);

    // Require quiet events around the tag jump
    if (event_count < TAG_JUMP_EVENT + TAG_JUMP + 2 * RELOCK_EVENTS)
      vector_error($sformatf("%0d events, the tag jump at event %0d needs %0d", event_count, TAG_JUMP_EVENT,
                             TAG_JUMP_EVENT + TAG_JUMP + 2 * RELOCK_EVENTS));
    else
      for (int n = TAG_JUMP_EVENT - 4; n < event_count; n++) begin
        bit quiet;
        quiet = shift_of[n] == shift_of[TAG_JUMP_EVENT] && reset_of[n] == 0 && !relock_of[n]
                && reference_of[n] == reference_of[TAG_JUMP_EVENT];
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (aligned_of[n][lane] !== 1'b1)
            quiet = 1'b0;
        if (!quiet) begin
          vector_error($sformatf("event %0d is not quiet, the tag jump at event %0d needs it", n, TAG_JUMP_EVENT));
          break;
        end
      end
  endfunction

  // Event whose frames the lanes send at the time of event n
  function automatic int source_of(int n);
    return n >= TAG_JUMP_EVENT ? n + TAG_JUMP : n;
  endfunction

  // Compare the bundle of event n, fields of invalid objects excepted
  int second_jets_event;

  function automatic bit bundle_matches(int n);
    string text;
    text = "";
    if (event_tag !== 8'(n % 256))
      text = {text, $sformatf(" tag %0d/%0d", event_tag, n % 256)};
    if (emptied_mask !== mask_of[n])
      text = {text, $sformatf(" emptied %08h/%08h", emptied_mask, mask_of[n])};
    if (sector_present !== present_of[n])
      text = {text, $sformatf(" present %04h/%04h", sector_present, present_of[n])};
    if (sector_count !== count_of[n])
      text = {text, $sformatf(" count %0d/%0d", sector_count, count_of[n])};
    for (int a = 0; a < NUM_SECTORS; a++)
      if (present_of[n][a] && sector_boundary[a] !== boundary_of[n][a])
        text = {text, $sformatf(" boundary %0d %0d/%0d", a, sector_boundary[a], boundary_of[n][a])};
    for (int k = 0; k < NUM_MUONS; k++)
      if (muons[k].valid !== muon_of[n][k].valid || (muon_of[n][k].valid && muons[k] !== muon_of[n][k]))
        text = {text, $sformatf(" muon %0d %h/%h", k, muons[k], muon_of[n][k])};
    for (int k = 0; k < NUM_JETS / 2; k++)
      if (jet_bus[k].valid !== jet_of[n][k].valid || (jet_of[n][k].valid && jet_bus[k] !== jet_of[n][k]))
        text = {text, $sformatf(" jet %0d %h/%h", k, jet_bus[k], jet_of[n][k])};
    if (text != "")
      show($sformatf("event %0d bundle, seen/expected:%s", n, text));
    return text == "";
  endfunction

  // Check a bundle in which every lane is emptied
  function automatic bit bundle_empty(int n);
    string text;
    text = "";
    if (event_tag !== 8'(n % 256))
      text = {text, $sformatf(" tag %0d/%0d", event_tag, n % 256)};
    if (emptied_mask !== '1)
      text = {text, $sformatf(" emptied %08h/3fffffff", emptied_mask)};
    if (sector_present !== '0 || sector_count !== '0)
      text = {text, $sformatf(" present %04h, count %0d", sector_present, sector_count)};
    for (int k = 0; k < NUM_MUONS; k++)
      if (muons[k].valid !== 1'b0)
        text = {text, $sformatf(" muon %0d valid", k)};
    for (int k = 0; k < NUM_JETS / 2; k++)
      if (jet_bus[k].valid !== 1'b0)
        text = {text, $sformatf(" jet %0d valid", k)};
    if (text != "")
      show($sformatf("event %0d bundle with every lane emptied, seen:%s", n, text));
    return text == "";
  endfunction

  function automatic bit sector_matches(int n, int slot, int sector);
    bit same;
    same = 1'b1;
    for (int list = 0; list < NUM_LISTS; list++) begin
      list_word_t seen;
      list_word_t wanted;
      seen   = sector_read_data[slot][list];
      wanted = track_of[n][NUM_LISTS * sector + list];
      if (seen.valid !== wanted.valid || (wanted.valid && seen !== wanted)) begin
        show($sformatf("event %0d sector %0d list %0d, seen/expected: %h/%h", n, sector, list, seen, wanted));
        same = 1'b0;
      end
    end
    return same;
  endfunction

  // Drive the lanes and check the bundles, at the falling edge
  int  last_cycle;
  int  last_start;
  int  checked_event;
  int  checked_cycle;
  bit  checked_content;
  logic previous_parity;
  bit  seen [MAX_EVENTS];
  bit  event_ok [MAX_EVENTS];
  bit  excused [MAX_EVENTS];

  // Timeline state as the testbench expects it. The phase is that of the
  // reference lane, the lane shift plus the lane's own skew.
  int  lock_shift;
  int  reference_skew;
  int  bundle_offset;
  bit  ever_locked;
  bit  was_locked;
  bit  phase_moved;
  int  start_event;
  int  reset_start;
  bit  clear_at_reset;

  // Open relock episode: a large move, a processing reset alone, a reset with
  // the phase cleared as in a restart, an earlier lane taking over, or a
  // jump of every lane's tag at the same phase
  typedef enum {NONE, MOVE, RESET, RESTART, EARLY, TAG} episode_t;
  episode_t episode;
  int  episode_event;
  int  episode_shift;
  int  unlock_cycle;
  int  unlock_event;
  int  lost_pulses;
  int  old_bundles;
  bit  episode_ok;
  int  episodes_passed;
  int  episodes_failed;
  int  small_moves;
  int  large_moves;
  int  resets;
  int  restarts;
  int  early_relocks;
  int  tag_jumps;
  int  tie_events;

  function automatic void episode_fault(string text);
    show(text);
    episode_ok = 1'b0;
  endfunction

  function automatic void open_episode(episode_t kind, int at_event, int shift, string clash);
    if (episode != NONE)
      show($sformatf("event %0d: %s during an open relock", at_event, clash));
    episode       = kind;
    episode_event = at_event;
    episode_shift = shift;
    episode_ok    = 1'b1;
    unlock_cycle  = -1;
    unlock_event  = -1;
    lost_pulses   = 0;
    old_bundles   = 0;
  endfunction

  function automatic void close_episode();
    string name;
    case (episode)
      MOVE:    name = "relock after a lane move";
      RESET:   name = "relock after a reset";
      RESTART: name = "relock after a reset with the phase cleared";
      EARLY:   name = "relock onto an earlier lane";
      TAG:     name = "relock after a tag jump";
      default: name = "relock";
    endcase
    if (episode_ok) begin
      episodes_passed++;
      $display("tb_assembler: %s at event %0d passed", name, episode_event);
    end else begin
      episodes_failed++;
      $display("tb_assembler: %s at event %0d failed", name, episode_event);
    end
    episode = NONE;
  endfunction

  // Check the lane that the timeline locked on, and that relock_toggle
  // moved unless a reset alone or a tag jump let the timeline keep its phase
  logic toggle_at_lock;

  function automatic void check_reference(int n, int cycle);
    bit moved;
    moved = relock_toggle !== toggle_at_lock;
    if (reference_lane !== 5'(reference_of[n]) || moved == (episode == RESET || episode == TAG)) begin
      show($sformatf("cycle %0d: locked on lane %0d, expected lane %0d, relock_toggle %s", cycle, reference_lane,
                     reference_of[n], moved ? "moved" : "held"));
      if (episode != NONE)
        episode_ok = 1'b0;
      else
        failed++;
    end
    toggle_at_lock = relock_toggle;
  endfunction

  initial begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      done_toggle[lane] = 1'b0;
      done_tag[lane]    = '0;
      done_crc_ok[lane] = 1'b0;
      aligned[lane]     = 1'b0;
      for (int address = 0; address < 64; address++)
        buffer[lane][address] = '0;
    end
    for (int k = 0; k < NUM_MUONS; k++) begin
      sector_read_sector[k] = '0;
      sector_read_parity[k] = 1'b0;
    end
    load_vectors();
    for (int n = 0; n < event_count; n++) begin
      seen[n]     = 1'b0;
      event_ok[n] = 1'b1;
      excused[n]  = 1'b0;
    end
    for (int lane = 0; lane < NUM_LANES; lane++)
      aligned[lane] = aligned_of[0][lane];

    // Stop before the timeline assembles an event beyond the last one sent
    last_cycle      = FIRST_TOGGLE + (event_count - 1 - TAG_JUMP) * CPE + shift_of[event_count - 1 - TAG_JUMP]
                      + POS_EVENT + 12;
    last_start      = -1;
    checked_event   = -1;
    checked_content = 1'b0;
    lock_shift      = shift_of[0];
    reference_skew  = skew_of[0][reference_of[0]];
    bundle_offset   = -1;
    ever_locked     = 1'b0;
    was_locked      = 1'b0;
    phase_moved     = 1'b0;
    start_event     = -1;
    reset_start     = -1;
    clear_at_reset  = 1'b0;
    toggle_at_lock  = 1'b0;
    episode         = NONE;
    episodes_passed = 0;
    episodes_failed = 0;
    small_moves     = 0;
    large_moves     = 0;
    resets          = 0;
    restarts        = 0;
    early_relocks   = 0;
    tag_jumps       = 0;
    tie_events      = 0;
    second_jets_event = -1;

    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      int first;
      int frame_event;
      int arrival_event;
      @(negedge clk);

      // Find the newest event whose frames have started to arrive
      frame_event = -1;
      for (int n = 0; n < event_count; n++)
        if (cycle >= FIRST_TOGGLE + n * CPE + shift_of[n] - CPE / 2)
          frame_event = n;
      arrival_event = frame_event;

      // Open an episode when every lane moves off the stored phase
      if (frame_event > 0 && cycle == FIRST_TOGGLE + frame_event * CPE + shift_of[frame_event] - CPE / 2
          && shift_of[frame_event] != shift_of[frame_event - 1]) begin
        if (shift_of[frame_event] - lock_shift > ACCEPT || lock_shift - shift_of[frame_event] > ACCEPT) begin
          open_episode(MOVE, frame_event, shift_of[frame_event], "lane move");
          large_moves++;
          $display("tb_assembler: event %0d, lanes move by %0d cycles, relock expected",
                   frame_event, shift_of[frame_event] - lock_shift);
        end else begin
          small_moves++;
          $display("tb_assembler: event %0d, lanes move by %0d cycles, phase kept",
                   frame_event, shift_of[frame_event] - shift_of[frame_event - 1]);
        end
      end

      // Open an episode when the lanes skip to a later tag
      if (frame_event == TAG_JUMP_EVENT && cycle == FIRST_TOGGLE + frame_event * CPE + shift_of[frame_event] - CPE / 2)
      begin
        open_episode(TAG, frame_event, lock_shift, "tag jump");
        tag_jumps++;
        $display("tb_assembler: event %0d, every lane sends the frame of event %0d, relock expected", frame_event,
                 source_of(frame_event));
      end

      // Pulse a processing reset in the middle of its event, with the phase
      // clear of a restart when the vectors ask for it
      for (int n = 0; n < event_count; n++)
        if (reset_of[n] != 0 && cycle == FIRST_TOGGLE + n * CPE + shift_of[n] + CPE / 4)
          frame_event = n;
      if (frame_event >= 0 && reset_of[frame_event] != 0
          && cycle == FIRST_TOGGLE + frame_event * CPE + shift_of[frame_event] + CPE / 4) begin
        clear_at_reset = reset_of[frame_event] == 2;
        open_episode(clear_at_reset ? RESTART : RESET, frame_event, lock_shift, "reset");
        reset_start    = cycle;
        if (clear_at_reset)
          restarts++;
        else
          resets++;
        if (clear_at_reset)
          $display("tb_assembler: event %0d, processing reset with the phase cleared", frame_event);
        else
          $display("tb_assembler: event %0d, processing reset", frame_event);
      end
      reset          <= cycle < 4 || (reset_start >= 0 && cycle < reset_start + RESET_CYCLES);
      phase_clear    <= clear_at_reset && reset_start >= 0 && cycle < reset_start + RESET_CYCLES;
      power_up_reset <= cycle < 4;

      // Follow the lock, which may move the phase
      if (!was_locked && timeline_locked === 1'b1 && arrival_event >= 0) begin
        int skew;
        skew = skew_of[0][reference_of[arrival_event]];
        if (!ever_locked) begin
          ever_locked    = 1'b1;
          reference_skew = skew;
          check_reference(arrival_event, cycle);
          $display("tb_assembler: cycle %0d, timeline locked on lane %0d", cycle, reference_lane);
        end else if (episode == NONE || unlock_cycle < 0) begin
          show($sformatf("cycle %0d: timeline_locked rose without a relock", cycle));
          failed++;
        end else begin
          if (cycle - unlock_cycle > (episode == TAG ? TAG_LOCK_EVENTS : RELOCK_EVENTS) * CPE)
            episode_fault($sformatf("cycle %0d: relock took %0d cycles", cycle, cycle - unlock_cycle));
          if (lock_shift != episode_shift || reference_skew != skew)
            phase_moved = 1'b1;
          lock_shift     = episode_shift;
          reference_skew = skew;
          check_reference(arrival_event, cycle);
          $display("tb_assembler: cycle %0d, timeline locked again on lane %0d %0d cycles after the unlock",
                   cycle, reference_lane, cycle - unlock_cycle);
        end
      end

      // Check the event timeline
      if (event_start === 1'b1) begin
        if (checked_event >= 0 && cycle - last_start != CPE) begin
          if (phase_moved)
            $display("tb_assembler: cycle %0d, event_start moves by %0d cycles", cycle, cycle - last_start - CPE);
          else begin
            show($sformatf("cycle %0d: event_start %0d cycles after the last one", cycle, cycle - last_start));
            failed++;
          end
        end
        if (timeline_locked === 1'b1)
          phase_moved = 1'b0;
        last_start  = cycle;
        start_event = cycle - FIRST_TOGGLE - lock_shift - reference_skew >= 0
                      ? (cycle - FIRST_TOGGLE - lock_shift - reference_skew) / CPE : -1;

        // Expect the reference to move after R of the eighth event in which
        // an earlier lane arrived
        if (timeline_locked === 1'b1 && start_event >= 0 && start_event < event_count && relock_of[start_event]) begin
          open_episode(EARLY, start_event, lock_shift, "earlier lane");
          early_relocks++;
          $display("tb_assembler: event %0d, eighth event with a lane ahead of lane %0d, relock expected",
                   start_event, reference_lane);
        end
      end

      // Check the lock and the phase_lost pulse
      if (phase_lost === 1'b1) begin
        lost_pulses++;
        if (episode != MOVE)
          show($sformatf("cycle %0d: phase_lost without a lane move", cycle));
        else if (lost_pulses > 1)
          episode_fault($sformatf("cycle %0d: phase_lost pulsed %0d times", cycle, lost_pulses));
        else begin
          if (start_event != episode_event + OFF_EVENTS - 1 || cycle - last_start > 2)
            episode_fault($sformatf("cycle %0d: phase_lost %0d cycles after R of event %0d, expected R of event %0d",
                                    cycle, cycle - last_start, start_event, episode_event + OFF_EVENTS - 1));
          if (old_bundles < OFF_EVENTS - 1)
            episode_fault($sformatf("cycle %0d: %0d bundles at the old phase, expected %0d", cycle,
                                    old_bundles, OFF_EVENTS - 1));
        end
        if (episode != MOVE)
          failed++;
      end
      if (was_locked && timeline_locked !== 1'b1) begin
        if (episode == MOVE && phase_lost === 1'b1
            || (episode == RESET || episode == RESTART) && reset_start >= 0 && cycle - reset_start <= RESET_CYCLES + 2
            || episode == EARLY && unlock_cycle < 0 && start_event == episode_event
               && cycle - last_start == EARLY_UNLOCK
            || episode == TAG && unlock_cycle < 0 && start_event == episode_event + OFF_EVENTS - 1
               && cycle - last_start <= 2) begin
          unlock_cycle = cycle;
          unlock_event = start_event;
          if (episode == TAG && old_bundles != OFF_EVENTS - 1)
            episode_fault($sformatf("cycle %0d: %0d bundles with the old tag, expected %0d", cycle, old_bundles,
                                    OFF_EVENTS - 1));
          $display("tb_assembler: cycle %0d, timeline unlocked after R of event %0d, %0d bundles at the old phase",
                   cycle, start_event, old_bundles);
        end else begin
          show($sformatf("cycle %0d: timeline_locked fell", cycle));
          if (episode != NONE)
            episode_ok = 1'b0;
          else
            failed++;
        end
      end
      if ((episode == MOVE || episode == TAG) && unlock_cycle < 0 && start_event > episode_event + OFF_EVENTS - 1
          && cycle - last_start > 2) begin
        episode_fault($sformatf("cycle %0d: still locked at R of event %0d, %0d events after the %s",
                                cycle, start_event, start_event - episode_event + 1,
                                episode == TAG ? "tag jump" : "move"));
        unlock_cycle = cycle;
        unlock_event = start_event;
      end
      if (episode == EARLY && unlock_cycle < 0 && timeline_locked === 1'b1
          && (start_event != episode_event || cycle - last_start > EARLY_UNLOCK)) begin
        episode_fault($sformatf("cycle %0d: still locked on lane %0d %0d cycles after R of event %0d",
                                cycle, reference_lane, cycle - last_start, start_event));
        unlock_cycle = cycle;
        unlock_event = start_event;
      end
      if (episode != NONE && unlock_cycle >= 0 && timeline_locked !== 1'b1
          && cycle - unlock_cycle > RELOCK_EVENTS * CPE) begin
        episode_fault($sformatf("cycle %0d: no relock %0d cycles after the unlock", cycle, cycle - unlock_cycle));
        close_episode();
      end
      was_locked = timeline_locked === 1'b1;

      // Check jets 6 to 11, which follow their bundle by a cycle
      if (second_jets_event >= 0) begin
        string text;
        text = "";
        for (int k = NUM_JETS / 2; k < NUM_JETS; k++)
          if (jet_bus[k - NUM_JETS / 2].valid !== jet_of[second_jets_event][k].valid
              || (jet_of[second_jets_event][k].valid && jet_bus[k - NUM_JETS / 2] !== jet_of[second_jets_event][k]))
            text = {text, $sformatf(" jet %0d %h/%h", k, jet_bus[k - NUM_JETS / 2], jet_of[second_jets_event][k])};
        if (text != "") begin
          show($sformatf("event %0d bundle, seen/expected:%s", second_jets_event, text));
          event_ok[second_jets_event] = 1'b0;
        end
        second_jets_event = -1;
      end

      // Check the bundles
      if (event_valid === 1'b1) begin
        int n;
        int slot;
        int offset;
        bit old_phase;
        bit old_tag;
        offset    = cycle - FIRST_TOGGLE - lock_shift - reference_skew;
        slot      = offset >= POS_EVENT ? (offset - POS_EVENT) / CPE : -1;
        old_phase = episode == MOVE && timeline_locked === 1'b1 && unlock_cycle < 0 && slot >= episode_event;
        old_tag   = episode == TAG && timeline_locked === 1'b1 && unlock_cycle < 0 && slot >= episode_event;

        // Name a bundle by the event whose frames it read, except while the
        // timeline still reads with the tags from before the jump
        n = old_tag || slot < 0 ? slot : source_of(slot);
        if (timeline_locked !== 1'b1) begin
          show($sformatf("cycle %0d: event_valid while the timeline is unlocked", cycle));
          failed++;
        end else if (cycle - last_start != POS_EVENT || last_start < 0) begin
          show($sformatf("cycle %0d: event_valid %0d cycles after event_start", cycle, cycle - last_start));
          failed++;
        end else if (n < 0 || n >= event_count) begin
          show($sformatf("cycle %0d: event_valid without an event", cycle));
          failed++;
        end else if (old_tag) begin
          // Expect every lane emptied until the timeline gives up the tag
          old_bundles++;
          if (offset % CPE != bundle_offset)
            episode_fault($sformatf("event %0d: bundle %0d cycles off the phase of the lanes", n,
                                    offset % CPE - bundle_offset));
          if (source_of(n) == checked_event + 1 && event_parity === previous_parity)
            episode_fault($sformatf("event %0d: event_parity did not alternate", n));
          if (!bundle_empty(n))
            episode_ok = 1'b0;
          if (n > episode_event + OFF_EVENTS - 1)
            episode_fault($sformatf("event %0d: bundle with the old tag %0d events after the jump", n,
                                    n - episode_event + 1));
          previous_parity = event_parity;
          checked_event   = source_of(n);
          checked_cycle   = cycle;
          checked_content = 1'b0;
        end else begin
          if (bundle_offset < 0)
            bundle_offset = offset % CPE;
          else if (offset % CPE != bundle_offset)
            show($sformatf("event %0d: bundle %0d cycles off the phase of the lanes", n, offset % CPE - bundle_offset));
          if (seen[n]) begin
            show($sformatf("event %0d: second event_valid", n));
            event_ok[n] = 1'b0;
          end
          if (n == checked_event + 1 && event_parity === previous_parity) begin
            show($sformatf("event %0d: event_parity did not alternate", n));
            event_ok[n] = 1'b0;
          end
          seen[n] = 1'b1;
          if (offset % CPE != bundle_offset)
            event_ok[n] = 1'b0;

          // The reference must stay where the vectors put it, also when a
          // lower lane aligns later with the same arrival
          if (reference_lane !== 5'(reference_of[n])) begin
            show($sformatf("event %0d: reference lane %0d, expected %0d", n, reference_lane, reference_of[n]));
            event_ok[n] = 1'b0;
          end
          for (int lane = 0; lane < reference_of[n]; lane++)
            if (aligned_of[n][lane] && skew_of[n][lane] == skew_of[0][reference_of[n]]) begin
              tie_events++;
              break;
            end

          // Compare only the tag of a bundle read at the old phase after the move
          if (old_phase) begin
            old_bundles++;
            if (event_tag !== 8'(n % 256)) begin
              show($sformatf("event %0d: tag %0d at the old phase", n, event_tag));
              event_ok[n] = 1'b0;
            end
            if (n > episode_event + OFF_EVENTS - 1) begin
              show($sformatf("event %0d: bundle at the old phase %0d events after the move", n, n - episode_event + 1));
              event_ok[n] = 1'b0;
            end
          end else begin
            if (!bundle_matches(n))
              event_ok[n] = 1'b0;
            second_jets_event = n;
          end

          // Close the episode at the first bundle after the relock
          if (episode != NONE && unlock_cycle >= 0) begin
            if (slot > unlock_event + BUNDLE_EVENTS)
              episode_fault($sformatf("event %0d: first bundle %0d events after the unlock", n, slot - unlock_event));
            for (int k = episode_event; k < n; k++)
              if (!seen[k])
                excused[k] = 1'b1;
            $display("tb_assembler: event %0d, first bundle after the relock, tag %0d", n, event_tag);
            if (!event_ok[n])
              episode_ok = 1'b0;
            close_episode();
          end

          previous_parity = event_parity;
          checked_event   = n;
          checked_cycle   = cycle;
          checked_content = !old_phase;
          if (n % 50 == 0)
            $display("tb_assembler: event %0d compared", n);
        end
      end

      // Read all sixteen sectors back through the matcher ports
      if (checked_event >= 0) begin
        int step;
        step = cycle - checked_cycle;
        for (int slot = 0; slot < NUM_MUONS; slot++) begin
          if (step == 0 || step == 1) begin
            sector_read_sector[slot] <= 4'(2 * slot + step);
            sector_read_parity[slot] <= event_parity;
          end
          if ((step == 2 || step == 3) && checked_content && !sector_matches(checked_event, slot, 2 * slot + step - 2))
            event_ok[checked_event] = 1'b0;
        end
      end

      // Write the elastic buffers and publish each frame, as the receivers do.
      // After the tag jump the frame sent in the time of event n is that of
      // a later event.
      first = (cycle - FIRST_TOGGLE) / CPE - 1;
      for (int n = first; n <= first + 3; n++)
        if (n >= 0 && source_of(n) < event_count)
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            int done;
            int source;
            source = source_of(n);
            done   = FIRST_TOGGLE + n * CPE + shift_of[n] + skew_of[source][lane];
            if (skew_of[source][lane] >= 0) begin
              for (int word = 0; word < EB_FRAME_WORDS; word++)
                if (cycle == done - 1 - WORD_CYCLES * (EB_FRAME_WORDS - 1 - word))
                  buffer[lane][{source[2:0], 3'(word)}] <=
                    frame_of[source][lane][FRAME_BITS - 1 - EB_WORD_BITS * word -: EB_WORD_BITS];
              if (cycle == done) begin
                done_toggle[lane] <= !done_toggle[lane];
                done_tag[lane]    <= frame_of[source][lane][207:200];
                done_crc_ok[lane] <= crc_ok_of[source][lane];
              end
            end
            if (cycle == FIRST_TOGGLE + n * CPE + shift_of[n] - ALIGN_LEAD)
              aligned[lane] <= aligned_of[n][lane];
          end
    end

    // Every event after the warm-up must have been assembled, except those a relock skips
    begin
      string list;
      list = "";
      for (int n = 0; n < event_count; n++)
        if ((n >= warmup && !excused[n]) || seen[n]) begin
          if (!seen[n])
            show($sformatf("event %0d: no event_valid", n));
          if (seen[n] && event_ok[n])
            passed++;
          else begin
            failed++;
            list = {list, $sformatf(" %0d", n)};
          end
        end
      if (list != "")
        $display("tb_assembler: failed events%s", list);
    end

    // Every relock must have closed, and the vectors must hold each case
    if (episode != NONE)
      episode_fault($sformatf("relock at event %0d still open at the end", episode_event));
    if (episode != NONE)
      close_episode();
    if (small_moves == 0 || large_moves == 0 || resets == 0 || restarts == 0 || early_relocks == 0
        || tag_jumps == 0 || tie_events == 0) begin
      show($sformatf("vectors hold %0d small moves, %0d large moves, %0d resets, %0d restarts, %0d earlier lanes, %0d tag jumps and %0d ties",
                     small_moves, large_moves, resets, restarts, early_relocks, tag_jumps, tie_events));
      failed++;
    end
    $display("tb_assembler: %0d small moves, %0d events with a tie, %0d relocks passed, %0d failed", small_moves,
             tie_events, episodes_passed, episodes_failed);
    passed += episodes_passed;
    failed += episodes_failed;
    // flag_any, one check per flagged event; the vectors must bring late
    // and unaligned lanes for the check to mean anything
    $display("tb_assembler: flag_any checked at %0d events, %0d failed, kinds seen CRC %0d tag %0d late %0d unaligned %0d",
             flag_events, flag_any_failed, flag_kinds_seen[0], flag_kinds_seen[1], flag_kinds_seen[2], flag_kinds_seen[3]);
    if (flag_events == 0 || flag_kinds_seen[2] == 0 || flag_kinds_seen[3] == 0)
      failed++;
    else if (flag_any_failed == 0)
      passed++;
    else
      failed++;
    finish_run();
  end

endmodule
