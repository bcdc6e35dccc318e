// Processing event timeline

module event_timeline
  import slt_pkg::*;
#(
  parameter int CYCLES_PER_EVENT = 45,
  parameter int ACCEPT_CYCLES    = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 power_up_reset,
  input  logic                 phase_clear,

  input  logic [NUM_LANES-1:0] lane_aligned,
  input  logic [NUM_LANES-1:0] aligned_next,
  input  logic [NUM_LANES-1:0] arrival,
  input  logic [NUM_LANES-1:0] tag_match,

  output logic [5:0]           position_next,
  output logic                 at_read,
  output logic                 locked,
  output logic                 armed,
  output logic [4:0]           reference_lane,
  output logic [7:0]           expected_tag,
  output logic [7:0]           window_tag [(NUM_LANES + 3) / 4],
  output logic                 phase_lost,
  output logic                 relock_toggle
);

  localparam int CPE = CYCLES_PER_EVENT;

  // R is ACCEPT_CYCLES + 1 cycles after the reference arrival, and a lane
  // is near the stored phase when it arrives within ACCEPT_CYCLES of it,
  // that is in the 2 * ACCEPT_CYCLES + 1 cycles before R. The lock is
  // taken two cycles after the arrival. The lanes are summed in registered
  // groups of four, so SEARCH sees an arrival one cycle late and takes the
  // first sweep step in that cycle, and the check at R adds the groups of
  // the cycle before R to near_seen.
  localparam int         LOCK_DELAY     = 2;
  localparam logic [5:0] LOCK_POSITION  = 6'((2 * CPE - ACCEPT_CYCLES - 1 + LOCK_DELAY + 1) % CPE);
  localparam logic [5:0] NEAR_FIRST     = 6'(CPE - 2 * ACCEPT_CYCLES - 1);
  localparam int         SWEEP_CYCLES   = 32;
  localparam int         WAIT_LIMIT     = 2 * CPE;
  localparam int         RELOCK_EVENTS  = 8;

  // A tag stays on done_tag for a whole event after its arrival, less the
  // synchronizer delay, one cycle of jitter and the registered compare
  if (SWEEP_CYCLES > CPE - 5) begin : g_check_sweep
    $error("event_timeline: a %0d-cycle tag sweep does not fit %0d cycles per event", SWEEP_CYCLES, CPE);
  end

  typedef enum logic [2:0] {SEARCH, SWEEP, WAIT, LOCKING, LOCKED} state_t;

  state_t               state;

  initial begin
    state      = SEARCH;
    locked     = 1'b0;
    armed      = 1'b0;
    phase_lost = 1'b0;
  end
  logic [7:0]           target_tag;
  logic [7:0]           target_next;
  logic [7:0]           expected_next;
  logic [NUM_LANES-1:0] tracked;
  logic [3:0]           off_events;
  logic [3:0]           tag_events;
  logic                 tag_events_full;
  logic                 near_seen;
  logic                 near_hit_seen;
  logic                 tag_check;
  logic                 relock_check;
  logic                 relock_full;
  logic                 tag_miss;
  logic                 tag_near;
  logic                 phase_valid;
  logic [3:0]           early_events;
  logic                 checking;

  // Copy the reset for this block
  logic reset_local;

  initial reset_local = 1'b1;

  (* keep *) always_ff @(posedge clk) reset_local <= reset;

  // Register the tag hits of this cycle
  logic [NUM_LANES-1:0] aligned_arrival;
  state_t               hits_state;
  logic                 hits_near;
  logic [5:0]           position;
  logic                 near;
  logic                 near_last;

  assign aligned_arrival = arrival & lane_aligned;
  assign near            = position >= NEAR_FIRST;

  // Fold the lanes into groups of four, with the lowest hit lane of each
  // group, so that every decision needs little logic after the register
  localparam int HIT_GROUPS = (NUM_LANES + 3) / 4;

  logic [NUM_LANES-1:0]  hits_now;
  logic [NUM_LANES-1:0]  arrival_last;
  logic [HIT_GROUPS-1:0] hit_groups;
  logic [HIT_GROUPS-1:0] arrival_groups;
  logic [HIT_GROUPS-1:0] aligned_groups;
  logic [HIT_GROUPS-1:0] reference_groups;
  logic [NUM_LANES-1:0]  reference_mask;
  logic [1:0]            group_first [HIT_GROUPS];
  logic                  any_hit;
  logic                  any_arrival;
  logic                  any_aligned;

  assign hits_now    = (state == SWEEP  ? tracked :
                        state == SEARCH ? arrival_last : aligned_arrival) & tag_match;
  assign any_hit     = hit_groups != '0;
  assign any_arrival = arrival_groups != '0;
  assign any_aligned = aligned_groups != '0;

  always_ff @(posedge clk) begin
    hits_state   <= state;
    hits_near    <= near;
    near_last    <= near;
    arrival_last <= aligned_arrival;
    for (int group = 0; group < HIT_GROUPS; group++) begin
      logic [3:0] slice;
      slice = 4'(hits_now >> (4 * group));
      hit_groups[group]       <= slice != '0;
      group_first[group]      <= slice[0] ? 2'd0 : slice[1] ? 2'd1 : slice[2] ? 2'd2 : 2'd3;
      arrival_groups[group]   <= 4'(aligned_arrival >> (4 * group)) != '0;
      aligned_groups[group]   <= 4'(aligned_next >> (4 * group)) != '0;
      reference_groups[group] <= 4'((hits_now & reference_mask) >> (4 * group)) != '0;
    end
  end

  // Decode the reference lane
  always_ff @(posedge clk)
    for (int lane = 0; lane < NUM_LANES; lane++)
      reference_mask[lane] <= reference_lane == 5'(lane);

  // Order the reference against the other lanes in each event
  // A hit carries the tag that the next R reads, so a lane late from the
  // event before never counts. The hits of one event are complete two
  // cycles after its R, at window_end.
  logic hit_last;
  logic reference_hit;
  logic reference_seen;
  logic early_seen;
  logic window_end;

  always_ff @(posedge clk) begin
    hit_last      <= any_hit;
    reference_hit <= reference_groups != '0;
    if (window_end) begin
      reference_seen <= reference_hit;
      early_seen     <= hit_last && !reference_hit;
    end else begin
      reference_seen <= reference_seen || reference_hit;
      early_seen     <= early_seen || hit_last && !reference_hit && !reference_seen;
    end
  end

  // Count the cycles spent in this state
  // The count restarts from the two state registers alone, which keeps
  // the hit decision off the counter. It reads k in the k-th cycle after
  // the state was entered.
  logic [6:0] state_cycles;
  logic       state_held;

  assign state_held = state == hits_state;

  always_ff @(posedge clk)
    state_cycles <= state_held ? state_cycles + 7'd1 : 7'd1;

  // Hold the lanes of the first arrival
  always_ff @(posedge clk)
    if (state == SEARCH)
      tracked <= arrival_last;

  // Pick the lowest hit lane
  logic [4:0] first_hit;

  always_comb begin
    first_hit = '0;
    for (int group = HIT_GROUPS - 1; group >= 0; group--)
      if (hit_groups[group])
        first_hit = {3'(group), group_first[group]};
  end

  // Count the timeline
  // The position counter is the stored phase, which a processing reset
  // alone keeps. phase_clear drops it, because the counter says nothing
  // about the lanes once the core PLL has restarted.
  logic lock_take;
  logic take_phase;
  logic early_relock;

  assign take_phase = state == LOCKING && lock_take;

  always_comb begin
    if (take_phase)
      position_next = LOCK_POSITION;
    else if (position == 6'(CPE - 1))
      position_next = '0;
    else
      position_next = position + 6'd1;
  end

  logic position_last;
  logic read_or_last;

  // Decide the relock onto an earlier lane a cycle ahead of its use, so
  // that the state registers see one flip-flop
  always_ff @(posedge clk)
    early_relock <= locked && window_end && checking && early_seen && reference_seen
                    && early_events == 4'(RELOCK_EVENTS - 1) && !reset_local;

  initial relock_toggle = 1'b0;

  always_ff @(posedge clk) begin
    if (power_up_reset) begin
      position      <= '0;
      position_last <= 1'b0;
      read_or_last  <= 1'b0;
      at_read       <= 1'b0;
      window_end    <= 1'b0;
      phase_valid   <= 1'b0;
      relock_toggle <= 1'b0;
    end else begin
      position      <= position_next;
      position_last <= position_next == 6'(CPE - 1);
      read_or_last  <= position_next == 6'(CPE - 1) || position_next == '0;
      at_read       <= position_next == '0;
      window_end    <= position_next == 6'd2;
      if (phase_clear || early_relock)
        phase_valid <= 1'b0;
      else if (take_phase)
        phase_valid <= 1'b1;

      // Tell the output timeline to measure again
      if (take_phase)
        relock_toggle <= !relock_toggle;
    end
  end

  // Lock and follow the event tags
  // window_tag is the tag that arrivals are checked against. It is kept
  // in a register, one cycle ahead, because it fans out to every lane, and
  // in one copy for each group of four lanes, kept apart in synthesis, so
  // that each copy sits beside the compares of its lanes (route 19, commit
  // 77b15ab: one register drove all 30 compares, 4.1 ns of routing to lane
  // 2 before seven levels of logic). Every copy loads the same next tag, so
  // all hold the same tag in every cycle.
  //
  // The next tag is tag_taken when the select is high and tag_kept when it
  // is low. Both values come from registers of the timeline alone. The
  // select reads the hit, arrival and alignment groups, and each copy
  // computes it itself from the groups and three mode flags, which also
  // come from registers alone, so that only the group registers' route and
  // a few levels lie before a copy. The copies are kept as modules of
  // their own, because synthesis merges identical logic in one module.
  // With the whole next tag shared, route 20 reached a copy seven levels
  // after the groups and then through 3.4 to 4.7 ns of routing (grade 8
  // seed 4 -1.379 ns, grade 7 seed 1 -2.475 ns).
  //
  // The two values are kept shallow, because they too cross the die to the
  // copies (route 22, grade 7 seed 1: six levels from tag_events, then
  // 3.9 ns of routing, -0.957 ns). The increments are held in registers
  // beside the tags they follow, the relock verdict is one flag and the
  // tag-event count's end another, and the reset clears the copies
  // directly.
  logic [7:0] lock_tag;
  logic [7:0] lock_next;
  logic       read_next;
  logic       select_search;
  logic       select_sweep;
  logic       select_relock;

  (* keep *) logic [7:0] tag_taken;
  (* keep *) logic [7:0] tag_kept;
  logic                  tag_clear;

  assign read_next = take_phase ? LOCK_POSITION == '0 : position_last;

  // LOCKING lasts one cycle and always follows WAIT, so the tag that it
  // loads into every copy, read_next ? lock_next : lock_tag, is chosen in
  // that WAIT cycle, from the values that lock_take, lock_tag, lock_next and
  // position_last take at the same edge. The copies then see one register
  // in LOCKING instead of the state decode, take_phase and read_next before
  // the route across the die (route 26, grade 7 seed 3: six levels from
  // the state, then 5.3 ns of routing to a copy, -0.203 ns). A simulation
  // check below compares it with the old choice in every LOCKING cycle.
  logic [7:0] locking_tag;

  always_ff @(posedge clk)
    if (state == WAIT) begin
      logic       take;
      logic       step;
      logic       last;
      take = !(phase_valid && hits_near);
      step = phase_valid && hits_near && (at_read || position_last);
      last = !power_up_reset && position_next == 6'(CPE - 1);
      if (take ? LOCK_POSITION == '0 : last)
        locking_tag <= step ? target_tag + 8'd2 : target_tag + 8'd1;
      else
        locking_tag <= step ? target_tag + 8'd1 : target_tag;
    end

  // synthesis translate_off
  always_ff @(posedge clk)
    if (state == LOCKING && locking_tag != (read_next ? lock_next : lock_tag))
      $error("event_timeline: LOCKING tag %0d chosen in WAIT, %0d from the lock registers",
             locking_tag, read_next ? lock_next : lock_tag);
  // synthesis translate_on

  // Choose the select's mode
  // In SEARCH the select is an arrival seen in SEARCH, in SWEEP any hit,
  // and in LOCKED an aligned lane at R that none arrived near the phase,
  // after RELOCK_EVENTS - 1 such events
  assign select_search = state == SEARCH && hits_state == SEARCH;
  assign select_sweep  = state == SWEEP;

  // Decide the relock select a cycle ahead, in the cycle before R
  // The copies of the right lanes were reached through the state, at_read,
  // armed, near_seen and off_events decode and then 9 to 10 ns of routing
  // (route 31, grade 7 seed 4 -0.880 ns, grade 8 seed 2 -0.562 ns), so
  // the select now leaves a register. R follows position_last unless the
  // phase is taken, which only happens in LOCKING. Of the terms, only
  // near_seen, the early relock and the tag relock can change at the edge
  // before R in LOCKED, so their next values are decoded here. A
  // simulation check below compares it with the decoded select in every
  // cycle.
  logic select_relock_decoded;

  initial select_relock = 1'b0;

  assign select_relock_decoded = !(state inside {SEARCH, SWEEP, WAIT, LOCKING}) && at_read && armed && !near_seen
                                 && off_events == 4'(RELOCK_EVENTS - 1);

  always_ff @(posedge clk)
    select_relock <= !reset_local && !power_up_reset && position_last && state[2] && armed
                     && !early_relock && !(tag_check && tag_miss && tag_events == 4'(RELOCK_EVENTS - 1) && tag_near)
                     && !near_seen && !(near_last && any_arrival) && off_events == 4'(RELOCK_EVENTS - 1);

  assign tag_clear = reset_local || power_up_reset;

  // The choice reads the state's top bit for LOCKED (the enum's only value
  // above LOCKING), and two flags held in registers of their own:
  // read_or_last for at_read || position_last, and relock_full for
  // relock_check && tag_events_full. With the two terms decoded in logic,
  // route 28 put four to six levels before the route to the copies of the
  // right lanes (grade 7 seeds 1, 2 and 4: 5.9 to 6.9 ns of routing,
  // -0.022 to -0.350 ns). A simulation check below compares both values
  // with the decoded choice in every cycle.
  always_comb begin
    if (state[2]) begin
      // The relock for lanes that arrive away from the phase selects; the
      // relocks from registers and the early relock, which overrides both,
      // set the values. Outside LOCKING read_next is position_last.
      tag_taken = early_relock ? expected_tag : target_tag;
      if (early_relock)
        tag_kept = expected_tag;
      else if (relock_full)
        tag_kept = target_tag;
      else if (read_or_last)
        tag_kept = expected_next;
      else
        tag_kept = expected_tag;
    end else begin
      case (state[1:0])
        2'(SEARCH): begin
          tag_taken = target_next;
          tag_kept  = target_tag;
        end
        2'(SWEEP): begin
          tag_taken = target_tag;
          tag_kept  = target_next;
        end
        2'(WAIT): begin
          tag_taken = target_tag;
          tag_kept  = target_tag;
        end
        default: begin
          tag_taken = locking_tag;
          tag_kept  = locking_tag;
        end
      endcase
    end
  end

  // synthesis translate_off
  // The check starts a cycle after the power-up reset, when the flags
  // have been loaded once
  bit flags_loaded = 1'b0;

  always_ff @(posedge clk) begin
    logic [7:0] taken;
    logic [7:0] kept;
    taken = target_tag;
    kept  = target_tag;
    case (state)
      SEARCH:  taken = target_next;
      SWEEP:   kept  = target_next;
      WAIT: ;
      LOCKING: begin
        taken = locking_tag;
        kept  = locking_tag;
      end
      default: begin
        taken = early_relock ? expected_tag : target_tag;
        if (early_relock)
          kept = expected_tag;
        else if (relock_check && tag_events_full)
          kept = target_tag;
        else if (at_read || position_last)
          kept = expected_next;
        else
          kept = expected_tag;
      end
    endcase
    flags_loaded <= !power_up_reset;
    if (flags_loaded && (tag_taken != taken || tag_kept != kept))
      $error("event_timeline: next tags %0d/%0d from the flag registers, %0d/%0d decoded (state %0d)",
             tag_taken, tag_kept, taken, kept, state);
    if (flags_loaded && select_relock != select_relock_decoded)
      $error("event_timeline: relock select %0b from its register, %0b decoded (state %0d)",
             select_relock, select_relock_decoded, state);
    if (flags_loaded && (relock_full != (relock_check && tag_events_full) || read_or_last != (at_read || position_last)))
      $error("event_timeline: relock_full %0b, read_or_last %0b differ from their decoded terms",
             relock_full, read_or_last);
  end
  // synthesis translate_on

  for (genvar group = 0; group < HIT_GROUPS; group++) begin : g_window_tag
    window_tag_copy #(.GROUPS(HIT_GROUPS)) copy (
      .clk,
      .select_search,
      .select_sweep,
      .select_relock,
      .near_last,
      .arrival_groups,
      .hit_groups,
      .aligned_groups,
      .tag_clear,
      .tag_taken,
      .tag_kept,
      .tag            (window_tag[group])
    );
  end

  always_ff @(posedge clk) begin
    phase_lost   <= 1'b0;
    tag_check    <= 1'b0;
    relock_check <= 1'b0;
    relock_full  <= 1'b0;

    case (state)
      // Take the first sweep step here when the groups show an arrival of
      // the cycle before. The compare of this cycle runs on arrival_last,
      // which holds the same lanes as tracked will.
      SEARCH:
        if (hits_state == SEARCH && any_arrival) begin
          target_tag <= target_tag + 8'd1;
          target_next <= target_next + 8'd1;
          state      <= SWEEP;
        end

      // Learn the tag of the lanes just seen by sweeping the compare
      // value while their done_tag holds still, which is cheaper than a
      // 30-way tag mux. A hit shows one cycle late, when target_tag is
      // already one above the matching tag.
      SWEEP:
        if (any_hit) begin
          state      <= WAIT;
        end else begin
          target_tag <= target_tag + 8'd1;
          target_next <= target_next + 8'd1;
          if (state_held && state_cycles == 7'(SWEEP_CYCLES - 1))
            state <= SEARCH;
        end

      WAIT: begin
        // When the stored phase is kept, R of the reference event may
        // come before the lock, and the event after it is read first
        if (hits_state == WAIT && any_hit) begin
          reference_lane <= first_hit;
          lock_take      <= !(phase_valid && hits_near);
          lock_tag       <= phase_valid && hits_near && (at_read || read_next)
                            ? target_tag + 8'd1 : target_tag;
          lock_next      <= phase_valid && hits_near && (at_read || read_next)
                            ? target_tag + 8'd2 : target_tag + 8'd1;
          state          <= LOCKING;
        end else if (state_held && state_cycles == 7'(WAIT_LIMIT - 1)) begin
          state <= SEARCH;
        end
      end

      LOCKING: begin
        expected_tag  <= lock_tag;
        expected_next <= lock_tag + 8'd1;
        locked        <= 1'b1;
        armed         <= 1'b0;
        off_events    <= '0;
        tag_events    <= '0;
        tag_events_full <= 1'b0;
        near_seen     <= 1'b0;
        near_hit_seen <= 1'b0;
        early_events  <= '0;
        checking      <= 1'b0;
        state         <= LOCKED;
      end

      default: begin
        if (near_last && any_arrival)
          near_seen <= 1'b1;
        if (near_last && any_hit)
          near_hit_seen <= 1'b1;

        if (at_read) begin
          near_seen     <= 1'b0;
          near_hit_seen <= 1'b0;
          expected_tag  <= expected_next;
          expected_next <= expected_next + 8'd1;
          armed         <= 1'b1;

          // Relock when no aligned lane has come near the phase for
          // eight events in a row
          if (armed) begin
            if (any_aligned && !(near_seen || near_last && any_arrival)) begin
              off_events <= off_events + 4'd1;
              if (off_events == 4'(RELOCK_EVENTS - 1)) begin
                locked     <= 1'b0;
                armed      <= 1'b0;
                phase_lost <= 1'b1;
                state      <= SEARCH;
              end
            end else begin
              off_events <= '0;
            end

            // Register the tag verdict of the event
            tag_check    <= 1'b1;
            tag_miss     <= any_aligned && !(near_hit_seen || near_last && any_hit);
            tag_near     <= near_seen || near_last && any_arrival;
            relock_check <= any_aligned && !(near_hit_seen || near_last && any_hit)
                            && (near_seen || near_last && any_arrival);
            // tag_check is low in every at_read cycle, so tag_events_full
            // holds through this edge
            relock_full  <= any_aligned && !(near_hit_seen || near_last && any_hit)
                            && (near_seen || near_last && any_arrival) && tag_events_full;
          end
        end

        // Learn the tag again when lanes arrive near the phase but none has
        // carried the expected tag for eight events in a row, as after
        // clk_proc stops for whole events. The decision waits a cycle after R
        // to keep the hit groups off the state register. Raise no
        // phase_lost, because the phase still holds and phase_lost starts a
        // restart.
        if (tag_check) begin
          if (tag_miss) begin
            if (tag_events != 4'(RELOCK_EVENTS - 1)) begin
              tag_events      <= tag_events + 4'd1;
              tag_events_full <= tag_events == 4'(RELOCK_EVENTS - 2);
            end
            if (tag_events == 4'(RELOCK_EVENTS - 1) && tag_near) begin
              locked     <= 1'b0;
              armed      <= 1'b0;
              state      <= SEARCH;
            end
          end else begin
            tag_events      <= '0;
            tag_events_full <= 1'b0;
          end
        end

        // Relock onto a lane that arrives ahead of the reference for eight
        // events in a row, skipping the event that spans the lock. The tag
        // of the frames now arriving is known, so the relock waits for the
        // first of them without a sweep and raises no phase loss.
        if (window_end) begin
          checking <= 1'b1;
          if (checking) begin
            if (early_seen && reference_seen)
              early_events <= early_events + 4'd1;
            else
              early_events <= '0;
          end
        end

        if (early_relock) begin
          locked     <= 1'b0;
          armed      <= 1'b0;
          target_tag <= expected_tag;
          target_next <= expected_tag + 8'd1;
          state      <= WAIT;
        end
      end
    endcase

    // Reset the control state only
    if (reset_local || power_up_reset) begin
      state          <= SEARCH;
      locked         <= 1'b0;
      armed          <= 1'b0;
      phase_lost     <= 1'b0;
      target_tag     <= '0;
      target_next    <= 8'd1;
      reference_lane <= '0;
      expected_tag   <= '0;
    end
  end

endmodule

// Window tag copy

// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module window_tag_copy #(
  parameter int GROUPS = 8
) (
  input  logic              clk,
  input  logic              select_search,
  input  logic              select_sweep,
  input  logic              select_relock,
  input  logic              near_last,
  input  logic [GROUPS-1:0] arrival_groups,
  input  logic [GROUPS-1:0] hit_groups,
  input  logic [GROUPS-1:0] aligned_groups,
  input  logic              tag_clear,
  input  logic [7:0]        tag_taken,
  input  logic [7:0]        tag_kept,
  output logic [7:0]        tag
);

  logic any_arrival;
  logic select;

  assign any_arrival = arrival_groups != '0;
  assign select      = select_search && any_arrival || select_sweep && hit_groups != '0
                       || select_relock && aligned_groups != '0 && !(near_last && any_arrival);

  always_ff @(posedge clk)
    if (tag_clear)
      tag <= '0;
    else
      tag <= select ? tag_taken : tag_kept;

endmodule
