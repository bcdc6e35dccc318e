Correlator verification
=======================

The correlator is verified at two levels. A pytest suite checks the bit-exact
Python model in ``model/`` against the rules of the Specification, and a
self-checking testbench drives the board top level ``slt_top`` through its
pins and compares every output frame with vectors written by the model.
Expected values in the model tests are worked out from the Specification's
arithmetic in ``tests/model/reference.py`` and in the tests themselves, never
by calling the model a second time.

Model tests
-----------

You run the model tests from the repository root with ``make test-model`` or
``python3 -m pytest -q tests/model``. They need pytest and numpy and take
about ten seconds.

========================= ==========================================================================
File                      What it checks
========================= ==========================================================================
test_frames.py            CRC-16 check value 0x29B1, frame layout, a failed CRC for every single
                          flipped bit of a frame, word order on the wire, hex round trips
test_records.py           field positions of the four record kinds, round trips, reserved bits
                          ignored, object order in the payload
test_event.py             dealing of tracks by φ rank, lane mapping, cleared valid bits of emptied
                          lanes
test_matcher.py           φ wrap across 0, saturation at ±255, the strict window, track and jet
                          ties, sector boundaries, home sector, scan order, the scan-rule miss,
                          sparse and dense events, emptied lanes in the boundaries, and the scan
                          against generated events
test_kinematics.py        pTrel and impact significance examples and sweeps, the sine table file,
                          the eight and nine features
test_forest.py            node walk, the ``>`` rule, feature indices at or above NF, padded
                          splits, score saturation, the register image of both banks
test_ranking.py           ranking key order and slot order on equal keys
test_board.py             whole events: lane flags, emptying, output frames, the window and cone
                          write above 255, forest write rules
test_quality.py           a quality split at every threshold 0 to 255 for every quality code,
                          through the register image and whole events at NF 9, indices at or
                          above NF at both builds, eight-feature forests alike at NF 8 and 9 and
                          loaded from files without the ``features`` key, nine-feature file
                          round trips and refusals, training on a quality-only label
test_vectors_features.py  the case's ``features`` line and its copy in ``control.txt``, a
                          nine-feature forest refused only for a case of 8, ``smoke`` and
                          ``smoke_nf9`` alike, the padded file against the shallow forest,
                          the quality case with every quality code and its quality splits
                          reached both ways, and the ``CASE_nf9`` copies with quality splits
                          both ways
========================= ==========================================================================

The count of tracks lost by the sector lists runs over 600 generated events
of all three kinds with seed 46. The generator seldom fills all 96 track
slots, so each event is topped up with uniform pile-up to 96 tracks before
the count. A lost track is a valid track inside the default window (32) that
the scan never reaches, and the test requires zero.

The window clamp is visible through ``Config.write``, which stores 255 for a
larger value. The matcher clamps its window and cone arguments as well.

Top-level testbench
-------------------

Running it
~~~~~~~~~~

You write the vectors with the model and then run one or more cases:

.. code-block:: sh

   make vectors
   sh tb/top/run.sh smoke errors resets

``make tb`` writes the vectors of the eleven CI cases and runs them side by
side on one build, and ``make tb-long`` writes the vectors of the clock-loss
and spy fault cases and runs them. ``run.sh`` builds the testbench with
Verilator into ``build/tb_top/obj`` when a source has changed. It runs
Verilator and then ``make`` on the generated files, compiling the check
coroutine of over 50,000 lines at ``-O0`` through ``unoptimized.mk``,
because GCC takes about 400 s on that one file at ``-Os`` and 30 s at
``-O0``. It reads ``build/vectors/CASE/`` for each case, and writes
the log to ``build/tb_top/CASE.seedN.log``. It prints progress as the simulation
runs, a summary per case, and finally one line ``N passed, N failed``. It
exits non-zero on any failure. A missing vector file, an unparsed line, a
crash and a time-out are all failures.

================= ===================================================================
Setting           Meaning
================= ===================================================================
``SEED``          simulator seed, which also draws the edge-clock restart edges and
                  the ODDRX2F release delays (1)
``TB_TIMEOUT``    wall-clock limit per case in seconds (3600)
``TB_FLAGS``      extra Verilator options, for example ``-GLANE_PHASE=0.8``
``TB_SOURCES``    replaces the RTL and primitive source list
``TB_BUILD``      build and log folder (``build/tb_top``)
``TB_VECTORS``    folder that holds one vector folder per case (``build/vectors``)
``TB_PLUSARGS``   extra plusargs for every case, for example a fault switch
``TB_SPY_CASES``  cases whose spy is dumped and compared by the host tools (``smoke``,
                  ``smoke_nf9`` and ``quality_spy``), besides every case that plants
                  an output fault
``TB_SPY_EVENTS`` events per spy dump (4)
``+preroll``      first pre-roll length in events (512), a plusarg
``+timeout_us``   simulated time limit, a plusarg
``TB_CONTROL``    ``udp`` or ``raw`` passes ``+udp`` or ``+raw``: control over UDP, with ARP
                  and ICMP, or in raw EtherType 0x88B5 frames. Without it the first
                  BOARD_ID read tries both by turns and keeps the one answered
``TB_JOBS``       cases run side by side on one build (1); ``make tb`` sets 8
================= ===================================================================

When ``TB_SOURCES`` is not set, ``run.sh`` builds from the RTL and defines
``TB_RTL_PATHS``, which gives the testbench the ranker register, the register
bus and the domain reset outputs. The output faults, the reset probes and the
clock stop in the middle of a request need them, and on a netlist build they
fail with a message instead.

The testbench parameters ``ETH_FREQUENCY`` and ``RX_FREQUENCY`` set the two
Ethernet clocks, ``LANE_PHASE`` adds a sub-UI phase to each lane,
``RESET_CYCLES`` sets the length of a forced reset, ``POWER_UP_CYCLES``,
``PHY_RESET_CYCLES``, ``PHY_SETTLE_CYCLES`` and ``PRESENT_CYCLES`` scale the
management sequence down to microseconds, ``SCAN_TAPS`` and
``SCAN_FRAMES`` (4 and 1) scale the delay scan of the link receivers, and
``SENDER_RESTART_NS`` (15,000) is the scaled time within which senders
return after a clock loss. ``ACTIVITY_CYCLES`` (1,000, 40 µs) is the board's
control activity time, so that the activity LED goes dark within a case. Runs
of the same case with different seeds keep separate logs
(``build/tb_top/CASE.seedN.log``). A run that is killed while it builds can
leave ``build/tb_top/lock`` behind, which you then remove.

Stimulus
~~~~~~~~

============== ============= ====================================================
Port           Frequency     Note
============== ============= ====================================================
clk_bx         40 MHz        reference for the lanes, held low by a clockloss or bx_gap directive
osc_25mhz      25 MHz        held low by an mgmt_stop directive
phy_clk125     125.003 MHz   drifts against every other clock
rgmii_rxc      124.998 MHz   the host's own transmit clock
============== ============= ====================================================

Each lane is driven at 480 Mb/s, 12 bits per clk_bx period, with frames back
to back and bit boundaries on the clk_bx rising edge. A skew directive delays
one lane by whole UI (25/12 ns). With ``LANE_PHASE`` set, lane ``n`` is also
delayed by ``LANE_PHASE × ((7n) mod 10) / 10`` UI.

Before event 0 the testbench sends pre-roll frames with empty payloads, so
that the board can align and take its forest before the vectors start. If
the board is not ready when the pre-roll ends, the pre-roll grows by 256
events, which keeps the tags counting into tag 0 at event 0. Loading one bank
of the forest takes about 400 µs of simulated time.

Control frames go to the board over RGMII as the Interface document gives
them, with the frame check sequence. The PHY is taken to add the RGMII
delays, so the host changes its data a quarter period before each rxc edge
and samples the board's data a quarter period after each txc edge. An
unanswered request is sent again after 150 µs, at most three times. The setup
runs in this order:

#. wait for phy_reset_n and read BOARD_ID, over UDP and in a raw frame by
   turns every 20 µs unless ``TB_CONTROL`` chose one, and keep the kind that
   the board answers;
#. write the words of ``forest.txt`` that come before its first FOREST_SELECT,
   resending a frame that a domain in reset refuses;
#. poll TIMELINE and LANE_ALIGNED every 5 µs until the timeline is locked
   and all 30 lanes are aligned, and read the reference lane;
#. write MONITOR_CLEAR, and when the case has a CRC error that the spy
   trigger can catch (see below), write 1 to SPY_TRIGGER_MASK and read it
   back;
#. write the rest of ``forest.txt``, starting with the select.

The directives of ``control.txt`` are applied in the vectors' events. A
write or select goes out in one frame with a read-back of the same address
as soon as its event starts, without waiting for the answers to earlier
frames, because the board buffers frames and runs them in order.

============== ===========================================================================
Directive      Action
============== ===========================================================================
skew           delays the lane from the first bit of the event's frame on
reset          forces the stages of the domain's reset synchronizer to ones in the middle
               of the event's frames for 20 cycles of its clock, then releases them just
               after a rising edge, so the synchronizer releases the reset itself
write          answered with bus_error for a table entry of the active bank and with
               success otherwise
select         FOREST_SELECT write, answered with success, or with success or bus_error
               when a restart follows within four events
clockloss      ``at E clockloss STOP SILENCE``: holds clk_bx low for STOP ns in place of
               the rising edge that starts event E's frame, then drives every lane low
               for SILENCE ns (at most ``SENDER_RESTART_NS``) before that frame, as
               senders that restart late
bx_gap         ``at E bx_gap N``: holds clk_bx low for N periods in place of the rising
               edge that starts event E's frame, with the senders running on, see clk_bx
               gaps
pll_unlock     ``at E pll_unlock PLL TIME``: makes LOCK of the ``left``, ``right`` or
               ``core`` PLL model fall for TIME ns at the start of event E, with clk_bx
               running
reset_probe    ``at E reset_probe DOMAIN``: holds the ``left``, ``right``, ``proc``,
               ``output``, ``eth``, ``rx`` or ``mgmt`` reset in the middle of event E's
               frames and probes it, see Reset probes
mgmt_stop      ``at E mgmt_stop TIME MODE``: holds osc_25mhz low for TIME ns around a
               FOREST_SELECT write, see Management clock stops
proc_stop      ``at E proc_stop TIME MODE``: holds clk_proc low for TIME ns, a whole number
               of events and at least six, around a TRACK_WINDOW write, see Processing
               clock stops
stuck_bit      ``at 0 stuck_bit LANE BIT VALUE``: holds payload bit BIT of output lane
               LANE at VALUE in the ranker register, see Spy dump
late_word      ``at 0 late_word LANE``: makes output lane LANE's payload a word late in
               the ranker register, see Spy dump
control_checks ``at E control_checks``: the control path checks over UDP, see Control
               over UDP
dense_count    ``at E dense_count``: reads DENSE_EVENTS, clears it and reads it again,
               see Dense events
tag_bit        ``at E tag_bit LANE``: flips one of tag bits 7 to 3 of the lane's frame and
               keeps its CRC, so the frame has another tag and a failed CRC
tag_crc        ``at E tag_crc LANE``: sends another tag (bit 7 flipped) with a good CRC and
               then flips a payload bit
tag_sync       ``at E tag_sync LANE``: sends another tag (bit 7 flipped) and flips one bit
               of the sync pattern, with the CRC computed over the broken header
crc, tag,      already contained in ``lanes.hex``, parsed for the lane monitor and spy
drop, directed checks
============== ===========================================================================

The vector writer puts the lane errors into ``lanes.hex``: ``crc`` flips a
payload bit, ``tag`` sends another tag (bit 7 flipped) with a good CRC, and
the three ``tag_`` errors send another tag in a frame that fails, which
must raise both the crc and the tag flag. Every error keeps tag bits 2:0,
which select the frame's slot in the elastic buffer. The writer stops with
an error when the model does not give a ``tag_`` lane both flags.

Read-back expects the stored value: 255 for a window or cone written above
255, the sign-extended leaf, the split bits 11:0, and the old value after a
refused write.

Checking
~~~~~~~~

The four output lanes are sampled half a UI after each edge of
lane_out_clock. Frames are found by the sync pattern and a good CRC on lane 0
and then taken every 216 bits on all four lanes. Once the board is ready, the
first output frame is tied to the latest input frame with the same tag that
ended before it, and every later frame to the next event. From then on
every output frame must keep the same position, through every reset.

The latency is measured from the end of the last bit of the reference
lane's frame at the pin to the start of the first bit of the output frame at
the pin. The reference lane is read from TIMELINE at lock. The latency must
stay within 0.1 UI of its first value, must not exceed 288 UI (72 words) and
may fall short of it by at most one UI, which covers a sub-UI lane phase.

Each checked event is compared with the alternatives of ``expect.txt``. An
alternative matches when its four frames equal the output bit for bit and its
mask is ``*`` or equals the emptied mask of the event. The testbench takes
that mask from the assembler's event bundle (``event_valid``, ``event_tag``
and ``emptied_mask``) through hierarchical references in
``tb/top/tb_paths.svh``, because a LANE_EMPTIED read over RGMII takes longer
than an event. On a mismatch the closest alternative is reported, and the end
of the log lists the mismatch count of every frame bit that ever differed.

Recovery windows
~~~~~~~~~~~~~~~~

After a receiver reset the vectors send the side's lanes with empty
payloads, and after a skew change or a drop they accept the lane either
emptied or read, for a window of events. From the first event after the
window the lane carries objects again and must be read, so a receiver that
takes longer than the window shows as mismatched frames and masks. The
window follows from the Specification's realignment time at the testbench's
scan, in which a tap times out after SCAN_FRAMES + 12 frame periods. A skew
change first costs the four bad frames that end frame lock, and two events
cover the point of the disturbance within its event and the read of the
realigned lane.

=============================== ======================================= ======== =========
Quantity (frame periods)        Formula                                 CI scan  Full scan
=============================== ======================================= ======== =========
Realignment time                SCAN_TAPS × (SCAN_FRAMES + 12) + 36     88       2,084
Recovery window                 4 + realignment time + 2                94       2,090
Spoiled pass, added after drops SCAN_TAPS × (SCAN_FRAMES + 12) + 8      60       2,056
=============================== ======================================= ======== =========

