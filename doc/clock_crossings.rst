Clock crossings and hold
========================

The correlator has nine clocks. The lane, processing and output clocks are
frequency-locked to clk_bx, but nextpnr knows no phase between them, and
clk_eth, clk_rx and clk_mgmt are unrelated to clk_bx. Every path from a
flip-flop on one clock to a flip-flop on another is therefore part of a
crossing whose protocol tolerates an arrival at any time, and nextpnr's
setup figures for such a path mean nothing. What bounds the path instead is
the protocol: each crossing allows a largest routed delay, derived below, and
the crossing check fails a routed design in which a path between clocks
belongs to no listed crossing or exceeds its bound. The hold check computes
the hold slack that nextpnr does not report.

The list is ``constraints/crossings.tsv``, one row per crossing, matched by
launch clock, capture clock and regular expressions on the start and end
``cell.port`` names of the routed netlist. The bounds in the table below and in
the list are the same figures, and ``tests/tools/test_crossing_check.py``
fails if they differ.

Kinds
-----

=================== ===================================================== ================
Kind                What crosses                                          Driven directly
=================== ===================================================== ================
synchronizer        a level into the first of two flip-flops              yes
toggle handshake    a toggle into the first of two flip-flops             yes
Gray code           a Gray-coded pointer or counter into two flip-flops   yes
reset synchronizer  an asynchronous reset or clear into every stage       yes
clock control       ECLKSYNCB STOP, CLKDIVF RST and ODDRX2F RST, and the  yes
                    left lane PLL's PHASEDIR and PHASESTEP
held data           a word that a toggle or level announces               no
phase sample        beats of two clocks sampled to measure their phase    no
=================== ===================================================== ================

For the first five kinds the check also requires the endpoint to be driven
straight from a flip-flop of the launch clock, because logic in front of a
synchronizer can glitch and be captured. Held data may pass through logic,
since it is stable when it is used.

Bounds
------

A bound is the routed delay from the launch clock edge to the capture
flip-flop, clock-to-output and setup included, as nextpnr times it at the
grade. The periods below are used. clk_proc is taken at 5/2 (10.0 ns), which
is also safe for the 7/3 fallback, whose period is longer.

========== ========== ==========================================
Clock      Period     Used for
========== ========== ==========================================
clk_bx     25.0 ns    presence toggle
clk_mgmt   40.0 ns    management side of every crossing
clk_eth    8.0 ns     bus bridges, receive buffer, phase sampling
clk_rx     8.0 ns     receive buffer
sclk_*     8.333 ns   one word, the lane side
clk_proc   10.0 ns    processing side
========== ========== ==========================================

The bounds follow from five rules.

1. A synchronizer or toggle input is bounded by one capture period. Every
   protocol here counts the first stage as taking the signal at the first
   capture edge after the launch, and a longer route would cost a cycle of
   latency. The settling time of the first stage, which sets the MTBF, is the
   same-clock path from the first to the second stage that nextpnr times.
2. Held data announced by a toggle or level leaves on the same launch edge
   as its qualifier. The first stage takes the qualifier at the earliest at
   capture edge e1, just after the launch, and the word is first used at edge
   ek, so the word must arrive within (k − 1) capture periods. 1.0 ns is kept
   for the first stage, which can resolve to the new value when the
   qualifier arrives inside its setup window, and for clock jitter.
3. A Gray-coded value steps at most once per launch cycle, so every bit must
   arrive within one launch period less the same 1.0 ns, and two steps are
   never seen mixed.
4. A reset request or withdraw asserts its stages asynchronously, and the
   stages release it on their own clock. Its bound is one launch period,
   because the management sequence changes at most one control per clk_mgmt
   cycle (each step lasts 16 cycles) and the bridge waits for the clear to
   come back before it goes on.
5. A quasi-static value is bounded by the time from its last change to its
   first use, less 1.0 ns.

=================== ===================================================================================
Crossing            Arithmetic
=================== ===================================================================================
bridge request data k = 4 (first stage, second stage, ``target_request`` registered, target takes the
                    word): 3 × 10.0 − 1.0 = 29.0 ns on clk_proc, 3 × 40.0 − 1.0 = 119.0 ns on clk_mgmt
bridge answer data  k = 3 (first stage, second stage, ``read_data`` taken while ``free``):
                    2 × 8.0 − 1.0 = 15.0 ns
