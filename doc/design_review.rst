Design review
=============

The architecture was reviewed before design work by readers who had only the
requirements and the architecture document, a second set of cases was found
later by reading the same two documents, and a third set (R14 to R18) by
reading them again for the grade 7 release. A fourth set (Q1 to Q7) was
found by reviewing the nine-feature change from the specification and the
change alone, before its RTL was written. Every fault below was shown
with a concrete failing case. The table gives the case, its severity, the fix that
the specification now carries (or the reason for none) and the test or run
that covers it. "Not yet run" means that the covering test or run does not
exist yet or has not passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 64 trees of 8:1 selects need about 18,500 LUTs against a scorer
       budget of 10,000, and an 8-bit ninth feature grows the scorer by 11%.
     - serious
     - 32 trees of depth 4, and the quality code enters as a 4-bit feature,
       so only the low four bits of each select gain an input.
     - ``rtl/score/ooc.sh``: 12,455 LUT positions with eight features, LUT4
       growth 1.092 with nine (runs/ooc); the script fails above 1.10
   * - R2
     - 120 MHz at grade 8 is about 104 MHz at grade 7, harder than the
       second release's 100 MHz, so the first release would close the harder
       target.
     - serious
     - clk_proc at 100 MHz (5/2) on both grades, 7/3 only as the grade 7
       fallback, every unit timed out of context at grade 7.
     - route 1 (runs/route1): one netlist routed at grades 8 and 7, clk_proc
       75.7 and 63.5 MHz on seed 1; route 24 (runs/route24): the 7/3
       fallback met at grade 7, the 5/2 netlist not
   * - R3
     - Fixed 60° sectors of 16 tracks overflow in 43% of events with 96
       uniform tracks, so the muon's own track can be lost.
     - serious
     - The sender sorts tracks by φ, six-track sectors are formed by rank,
       and every slot scans eight sectors from the lower edge of its
       window, all of them when the event has 48 tracks or fewer.
     - ``test_no_track_lost_on_generated_full_events`` (3,000 full events,
       none lost), ``test_dense_region_own_track_among_last_ten``, and
       the directed ``dense26`` events of the testbench case
       ``errors``
   * - R4
     - Five 16-bit counters for 30 lanes in flip-flops take about 3,700
       LUTs, more than the whole control unit.
     - serious
     - Counters in block RAM, one read-modify-write per lane and event.
     - ``tb/unit/monitors`` (785 LUTs out of context), and the top-level
       cases, which read the counters of every disturbed lane over RGMII
       and compare them with the errors the testbench injected
   * - R5
     - The output serializers shared sclk_right's reset with the right-side
       receivers, so a receiver reset cut an output frame.
     - serious
     - The output path has its own reset, asserted only at power-up and
       after clock loss.
     - testbench case ``resets``: a right-side receiver reset mid-frame and a
       processing reset alone, every output frame checked for launch
       position (288 UI) and CRC; case ``reset_probes``: the output path
       reset alone in mid-traffic, released so that a frame boundary falls
       in the first cycle after it, with empty frames until the output
       timeline locks again and then 288 UI on all four lanes at one bit
       (its synchronizer only, because the ODDRX2F and CLKDIVF reset stops
       sclk_right)
   * - R6
     - Receivers that scan once after the PLLs lock finish before the
       senders return and never align.
     - serious
     - Receivers rescan on their own whenever they lack frame lock.
     - testbench case ``clockloss`` (``make tb-long``): 21 stops of clk_bx
       and 3 PLL lock losses, the lanes silent up to 15 µs after the clock
       returns; every lane aligned and read on time within the scaled
       budget with no register access, at 5/2 and 7/3; ``make
       clockloss-full`` (one restart, timers and the 128-tap scan of four
       frames unscaled): every lane aligned 15.33 to 15.37 ms after the
       clock returned, against 20 ms; ``tb/unit/link`` checks the rescan
       rules, the full scan and the 16-frame lock of one receiver
   * - R7
     - The active forest bank was a clk_proc register, so a processing reset
       returned it to bank 0 half loaded, and writes following a select could
       land before the switch.
     - serious
     - The active bank lives in the management domain, a select is
       acknowledged after the switch, and writes to the active bank are
       refused.
     - testbench case ``resets`` (bank select, writes to the active bank
       answered with an error), the scorer unit testbench, and case
       ``clockloss``: selects two events before a clock loss end with
       bus_error and the bank is taken, a write to that bank is then
       refused and reads back unchanged, and every checked frame after 25
       restarts matches the model; ``make clockloss-full``: a select sent
       as clk_bx returns ends with bus_error and the bank stays as it was;
       ``domain_resets``: a FOREST_SELECT write that meets a stopped
       clk_mgmt ends with bus_error and never takes effect; ``mgmt_reset``:
       a management reset alone returns the active bank to 0, and the bank
       selected again scores every later checked event; ``reset_probes``:
       a TRACK_WINDOW write that meets a stopped clk_proc ends with
       bus_error and never takes effect
   * - R8
     - The output CLKDIVF starts on either edge-clock edge after a restart,
       so the latency takes one of two values 4.17 ns apart.
     - serious
     - The bit phase is stored in the management domain and ALIGNWD is
       pulsed after each restart until it matches.
     - testbench case ``clockloss``: 25 restarts with sclk_right
       restarting on either edge-clock edge, 288 UI after every one at 5/2
       seeds 1 to 3 and 7/3 seed 1; after restart 12 the timeline first
       locks on a lane held back by 8 UI and the output is measured again
       when the timeline relocks onto the earliest lane (296 UI when the
       output framer ignores the relock); case ``clockloss_skew``: lane
       timing drawn afresh at each of 12 restarts, sampling points across
       the delay line and the left lane PLL a UI late, the launch at the
       same UI against clk_bx after every restart at 5/2 and 7/3
   * - R9
     - With two crossings of accepted skew and 48 ns of slack at grade 7,
       lanes absent at first alignment miss the read position for good.
     - serious
     - The timeline takes its phase from the earliest aligned lane and reads
       two words after it, so the accepted skew is 16.7 ns. A lane that
       arrives a cycle earlier than the reference in eight consecutive
       events takes over the reference.
     - testbench case ``errors``: two lanes skewed by 8 UI are never flagged,
       a lane skewed by 20 UI is flagged late in every event; case
       ``clockloss`` repeats this after 25 restarts at 5/2 seeds 1 to 3 and
       7/3 seed 1, restart 12 included, where a lane skewed by 8 UI aligns
       first; ``tb/unit/assembler`` locks on a lane six cycles late, relocks
       onto lanes five and then six cycles ahead of it exactly eight events
       after they align, and keeps its reference when a lower lane aligns
       later in the same cycle
   * - R10
     - A halved clock frequency or a lane moved to another legal pin passes
       lint, simulation, synthesis, packing and routing.
     - serious
     - A CI check compares the constraints file with the pin and bank plan
       and the clock table.
     - ``tests/constraints`` (a moved pin and a halved frequency are
       rejected) and planted fault 1 of ``tests/mutants``
   * - R11
     - Equal (jet, score) keys and equal-distance tracks leave the order
       undefined, so spy comparison counts false mismatches.
     - minor
     - A total ranking key ending in the muon slot, and match ties to the
       lower track rank or jet index.
     - model tie tests and the directed ``tie_tracks``, ``tie_jets`` and
       ``tie_scores`` events of the testbench cases ``errors`` and
       ``resets``
   * - R12
     - A window register larger than the scanned range lets the model find
       tracks that the hardware never scans.
     - minor
     - The scan rule is part of the specification and the model, and the
       window registers store at most 255.
     - ``test_board`` window writes, the TRACK_WINDOW write of 0x1FF in the
       testbench case ``resets``, and the directed ``window_edge`` and
       ``wrap_phi`` events
   * - R13
     - The output spy freezes one or two events behind the input spy, so the
       event that caused an error freeze has no output.
     - minor
     - The output spy stops once the freezing event's output frames are
       written.
     - ``tb/unit/spy`` freezes by command and by each trigger and reads
       back the same 48 events from both spies; at board level the case
       ``errors`` freezes on its first CRC error and checks the frozen
       event's output record, and the cases ``smoke`` and ``resets``
       freeze by command
   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With 12 tracks dealt evenly, each list holds two, so a muon at φ 101
       never meets its track at φ 106 and a far track wins.
     - serious
     - Sectors are filled by rank, six tracks each, and an event with 48
       tracks or fewer is scanned whole.
     - ``test_sparse_jet_finds_true_track`` and the directed ``sparse12``
       event of the testbench case ``errors``
   * - S2
     - A muon between one list's highest φ and the next list's lowest φ
       belongs to no sector, and a shared boundary value belongs to two.
     - serious
     - A sector's range runs from its boundary up to the next present
       sector's boundary, cyclically, and a muon on a boundary belongs to
       the higher sector. Emptied tracks take no part in boundaries.
     - ``test_muon_between_boundaries_goes_to_lower_sector``,
       ``test_muon_on_shared_boundary_goes_to_higher_sector``,
       ``test_emptied_lane_takes_no_part_in_boundaries``
   * - S3
     - The five ODDRX2F cells can leave reset on different edge-clock edges
       and skew the output lanes by 2 UI.
     - serious
     - The edge clock is stopped through ECLKSYNCB while the CLKDIVF and
       ODDRX2F resets are released, then restarted.
     - testbench case ``clockloss``: after each of 25 restarts the four
       output lanes start on the same bit; with the edge-clock stop left
       out (``+eclksync_ignore_stop``) the lanes are 2 UI apart; a 2 UI
       skew of the forwarded clock cannot be seen at its pin
   * - S4
     - A single missing crossing-clock edge escapes the toggle monitor but
       moves the core PLL by 25 ns, and the timeline is never re-measured.
     - serious
     - The recovery sequence also starts on loss of PLL lock, and the
       timeline relocks after eight events in which every aligned lane
       arrives more than two words from the stored phase.
     - ``tb/unit/assembler`` moves every lane by 13 cycles and checks the
       relock after exactly eight events, and by two cycles and checks that
       nothing changes, and after a reset with the phase cleared it locks
       one cycle behind the stored phase; case ``clockloss``: a single
       missing clk_bx edge, a 0.5 µs dropout and a lock loss of each PLL
       each run the restart sequence, which drops the stored phase, and
       return to 288 UI
   * - S5
     - Spy data carries no emptied-lane mask, so the host model includes
       the tracks of an emptied lane and counts mismatches on a healthy
       board.
     - serious
     - Each spied event stores the assembler's 30-bit emptied mask, and the
       host model applies it.
     - ``tb/unit/spy`` reads the stored masks back, the top-level cases
       compare the frozen record's mask words with the assembler's mask,
       and ``tests/host`` checks that the host comparison applies the
       spied mask; the ``smoke``, ``spy_stuck`` and ``spy_late`` cases
       dump the testbench's frozen spy and compare it with
       ``python3 -m tools.host spy-compare``: no mismatch on a clean run,
       and exactly the planted output bit or the late lane's bits
       otherwise
   * - R14
     - Steering the left lane PLL to the nearest phase step still leaves up
       to 1/16 UI, so a left earliest lane reaches 288.06 UI (600.13 ns),
       and a 1.0 ns difference between the phase detector's two sample
       routes leaves the lanes near half a UI apart while the detector
       reads them aligned.
     - serious
     - The output launches one UI earlier in every build (287 UI from a
       right earliest lane), and the residue of the steering, the
       detector's error and the bound on its sample routes are budgeted
       together (Specification, Left lane PLL phase). The side beats'
       routes are bounded by the crossing check on every route.
     - testbench case ``clockloss_skew`` (``make tb-long``): the left lane
       PLL's offset is drawn across the whole range at every restart, a
       third of the draws within 0.05 UI of half a UI, and the launch is
       checked against clk_bx and the earliest and latest lanes after
       every restart; ``tools/crossing_check.py`` on every route
   * - R15
     - A phase step of the output that is also the PLL's feedback is pulled
       back by the loop, so the detector never reads alignment and the left
       lanes never return after a clock loss.
     - serious
     - eclk_left comes from CLKOS, which is stepped, and CLKOP closes the
       loop. The search ends after 16 steps or 250 µs, releases the
       receivers all the same and sets the ``left PLL unsteered`` bit of
       STATUS.
     - ``tb/netlist/pll.sh`` (the PLL model pulls a step of its feedback
       output back and moves CLKOS by an eighth of a VCO period per step);
       testbench case ``steer_timeout``, in which the model ignores every
       step: the receivers are released at the bound and the bit reads as
       set over UDP after every restart
   * - R16
     - In a dense event the scan can stop short of a track inside the
       window that beats every scanned track, and a count of the scanned
       window tracks stays at zero.
     - serious
     - A slot sets ``scan_cut`` when its last scanned track still lies
       inside the muon's φ window, an event with any such slot is counted
       in DENSE_EVENTS and flagged in the spy record, and the model
       computes both.
     - ``tests/model/test_dense.py``; ``tb/unit/matcher`` compares every
       slot's flag with the model on the directed events of
       ``tests/cases/dense_scan.events`` (the review's 24-track event,
       which the scan reads whole at this board's sector size, the same
       miss at 96 tracks, 96 tracks all inside the window, and the window
       edges); testbench case ``dense`` reads, clears and reads the
       register over UDP and compares the spy bit with the model
   * - R17
     - Two words are 1.67 clk_proc cycles at 5/2 and 1.56 at 7/3, and the
       core PLL locks in one of two or three phases, so a lane 20 ns late
       can be read after one restart and emptied after another.
     - minor
     - The specification states the accepted skew as a window at the
       frame-done toggle that holds at both ratios and every lock phase:
       always read up to 8 UI after the reference lane, always flagged
       late from 18 UI.
     - testbench case ``skew_window`` (``make tb-skew-window``) at 5/2 and
       7/3: lanes at both edges of the window through restarts, with every
       core clock lock phase reached
   * - R18
     - If output word alignment shifts sclk_right after the right
       receivers have aligned, they lose word lock and spend another scan
       pass.
     - minor
     - ALIGNWD is tied low. Both word clocks are restarted under stopped
       edge clocks before any receiver is released, and the receivers of
       both sides start after the left PLL steering (Specification, Clock
       loss).
     - ``make clockloss-late-divider``: the full-size restart with the
       right CLKDIVF model starting one edge-clock cycle late, every right
       receiver aligned exactly once; the output then leaves 2 UI late,
       which is a listed miss (README, known issues)
   * - Q1
     - The forest table row for bits 11:8 said that an index of NF or above
       reads as 0. Stored as 0, the word 0x080A on an eight-feature build
       sends a muon of pt 200 (feature 0 is 100) right where index 8 must
       go left, and a host that reads its load back fails on a legal word.
     - serious
     - The index reads back as written and no table word is altered on
       writing. Only the feature value of an index of NF or above is 0
       (Interface, Forest tables, and Specification, Scorer features).
     - ``tests/model/test_quality.py``: 0x080A and 0x0F0A kept as written
       and scored with every quality at NF 8 and 9; ``tests/host``: index
       15 loaded and read back on both builds; ``make unit-scorer`` reads
       split words with random indices 0 to 15 at NF 8 and 9, and its
       quality sweep loads 0x0800 to 0x08FF, 0x080A among them, scoring
       every quality code against each at NF 9 and as 0 at NF 8. Its
       directed case loads 0x0F0A into 16 roots and 0x080A into the other
       16, reads both back as written and scores muons with feature 0 at
       100 and every quality code against the model at NF 8 and 9; index
       15 decoded as feature 7 scores 464 where 16 is expected
   * - Q2
     - No top-level run uses the NF 9 build that the third release ships,
       and NF had no named parameter, so a top whose BUILD reads 9 while its
       scorer keeps 8 would send every quality split left without an error.
     - serious
     - The top-level parameter ``NF`` (make variable ``NF``) is the one
       source of the count for the kinematics, the scorer and BUILD bits
       3:0, and the third release is built with NF 9 at both grades
       (Specification, Scorer features).
     - ``make tb-nf9`` in CI, on NF 9 testbenches at 5/2 and 7/3: BUILD
       reads 0x59 and 0x29 in every case; ``quality`` loads the trained
       quality forest over UDP into the inactive bank, selects it in
       mid-traffic and selects the eight-feature bank again, 1,170 passed
       and 0 failed at each ratio; the error, domain reset, control and
       dense cases scored with the quality forest pass at both ratios;
       ``smoke_nf9``, whose vectors equal the eight-feature ones, 356 + 8
       and 0; every case at 287.00 UI. The testbench refuses vectors
       written for another NF. ``make tb-sustained-nf9``: 2,000 full events
       scored with the quality forest, 10,148 and 0 at 5/2 and at 7/3,
       every event at 287.00 UI (Verification, Nine-feature build). The
       one-split forest with muons of quality 12 and 5 runs only against a
       host-side board model (Q5)
   * - Q3
     - The load rule refused every split on index 8 or above in an
       eight-feature file, so a file padded on index 8 at threshold 255,
       which scores alike on both builds, would not load. Without a rule,
       index 8 at threshold 10 sends quality 11 to 15 right on NF 9 only.
     - serious
     - An eight-feature file is refused only for a split on index 8 below
       threshold 15. Indices 9 to 15, and index 8 at 15 or above, load on
       both builds. Padding on index 0 is a rule for the trainer, checked
       when a file is saved (Specification, Forest files).
     - ``tests/model/test_quality.py``: ten split words in eight- and
       nine-feature files, and the default forest with every padded split
       moved to index 8 scoring alike at NF 8 and 9 over 40 events;
       ``tests/host``: the padded and refused files on both builds, with
       992 or no table writes. The three committed forest files load.
       Case ``quality`` on the NF 9 testbench at 5/2 and 7/3 scores 48 events with
       ``forest_padded.json`` alone, the shallow forest with its 256 padded
       splits on index 8, before and after the quality forest, all matching
       the model
   * - Q4
     - The 1.10 growth bound named neither a baseline nor a cell count.
       Yosys LUT4 alone and LUT4 with two per CCU2C can pass one way and
       fail the other, and neither flip-flops nor cells outside the scorer
       were counted.
     - serious
     - The bound is taken on the same RTL at NF 8 and NF 9 in the whole
       design's synthesis, in LUT4 positions (LUT4, two per CCU2C, six per
       TRELLIS_DPR16X4), with the whole design's growth charged to the
       scorer and the flip-flops held to the same ratio (Specification,
       Scorer features).
     - ``rtl/score/ooc.sh`` checks the out-of-context ratio in LUT4 and
       LUT4 positions (runs/ooc). Not yet run: the whole-design check
   * - Q5
     - The spy comparison did not say which NF the model runs with. A model
       at NF 8 on an NF 9 board counts score mismatches wherever a quality
       split goes right, and can pass a fault that sends it left.
     - minor
     - The host tool reads BUILD bits 3:0 and runs the model with that NF
       and the tables of the bank that was active, and ``--nf`` overrides
       it (Specification, Scorer features).
     - ``tests/host/test_host_quality.py``: a one-split quality forest on a
       fake NF 9 board with muons of quality 5 and 12 passes, and with
       ``--nf 8`` fails in score bits alone; case ``quality_spy`` of
       ``make tb-nf9``: the host comparison takes NF 9 from BUILD and finds
       no mismatch in 4 spied events scored with the quality forest, at 5/2
       and 7/3
   * - Q6
     - "Narrowing to four bits" could be read as taking threshold bits 3:0,
       so quality 3 against threshold 0x20 would go right.
     - minor
     - A quality split compares with the whole 8-bit threshold. The scorer
       may compare four bits only if a threshold with any of bits 7:4 set
       never sends the split right.
     - ``tests/model/test_quality.py``: 16 qualities against all 256
       thresholds, and (3, 0x20), (15, 0x10), (15, 14), (1, 0) and (0, 0)
       through registers and frames; ``make unit-scorer`` at NF 9 with
       random quality thresholds and a sweep of all 16 quality codes against
       every threshold 0 to 255, one score bit per split decision; a
       threshold clamp at 14 instead of 15, which the random thresholds
       pass, fails 70 checks of the sweep
   * - Q7
     - A file of 31 trees, or with a tree of 14 thresholds, was not on the
       refusal list. Loaded over a bank whose tree 31 holds leaves of +50,
       it leaves that tree in place, and the board scores 50 above the
       vector writer.
     - minor
     - A file is refused when ``trees`` does not hold 32 trees, a split
       list does not hold 15 integers or a leaf list 16, and a refused
       file writes no table word (Specification, Forest files).
     - ``tests/model/test_quality.py``: ten files of the wrong shape;
       ``tests/host/test_host_quality.py``: 31 trees, 14 thresholds and 17
       leaves refused with no write