The CI scan has SCAN_TAPS 4 and SCAN_FRAMES 1. The testbench computes the
recovery window as ``RECOVER_EVENTS`` from its own parameters, and the vector
writer computes the same 94 events from the same scan as the default of its
``recover`` setting, which a case may only lengthen. The testbench fails a
case whose vectors send a reset side's lane with a non-zero payload inside
the window, which the vectors of a ``recover`` of 40 do (``reset right in
event 10: lane 18 carries objects in event 50, inside the 94-event recovery
window``). A reset probe holds its side in reset for several microseconds
before the realignment starts, so ``domain_resets`` sets a longer
``recover`` (see Reset probes). A lane back from a drop of four frames or more may find the scan pass
it returns into spoiled, so both the testbench and the vector writer make
the window after such a drop longer by the spoiled pass of 60 events.

Spy buffers and lane monitors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every case also reads the spy buffers and the lane monitors over RGMII. The
expected counts come from the directives, and the expected spy words from
the frames that the testbench sent and checked. Only the scan width, and an
emptied mask that the vectors leave open, are taken from the RTL. The
testbench first works out which lanes are disturbed. A skew change, a drop
and a receiver reset of the lane's side disturb it from their event until
the recovery window has passed (after a drop, the window and a spoiled pass
after its last frame), a clock loss or PLL lock loss disturbs every lane
from three events before it until the recovery budget has passed, and a
lane that starts more than two words (8 UI) behind the least skewed lane is
disturbed throughout. Each skew change, each drop of four frames or more and
each receiver reset costs the lane one loss of frame lock, and each clock
loss or PLL lock loss costs every lane one or two, two when a scan pass
catches the senders' return.

The spy is frozen in one of two ways. When the case has a CRC error (a
``crc`` or ``tag_`` directive) on a lane that is not disturbed in its event, and no lane is disturbed up to that
event, the trigger armed during setup must freeze the spy on exactly that
event. Otherwise the testbench writes a freeze command to SPY_CONTROL at the
start of event 14, and the frozen event must be one of the 16 events that
follow. The testbench then reads:

#. SPY_CONTROL until it shows frozen, then SPY_LAST_INDEX, which must show
   48 recorded events;
#. both again once every write has settled (10 events) and every disturbed
   lane has realigned, which must return the same values, so the frozen spy
   survives the processing reset of the resets case;
#. the 47 words of the frozen event's output record, which must equal the
   payloads of the four output frames that the testbench checked, the frozen
   event's tag twice and the emptied mask of the alternative that matched,
   or the bundle's mask where the vectors allow any mask;
#. the tag words of the slots one, two and 47 events older;
#. the 12 input-window words of lanes 0, 15 and 29 and of the lanes with a
   CRC or tag error in the frozen event, each lane only when it is not
   disturbed, which must equal the frame that the testbench sent, the
   injected error included;
#. word 0 of lane 0 in the slots one and 47 events older.

The lane monitor counters are read after that. The lanes read are every
lane named by a lane error, drop or skew directive, lanes 0, 17, 18 and 29 when
a receiver reset covers them, and the lowest, middle and highest lane that
no directive touches. All six fields of each are read, between two reads of
the frame counter of the lowest untouched lane.

=============== ========================================================================
Field           Expected
=============== ========================================================================
frames          at least the bundles that read the lane and at most all bundles, counted
                from the clear, for every lane, and between the two bracketing reads
                for an undisturbed lane
CRC errors      number of crc and ``tag_`` directives on the lane, undisturbed lanes only
tag errors      number of tag and ``tag_`` directives on the lane, undisturbed lanes only
late frames     the same as tag errors, because a frame with another tag leaves the
                expected one missing, undisturbed lanes only
losses          the losses of frame lock worked out above
scan width      not zero and equal to the receiver's own scan width, read through
                ``tb/top/tb_paths.svh``
=============== ========================================================================

The testbench counts the bundles that the assembler hands on, and for each
lane those in which the lane was not emptied. The lower bound takes the
bundles from the answer to the MONITOR_CLEAR write up to the sending of the
counter reads, and the upper bound takes every bundle from the sending of
the clear up to the answers of the reads. A bundle that reads a lane had
its frame on time, and the monitors count no event without a bundle, so the
bounds hold for any order in which the lanes align. The frame count of the
lowest untouched lane cannot bound a disturbed lane, because after a
restart that lane can be among the last to align and count fewer frames
than the others.

Last, one frame of twelve requests checks the refusals and the clear. Input
lane 30, input word 6, output slot 48 and record word 47 are read, a spy
window word and SPY_LAST_INDEX are written, 0x2003 is read, a counter is
written, field 6 and 0x01F1 are read, and every one of these must end with
bus_error. A MONITOR_CLEAR write must then succeed, and the frame counter of
the untouched lane must read 8 or less right after it.

The ``tag_errors`` case sends a ``tag_bit`` frame on lane 9, a ``tag_crc``
frame on lane 10 and a ``tag_sync`` frame on lane 11 in every third event
from 6 to 48, away from the reference lane 0 and the side boundary. The spy
must freeze on event 6, and each of the three lanes must count 15 CRC
errors, 15 tag errors, 15 late frames and no loss of frame lock. A frame
whose sync pattern is broken under a good CRC is published by the link
receiver as a bad frame at its held boundary, and only four bad frames in a
row end frame lock. The case passes 527 checks on the RTL of commit
563fbdf. Copies of the vectors with some of the errors renamed
``tag`` fail these checks, with ``lane 11: 15 CRC errors, expected 1`` when
lane 11's errors from event 9 on are renamed, and with ``SPY_CONTROL reads
00000602 after the CRC error of event 9`` and the spy words of event 9 when
the errors of event 6 are renamed.

=============================== ====================================================
Check                           Counted
=============================== ====================================================
output frame of a lane          4 per checked event
latency                         1 per checked event
emptied mask                    only when it fails
output frame position           only when it fails
missing output frame            only when it fails
register answer and read-back   1 per directive write, select and setup step
vector file line                only when it fails
spy control and index           2 or 3 after the freeze, 1 when they are read again
spy window word                 1 per word read
spy dense flag                  1 per spied event with a known flag, in a case with
                                a dense_count
dense counter                   3 per dense_count
lane monitor read status        1 per counter read
lane monitor field              1 for the bracket, 3 per disturbed and 7 per
                                undisturbed lane
refused request and clear       12
spy dump read                   1 per dumped event and 1 for the fault prediction
host comparison of a dump       8, 1 per expected bit and 1 for a stuck bit, counted by
                                ``spy_check.py``
reset probe                     5, and 1 per request sent in reset
output path probe               7
control probe                   6
receive probe                   7
management probe                10
management clock stop           3 per directive
processing clock stop           3 per directive
control path over UDP           35
restart                         10 per clock loss or PLL lock loss, see below
clk_bx gap                      4 per bx_gap, besides its restart's
latency over all restarts       1 when the case has a restart
emptied mask after recovery     only when it fails
=============================== ====================================================

Clock loss and restarts
~~~~~~~~~~~~~~~~~~~~~~~

The ``clockloss`` case runs 17,500 mixed events with 25 restarts, 720 events
apart. clk_bx stops 21 times, for 25 ns (one missing rising edge) up to 10 µs,
and the lanes stay silent for 0 to 15 µs after it returns. The first stop, 2
µs with 12 µs of silence, is the scaled case of review row R6. Each of the
three PLLs also loses its lock for 200 ns with clk_bx running. Lanes 5 and 26
are held back by 8 UI and lane 17 by 20 UI throughout. Bank 0 is selected
twelve events before the sixth restart and bank 1 ten events before the
nineteenth, and table writes after those restarts check that the bank taken
refuses writes and that the tables read back unchanged.

The primitive models in ``sim/ecp5`` behave as below, so that a restart
sequence that skipped a step would show at the pins.

=========== ================================================================================
Model       Behaviour that the restarts rely on
=========== ================================================================================
EHXPLLL     LOCK falls and the outputs stop three reference periods after CLKI stops, and a
            period more than 2 % off the one before also drops LOCK, so a single missing
            clk_bx edge does. LOCK rises again after 300 stable periods (7.5 µs).
            ``unlock_until`` drops LOCK with CLKI running, and ``output_delay`` moves
            every output against CLKI by any time. With DPHASE_SOURCE ``"ENABLED"`` a
            falling PHASESTEP edge moves the output that PHASESEL selects by an eighth of
            a VCO period (0.125 UI on a lane PLL), later for PHASEDIR 0, and a falling
            PHASELOADREG edge or RST returns it to its static phase. A step of the
            feedback output leaves that output on CLKI, moves every other output the
            opposite way and drops LOCK. A short pulse or a select that changes less
            than 5 ns before the edge is counted in ``port_violations``, which must stay
            0 in every restart case.
ECLKSYNCB   STOP acts after two or three falling edges, drawn on every change, so the edge
            clock restarts on either of two edges against the lanes.
CLKDIVF     released while CLKI runs, it starts on the first or second rising edge at random;
            released while CLKI is stopped, on the first.
ODDRX2F     counts its own transfer edges from the first edge-clock edge after its reset is
            released, and each cell sees the release after its own delay of up to 4 ns,
            drawn from the seed.
=========== ================================================================================

``tb/netlist/pll.sh``, which ``make tb-long`` runs first, tests the EHXPLLL
model on its own in Icarus and Verilator with the lane PLL's settings and
CLKOS as the stepped output. It checks 29 points in each simulator: a step
later and two earlier move CLKOS by 260.4 ps each and stretch or shorten one
half period by exactly that, 17 steps bring CLKOS back onto its grid, a step
of CLKOP (the feedback) leaves CLKOP on CLKI, moves CLKOS one step earlier and
drops LOCK until it relocks, PHASELOADREG and RST restore the static phase, a
2 ns PHASESTEP pulse is counted, ``ignore_steps`` holds the phase, delays of
0.3 ns and −1.1 ns move both outputs exactly, and lock, clock stop and
``unlock_until`` behave as the table above says. Each of three faults
planted in a copy of the model fails the test: a reversed PHASEDIR (14
checks fail), a feedback step that moves CLKOP instead of the other outputs
(4 checks), and an edge lost where a step crosses the start of a reference
period (2 checks).

The vector writer leaves events unchecked from three events before each
restart until ``restart`` events after it (145 in the case). The window is
far shorter than the budget below, because the left lane PLL model runs
without offset and the phase search aligns on its first judged result, so
the frame comparison resumes about 65 µs after each restart and catches a
recovery that is slower than this case needs. The testbench stops
comparing output frames when the restart begins and then checks, for every
restart:

#. the PLL reset asserted, the output-path reset asserted and released, and
   the processing timeline unlocked, so the whole sequence ran;
#. a bundle in which only the lanes held back by more than two words are
   emptied (lane 17), and every receiver aligned, within both recovery
   budgets below after the clock returned or the lock dropped, with no
   register access in between;
#. the same emptied mask in every later bundle up to the next restart;
#. frames on all four output lanes at the same bit, each lane searched on
   its own;
#. a latency of 288 UI, equal to the one at power-up, on the first checked
   event, after which every checked event must match the model as usual.

At the end the latencies of all restarts must agree within 0.1 UI. Each
restart line of the log also gives the reference lane and the phase of
sclk_right against clk_bx, which is 0 or 4.17 ns.

The recovery budget takes each step of the Specification's clock-loss
budget with the testbench's own parameters. Every step is scaled except the
sequence after the lock, whose phase search is bounded in clk_mgmt cycles
and waits on detector results that are not scaled. At full size the same
formulas stay within the Specification's figures.

=========================== ============== ============================================ ========== ==========
Step                        Specification  Formula                                      Full size  Testbench
=========================== ============== ============================================ ========== ==========
Clock presence              0.1 ms         PRESENT_CYCLES × 40 ns                       0.1 ms     4.0 µs
Senders restart (assumed)   15 ms          SENDER_RESTART_NS                            15 ms      15.0 µs
Sequence after the lock     0.26 ms        4 × 16 + 6,250 clk_mgmt cycles of 40 ns      252.6 µs   252.6 µs
Two scan passes             2.0 ms         2 × (SCAN_TAPS × (SCAN_FRAMES + 6) + 18)     1.17 ms    41.4 µs
                                           frames of 450 ns
Timeline lock               0.1 ms         8 events of 450 ns                           3.6 µs     3.6 µs
Sum                         17.46 ms                                                    16.5 ms    316.6 µs
Spoiled pass and            1.86 ms        2 × SCAN_TAPS × (SCAN_FRAMES + 12) + 44      1.86 ms    66.6 µs
realignment time                           frames of 450 ns
Sum with that line                                                                      17.2 ms    341.8 µs
=========================== ============== ============================================ ========== ==========

A scan pass gives each of SCAN_TAPS taps at most SCAN_FRAMES + 6 frames,
which holds the frame in progress at the move, the frame that finds the
boundary again, the judged frames and room for four false sync patterns. The
lane then needs one frame to find the sync pattern, one to confirm it and 16
clean frames to align, which makes the 18.

The Specification's own line for the scan is the pass that the senders'
return spoils, SCAN_TAPS × (SCAN_FRAMES + 12) + 8 periods, and the
realignment time that follows, SCAN_TAPS × (SCAN_FRAMES + 12) + 36 periods.
At the CI scan that is 148 periods against the testbench's 92. The testbench
keeps its tighter budget as ``RECOVERY_NS`` and sizes the restart windows
(``RESTART_EVENTS``, 705 events) by it, because the receiver meets it with a
wide margin and a slower scan then shows at once. It waits for each restart
up to the Specification's budget, ``SPEC_RECOVERY_NS``, and checks the first
bundle with only the held-back lanes emptied and the last lane to align
against both figures, so the log tells a miss of the testbench's budget from
a miss of the Specification's.
Presence is scaled by 1/25 (PRESENT_CYCLES 100 for 2,500), the senders'
allowance by 1/1000, and a scan pass from 1,298 frames to 46. The PLL models
relock 7.5 µs after the PLL reset is released at the end of presence, inside
the senders' line as in the Specification. The full-size limit of 20 ms is
not simulated.

The sequence after the lock is the one line that keeps its full size. It
holds four steps of 16 clk_mgmt cycles and the phase search, whose time
bound of 6,250 cycles covers 16 steps and 17 judged detector results of at
most 8.3 µs each. A judged result takes two detector periods of 512 clk_eth
samples, and the testbench does not scale clk_eth, so the longest search that
the Specification allows still takes up to 144 µs. A search bound scaled as
the other management timers are (250 cycles at 1/25) would end every search
that needs a step before the step is judged. The searches of
``clockloss_skew``, which need up to four steps, would then end unsteered,
and the testbench would be checking an RTL whose time bound breaks the
Specification's rule that it covers the longest search. A scaled bound that
keeps that rule would be at least 3,600 cycles and save little. The budget
therefore adds the Specification's own line unscaled, and every check stays
exactly as strict as the Specification's sum with the testbench's scaled
steps. The line is taken from the Specification and not from the RTL's
parameters, so an RTL whose search runs past it shows as a late recovery.
The testbench also counts the PHASESTEP pulses at the left lane PLL model, prints
them on each restart line with the time of the last one, and fails a restart
whose search takes more than the Specification's 16 steps.