frame tag and CRC   k = 2 (``toggle_meta``, then ``tag_held`` and ``crc_ok_held`` at the edge that makes
                    the arrival): 1 × 10.0 − 1.0 = 9.0 ns
output tag, payload k = 3 on sclk_right (second stage, then ``*_seen`` differs and the word is taken):
side phase, lane    2 × 8.333 − 1.0 = 15.6 ns
side phase verdict  k = 3 on clk_mgmt (second stage, then the change is seen and ``verdict_aligned``
                    and ``verdict_late`` take the word): 2 × 40.0 − 1.0 = 79.0 ns
frame done toggles  the timeline reads every lane that arrives within 2 clk_proc cycles of the
                    reference lane and accepts 2 words (16.67 ns) of skew, so toggle routes may
                    differ by 20.0 − 16.67 − 1.1 (first-stage settling that the timeline allows)
                    = 2.2 ns: skew limit 2.2 ns. Each toggle also reaches its first stage within
                    one clk_proc cycle less 1.0 ns, 9.0 ns. The floorplan binds each lane's
                    ``done_toggle`` and first stage in one block of adjacent tiles, so the routes
                    do not depend on where the receivers lie. (The list held every route within
                    2.2 ns until route 18, which bounds the spread too but is more than the
                    arithmetic asks: at grade 7 a route between adjacent tiles took 2.317 ns.)
left frame done     the toggle is taken on the sclk_right edge at least half a word after
                    sclk_left: 4.167 ns less 1.0 ns for the phase error between the two lane PLLs
                    and their global clock networks, which nextpnr does not model, is 3.1 ns
left frame offset   set when the receiver finds the sync pattern in word 1 of a frame and first
and delay bits      used when that frame's end (word 53) reaches the lock decision:
                    51 × 8.333 − 1.0 = 424.0 ns
scan width          last changed at the end of the scan, at least 16 clean frames (7,200 ns)
                    before the alignment that copies it: 7,199.0 ns
side beats          the XOR of the beats is high for the route difference in every word when the
(clk_proc sample)   sides are in phase, and the detector calls them apart above a quarter of a word
                    (2.08 ns): skew limit 2.0 ns
side beats          the delay between the sides is rounded to the UI, so the routes may differ by
(clk_eth sample)    half a UI (1.04 ns) less 0.5 ns for the sampling statistics of 512 samples and
                    the PLL phase error: skew limit 0.5 ns. The phase steering of the left lane PLL
                    reads the route difference as phase, so the limit, 0.24 UI, is also a term of
                    the residue budget of the specification (Left lane PLL phase), which keeps a
                    left earliest lane within 599.0 ns
clock controls      the divider and serializer resets are released at least two clk_mgmt cycles
                    after STOP is set and 14 cycles (560 ns) before it is cleared: one clk_mgmt
                    period, 40.0 ns, for each. PHASEDIR is set a clk_mgmt cycle before PHASESTEP
                    rises, and PHASESTEP falls a cycle after, where the PLL needs 5 ns for each:
                    one clk_mgmt period, 40.0 ns
=================== ===================================================================================

A skew limit bounds the spread between the largest and smallest routed delay
of the crossing's paths, both taken at the slow corner that nextpnr times.

The frame-done bound serves the 5/2 ratio, where the late side of the window
is wide as well: four words are 3.33 cycles, and a lane that late is flagged
while toggle routes differ by less than the 0.33 cycle (3.3 ns) beyond
three cycles less the 1.1 ns of settling, 2.2 ns again. At 7/3 four words are only 3.11 cycles of 10.71 ns, which leaves
1.19 ns, nearly all of it taken by the settling allowance, so a lane just over
four words late may be read instead of flagged. The Specification gives
the window that results at each ratio under Event timeline and latency.

Crossing list
-------------

The names are those of ``constraints/crossings.tsv``. Where a crossing has
been redesigned, the list keeps the rows of both versions (the side phase
detector sampled on clk_proc or on clk_eth, and the bridges with and without
their withdraw), so that routes of older netlists can still be checked. A row
with no paths in a route is reported as not in this route. Skew is the skew
limit, and a dash means none.