Restarts must lie at least ``RESTART_EVENTS`` + 4 events apart, which the
testbench checks before the run. With the search in the budget that is 709
events at the CI scan and 877 at the scan of 16 taps, so ``clockloss``
places its restarts 720 events apart and ``clockloss_skew`` 880.

Each of these checks was made to fail once, by a fault switch in the
testbench or a primitive model, or by a copy of the vectors with a bad input.
None of them is active unless named.

========================== ==================================================================
Switch or input            Fault
========================== ==================================================================
``+eclksync_ignore_stop``  ECLKSYNCB keeps the edge clock running
``+ignore_lock_loss``      the management's lock inputs are held high
``+sender_delay_ns=60000`` the senders stay silent 60 µs longer than the case says
``+forget_bank``           the active bank is set to 0 at each restart
lane 5 at 20 UI            a copy of the vectors whose ``control.txt`` holds lane 5 back by
                           20 UI instead of 8
drop of lane 3             the case cut to 600 events with a drop of lane 3 in events 120
                           and 121, after the first recovery and before the next checked
                           event
========================== ==================================================================

Their first failures, in the same order, were:

.. code-block:: text

   FAIL restart 0: output lanes skewed by 0 0 -2 -2 UI
   FAIL restart 3 (event 535 pll_unlock): PLL reset never asserted
   FAIL restart 0: no bundle with only lanes 00020000 emptied 64.0 us after the clock returned
   FAIL event 185 lane 0: 14 bits differ from the closest of 1 alternatives
   FAIL event 4: emptied mask 00020020 matches no alternative
   FAIL tag 120 after restart 0: emptied mask 00020008, expected 00020000

With the edge-clock stop left out, the output also leaves at 290 UI from
power-up on.

clk_bx gaps
~~~~~~~~~~~

A ``bx_gap`` directive withholds N rising edges of clk_bx, which then runs
on its grid again, so clk_bx stays low for N × 25 + 12.5 ns. The senders
run on, and the frames resume at the next edge. The gap is far shorter
than the 1 µs that ends the clock's presence, but the PLL models drop lock
at the stretched period, so the board restarts. The testbench runs the
directive as a clock loss of N × 25 ns with no silence, so every restart
check above applies, and the vector writer leaves the events around it
unchecked as for any restart.

From one clk_bx period before the gap until the timeline has locked on
lanes that all aligned after it, the testbench also watches LED 0 at every
change and reads STATUS back to back. LED 0 must stay lit and every read
must return bit 0 set. The reads count as directive accesses, so the
restart's check of no register access during the recovery still holds.

``bx_gap1`` withholds one edge (37.5 ns low) and ``bx_gap8`` eight
(212.5 ns) in event 40 of 240 mixed events. The watch lasts 38.4 µs and
takes 16 STATUS reads. On the RTL of commit 563fbdf each case passes 600
checks. With a presence that the restart clears, LED 0 went dark 0.22 µs
(one edge) and 0.26 µs (eight edges) after the watch began, and 2 of the 16
reads returned bit 0 clear, the first 2.4 µs after the watch began.

``make tb`` with these three cases among its eleven took 162 s on four
cores with the build current, and the three cases run side by side took
26, 35 and 42 s. Their NF 9 copies pass as many checks on the 5/2 and the
7/3 build, each at the 287.00 UI launch.

Spy dump and host comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host tools compare the testbench's own spy as you would compare a
board's. After the spy and monitor checks, a case named in ``TB_SPY_CASES``,
and every case that plants an output fault, reads the newest
``TB_SPY_EVENTS`` events of the frozen spy over RGMII in full: the input
windows of all 30 lanes and the output record, 407 words per event. It
writes them in the host tools' dump format to
``build/tb_top/CASE.seedN.spy.json``. The settings and the forest in the dump
are the ones that the testbench loaded, not read back, which saves 992
reads. A case that writes a window or selects a bank has no single setting
for all its events, so its dump fails. Next to the dump the testbench writes
the bit mismatches that the comparison must report (``.expected``).

``run.sh`` then runs ``tb/top/spy_check.py``, which calls
``python3 -m tools.host spy-compare --dump`` on the dump, prints its report
and checks it against the expected mismatches:

#. the exit status, 0 without a fault and 1 with one, and the result line;
#. the number of events compared;
#. no output tag mismatch, emptied mask fault or readout fault;
#. the count of every expected bit, and no other bit in the table;
#. for a stuck bit, the verdict ``stuck at`` its value.

A line of the bit table that it cannot parse is a failure.

Two cases plant a fault in the ranker's payload register after every
update. The register feeds both the spy and the output framer, so the
testbench expects the changed payload in its own frame check as well.

=========== =================================================================
Case        Fault
=========== =================================================================
spy_stuck   output lane 1, payload bit 120 (rank 2, ips bit 7) held at 1
spy_late    output lane 0 a word late: the lane sends the low nibble of the
            tag in payload bits 183:180 and every payload bit four bits later
=========== =================================================================

The expected count of a bit is the number of dumped events in which the
changed payload differs from the model's payload at that bit, taken from the
alternative that matched the event. A fault that reaches a dumped event
without a checked model payload fails the dump.

Dense events
~~~~~~~~~~~~

An event is dense when a matcher slot's scan stops inside its muon's φ
window (Specification, Matching). The matcher unit testbench compares every
slot's ``scan_cut`` and the event's ``dense`` flag with the model in every
event, and runs the directed events of ``tests/cases/dense_scan.events``.
Each of these carries the flag and the matched track of its slots worked out
by hand, and the vector writer stops when the model gives another value.

========================== ======= ========== ===============================================
Event                      Tracks  Flags      Purpose
========================== ======= ========== ===============================================
r16                        24      0          the plan's review example, six lists of four:
                                              four sectors are all read, and the track at
                                              Δφ 50, Δη 0 is matched
r16_cut                    96      1, 0       the same miss at full size: the scan ends
                                              inside the window without a match, and the
                                              better track lies just beyond it
dense96                    96      1 in all   every track inside every muon's window
dense96_invalid,           96      0          invalid muons, and a window of 0
dense96_window0
g8_dense, g9_cut           48, 54  0, 1       G = 8 never sets the flag, G = 9 can
edge_out, edge_in          96      0, 1       the last scanned track TRACK_WINDOW above the
                                              muon and one count closer
edge_below                 54      0          the last scanned track exactly TRACK_WINDOW
                                              below the muon
wrap_cut                   96      1          a window across φ = 0
last_sector_full,          96      0, 1, 1    emptied lanes move the last scanned track to
last_lists_emptied,                           a lower list and to the sector before
last_sector_emptied
========================== ======= ========== ===============================================

The ``dense`` case sends these events through the board at a TRACK_WINDOW of
100, together with the model's ``dense_cut`` and ``dense_window``, between
mixed events that the model finds not dense. Seven dense events and four
that must not count come before event 23, and three more dense events in
events 55 to 57. Two dense events in events 84 and 85 are then cleared by a
processing reset in event 92, and three follow in events 106 to 108. The
case file names the events file with a
``directed_file`` line, and the vector writer refuses an event from it whose
window, cone or emptied lanes differ from the board's.

A ``dense_count`` directive sends one frame when its event E starts: a read
of DENSE_EVENTS, a write that clears it, and a second read. Event E − 3 has
passed the matcher before the frame reaches the board, and an event that
starts after the answer has not, so only the events from E − 2 to the event
in progress at the answer can fall on either side. The first read must lie
between the events that ``dense.txt`` marks dense for certain since the
previous clear and that number plus the events of both open stretches whose
flag is 1 or not known. The clear must succeed, and the second read may
count only the open stretch of this directive. The count runs from
power-up, because the pre-roll carries no muons, from the previous clear or
from a ``reset proc`` directive, which clears it too. The events from two
before that reset to ten after it are an open stretch, because the reset
can meet them anywhere in their processing. The testbench fails a
``dense_count`` within that stretch, and one that follows a restart, a
processing or management reset probe or a clk_proc stop.

The dense flag of every spied record is checked too. Record word 44 of the
frozen event and of its neighbours must carry the model's flag in bit 16 in
every case, where ``dense.txt`` gives one value. In a case with a
``dense_count``, word 44 of every spied event with a known flag is read
after the spy check and must hold the flag and both tags.

=============================================== ====== ====== ==========================================
Run                                             Passed Failed Result
=============================================== ====== ====== ==========================================
matcher unit, three configurations              1,476  0      24 of 492 events dense in each
``dense``                                       874    0      DENSE_EVENTS 7, 3 and 3 after the
                                                              processing reset, each exactly as
                                                              expected, 0 after each clear; spy frozen
                                                              on event 15 with 3 of its 16 known events
                                                              dense
=============================================== ====== ====== ==========================================

The reads in events 40, 70 and 122 were answered in events 46, 76 and 132,
and no event of those stretches is dense, so each expected range held one
value.

Each check was seen to fail on a planted fault, one at a time and removed
afterwards. The unit faults were planted in ``matcher_slot.sv`` and
``matcher.sv`` and the board faults in ``processing_registers.sv`` and
``spy_buffers.sv``.

=============================================== ======= ====================================================
Fault                                           Failed  First failure
=============================================== ======= ====================================================
flag allowed when G ≤ 8                         138     sparse12, scan_cut of slot 0 1/0
flag without a valid muon                       9       dense96_invalid, slots 0, 3 and 7 1/0
upper window compare one count wide             3       edge_below, scan_cut of slot 0 1/0
lower window compare one count wide             3       edge_out, scan_cut of slot 0 1/0
φ of the lowest valid lane of a sector kept     15      wrap, slots 0 to 4 1/0
``dense`` from slot 0 alone                     6       a generated event, dense 0/1
model compare ``|dphi| <= TRACK_WINDOW``        writer  edge_out: the model gives scan_cut 1 track 49,
                                                        the event file 0 and 49
counter adds 2 per dense event                  3       DENSE_EVENTS answered 14, expected 7 to 7
clear ignored                                   4       DENSE_EVENTS after the clear answered 7, expected
                                                        at most 0
counter kept through a processing reset         1       DENSE_EVENTS answered 5, expected 3 to 3
spy dense flag held at 0                        3       spy record of event 12: word 44 00000c0c, expected
                                                        00010c0c
=============================================== ======= ====================================================

Only the directed events caught the two window edges, and no generated event
of the unit run did. The saturation of DENSE_EVENTS at 0xFFFFFFFF, and a
write in the cycle of a count, are not tested.

Reset probes
~~~~~~~~~~~~

A ``reset_probe`` directive resets one domain alone in mid-traffic. The
testbench takes the register bus for itself, waits until no other frame is
open, forces the domain's reset synchronizer as a ``reset`` directive does
and sends one frame while the reset is held. It then sends a frame of 16
reads and releases the reset so that the synchronizer output falls in the
clk_eth cycle before one of them starts on the register bus. The starts of
the first two reads give the request rate, and the release is placed just
after the domain clock edge three edges before the chosen one. The bridge's
answer time can move by a clk_eth cycle, so a placement that misses holds the
reset again, at most four times. Each hold counts as one more possible loss
of frame lock for the side's lane monitors.

====== ============================================ =============================================
Domain Held in reset                                Reads around the release
====== ============================================ =============================================
proc   BOARD_ID and STATUS succeed. Reads of        EVENT_COUNT: bus_error for every read that
       TRACK_WINDOW, LANE_ALIGNED, TIMELINE,        starts before the reset ends and in the first
       EVENT_COUNT, a lane monitor counter,         clk_eth cycle after it, success from 64
       MONITOR_CLEAR, the three spy registers,      cycles after it. Then TRACK_WINDOW, SPY_CONTROL
       an input and an output spy window and a      and FOREST_SELECT read unchanged.
       table entry, and writes of TRACK_WINDOW,
       MONITOR_CLEAR, SPY_CONTROL (re-arm) and
       FOREST_SELECT, all end with bus_error.
left,  BOARD_ID, STATUS, LANE_ALIGNED, a lane       LANE_ALIGNED: success, with the side's lanes
right  monitor counter of the side and              unaligned in every read that starts within
       SPY_CONTROL succeed, and LANE_ALIGNED shows  16 frames of the end of the reset, the first
       the side's lanes unaligned.                  clk_eth cycle after it included.
====== ============================================ =============================================

The testbench also checks the stimulus itself: the first read that starts
after the reset ends must start no more than one clk_eth cycle after it. The
``domain_resets`` case probes the right side in event 40, the left side,
with the reference lane, in event 120 and the processing domain in event
200. A side probe releases its reset about 15 events after its directive,
and the side realigns from the release, so the testbench also checks that
the vectors send the side's lanes empty for the realignment time and two
events (90 events) from the event of the release. The case's ``recover`` of
120 events covers that with room for a second hold, and its ``settle`` of 40
events covers the longer processing reset.

In every RTL build the testbench also watches the copy of the processing
reset that the register, spy and monitor request paths take, and the write
and answer enables made from it: each must move only on a rising edge of
clk_proc, except under the bridge's clear while clk_proc is stopped, and a
TRACK_WINDOW or JET_CONE write must be stored exactly when it is answered
with success. The spy and monitor unit testbenches meet 40 trigger mask
writes, 40 re-arms and 40 MONITOR_CLEAR writes with a reset asserted at a
drawn time between clock edges and make the same checks. With the copy
made combinational from the reset, each of the two unit testbenches fails at
every reset asserted between edges. The ``resets`` and ``domain_resets``
cases fail once each, at their processing reset, but only because the
testbench forces it in the time step of a clk_proc edge and the watch sees
it ahead of the edge.

No top-level case sends a TRACK_WINDOW or JET_CONE write while the
processing reset is asserted, so the register unit testbench
(``tb/unit/registers``, ``make unit-registers``) meets them instead. It
drives ``processing_registers`` alone, presents every request on a rising
edge as the bridge does, and asserts the reset at a drawn time between edges
around 64 window writes, 8 window reads and 8 DENSE_EVENTS writes.
``reset_taken``, the store and answer enables and ``ack`` must move only on
a rising edge. Both windows are read back after every reset, and a write
must hold its clamped value exactly when it was answered and leave the old
value when it was not. The run requires both outcomes at least once, and
DENSE_EVENTS must count only the dense results presented after the reset
ends. With ``reset_taken`` made combinational from the reset, the run fails
at all 80 resets. With the store qualified by the reset itself while the
answer keeps ``reset_taken``, it fails at every write answered with the
reset asserted in the cycle of the request (19, 11 and 19 failures with
seeds 1 to 3). The real module passes 415 checks with each of these seeds,
and the run takes about 4 s with its build.

The output path, control and receive domains have probes of their own,
because no register lives behind the first and the other two carry the
requests themselves. Each forces its reset synchronizer for 20 cycles of
its clock, and the processing timeline and receivers must go on meanwhile:
every bundle from the hold until the checks end must carry the emptied mask
of the case (no lane). The ``reset_probes`` case probes the output path in
event 40, the control domain in event 110, followed by the bridge wait
probe below, and the receive domain in event 260.

====== ========================================= ================================================
Domain Stimulus                                  Checked
====== ========================================= ================================================
output The synchronizer is released so that the  The output timeline drops its lock in reset and
       reset ends one sclk_right edge before the takes it again within 60 µs. Every frame found
       running timeline would reach word 0, so   on the pins before that carries an empty
       a frame boundary falls in the first cycle payload, and at least one is found. The four
       after the reset.                          lanes then start on one bit, and the first
                                                 checked event leaves at the power-up latency.
eth    An MDIO read of PHY 1 register 2, then a  The cut frame gets no answer. The waiting frame
       frame of 16 requests, its 13th a          is answered in full: FOREST_SELECT the active
       FOREST_SELECT write of the active bank,   bank, SCRATCH 0 (it held 0xC0DE0001 before),
       and a second frame that waits in the      JET_CONE its value, BOARD_ID, and MDIO_STATUS
       receive buffer. The reset is forced on    busy. Its FOREST_SELECT read starts only after
       the clk_eth edge after the select leaves  the abandoned select has been answered, and the
       the bridge and released while the select  active bank is unchanged. The MDIO read then
       is still in flight.                       completes with 0x0141 and the answer bit.
rx     A frame received whole, then a frame cut  The first frame is answered and the cut one is
       40 bytes in. Then two frames on two more  not. The frame whose RX_DV is first sampled at
       holds: RX_DV first sampled at the edge    the edge where the reset ends gets no answer,
       where the reset ends, and at the edge     and the next one is answered, so SCRATCH holds
       after it.                                 the second frame's value at the end.
====== ========================================= ================================================

After the control probe the testbench probes the management bridge's wait
for a request that a control reset abandoned, twice. It sends a frame whose
13th request is a FOREST_SELECT write and a second frame of three reads
(FOREST_SELECT, MDIO_STATUS and BOARD_ID) that waits in the receive buffer.
On the clk_eth edge at which the select leaves the bridge it stops clk_mgmt
and forces the control reset for 20 cycles, so the select is abandoned
before clk_mgmt has seen it and the first read then meets it at the bridge
while the clock is still stopped. The clock returns without a
management reset.

===== ============ ================================================================
Stop  Select       Checked
===== ============ ================================================================
1.9   active bank  The bridge never counts the clock stopped. The select is
µs                 answered after the clock returns, the read leaves the bridge
                   only after that answer, and the waiting frame is answered in
                   full, FOREST_SELECT with the active bank and MDIO_STATUS
                   with 0x00060141. A read that took a stale answer would show
                   the MDIO_STATUS data of the control probe.
5.0   other bank   The first read ends with bus_error once the bridge has
µs                 counted the clock stopped and before the clock returns, the
                   MDIO_STATUS read after it ends with bus_error, and BOARD_ID
                   succeeds. The active bank keeps its value until 520 clk_eth
                   cycles after the clock returned.
===== ============ ================================================================

In both the cut frame must go unanswered, the read must have met the
abandoned select before the clock returned, and a FOREST_SELECT read after
the 520 cycles must succeed with the active bank.

The first read reaches the bridge about 1.76 µs after the stop begins, and
the bridge counts the clock stopped about 2.06 µs after it, so the short
stop of 1.9 µs leaves some 150 ns on either side. The stimulus checks fail
if the frame timing moves the read or the count past the clock's return.
On the commit that adds the probe ``reset_probes`` gave 1,804 passed and 0
failed with seed 1. After the short stop the select was answered 548 ns
after the clock returned and the read left the bridge 16 ns after that
answer. After the long stop the read ended with bus_error 16 ns after the
bridge counted the stop, and the bank stayed put.

Each of these faults, planted in a copy of the bridge, fails the case:

=========================================== ==================================================
Fault                                       First failures
=========================================== ==================================================
a start goes to ISSUE without waiting for   short stop: read issued 124 ns before the clock
a free handshake                            returned, FOREST_SELECT read answered with the
                                            stale 0x00060141; long stop: read done before the
                                            stop was counted, answered without bus_error
no withdraw when the clock stops            long stop: bank moved, FOREST_SELECT reads the
                                            other bank after the return, and the events
                                            scored with it fail
=========================================== ==================================================

The output path's own reset request also resets the right CLKDIVF, which
stops sclk_right and with it the right receivers. The probe therefore forces
the synchronizer only, which resets the framer, the frame serializers and the
output timeline, and the ODDRX2F cells and the forwarded clock keep running.
Only the restart sequence resets those, which the ``clockloss`` case covers.

The management reset is the power-up reset, so a management probe runs the
whole power-up sequence again. The testbench forces the reset for 20
clk_mgmt cycles once the spy and monitor checks are done, because the
power-up reset clears both. The ``mgmt_reset`` case probes it in event 320
and leaves 240 events unchecked after it.

#. When the reset ends, the control and receive domains are still in reset
   and phy_reset_n is low, so no request can meet the first cycle after it.
#. The PLL reset and the output path reset are asserted, and the output
   path reset is released again.
#. TIMELINE shows the lock and LANE_ALIGNED all 30 lanes within the
   recovery budget of the Clock loss and restarts section.
#. FOREST_SELECT reads 0, and a select of the case's bank then succeeds.
#. The four output lanes start on one bit, and the first checked event
   leaves at the power-up latency.

Management clock stops
~~~~~~~~~~~~~~~~~~~~~~

An ``mgmt_stop`` directive sends a FOREST_SELECT write of the inactive bank
to a stopped clk_mgmt. With ``before`` the testbench holds osc_25mhz low
and sends the write 100 ns later, so that the request starts after the
clock stopped. With ``during`` it sends the write and stops the clock on the
clk_eth edge at which the request appears on the register bus, before the
bridge's two synchronizer stages have passed it on. The clock stays low for
TIME ns (5,000 in the ``domain_resets`` case) and then runs again without a
reset of the management domain. The write must end with bus_error. The
management domain's active bank must keep its value from the stop until 520
clk_eth cycles after the clock returned, and a FOREST_SELECT read then must
succeed and return the old bank. If the bank moved, the testbench selects
the old one again, so that the following events are scored as the vectors
expect.

Processing clock stops
~~~~~~~~~~~~~~~~~~~~~~

A ``proc_stop`` directive follows the pattern of ``mgmt_stop`` with a
TRACK_WINDOW write of a new value. With ``before`` the testbench stops
clk_proc and sends the write 100 ns later. With ``during`` it stops clk_proc
at the first falling edge after the request appears on the register bus,
before the request can cross to clk_proc. The clock is forced low just after a
falling edge and released TIME ns later, a whole number of events, without
a reset of the processing domain. The checks are:

#. the write ends with bus_error;
#. the bridge flagged the clock as stopped, and no clk_proc edge came during
   the stop;
#. the stored track window keeps its value from the stop until 520 clk_eth
   cycles after the clock returned, and a TRACK_WINDOW read then succeeds
   with the old value.

Because the stop lasts whole events, the processing timeline keeps its phase
but falls that many tags behind the lanes, so every lane is flagged with a
tag error and emptied in every event (the last bundle before the reset
below shows ``3fffffff``). Nothing on the board detects this, because the
arrivals stay at the stored phase and no PLL loses lock. The testbench
therefore resets the processing domain after the checks, and the timeline
then takes the lanes' tag again. The vectors leave the events from three
before the stop to ``recover`` after it unchecked, and the lanes count as
disturbed for the lane monitor check. The ``reset_probes`` case stops
clk_proc for 3.6 µs in events 360 (``before``) and 410 (``during``).

Control over UDP
~~~~~~~~~~~~~~~~

Over UDP the host model sends every request as a UDP datagram to port
50200 of 192.168.10.1 from 192.168.10.100, port 50000, and takes an answer
only when its Ethernet, IPv4 and UDP fields are those that the Interface
document gives: the board's MAC and IP addresses, version and IHL 0x45,
identification 0, DF, TTL 64, a correct header checksum, port 50200 to port
50000, the UDP length and a UDP checksum of 0. An answer that fails any of
them is dropped and counted as no answer.

A ``control_checks`` directive runs these checks with the register bus
reserved:

#. an ARP request for 192.168.10.1 gets a reply with every field as
   specified;
#. an echo request with 40 bytes of data gets a reply with the same
   identifier, sequence number and data and correct checksums;
#. a SCRATCH write and read in one frame;
#. the nine drop counters are zeroed, and then one frame of each kind is sent:
   a bad frame check sequence, another destination MAC address, an ARP
   request for another address, a bad IPv4 header checksum, a first
   fragment, IPv4 options, another UDP port and EtherType 0x88B5. None may be
   answered, and the counters must read 1, 2, 1, 1, 1, 1, 1, 0 and 0 from
   DROP_FCS to DROP_OVERFLOW;
#. through MDIO_COMMAND and MDIO_STATUS, a read of register 2 of PHY 1
   (0x0141), a write of 0x0DE1 to register 4 that the PHY model stores, its
   read-back, and a read of the absent PHY 5, which gives 0xFFFF without the
   answer bit;
#. LEDs 0 to 2 lit while running, LED 3 lit 50 clk_mgmt cycles after an
   answer, dark after ACTIVITY_CYCLES + 50 quiet cycles and lit again after
   an echo reply.

The PHY model (``tb/top/phy_model.sv``) decodes clause 22 frames on the
rising edges of phy_mdc at PHY address 1. It drives the turnaround zero and
the read data 100 ns after each rising edge, and it counts a fault for an MDC
period below 400 ns, data that changes less than 10 ns before a rising edge,
a wrong start pattern, operation or turnaround.

Power-up from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-random-start`` shows that the board needs no start value other
than the configuration values and resets that the RTL states. It builds the
testbench in ``build/tb_random_start`` with ``--x-initial unique`` and runs
the ``power_up`` case on the seeds of ``RANDOM_START_SEEDS`` (1 to 12), four
side by side, with ``+verilator+rand+reset+2``. Every RTL variable without a
value then starts at a level drawn from the seed, while the testbench
variables that the case reads have values of their own. The case takes no
vectors, and ``run.sh power_up`` passes ``+power_up`` in place of them.

The lanes and RGMII stay idle. phy_clk125 and rgmii_rxc are held low until
0.6 × PHY_SETTLE_CYCLES clk_mgmt cycles after phy_reset_n rises, as a PHY
starts its clocks 0.6 ms into the 1 ms. From PHY_SETTLE_CYCLES + 5 cycles
after the rise on, the host reads BOARD_ID over UDP six times, 40 µs apart.
The checks are:

#. every read is answered with 0x534C5431 before the next one, and the
   board sends no other frame;
#. LED 3 stays dark until the end of the first answer and lights within 50
   clk_mgmt cycles of it;
#. LED 0 stays dark for the first PRESENT_CYCLES clk_mgmt cycles and is lit
   at the first read;
#. LED 2 stays dark, because no lane can align.

LED 1 is not checked, because the lock of the PLLs cannot be seen at the
pins. The run goes on past the RTL's own assertions, up to 100 of them, and
a seed fails on any assertion as well as on a failed check. Each seed
simulates 252 µs in about 10 s. The target is a stage of ``make ci`` that
starts after ``tb``, whose build leaves every object it needs in the
compiler cache, so that it takes under two minutes on four cores.

Timeline lock time
~~~~~~~~~~~~~~~~~~

After every processing reset, at power-up and in every restart, the
testbench takes the tag X of the first aligned arrival that the timeline sees
and counts clk_proc cycles until it locks. The Specification's rule gives
k = (X div 32) + 1 events, and the lock must come within 6 cycles of k
events (it comes 2 or 3 cycles after). The pre-roll starts at tag 190, so
with the scaled power-up the first aligned frames carry tag 248 and the
power-up lock of every case needs the longest sweep, eight events.

Lane timing drawn at every restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clockloss_skew`` case runs 10,120 mixed events with 11 clock losses
and one left PLL lock loss, 880 events apart, on a scan of 16 taps of one
frame:

.. code-block:: sh

   python3 -m model.vectors --case tests/cases/clockloss_skew.txt --out build/vectors/clockloss_skew
   TB_BUILD=build/tb_skew TB_FLAGS=-GSCAN_TAPS=16 \
     TB_PLUSARGS="+draw_lanes +draw_left_pll +iddr_window_ps=250 +udp +steer_check" \
     sh tb/top/run.sh clockloss_skew

``+draw_lanes`` draws the lane timing at power-up and afresh when clk_bx
returns after each clock loss: a lane drawn at random is first, half a UI
after the clk_bx grid, and every other lane is 0 to 3 UI (``+draw_skew_ui``)
and a phase of up to 0.95 UI later. ``+draw_left_pll`` draws the offset of
the left lane PLL model at the same moments, while the PLL is stopped: 0 to 3
whole UI and a fraction in [−0.5, 0.5) UI, where every third draw lies within
0.05 UI of half a UI. A pll_unlock restart keeps the lane timing and the
offset. ``+left_pll_delay_ps`` fixes the offset instead.
``+iddr_window_ps=250`` gives each IDDRX2F model a 250 ps sampling window in
which a data edge makes the bit random, so the scan sees the lane edges and
its sampling points fall anywhere along the delay line.

At power-up and after every restart the testbench prints one launch line and
checks the launch of the first checked output frame:

============================ ================================================================
Figure                       Check
============================ ================================================================
After the earliest lane      at most 288 UI (600 ns) from the earliest lane's last bit
After the latest lane read   at least 278 UI, the latest lane being at most two words behind
                             the earliest
After clk_bx                 within 0.1 UI of the power-up value, so the same to the UI after
                             every restart
============================ ================================================================