======================== ================== ============================================== ========= ====
Crossing                 Kind               Launch to capture                              Bound ns  Skew
======================== ================== ============================================== ========= ====
bx_presence              synchronizer       clk_bx to clk_mgmt, divided clk_bx toggle      40.0      -
status_to_management     synchronizer       clk_proc to clk_mgmt, status levels            40.0      -
status_to_leds           synchronizer       clk_proc, sclk_right, clk_eth to clk_mgmt      40.0      -
domain_resets            reset synchronizer clk_mgmt to every domain reset                 40.0      -
edge_clock_stops         clock control      clk_mgmt to ECLKSYNCB STOP                     40.0      -
left_pll_phase           clock control      clk_mgmt to left PLL PHASEDIR and PHASESTEP    40.0      -
divider_resets           clock control      clk_mgmt to CLKDIVF RST                        40.0      -
serializer_reset         clock control      clk_mgmt to ODDRX2F RST on sclk_right          40.0      -
phase_clear              synchronizer       clk_mgmt to clk_proc                           10.0      -
forest_bank_request      synchronizer       clk_mgmt to clk_proc                           10.0      -
processing_request       toggle handshake   clk_eth to clk_proc, bridge request            10.0      -
processing_withdraw      reset synchronizer clk_eth to clk_proc, bridge clear              8.0       -
processing_request_data  held data          clk_eth to clk_proc, address and data          29.0      -
processing_answer        toggle handshake   clk_proc to clk_eth, answer, heartbeat, reset  8.0       -
processing_answer_data   held data          clk_proc to clk_eth, read data and error       15.0      -
management_request       toggle handshake   clk_eth to clk_mgmt, bridge request            40.0      -
management_withdraw      reset synchronizer clk_eth to clk_mgmt, bridge clear              8.0       -
management_request_data  held data          clk_eth to clk_mgmt, address and data          119.0     -
management_answer        toggle handshake   clk_mgmt to clk_eth, answer, heartbeat, reset  8.0       -
management_answer_data   held data          clk_mgmt to clk_eth, read data and error       15.0      -
receive_published        Gray code          clk_rx to clk_eth, written pointer             7.0       -
receive_released         Gray code          clk_eth to clk_rx, released pointer            7.0       -
receive_drops            Gray code          clk_rx to clk_eth, drop counters               7.0       -
frame_done               toggle handshake   sclk_left, sclk_right to clk_proc              9.0       2.2
lane_aligned             synchronizer       sclk_left, sclk_right to clk_proc              10.0      -
frame_tag                held data          sclk_left, sclk_right to clk_proc              9.0       -
alignment_loss           toggle handshake   sclk_left, sclk_right to clk_proc              10.0      -
scan_width               held data          sclk_left, sclk_right to clk_proc              7199.0    -
left_frame_done          toggle handshake   sclk_left to sclk_right, both edges            3.1       -
left_frame_offset        held data          sclk_left to sclk_right                        424.0     -
side_beats               phase sample       sclk_left, sclk_right to clk_proc              10.0      2.0
side_beats_sampled       synchronizer       sclk_left, sclk_right to clk_eth               8.0       0.5
side_phase_steering      toggle handshake   clk_eth to clk_mgmt, detector result           40.0      -
side_phase_verdict       held data          clk_eth to clk_mgmt, aligned and late          79.0      -
output_locked            synchronizer       sclk_right to clk_proc                         10.0      -
timeline_locked          synchronizer       clk_proc to sclk_right                         8.3       -
timeline_relock          toggle handshake   clk_proc to sclk_right                         8.3       -
output_tag               toggle handshake   clk_proc to sclk_right                         8.3       -
output_payload           toggle handshake   clk_proc to sclk_right                         8.3       -
side_phase               toggle handshake   clk_proc or clk_eth to sclk_right              8.3       -
output_tag_data          held data          clk_proc to sclk_right                         15.6      -
output_payload_data      held data          clk_proc to sclk_right                         15.6      -
side_phase_data          held data          clk_proc or clk_eth to sclk_right              15.6      -
reference_lane           held data          clk_proc to sclk_right                         15.6      -
======================== ================== ============================================== ========= ====

Crossings outside the timing data
---------------------------------

nextpnr times no path through a block RAM from one port to the other, no
path from a PLL ``LOCK`` output and none into a PLL ``RST`` input, so these
crossings never appear in the routed timing data. Their protocols hold
without a routed bound.

=================================== ========================================================================
Crossing                            Protocol
=================================== ========================================================================
elastic buffers, sclk to clk_proc   each frame is written to slot ``tag[2:0]`` before its done toggle
                                    moves, and the slot is read at least three clk_proc cycles after the
                                    toggle is seen and written again eight events later
receive buffer, clk_rx to clk_eth   an entry is written before the Gray-coded published pointer passes it,
                                    and read only after that pointer has crossed
PLL lock to clk_mgmt                a level through the two stages of ``status_sync``, read only while
                                    the sequence waits for lock or watches for its loss
clk_mgmt to PLL reset               held for the whole of WAIT_CLOCK, 100 µs at the least
clk_mgmt to left PLL phase ports    PHASEDIR steady from a cycle before PHASESTEP rises, and PHASESTEP
                                    high for one cycle (40 ns), against the 5 ns that each needs. The row
                                    left_pll_phase bounds these paths if nextpnr times them.
=================================== ========================================================================

Paths from input pads and to output pads are not crossings. The crossing
check counts them and leaves them to the I/O timing budgets.

Crossing check
--------------

::

    python3 tools/crossing_check.py --routed build/pnr/grade8-seed1/routed.json \
        --report build/pnr/grade8-seed1/report.json --sdf build/pnr/grade8-seed1/routed.sdf \
        --list constraints/crossings.tsv --paths build/pnr/grade8-seed1/crossings.tsv

The check builds the timing graph of the routed netlist from the delay file
with the code of the timing census, propagates the arrival of every launch
clock, and keeps every endpoint that a different clock captures, or that is
the asynchronous STOP or RST input of a clock cell. From each such endpoint
it walks back through the logic to every flip-flop of the launch clock and
takes the largest delay from each, so a crossing is reported per start and
end flip-flop. It then matches each pair to exactly one row of the list.

It fails, and exits with status 1, when a pair matches no row or more than
one, when a crossing's worst delay exceeds its bound or the spread of its
delays exceeds its skew limit, when a synchronizing crossing has logic before
its first flip-flop, or when the arrival at any crossing endpoint differs
from nextpnr's report by more than 3% or 2 ps, whichever is larger. A missing or unreadable input
or list is an error, never a pass. The table shows for every row the number
of endpoints and paths, the worst delay, the margin and the skew, and
``--paths`` writes every pair with its delay and crossing.

Before a route exists, you can check the list against the synthesized
netlist, which takes a few seconds:

::

    python3 tools/crossing_check.py --netlist build/synth/slt_top.json --list constraints/crossings.tsv

This mode traces the same start and end pairs through the LUT, carry, block
RAM and distributed RAM cells of the netlist, with no delays, and fails on an
unlisted or ambiguous pair and on logic before a synchronizer, but it cannot
check a bound. A block RAM 36 bits wide writes through port A and reads
through port B, and the trace follows that. A kept submodule (the matcher and
kinematics slots) counts as a register of its one clock, and an unknown cell
type is an error. On the netlist of the committed design (commit 2561559) it
finds 6,265 pairs, every one in a listed crossing, and the two failures
described under Results on route 4.

The check sees cell names as nextpnr writes them, and a flip-flop can carry
the name of any net that it drives (the reset synchronizer stages take the
names of the resets they feed, for example). The patterns are therefore kept
to the capture side where the source name is unreliable.

Hold check
----------

nextpnr 0.11.1 computes no hold figure that you can read. Its log has none,
and the report holds setup paths, the achieved frequencies and, with
``--detailed-timing-report``, a minimum and maximum arrival per endpoint but
no hold requirement or slack. The hold check computes it from the delay
file:

::

    python3 tools/hold_check.py --routed build/pnr/grade8-seed1/routed.json \
        --report build/pnr/grade8-seed1/report.json --sdf build/pnr/grade8-seed1/routed.sdf

For every endpoint and every launch on the same clock, the slack is

    minimum data arrival − latest capture clock delay − hold time − allowance

where the data arrival is the launch clock delay, clock-to-output, logic and
routing, each at the first (minimum) figure of its delay triple, and the hold
time is the largest figure of the flip-flop's hold triple. The capture clock
delay is taken with the launch clock delay at one corner, both minimum or
both maximum, whichever is worse, because the two loads of a clock net share
most of its route, which cannot be fast for one and slow for the other.
nextpnr gives every load of a global clock a clock delay of zero, so the
check adds an allowance of 0.3 ns (*assumed*, the skew between two loads of
one primary clock network) on global clocks. A clock routed in the fabric has
its real routed delays and gets no allowance. Paths from another clock are
left to the crossing check, and a path between the two edges of one clock is
checked against the same edge, which is pessimistic by half a period.

To show that it reads the delays as nextpnr does, the check also
recomputes nextpnr's own minimum arrivals, which take the cells at their
minimum and the routing at its maximum, and compares them with the report at
every endpoint. It fails on any failing endpoint, on any difference from the
report, and when it finds no endpoint at all.