The line also gives the drawn offset and the distance of sclk_left from the
nearest sclk_right edge modulo a UI, which shows what the phase search left.
At the end the testbench prints the range of each figure. These checks run
in every case with restarts. With ``+steer_check`` the testbench also reads
the left PLL unsteered bit of STATUS over UDP at power-up and after every
restart, and the bit must be clear unless the left PLL model ignores its
phase steps.
Every restart line still prints the sampling taps and the lanes with delay
bits, and the latency from the reference lane must stay within 0.1 UI of
the power-up value as in every restart case.

Phase search that never aligns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``steer_timeout`` case runs 5,040 mixed events with four clock losses
and one left PLL lock loss, 1,000 events (450 µs) apart, on the CI scan of
four taps. The events after each restart stay unchecked for 720 events,
which covers the recovery budget of 316.6 µs and the longest stop of 5 µs:

.. code-block:: sh

   python3 -m model.vectors --case tests/cases/steer_timeout.txt --out build/vectors/steer_timeout
   TB_PLUSARGS="+ignore_phase_steps +left_pll_delay_ps=625 +udp +steer_check" \
     sh tb/top/run.sh steer_timeout

The left lane PLL model runs 0.3 UI late and ignores PHASESTEP, so the
detector never reads alignment and every search ends on its bound. After
every restart the left lanes must still be released and every lane aligned
and read within the scaled recovery budget of the clock-loss cases, with no
register access, and the left PLL unsteered bit of STATUS (bit 4) must read
as set over UDP. The launch checks above apply. The lane edges lie on the
clk_bx grid, so the left receivers sample each lane 0.3 UI after its edges
at tap 0, and the output launches from the left lanes, one UI earlier than
from the right ones. When a lane misses the
budget, the testbench waits on after the other checks of the restart and
prints when the last receiver aligned.

``+short_phase_step`` pulses the left PLL's PHASESTEP for 2 ns after the
power-up checks. It is a fault switch for the check that the restart cases
make at their end, that no PLL model counted a port violation.

Results of the drawn left PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs use seed 1. The RTL before the phase search launched at 288 UI from
a right earliest lane and had no unsteered bit, so its flag reads failed in
``steer_timeout`` and read as clear in ``clockloss_skew``. The RTL with the
phase search launches one UI earlier.

======================================== ======================================= ======================================
Figure                                   Before the phase search                 With the phase search
======================================== ======================================= ======================================
``clockloss_skew``                       2,351 passed, 57 failed                 2,381 passed, 0 failed
Launch after the earliest lane           284.50 to 287.50 UI                     286.50 UI at power-up and all 12
                                         (592.71 to 598.96 ns)                   restarts (596.88 ns)
Launch after the latest lane read        281.32 to 284.58 UI                     283.07 to 283.43 UI
Launch after clk_bx                      285.00 to 288.00 UI                     287.00 UI
sclk_left off the right grid             −0.500 to 0.496 UI, as drawn            −0.077 to 0.153 UI
Unsteered bit                            no such bit                             clear at all 13 reads
``steer_timeout``                        1,029 passed, 6 failed, with            7,150 passed, 4,578 failed
                                         restarts 165 events apart
Every receiver aligned after the return  within the budget                       174.48 to 177.33 µs, against the
                                                                                 scaled budget of 89.2 µs
Unsteered bit                            no such bit, 6 reads failed             set at all 6 reads
======================================== ======================================= ======================================

Before the phase search, restart 1 of ``clockloss_skew``, with the left lane
PLL 3 UI and −0.470 UI late and left lane 8 first, launched 3 UI early and
kept that launch until the next restart. Every other restart launched at
287.50 UI, including the three other draws near half a UI with a left lane
first (−0.500, 3 UI and 0.475, 1 UI and 0.453).

With the phase search, ``clockloss_skew`` passes every check. The RTL
that first had the search released the left receivers after the right ones,
and then ``clockloss_skew`` and ``clockloss`` each failed two lane monitor
checks, because a right lane counted more frames than the counted lane 0.
The RTL that releases both sides together after the search passes them,
and ``clockloss`` then gives 2,995 passed, 0 failed, with the launch 287.00
UI after the earliest lane and 279.00 UI after the latest at power-up and
all 25 restarts.
With a recovery budget that left the phase search out, ``steer_timeout``
failed, because the search runs to its bound of 16 steps, about 145 µs,
which the testbench does not scale. The lanes were then read again about
85 µs after the budget, so the output of the checked events in between
differed from the model and no latency was measured after the restarts. The
power-up launch was 286.00 UI after lane 0. The figures with the search in
the budget follow below.

At full size the search bound fits the Specification's budget. On the RTL
that released the left receivers after the right ones, the
``clockloss_full`` case, run as ``make clockloss-full`` runs it but with
``+ignore_phase_steps +left_pll_delay_ps=625 +udp +steer_check``, gave 1,195
passed, 1 failed. Every receiver aligned 15,427.58 to 15,787.53 µs after
clk_bx returned and every lane was read again 15,787.66 µs after it, against
20 ms. The unsteered bit read as set at power-up and after the restart, and
the launch was 287.00 UI after the earliest lane before and after it. The
one failure is the lane monitor check of lane 17 (39,451 frames against the
39,320 of the counted lane), which the release of both sides together
removes in the shorter cases. It was not run again on that RTL.

Each check was seen to fail on a planted input. The first three rows ran
``clockloss_skew`` on the RTL before the phase search, when the bound after
the latest lane was still 279 UI, and the last two ran on the RTL with it:

================================================ ==================================================
Planted input                                    Checks that failed
================================================ ==================================================
``+no_probe``, seed 3                            288.50 UI after the earliest lane (601.04 ns) and
                                                 289.00 UI after clk_bx at restarts 0 and 3,
                                                 2,041 passed, 676 failed
``+ignore_side_delay``, seed 4                   288.50 UI after the earliest lane at restart 2,
                                                 287.00 UI after clk_bx at restart 1, 2,208 passed,
                                                 282 failed
``+ignore_side_delay +draw_skew_ui=8``, seed 4   278.73 UI after the latest lane read at restart 0,
                                                 2,046 passed, 324 failed
the same, with the phase search                  276.66 UI after the latest lane read and 285.00 UI
                                                 after clk_bx at restart 3, 2,228 passed, 431 failed
``+short_phase_step`` on ``clockloss``, seed 2   one port violation counted, 2,993 passed, 2 failed
                                                 (the other is the lane monitor check of lane 29)
================================================ ==================================================

The unsteered bit check failed at all six reads of ``steer_timeout`` on the
RTL that had no such bit.

Phase search in the recovery budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were taken with the testbench of commit d58406c, which
adds the sequence after the lock to the recovery budget, and the case files
of commit ce07b64, on the RTL of commit 3ca5016 with seed 1. Each case ran
as ``make tb-long`` runs it. The column without the search repeats the
figures above, which ran on shorter cases whose restarts lay closer.