Limits: the minimum figures are those of the Trellis timing database for
the grade, with no separate fast corner for voltage and temperature. The
allowance stands in for the clock tree, which is not modelled. Pads are not
checked here, and block RAM and multiplier inputs are checked only where the
delay file gives them a hold time.

Results on route 4
------------------

Both checks were run on the five routes of route 4 (commit d371fe4, older
than the committed design), with the delay files written from the routed
netlists. Each run takes under a minute. In every route the crossing check
found 4,899 start and end pairs between clocks in 32 of the 41 listed
crossings (the other nine belong to later designs), no unlisted pair, and no
difference from the report at 1,267 endpoints. Every bound and skew limit is
met, with the closest crossings below:

========================= ====== ====== ====== ====== ====== ========
Worst delay, ns           G8 S1  G8 S2  G8 S3  G7 S1  G7 S2  Bound
========================= ====== ====== ====== ====== ====== ========
frame_done                1.963  1.890  1.786  2.081  2.153  2.2
left_frame_done           1.618  1.847  1.533  3.004  1.919  3.1
processing_request_data   7.110  7.808  7.279  8.750  9.417  29.0
left_frame_offset         6.145  8.040  6.347  7.480  8.091  424.0
frame_tag                 5.990  5.499  5.466  6.275  6.302  19.0
========================= ====== ====== ====== ====== ====== ========

The frame offsets and the bridge's held address, which took 8.0 ns and
7.1 ns with no bound before, are far inside what their protocols allow. The
two tight crossings are the frame-done toggles into clk_proc, 47 ps inside
their bound on grade 7 seed 2, and the left frame-done crossing, 96 ps inside
on grade 7 seed 1, whose flip-flops route 4 did not yet bind.

Every route fails the same rule, in two crossings: management_answer (8
paths) and domain_resets (24 paths) have logic before the first flip-flop.
Both are the power-up reset of the management block. It is decoded from
``power_up_count`` by a comparator and reaches the reset synchronizer of
``processing_power_up_reset`` and the target-reset synchronizer of the
management bridge through that logic. The counter stops once it reaches its
last value, so the decode cannot glitch afterwards, but while it counts
several steps, 127 to 128 among them, can show the last value for an instant.
Registering ``power_up_reset`` in the management block removes both failures.

The hold check agreed with the report's 72,358 minimum arrivals in every
route and found the worst slacks below (ns, with the number of failing
endpoints where there are any).

===================== ========= ======= ======= ======= ============ ============
Clock                 Endpoints G8 S1   G8 S2   G8 S3   G7 S1        G7 S2
===================== ========= ======= ======= ======= ============ ============
clk_proc              56,397    0.059   0.017   0.059   0.063        0.094
sclk_left             7,041     0.059   0.059   0.059   −0.072 (5)   −0.072 (5)
sclk_right            6,458     0.059   0.059   0.059   −0.072 (2)   −0.072 (3)
clk_eth               1,549     0.059   0.059   0.059   0.094        0.094
clk_rx                338       0.059   0.059   0.063   0.094        0.094
clk_mgmt              236       0.102   0.059   0.059   0.094        0.094
clk_bx                2         0.501   0.603   0.438   0.675        0.528
===================== ========= ======= ======= ======= ============ ============

Grade 8 passes. The worst global-clock path there is a flip-flop driving its
neighbour, 0.329 ns clock-to-output and 0.261 ns of routing against 0.231 ns
of hold and the 0.3 ns allowance. On grade 7 every failing endpoint is a
receiver's ``word_shift`` flip-flop writing the elastic buffer: 0.456 ns of
data against the block RAM's 0.228 ns hold at grade 7 and the allowance,
72 ps short. Without the allowance they keep 0.228 ns, so the verdict rests
on the assumed skew of the primary clock network. clk_bx clocks the two-bit
presence divider through the fabric, with 4 to 7 ns of routed clock delay,
and passes once both loads are taken at one corner.

Since route 18 both checks run at the end of every route
(``flow/pnr.sh``), and each run record in ``runs/`` keeps their excerpts.
The receivers' elastic-buffer write data now passes through a gate (commit
39f706a), which out of context at grade 7 removed the 72 ps shortfall. On
the whole board at grade 7 (route 22, seed 1, commit 65a9d04) the hold check
then passed with a worst slack of 0.094 ns over 83,512 arrivals; one grade 7
seed has been read.