================================ ===================================== ======================================
Figure                           Budget without the search             Budget with the search
================================ ===================================== ======================================
``steer_timeout``                7,150 passed, 4,578 failed            5,967 passed, 2,787 failed
Receivers aligned after the      174.48 to 177.33 µs, against the      169.08 to 178.23 µs, against the
clock returned                   scaled budget of 89.2 µs              budget of 316.6 µs (341.8 µs in the
                                                                       Specification's)
Phase steps of each search       not counted                           16 at all 5 restarts, the last 144.11
                                                                       to 145.61 µs after the return
Launch after the earliest lane   286.00 UI at power-up, not measured   286.00 UI at power-up, 287.00 UI
                                 after the restarts                    after all 5 restarts
Unsteered bit                    set at all 6 reads                    set at all 6 reads
``clockloss``                    2,995 passed, 0 failed                69,620 passed, 0 failed
Receivers aligned after the      within the budget                     33.08 to 42.79 µs, no phase step
return                                                                 at any of the 25 restarts
``clockloss_skew``               2,381 passed, 0 failed                30,993 passed, 0 failed
Receivers aligned after the      within the budget                     47.73 to 95.88 µs, against 392.2 µs
return                                                                 at the scan of 16 taps (482.2 µs)
Phase steps of each search       not counted                           0 to 4, the last 19.63 to 47.43 µs
                                                                       after the return
Launch after the earliest lane   286.50 UI at power-up and all 12      286.50 UI at power-up and all 12
                                 restarts                              restarts, sclk_left −0.203 to 0.121
                                                                       UI off the right grid
================================ ===================================== ======================================

Every restart of the three cases now meets both budgets, and every search
of ``steer_timeout`` ends on its step bound. ``steer_timeout`` still fails,
on the latency. At power-up the timeline takes lane 0, a left lane, as its
reference and launches 286.00 UI after it. After every restart it takes
lane 18, a right lane, and launches 287.00 UI after it and after clk_bx. The
testbench requires every restart to keep the power-up latency within 0.1 UI,
so the first checked event after each restart fails, and so does every
later output frame, which the testbench maps at the power-up latency. All
2,787 failures come from this one UI. The Specification allows a
latency change of one UI between restarts after a search that ends at a
bound only where sclk_left lies near half a UI off the grid, and here it
lies 0.300 UI off. The check stays as it is, and the next section traces
the difference to the lane pins of the testbench. The budget without the
search hid it, because no latency was measured after those restarts.

The budget check was seen to fail on a planted fault. A copy of the RTL
whose search bounds were raised to 64 steps and 25,000 clk_mgmt cycles
(1 ms) gave 369 passed, 1,421 failed on ``steer_timeout``. At each of the
five restarts no lane had aligned within the Specification's budget of
341.8 µs, and the search took 38 to 43 phase steps, beyond the 16 that the
step check allows:

.. code-block:: text

   FAIL restart 0: no bundle with only lanes 00000000 emptied 341.8 us after the clock returned, the Specification's budget
   FAIL restart 0: lane 0 never aligned again
   FAIL restart 0: 40 phase steps, beyond the Specification's 16

A search bound raised in steps alone would still end at the time bound of
250 µs, inside the budget, so only the step check would catch it. That
fault was not run.

Lane edges off the clk_bx grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one UI of ``steer_timeout`` came from the testbench. Each lane reached
its pin through ``assign #(PHASE)``, and PHASE is 0 unless ``LANE_PHASE`` is
set. Verilator resumes a zero delay only at the next event of the
simulation, so a lane edge due on the clk_bx grid left the pin at whichever
clock edge came next. Sampled at the pins of lanes 0 and 18 in windows of
10 µs, the edges lay 0 to 0.625 ns after the grid from power-up on, and 0 to
0.700 ns with ``+left_pll_delay_ps=700``, so the latest of them fell on the
edges of eclk_left. The left receivers sample on those edges at tap 0.

The launch of a lane is counted from its first passing scan point. At
power-up every left lane passed tap 0, and after every restart every left
lane failed it, lane 0 on two frames with a bad CRC at the right boundary,
while every right lane passed it. The side delay took no part. It read 2 UI at
power-up and at restart 4 and 0 UI (taken as 4) at restarts 0 to 3, and the
launch of a left lane followed it exactly as that of a right lane did. The
output framer's lock and probes showed these values for lane 0 and lane 18:

=================================== ========================= =========================
Signal                              Power-up                  Restart 0
=================================== ========================= =========================
Side delay d, detector reading      2 UI, 2.22 to 2.42 UI     0 UI, 0.23 to 0.41 UI
Lane 0 scan at taps 0, 32, 64, 96   pass, pass with the frame fail, pass, pass, fail
                                    one bit later, pass, fail
Lane 0 first passing point, centre  tap 0, tap 48             tap 32, tap 48
Lane 0 extra UI (side, frame_offset 8 (6, 1, 1)               5 (4, 1, 0)
and delay_bits)
Lane 0 launch                       word 49, shift 0          word 49, shift 3
Lane 18 extra UI, launch            3, word 48, shift 1       1, word 48, shift 3
Lead of lane 0 over lane 18         1 UI                      0 UI
Output timeline locked on           lane 0, 286.00 UI         lane 18, 287.00 UI
=================================== ========================= =========================

After the restarts no lane was earlier than lane 18, so no probe moved the
launch. With f = 0.3 UI the Specification gives 285.7 to 286.7 UI from a
left lane, so 286.00 UI is the launch of a left lane whose edges lie on the
clk_bx grid. Counted from the grid, 287.00 UI is the launch of a left lane
whose edges reach the pin 0.625 ns late, on the edges of eclk_left, where
the Specification allows either end of the range (see Event timeline and
latency). The RTL, the side delay and the residue table were not at fault.

A lane without phase is now wired straight through, and its edges lie on
the clk_bx grid (0.000 ns in every window). Every left lane then passes
tap 0 at power-up and after every restart, and reports one delay bit:

================================ ========================== ==========================
Figure                           Zero delay at the pins     Lanes wired through
================================ ========================== ==========================
``steer_timeout``                5,967 passed, 2,787 failed 7,365 passed, 0 failed
Launch after the earliest lane   286.00 UI at power-up,     286.00 UI at power-up and
                                 287.00 UI after all 5      all 5 restarts
                                 restarts
Left lanes with a delay bit      18 at power-up, none after 18 at power-up and after
                                 a restart                  every restart
Sampling taps after a restart    16 to 48                   32 to 64
================================ ========================== ==========================

Seed 2 gives the same count and the same launch with the lanes wired
through.

The other cases were run again on the testbench with both changes, seed 1,
each as ``make tb`` and ``make tb-long`` run it:

=================================== ================= =============================================
Case                                Passed, failed    Launch after the earliest lane
=================================== ================= =============================================
smoke                               363, 0
errors, resets, domain_resets       1,332, 1,549,
                                    1,949, all 0
control_udp, reset_probes,          485, 1,804,
mgmt_reset, dense                   1,946, 878, all 0
clockloss                           69,620, 0         287.00 UI at power-up and all 25 restarts
clockloss_skew                      30,993, 0         286.50 UI at power-up and all 12 restarts,
                                                      sclk_left −0.203 to 0.121 UI off the grid
spy_stuck, spy_late                 366, 0 and 507, 0
=================================== ================= =============================================

``clockloss_skew`` draws the lane timing and so never passes through the
changed pins, and it gives the figures of the earlier runs.

The launch check was seen to fail on a planted input with the lanes wired
through. ``+ignore_side_delay``, which holds the side delay at 0 where it
reads 2 UI, gave 6,806 passed, 1,113 failed. The left lanes then launched
two UI late at power-up, so the output took 287.00 UI from the right lanes,
while restarts 0 and 3, whose side delay is 0 UI, launched at 286.00 UI:

.. code-block:: text

   FAIL restart 0: latency 286.00 UI, 287.00 UI before
   FAIL restart 0: launch 286.00 UI after clk_bx, 287.00 UI at power-up

Frame counts after an unsteered restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clockloss-full-unsteered`` runs ``clockloss_full`` with the left lane
PLL 0.3 UI late and ignoring PHASESTEP. Its monitor check once required a
disturbed lane to count fewer frames than the lowest untouched lane, lane 0,
and failed five lanes, because lane 0 aligned among the last after the
restart. The check now bounds every lane by the bundles since the clear (see
Spy buffers and lane monitors). On the testbench with that bound but the
lanes still behind the zero delay, the case gave 1,197 passed, 0 failed.
Every receiver aligned 15,398.33 to 15,531.03 µs after clk_bx returned, the
last lane 1, after 16 phase steps, the unsteered bit read as set, and the
launch was 287.00 UI after the earliest lane before and after the restart.

===== ========== ==============================================
Lane  Frames     Bundles that read it
===== ========== ==============================================
0     39,819     39,774
5     39,868     39,841
14    39,843     39,792
17    40,073     29, the lane being held 20 UI behind
26    40,058     40,020
29    40,089     40,031
===== ========== ==============================================

Every count lies at or below the 40,112 bundles from the clear to the
reads, and five lanes count more frames than lane 0, so the former check
would have failed them again. On the testbench with the lanes wired through
the case gave 1,197 passed, 0 failed as well. Every receiver aligned
15,295.23 to 15,297.48 µs after clk_bx returned, all 18 left lanes with a
delay bit, and the launch was 286.00 UI after the earliest lane and 278.00
UI after the latest read (lanes 5 and 26, 8 UI behind) before and after
the restart, the lower end of the Specification's range. Lanes 14 and 29
then counted 40,752 and 40,758 frames against the 40,746 of lane 0, within
the 40,716 that read them and the 40,774 in all. The bound was seen to fail on planted counts
in a copy of the lane monitors running the ``resets`` case. A counter that
added one more in every event gave 1,544 passed, 5 failed, and one
that stopped at 15 frames gave 1,544 passed, 5 failed, every failure being
the new bound of a read lane:

.. code-block:: text

   FAIL lane 18: 2977 frames, outside the 1451 bundles that read it and the 1542 in all
   FAIL lane 18: 15 frames, outside the 1451 bundles that read it and the 1542 in all

The frame bracket of the undisturbed lanes missed both faults, because the
lane that brackets them counted in the same way.

Results
~~~~~~~

These figures were made on commit 0107113 with the fixes of this section,
and the CI cases, ``clockloss`` and ``clockloss_skew`` seed 1 again on the
commit that adds them, with the same counts.

=============================== ======= ====== ==========================================
Run                             Passed  Failed Latency
=============================== ======= ====== ==========================================
smoke, errors, resets           347,    0      288.00 UI
                                919,
                                983
clockloss, 5/2 seed 1 and 7/3   2,891   0      288.00 UI at all 25 restarts
clockloss_skew, 5/2 seeds 1 to  2,303   0      287.50 UI at power-up and all 12 restarts
3 and 7/3 seed 1                               (the first lane is half a UI after the
                                               clk_bx grid)
=============================== ======= ====== ==========================================

In the skew case the sampling taps lie between 24 and 92, and 18 to 26 lanes
of a restart are a UI later through the delay line. Each fault switch, on
``clockloss_skew`` 5/2 seed 1, fails the case:

=========================================== ========================================================
Switch                                      Result
=========================================== ========================================================
``+ignore_delay_bits``                      1,879 passed, 412 failed, latency 288.50 UI
``+ignore_side_delay``                      1,878 passed, 680 failed, 286.50 to 287.50 UI
``+no_probe``                               1,878 passed, 761 failed, 287.50 to 290.50 UI
``+sender_delay_ns=60000`` (``clockloss``)  2,747 passed, 312 failed, a lane never aligns again
=========================================== ========================================================

Planted fault 3, which was listed as equivalent while the lock time had no
bound, is now caught by the resets case: the timeline locks 273 cycles after
the first aligned arrival of tag 60, where two events are expected.

Full size
~~~~~~~~~

``make clockloss-full`` runs one restart with the management timers, the
scan of 128 taps of four frames and the senders' 15 ms restart time
unscaled. It took 34 minutes for 45 ms of simulated time and gave 1,183
passed, 0 failed on commit 0107113 with the fixes of this section. Every
receiver aligned 15,328 to 15,365 µs after clk_bx returned, which is the
15 ms of silent senders and at most 365 µs of scan, and every lane was read
again 15,365 µs after it, against the Specification's 20 ms. A bank select
sent as clk_bx returned was answered with bus_error and bank 1 stayed
active, a table write to bank 0 was taken and one to bank 1 refused, and
every checked frame after the restart matched the bank 1 forest. The
latency was 288.00 UI before and after the restart, and the timeline locked
two events after the first aligned arrival (tag 61). Every receiver centred
at tap 21 of a 42-tap window, so this run does not exercise delay bits.

With the receiver that judges taps only at a held frame boundary the same
run gave 1,184 passed, 0 failed, in 50 minutes with its build. The
receivers aligned 15,850 to 15,879 µs after clk_bx returned, and every lane
was read again 15,870 µs after it, 4.13 ms inside the Specification's 20
ms. The scan is about 0.5 ms slower than before:

=============================== =================== ===================
Figure                          Commit 0107113      This receiver
=============================== =================== ===================
Receivers aligned after return  15,328 to 15,365 µs 15,850 to 15,879 µs
Every lane read again           15,365 µs           15,870 µs
Sampling taps                   21                  21 to 105
Latency before and after        288.00 UI           288.00 UI
=============================== =================== ===================

Accepted skew window
~~~~~~~~~~~~~~~~~~~~

The ``skew_window`` case holds lanes at both edges of the accepted skew
(Specification, Event timeline and latency) through 14 restarts: nine clock
losses of 1.5 to 10 µs with 0 to 6 µs of silent senders, three core PLL lock
losses and one lock loss of each lane PLL, 720 events apart in 9,715 mixed
events. The left lanes at 0 UI hold the reference. Every right lane is held
back by 4 UI, so that the other side's word clock never makes a right lane
the earliest. Lanes 5 and 12 arrive 8 UI after the reference lane, the last
skew that must always be read. Lanes 9 and 17 arrive 20 UI after it, the
first whole-word arrival beyond the 18 UI from which a lane must always be
flagged late. You run it at both ratios with

.. code-block:: sh

   make tb-skew-window

which writes the vectors and runs the case on the CI build and on a 7/3
build in ``build/tb_top_73``. After every restart the testbench requires
every bundle, from the first one in which only lanes 9 and 17 are emptied up
to the next restart, to have exactly that emptied mask, and the vectors check
the output frames of every other event. ``+lock_phases`` prints the phase of
clk_proc against the frame's clk_bx edge at every timeline lock and fails
the case unless the locks meet all PROC_RATIO_DEN phases of the core PLL,
because the verdict on a lane depends on that phase. The figures below come
from the commit that adds this section. On commit 43698af, with the
management sequence before it, the case gave the same counts at 288.00 UI.

====== ======= ====== ================================= ==========================
Ratio  Passed  Failed Timeline locks per core phase     Latency
====== ======= ====== ================================= ==========================
5/2    2,606   0      8 and 9                           287.00 UI at power-up and
                                                        all 14 restarts
7/3    2,606   0      3, 9 and 4                        287.00 UI at power-up and
                                                        all 14 restarts
====== ======= ====== ================================= ==========================

The recovery budget of commit d58406c counts the phase search, so the
restarts of the case now lie 720 events apart in 9,715 events (see Clock
loss and restarts). On the RTL of commit 3ca5016 the longer case gives
38,741 passed, 0 failed at both ratios, with 11 and 4 timeline locks per
core phase at 5/2 and 5, 4 and 7 at 7/3, and the latency at 287.00 UI at
power-up and all 14 restarts.

Two faults planted in a copy of the RTL of commit 43698af, each run once at
5/2, fail the case:

=============================================== ===========================================
Planted fault                                   Result
=============================================== ===========================================
R reads the lane verdicts of the cycle before,  2,031 passed, 325 failed: lanes 5 and 12
so the window is one cycle short                emptied after the restarts that lock at core
                                                clock phase 0 and read after those that lock
                                                at phase 1
R two cycles later (``LOCK_POSITION`` less 2)   1,594 passed, 512 failed: lanes 9 and 17 read
                                                in every event from power-up on
=============================================== ===========================================

The simulation has no routing and its first synchronizer stage settles at
once, so the read and late edges that it shows lie at 2T and 3T of toggle
skew. The case checks the verdict at the two edges of the window and at
every lock phase that the restarts reach, but it cannot show the 1.1 ns
settling or the 2.2 ns route spread that the window allows for. Lanes at 12
and 16 UI, where the verdict may depend on the lock phase, are not part of it.

Right receivers and a late word clock start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

sclk_right clocks the 12 right receivers as well as the output serializers,
so the right CLKDIVF must have restarted, which places the output words,
before the right receivers start to count on it. A restart of the divider
after they have aligned would cost them their word lock and a second scan
pass. ``+clkdivf_late_start=right_divider`` makes the CLKDIVF model of that
instance start one edge-clock cycle later than it otherwise would at every
release, so under a stopped ECLKSYNCB it takes the second rising edge
instead of the first. ``+count_right_alignments`` counts the alignments of
receivers 18 to 29 from each restart to the next restart or the end of the
vectors, and fails the case unless every one of them aligned exactly once.
It also fails a case without a restart. You run the full-size clock loss
with both on a build of its own in ``build/tb_full_late``:

.. code-block:: sh

   make clockloss-late-divider

=========================================== ======= ====== ================= ==============
Management sequence                         Passed  Failed Right alignments  Latency
=========================================== ======= ====== ================= ==============
Right divider restarted at the output step, 995     194    1 on each lane    290.00 UI
right receivers released before it but
without sclk_right until then
Both dividers restarted under stopped edge  995     194    1 on each lane    289.00 UI
clocks before the right receivers are                                        (287 expected)
released
=========================================== ======= ====== ================= ==============

The first row was run on commit 89f15c2 and the second on the commit that
adds this section. In both sequences every right receiver aligned exactly
once after the restart, 15,680 to 15,801 µs after clk_bx returned. Every
failure is a latency check: the output leaves 2 UI late at power-up and
after the restart (193 checked events and the restart's latency). No part of the
design corrects the edge on which the right CLKDIVF starts, because the
sequence relies on the release under a stopped edge clock to give the first
edge, so this target is not a release part. It fails until the output launch
follows the divider's edge or that start is shown to be fixed.

With a receiver reset of the right side between two restarts (a case
written for the purpose and not kept), the count fails as it should:

.. code-block:: text

   restart 0: alignments of right receivers 18 to 29: 2 2 2 2 2 2 2 2 2 2 2 2
   FAIL restart 0: right receivers 18 to 29 aligned 2 2 2 2 2 2 2 2 2 2 2 2 times, once each expected

Status
------

The model tests pass (143 tests). Planted faults in a copy of the model
(scan offset, boundary comparison, track and jet tie order, strict window,
score limit, window clamp) each make at least one test fail.

The three cases were run on slt_top with seed 1, and every check passes.
Every output frame and every emptied mask matches the model, every latency
is 288 UI, and every register answer, spy word and lane monitor counter is as
expected. The smoke case also passes with seeds 5 and 6, at 288 UI.

======== ======== ======== =================================================
Case     Passed   Failed   Spy and monitors
======== ======== ======== =================================================
smoke    346      0        frozen by command on event 15, 90 spy words,
                           3 lanes
errors   918      0        frozen by the CRC error of event 6, 114 spy words,
                           16 lanes
resets   981      0        frozen by command on event 15 and read after the
                           processing reset, 78 spy words, 5 lanes
======== ======== ======== =================================================

A copy of the smoke vectors with one bit flipped in an expected frame gives
exactly one more failure (event 10, lane 2, 1 bit). A copy of the errors
vectors whose ``control.txt`` names one more CRC error (lane 14) and one more
drop (lane 2) than ``lanes.hex`` holds fails the CRC count of lane 14 and the
loss count of lane 2. Each comparison of the spy and monitor checks was also
made to fail once by changing its expected value in a copy of the testbench.

The checks add between 120 and 270 events of simulated time to a case,
because the reads run over RGMII at about 0.5 µs per request. They make the testbench
build about 30 s longer, so the three cases take about 1.4 times as long as
before from a clean build.

The delay scan runs with four taps of one frame each. With eight taps a lane
took more than the 40 events that the vector writer allows to realign after
a drop, a skew change or a receiver reset.

The ``clockloss`` case was run at 5/2 with seeds 1, 2 and 3 and at 7/3 with
seed 1, and every check passes. The three earlier cases still pass with the
counts above.

===== ==== ====== ====== =================================================
Ratio Seed Passed Failed Restart 12 (event 2020)
===== ==== ====== ====== =================================================
5/2   1    2815   0      reference lane 0, 288 UI, recovered in 38.9 µs
5/2   2    2815   0      reference lane 0, 288 UI, recovered in 32.1 µs
5/2   3    2815   0      reference lane 0, 288 UI, recovered in 38.9 µs
7/3   1    2815   0      reference lane 3, 288 UI, recovered in 41.1 µs
===== ==== ====== ====== =================================================

Restart 12 stops clk_bx for 2 µs and the senders resume at once. At 5/2 the
first lane to align after it is lane 5, held back by 8 UI, and the timeline
locks on it. Before the relock onto an earlier lane was part of the
Specification, the timeline kept that reference, so every output frame up
to the next restart left at 296 UI instead of 288 UI, and with seeds 1 and
2 lane 17, only 12 UI behind lane 5, was read instead of flagged late (2788
passed and 61 failed with seeds 1 and 2, 2796 and 36 with seed 3). The
timeline now finds lane 0 a cycle ahead of lane 5 in eight consecutive
events and relocks onto it, and the output timeline measures its launch
again. At 7/3 the timeline locks on lane 3, which arrives in the same cycle
as lane 0, so it keeps lane 3. A copy of the output framer that ignores the
relock fails restart 12 with seed 1 at 296 UI.

An earlier run at 7/3, whose ECLKSYNCB model restarted the edge clock on the
same edge every time, failed after restart 19 in a second way: the timeline
kept the phase stored before the loss, with R five cycles after lane 0, and
lane 17 was read. Every restart now drops the stored phase.

Every restart ran the whole sequence, recovered within the budget (29.3 to
50.4 µs) without a register access, started the four output lanes on one bit
and returned to 288 UI, and sclk_right restarted both 0 ns and 4.17 ns after
clk_bx. The spy frozen on event 15 reads back unchanged after all 25
restarts, and every lane counts 25 or 26 losses of frame lock.

The five CI cases take about 81 s side by side after a build of about
111 s, on a loaded machine. The clockloss case alone takes 105 to 145 s,
depending on the load of the machine, and its vectors 31 s. It runs as
``make tb-long`` outside CI with the other long cases.

Spy dump, reset probes, clock stops and UDP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases were run with seed 1 on the RTL of the working tree at the time
of writing, whose control path answers UDP only, so every case ran over UDP.
The figures count the testbench's checks and, after the plus sign, those of
``spy_check.py``.

============== ============ ====== ============================================================
Case           Passed       Failed Result
============== ============ ====== ============================================================
smoke          352 + 8      0      4 spied events, no bit mismatch, host comparison PASS
errors         919          0
resets         983          0
spy_stuck      353 + 10     0      lane 1 bit 120 (rank 2 ips[7]) 4 mismatches, ``stuck at 1``,
                                   no other bit
spy_late       353 + 159    0      151 bits of lane 0 with 318 mismatches, each as predicted,
                                   no other lane
domain_resets  1,944        1      see below
control_udp    482          0      every ARP, echo, drop, MDIO and LED check passes
============== ============ ====== ============================================================

On the loaded build machine the cases took 42 to 81 s each: ``smoke`` 81 s,
of which the dump of 4 events (1,628 reads, 0.75 ms simulated) took about
35 s, ``domain_resets`` and ``control_udp`` 42 s each, and ``spy_stuck`` and
``spy_late`` 80 and 73 s.

The failure of ``domain_resets`` is the processing probe. The EVENT_COUNT
read that started 2.3 ns after the processing reset ended was answered with
success (``8100002200000000``), where the Interface document gives bus_error
for a request in the first clk_eth cycle after the reset. The read before it,
which started while the reset was held, got bus_error, and the reads from 64
cycles on succeeded. The committed RTL gives the same answer, 6.3 ns after
the reset. It stays listed until the bridge or the document changes.

The right and left probes placed their first read 3.9 and 6.9 ns after the
reset ended, both at the first attempt, and both reads returned LANE_ALIGNED
with the whole side unaligned (``0003ffff`` and ``3ffc0000``). The left
probe resets the reference lane, and the events kept leaving at 288 UI. In
one earlier run, on an RTL snapshot 20 minutes older and with the setup
20 µs shorter, lanes 0 and 17 each counted two losses of frame lock and four
CRC errors after the left probe, where one loss and none are expected. That
did not recur, and its cause is not known.

Both management clock stops ended with bus_error and left the active bank
as it was. On the committed RTL, whose bridge does not withdraw an abandoned
request, the select that met the stopped clock took effect after the clock
returned, ``bank 1 moved after the stop``, and the following 39 events were
scored with the other bank and failed.

The ``clockloss`` case, run over UDP on the same snapshot, gave 2,451 passed
and 477 failed. Its select of bank 0 in event 863, two events before a clock
loss of 2 µs, was answered with bus_error and left bank 1 active, where the
vectors expect bank 0 from then on, so the later events of that stretch
failed. After restart 5, lane 14 was emptied in five bundles besides lane 17.
Neither case has a directive of the checks above, and the run with raw
frames cannot be made on this RTL.

Each new check was seen to fail once. The host comparison was run on edited
copies of dumps: an output digit changed in the clean dump failed the exit
status, the result and the bit table with one bit that no fault reaches, and
a changed output tag, emptied mask and frozen tag each failed its summary
figure. Edited expectations, a stuck bit moved by one, a wrong stuck value and
one event more, failed both directions of the bit check, the verdict and the
event count. The testbench checks were made to fail by three copies of the
testbench with wrong expectations, 23 in all, one for each check: a request
in a receiver or processing reset expected refused or answered otherwise, the
side's lanes expected aligned after the release, the stimulus required to
start before the reset ended, the refused TRACK_WINDOW write expected to take
effect, BOARD_ID expected refused, the bank expected to move after a clock
stop, the select expected to succeed, the clock stop armed on another
address, each ARP, echo, SCRATCH, drop counter, MDIO, PHY model and LED
expectation changed, the dropped frames expected answered, and every spy
word counted as stray. A run of ``spy_stuck`` with 13 dumped events, one of
them a warm-up event without a checked model payload, failed the fault
prediction, and a case with two output faults failed its directive check.

Output path, control, receive and management probes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases and the five CI cases were run with seed 1 on the final commit
of the probes, one case at a time on the loaded build machine.

============= ====== ====== ====== ===========================================================
Case          Passed Failed Time   Result
============= ====== ====== ====== ===========================================================
smoke         352+8  0      77 s
errors        919    0      27 s
resets        983    0      50 s
domain_resets 1,945  0      39 s
control_udp   482    0      43 s
reset_probes  1,386  0      50 s   every probe and both clk_proc stops as specified
mgmt_reset    1,943  0      44 s   bank 0 after the reset, board ready 37.0 µs after it
============= ====== ====== ====== ===========================================================

The output path reset ended exactly at the sclk_right edge before word 0 of
the running timeline. The output timeline locked again 7.63 µs later, and
the 16 frames found before that carried empty payloads. The four lanes then
started on one bit, and the first checked event left at 288.00 UI, as before
the reset.

The control reset was forced as the FOREST_SELECT write left the bridge and
ended while the write was still in flight. The abandoned write was answered
376 ns after the reset ended. The executor first skips the cut frame, so the
waiting frame's first request started 193 clk_eth cycles after the reset, and
its FOREST_SELECT read 1,600 ns after it. The bridge therefore had nothing
left to wait for, and its wait for an abandoned request is not exercised.
The MDIO read that was under way during the reset showed busy in the waiting
frame and then completed with 0x0141 and the answer bit.

In the receive probe, RX_DV was first sampled at the edge where the reset
ended (0.00 ns) and, on the second hold, one cycle after it (8.00 ns). The
first of the two frames got no answer, and the second was answered. This is
exactly the boundary of the Interface document: the receiver's reset copy
and its input registers both take two clk_rx cycles.

After each clk_proc stop of 3.6 µs the TRACK_WINDOW write had ended with
bus_error, the stored window had not moved, and the read 520 cycles after
the clock returned gave 32. The last bundle before the testbench's
processing reset had every lane emptied (``3fffffff``), and the timeline then
locked 2 and 4 events after its first aligned arrival.

After the management reset, the control and receive domains were still in
reset with phy_reset_n low, the PLL and output path resets ran, TIMELINE and
LANE_ALIGNED showed the board ready 37.0 µs after the reset ended and
FOREST_SELECT read 0. Bank 1 was selected again, and every checked event
from event 560 on matched the model at 288.00 UI.

Each new check was seen to fail once, in four copies of the testbench, the
first three made before the MDIO checks were added. The first turned three
behaviours off in the RTL: the executor's skip of a frame cut by a control
reset, the receiver's own copy of the receive reset and the processing
bridge's withdraw. It failed the cut and the waiting frame of the control
probe (the cut frame ran again, and SCRATCH read ``c0de0002``), the cut
frame and the frame whose RX_DV rose before the reset ended in the receive
probe, and both clk_proc stops, whose write took effect after the clock
returned or left the bridge refusing every later request (1,232 passed, 153
failed). The second moved the output release and the receive frames one edge
late or early and inverted every other new expectation, and each of these
checks failed with its own message (3,308 passed and 226 failed over both
cases). The third expected another SCRATCH value before the control reset
and a latency one UI longer after the output path and management probes, and
failed exactly those three checks. The fourth expected MDIO_STATUS idle in
the waiting frame and other read data at the end, and failed both MDIO
checks.

Receiver scan and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link receiver now judges a scan tap only on frames at a frame boundary
it holds, counts its tap and lock time-outs in free-running frame periods,
and starts a new window at a passing tap where the frame has moved by a bit.
These runs were made on the RTL of the commit that adds this section, with
seed 1. The vectors named with a ``recover`` of 94 or 100 were written from
copies of the case files that differ from the committed ones only in that
line.

============================== ============ ====== =============================================
Run                            Passed       Failed Result
============================== ============ ====== =============================================
link unit, CI mode             27,554       0      10 s, about 60 s with its build
link unit, 216 positions       246,892      0      80 s
smoke                          352 + 8      0      288 UI
errors, recover 94             919          0
resets, recover 94             984          0      lanes 18 and 29 one loss each
domain_resets, recover 100     1,947        0
control_udp                    482          0
errors, recover 40             917          5      lane 5 still emptied 40 to 42 events after
                                                   its skew change
resets, recover 40             983          1      the recovery window check
domain_resets, recover 90      1,945        2      the recovery window check, both probes
clockloss                      2,891        0      25 restarts read again 31.2 to 37.2 µs after
                                                   the clock returned, against 64.0 µs
spy_stuck, spy_late            353 + 10,    0
                               353 + 159
clockloss_skew                 2,303        0      287.50 UI at power-up and all 12 restarts,
                                                   sampling taps 24 to 92
clockloss_full                 1,184        0      read again 15,870 µs after the clock
                                                   returned, see Full size
============================== ============ ====== =============================================

At full size the unit testbench saw the receiver align 346.8 to 396.8 µs
after the release of a reset and 396.5 to 403.2 µs after a loss, against the
realignment time of 937.8 µs. A clean tap takes about six frame periods.

The window cut came from the resets case. With the receiver before the cut,
which judged taps at a held boundary but kept any run of passing taps as
one window, the right lanes realigned about 74 events after their
reset and the case failed 121 frame and mask checks against vectors with a
``recover`` of 40. With a ``recover`` of 94 it failed two checks instead:

.. code-block:: text

   FAIL lane 18: 2 alignment losses, expected 1
   FAIL lane 29: 2 alignment losses, expected 1

A trace of lane 18, from a copy of the receiver that prints its state
changes, showed the cause. The testbench samples without jitter, so no tap
of the four-tap scan failed at the lane edge that lay between two of them,
the widest window held all four taps, and the sampling point at tap 48
landed on the edge. The lane aligned, took bit errors 16 µs after it reached
tap 48, lost frame lock and rescanned. Its second pass found a failing tap and centred at
tap 16:

.. code-block:: text

   control 5 tap 48 ... fail 1 ... aligned 1
   control 0 tap 48 ... loss 1 ... aligned 0
   control 1 tap 64 ... fail 1 ... framer 3
   control 5 tap 16 ...

With the cut the same lanes realign within 40 events after one loss, and
lane 5 of the errors case needs up to 43 events after its skew change, both
inside the recovery window of 94.

The vector writer takes its default ``recover`` of 94 events from the same
formula as ``RECOVER_EVENTS``, at the testbench's default scan, and after a
drop of four frames or more it lengthens the window by the spoiled pass of
60 events. Three cases changed with it. ``resets`` now resets the right
receivers in event 150, after every directive that needs muons, and runs to
event 269, so the muon and jet lanes are read again for 26 events after
their window. With the reset in event 10 they would have been sent empty up
to event 103, and the tie_scores event 75 and the bank writes of events 100
to 102 would have seen no muons. ``errors`` runs to event 199, because lane
10 is read again only from event 172 after its drop and lane 5 from event
153 after its skew change. ``domain_resets`` sets a ``recover`` of 120,
because each side probe released its reset 6.6 µs (15 events) after its
directive, and the side realigns only from there.

These runs were made with seed 1 on the commit that adds this paragraph,
with the committed vectors. ``make ci``, which now runs the link unit
testbench in its CI mode as the stage ``unit-link``, passed all 18 stages in
593 s side by side on the loaded build machine, and the seven cases below
come from its ``tb`` stage.

=============================== ============ ====== ===========================================
Run                             Passed       Failed Result
=============================== ============ ====== ===========================================
link unit, CI mode (unit-link)  27,554       0      89 s in the CI run
link unit, 216 positions        246,892      0      about 130 s after a 25 s build
smoke                           352 + 8      0
errors                          1,319        0      lanes 5, 10 and 17 one loss each
resets                          1,546        0      lanes 18 and 29 one loss each
domain_resets                   1,949        0      sides released in events 55 and 135
control_udp                     482          0
reset_probes                    1,386        0
mgmt_reset                      1,943        0
clockloss                       2,916        0      25 restarts read again 31.2 to 37.2 µs after
                                                    the clock returned, against 64.0 and 89.2 µs
spy_stuck, spy_late             353 + 10,    0
                                353 + 159
clockloss_skew                  2,315        0      287.50 UI at all 12 restarts, read again
                                                    54.5 to 56.0 µs after the clock returned,
                                                    against 139.6 and 229.6 µs at 16 taps
=============================== ============ ====== ===========================================

``make tb-long`` took 1,114 s for its four cases. ``clockloss_full`` was not
run again, because the receiver's RTL did not change. Its figure of 15,870 µs
on this receiver was taken with the testbench's budget of 16.3 ms and is
also inside the Specification's 17.0 ms that the testbench now checks as
well.

Two checks were added to the top-level testbench, and each was seen to
fail. A side probe now also requires the vectors to send the side's lanes
empty for 90 events from the event in which its reset was released. With
the earlier ``recover`` of 100, ``domain_resets`` failed it on both sides
(1,947 passed, 2 failed):

.. code-block:: text

   FAIL reset right released in event 55: lane 18 carries objects in event 140, inside the 90-event recovery window
   FAIL reset left released in event 135: lane 0 carries objects in event 220, inside the 90-event recovery window

Every restart is now checked against both recovery budgets of the Clock
loss and restarts section. A copy of the ``clockloss`` case with only its
first restart (event 40, clk_bx stopped for 2 µs, 12 µs of silence) passed
with 739 checks, the lanes aligned 31.4 to 34.5 µs after the clock returned.
With the senders held back 40 µs longer (``+sender_delay_ns=40000``) it
failed the testbench's budget alone, and with 60 µs the Specification's
(737 passed, 2 failed each time):

.. code-block:: text

   FAIL restart 0: first bundle with only lanes 00020000 emptied 79.2 us after the clock returned, limit 64.0 us
   FAIL restart 0: lane 26 aligned 79.0 us after the clock returned, limit 64.0 us

   FAIL restart 0: no bundle with only lanes 00020000 emptied 89.2 us after the clock returned, the Specification's budget
   FAIL restart 0: lane 0 never aligned again

The repeated check of each restart's alignment, which the testbench made
twice in a row, was removed at the same time.

Bridge wait, receiver windows and netlist runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made with seed 1, unless named, on the commits that add the
bridge wait probe, the receiver window checks and the netlist parts of the
release, on the loaded build machine.

============================== ============ ====== ============================================
Run                            Passed       Failed Result
============================== ============ ====== ============================================
smoke                          352 + 8      0
errors                         1,319        0
resets                         1,546        0
domain_resets                  1,949        0
control_udp                    482          0
reset_probes                   1,804        0      both bridge waits as specified
mgmt_reset                     1,943        0
link unit, CI mode             35,709       0      seeds 2 and 3: 36,053 and 35,821
link unit, 216 positions       254,451      0
clockloss on the netlist       2,916        0      the same count as on the RTL
smoke on the netlist, launch   360          0      seed 7, lane timing drawn, left PLL a UI
                                                   late; each launch switch then fails 36
============================== ============ ====== ============================================

The link unit cases and their checks are described with the unit
testbenches, and the netlist parts in the Release checks document.

Nine-feature build
~~~~~~~~~~~~~~~~~~

The third release is built with ``NF`` 9. You build the testbench for it
with ``TB_FLAGS=-GNF=9``, which sets the testbench's own parameter ``NF``
and passes it to ``slt_top``, in a folder of its own so that it does not
replace the eight-feature build. A case whose vectors are meant for it
carries the line ``features 9``, and the vector writer then runs the model
at NF 9 and accepts a nine-feature forest:

.. code-block:: sh

   make tb-nf9
   make tb-sustained-nf9

``make tb-nf9`` is part of ``make ci``. It builds ``build/tb_top_nf9`` at
5/2 and ``build/tb_top_nf9_73`` at 7/3 side by side and runs the thirteen
cases below on each, five at a time per build. ``make tb-sustained-nf9`` is a
release part and runs ``quality_sustained`` on the same two builds.
``make release NF=9`` runs every release part on the nine-feature build
with the release cases of the table, and the Release checks document
(Nine-feature release) gives its folders and results.

=================== ============ ==========================================================
Case                Ratios       Contents
=================== ============ ==========================================================
quality             5/2 and 7/3  200 mixed events (seed 29), bank 1 loaded with
                                 ``forest_padded.json`` and selected, the quality forest
                                 loaded over UDP into bank 0, select 0 at event 30 and
                                 select 1 at event 170
quality_spy         5/2 and 7/3  40 mixed events (seed 31) scored with the quality forest,
                                 the spy dumped and compared by the host tools
smoke_nf9           5/2 and 7/3  the smoke case at NF 9, the spy dumped and compared
``CASE_nf9``        5/2 and 7/3  the traffic and directives of ``errors``, ``resets``,
                                 ``domain_resets``, ``control_udp``, ``reset_probes``,
                                 ``mgmt_reset``, ``dense``, ``tag_errors``, ``bx_gap1``
                                 and ``bx_gap8``, scored with the quality forest
quality_sustained   5/2 and 7/3  2,000 full events (seed 21) scored with the quality forest
``CASE_nf9`` of the 5/2          the release cases ``clockloss``, ``clockloss_skew``,
release                          ``steer_timeout``, ``spy_stuck``, ``spy_late``,
                                 ``clockloss_full`` and ``skew_window`` at NF 9, scored
                                 with the quality forest (``skew_window_nf9`` at 7/3
                                 as well)
=================== ============ ==========================================================

The seventeen ``CASE_nf9`` copies differ from the eight-feature cases only
in the ``features 9`` line and in their forests. Each loads
``forest_quality.json`` into bank 1 in place of the default forest, and
``resets_nf9``, ``clockloss_nf9`` and ``clockloss_full_nf9`` load
``forest_padded.json`` into bank 0 in place of the shallow forest, so that
their selects switch onto the padded forest and back to the quality forest.
``smoke_nf9`` keeps the default forest, and
``tests/model/test_vectors_features.py`` requires its vectors to equal those
of ``smoke`` except for the ``features`` line, so an eight-feature forest
must score on the NF 9 build exactly as on the NF 8 one.

Every case of either build reads BUILD before it loads the forest, and bits
3:0 must equal the testbench's ``NF`` and bits 7:4 its cycles per event
minus 40. Both targets also require each log to report a launch of
287.00 UI, the launch of the eight-feature build, so a cycle added to the
processing chain fails them even though the testbench accepts any launch
within its window.

Feature count of the vectors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The vector writer starts ``control.txt`` with the line ``features N``, taken
from the case (8 when the case has no ``features`` line). The testbench reads
it with the directives and, when the line is missing or names another count
than its own ``NF``, ends the run before the first event with one failure:

.. code-block:: text

   [0.000 us] FAIL the vectors were written for NF 9 and this testbench is built with NF 8
   0 passed, 1 failed

An eight-feature case on the NF 9 build fails in the same way, so the NF 9
build runs ``smoke_nf9`` and no longer the vectors of ``smoke``.

Quality splits in the cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``forest_padded.json`` is ``forest_shallow.json`` with each of its 256 padded
splits (threshold 255) moved to index 8. It is an eight-feature file that
loads, and it must score exactly as the shallow forest on both builds. The
quality forest splits on index 8 at thresholds 5 and 9. In the 132 events
that only the quality forest scores, the 342 valid muons carry all 16
quality codes (3 to 45 muons each). Their walk down the 32 trees reaches a
quality split 5,515 times, 4,172 going right and 1,343 left, and 304 of the
342 score differently when the quality code reads 0.
``tests/model/test_vectors_features.py`` requires all 16 codes, at least
1,000 splits each way and a changed score for half of the muons. The 142
muons of the 48 events scored with the padded forest alone carry all 16
codes as well.

For every copy the same test requires codes on both sides of each quality
threshold and at least 100 quality splits each way, counted over the events
of the first 600 that the quality forest alone scores:

================== ======= ====== ================ ================
Case               Muons   Codes  Splits right     Splits left
================== ======= ====== ================ ================
errors_nf9         507     16     6,108            1,880
resets_nf9         530     16     6,328            2,001
domain_resets_nf9  876     16     10,844           3,162
control_udp_nf9    132     14     1,717            384
reset_probes_nf9   1,326   16     16,373           4,654
mgmt_reset_nf9     1,537   16     18,813           5,607
dense_nf9          392     16     5,025            1,475
clockloss_nf9      1,565   16     19,477           5,423
clockloss_skew_nf9 1,591   16     19,656           5,609
steer_timeout_nf9  1,537   16     18,813           5,607
spy_stuck_nf9      108     15     1,348            368
spy_late_nf9       108     15     1,348            368
clockloss_full_nf9 1,548   16     19,362           5,325
skew_window_nf9    1,605   16     19,622           5,944
================== ======= ====== ================ ================

``control_udp_nf9`` has no muon of quality 4 or 5 in its 60 events, which
still leaves codes on both sides of both thresholds.

The scorer unit testbench sweeps every quality code against every threshold
of a quality split, 0 to 255, at NF 9, and scores the split words 0x0F0A and
0x080A at NF 8 and 9 (see Unit testbenches).

Results
^^^^^^^

============================== =============== ================ ====================================
Run                            Passed          Failed           Result
============================== =============== ================ ====================================
quality, 5/2                   1,170           0                BUILD 0x59, both selects acknowledged
quality, 7/3                   1,170           0                BUILD 0x29, both selects acknowledged
quality_spy, 5/2               356 + 8         0                4 spied events, no bit mismatch,
                                                                NF 9 from BUILD
quality_spy, 7/3               356 + 8         0                4 spied events, no bit mismatch,
                                                                NF 9 from BUILD
smoke_nf9, 5/2 and 7/3         356 + 8         0                4 spied events, no bit mismatch
errors_nf9, 5/2 and 7/3        1,333           0
resets_nf9, 5/2 and 7/3        1,550           0                both selects and the refused writes
                                                                as at NF 8
domain_resets_nf9, 5/2 and 7/3 1,950           0
control_udp_nf9, 5/2 and 7/3   486             0                every ARP, echo, drop, MDIO and LED
                                                                check passes
reset_probes_nf9, 5/2 and 7/3  1,805           0                every probe and both clk_proc stops
mgmt_reset_nf9, 5/2 and 7/3    1,947           0                bank 1 selected again after the
                                                                reset, the last 40 events scored
dense_nf9, 5/2 and 7/3         879             0
quality_sustained, 5/2         10,151          0                every event at 287.00 UI
quality_sustained, 7/3         10,151          0                every event at 287.00 UI
scorer unit, NF 8 and NF 9     23,082          0                the 0x0F0A case adds 2 events and
                                                                996 register operations at each NF
============================== =============== ================ ====================================

Every top-level run above reports a launch of 287.00 UI. The twenty
``make tb-nf9`` runs were made on commit 8eb1ff2 and took 205 s on three
loaded cores with both builds current. Built from an empty compiler cache,
the 5/2 testbench took about 10 minutes on two cores and the 7/3 one about
14 minutes on one. The scorer unit testbench ran on commit 7529b2f. The
sustained runs were made with ``make tb-sustained NF=9`` on commit 34445cd,
with the feature count in the vectors (10,148 passed on commit 56fad8a before
it). The eight ``make tb`` cases, whose vectors now carry the line
``features 8``, ran on the NF 8 build at commit ef0c0f6 and pass: smoke 356 + 8, errors 1,333, resets 1,550, domain_resets
1,950, control_udp 486, reset_probes 1,805, mgmt_reset 1,947 and dense 879.
Each ``CASE_nf9`` copy passes exactly as many checks as its eight-feature
case.

Each new check was seen to fail on a planted input, which was then removed.
With the threshold clamp of the tree engine set to 14 instead of 15, the
scorer unit testbench passed every event before the sweep and failed 70
checks in it. With the vector writer's scorer left at eight features, six
of the thirteen writer tests fail. A copy of the testbench that builds
``slt_top`` with ``NF`` 8 under a testbench ``NF`` of 9 fails the BUILD
check (0x58 read) and 206 checks of ``quality``, the first in event 32,
once the quality forest scores. With the required launch set to 287.25 UI
on the make command line, ``make tb-nf9`` passes its 1,889 checks and then
fails on the launch line of ``quality``.

The checks added with the ``_nf9`` cases were made to fail in the same way.
The vectors of ``errors_nf9`` on the NF 8 build and those of ``smoke`` on
the NF 9 build each end with one failure before the first event, and so do
the ``smoke`` vectors with their ``features`` line removed. A vector writer
that always writes ``features 8`` fails two tests of
``test_vectors_features.py``, and counting the quality splits of the seven
copies with ``forest_padded.json`` in place of the quality forest fails all
seven. With index 15 decoded as feature 7 in the tree engine, the two events
of the 0x0F0A case score 464 where the model gives 16 at NF 8 and 9 (the
sequence fails 215 checks in all). ``make tb-nf9 NF9_CASES=control_udp_nf9``
with the required launch set to 287.25 UI passes the case on both builds
and then fails on the launch line of each, and with the 7/3 build also given
the ``smoke`` vectors it fails at the end although the 5/2 build passed.

Planted faults 9 to 14 were drawn with ``tools/mutants.py draw --lines``
from the quality select (the kinematics' feature 8, the scorer's quality
mask and the tree engine's quality entry and compare) and from the forest
file rules of ``model/forest.py`` and the host loader. Each check runs the
unit testbench or the pytest suites first and then ``make tb-nf9``. The
table gives ``make mutants`` on commit f515d31, which caught all ten rows
that are not listed as equivalent in 136 s on three cores.

====== ================================= ============= ==============================================
Row    Line                              Operator      Caught by
====== ================================= ============= ==============================================
9      ``kinematics_slot.sv`` 100        constant-step matcher unit, 483 failed (76 s)
10     ``tree_engine.sv`` 101            equal-not     scorer unit, 54 failed (45 s)
11     ``tree_engine.sv`` 42             bit-flip      scorer unit, 200 failed (44 s)
12     ``forest.py`` 102                 constant-step pytest, 37 failed (46 s)
13     ``forest.py`` 100                 plus-minus    pytest, 4 failed (44 s), after the test of
                                                       every node was added
14     ``forest.py`` 101                 equal-not     pytest, 66 failed and 41 errors (16 s)
15     ``spy_buffers.sv`` 486            and-or        spy unit, 82,842 failed (46 s)
====== ================================= ============= ==============================================

Row 15 was placed by hand on the enable of the spy's trigger mask write,
and ``tools/mutants.py run 15`` catches it alone. It loads the mask from
every executed request, so the spy unit testbench without its reset trials
catches it as well. No operator of the list makes the copy of the
processing reset combinational, so that fault is not in the table.

Row 13 skips nodes 14 and 15 when an eight-feature file is checked for a
quality split below 15. It first passed all 648 model and host tests and
``make tb-nf9``, because no test had put such a split at node 14 or 15. A
test that plants one at every node of trees 0 and 31 now catches it.

Not yet checked
---------------

* the full-size restarts at NF 9 and the routes of the nine-feature
  netlists since commit 0498781 (see the Release checks document,
  Nine-feature release);
* the vectors' windows after a skew change or a drop against the
  testbench's own (only those after a receiver reset or the release of a
  side probe are checked), and a drop whose lane returns into a scan pass
  that it spoils, for which the windows allow but which no top-level case is
  known to produce (the link unit testbench drops a lane inside a pass and
  checks the receiver's realignment against the same allowance);
* a PLL that slips its output phase while it loses lock with its reference
  running (the model keeps its outputs), and senders that come back with
  another tag or one lane at a time;
* a reset of the ODDRX2F cells and the forwarded clock alone, which also
  stops sclk_right (see Reset probes), and an answer in transmission across
  a control reset;
* a clk_proc stop of part of an event, after which the timeline's phase
  check must start the restart sequence;
* the spy triggers on tag, late and unaligned flags, a re-arm, and the
  counters of disturbed lanes other than their frame and loss counts (these
  are covered by the unit testbenches only);
* output frames of pre-roll events, whose position is checked but whose
  contents are not;
* a spy dump of all 48 events, which takes about 9 ms of simulated time, and
  the settings and forest read back from the board for a dump;
* LEDs 1 to 3 through a clock loss, LED 0 through a clock loss longer
  than a bx_gap, and the LEDs through a receiver reset;
* the line coverage and the netlist smoke run of this design, last made on
  the RTL of commit bf6a7e8 (see the Release checks document).
