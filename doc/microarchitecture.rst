Correlator microarchitecture
============================

The RTL is split into units that meet at the interfaces below. Record types
and constants come from ``rtl/common/slt_pkg.sv``. A unit on a divided clock
takes that clock, and for a gearing cell the edge clock too, as a port. No
unit divides a clock.

Hierarchy
---------

================================ ============================ ===================================
Module                           Folder                       Clock
================================ ============================ ===================================
slt_top (board ports)            rtl/top                      all
clock_generator                  rtl/top                      clk_bx, clk_mgmt
management                       rtl/control                  clk_mgmt
side_phase_steering              rtl/top                      clk_mgmt
register_bus, bus bridges        rtl/control                  clk_eth, clk_proc, clk_mgmt
processing_registers             rtl/control                  clk_proc
link_receiver (30)               rtl/link                     eclk and sclk of its side
event_assembler, sector_lists    rtl/assembly                 clk_proc
matcher, kinematics              rtl/match                    clk_proc
scorer                           rtl/score                    clk_proc
ranker, output_framer            rtl/output                   clk_proc, sclk_right, eclk_right
lane_monitors, spy_buffers       rtl/monitor                  clk_proc
correlator_core                  rtl/top                      everything behind the I/O cells
================================ ============================ ===================================

Link receiver to assembler
--------------------------

Each receiver owns its elastic buffer, one DP16KD in 512 × 36 mode, written on
its sclk and read on clk_proc. A frame is stored in slot ``tag[2:0]`` as six
36-bit words: word ``w`` holds frame bits ``215 − 36w`` down to ``180 − 36w``,
at address ``{tag[2:0], w[2:0]}``. The receiver writes every frame it sees
while it has frame lock, and then publishes a frame-done bundle that stays
stable until the next frame is done.

==================== ===== ====== ===================================================
Signal               Width Clock  Meaning
==================== ===== ====== ===================================================
done_toggle          1     sclk   toggles once per frame, at the edge that writes its last word;
                                    a copy of a toggle decided a cycle ahead, so no logic feeds it
done_tag             8     sclk   tag of that frame
done_crc_ok          1     sclk   its CRC matched and the sync pattern was present
aligned              1     sclk   16 clean frames seen at the current sampling point
frame_offset         2     sclk   bit of the deserializer word that ends the frame
eb_read_address      6     proc   from the assembler, ``{slot, word}``
eb_read_data         36    proc   one cycle after the address
==================== ===== ====== ===================================================

The assembler synchronizes ``done_toggle`` and ``aligned`` with two flip-flops
each and samples the tag and CRC bit only after the synchronized toggle has
changed, when they have been stable for at least two of its cycles.

Assembler to matcher
--------------------

At position ``POS_EVENT`` the assembler asserts ``event_valid`` for one cycle.
The bundle stays stable until the next ``event_valid``, except the jet bus,
which carries jets 0 to 5 in the cycle of ``event_valid`` and jets 6 to 11
in the next cycle.

==================== ========================== ================================================
Signal               Type                       Meaning
==================== ========================== ================================================
event_valid          logic                      one cycle at POS_EVENT
event_tag            logic [7:0]                expected tag of the event
event_parity         logic                      list half of the event, 0 or 1
muons                muon_t [8]                 emptied lanes already cleared
jet_bus              jet_t [6]                  emptied lanes already cleared, two cycles
sector_boundary      logic [10:0] [16]          b(a)
sector_present       logic [15:0]               present(a)
sector_count         logic [4:0]                G
emptied_mask         logic [29:0]               lanes emptied for this event
==================== ========================== ================================================

Sector list read port, one per matcher slot: the slot presents
``sector_read_sector`` (4 bits) and ``sector_read_parity`` in a cycle, and
``sector_read_data`` (six ``list_word_t``, list 0 in the low bits) is valid two
cycles later. The lists hold the bundle's event from ``POS_EVENT`` until the
same position of the next event. The list block RAMs take writes at
positions 0 to 7, and a read presented then returns stale data, so the
matcher reads only from position 10 on.

Resets
------

Each domain reset leaves its synchronizer in ``rtl/top`` and is registered
once more in every receiver, lane arrival block, timeline and list writer,
in a flip-flop marked to be kept, so no reset route crosses the die in one
cycle. A unit therefore acts on its reset one cycle after the synchronizer
output.

Replicated registers
--------------------

Registers that fan out across the die are held in copies, each marked to
be kept. Copies made in a loop are declared as a packed array, because
synthesis turns an unpacked array written in a loop into a memory and then
merges its copies:

* The timeline's window tag, in one copy for each group of four lanes.
  Every copy loads the same next value, so all hold the same tag in every
  cycle. The next value is a choice between two values taken from the
  timeline's registers, made in each copy by a select that the copy
  computes itself from the hit, arrival and alignment groups and three
  mode flags of the timeline's registers. Each copy is a module of its own
  (``window_tag_copy``), kept apart in synthesis, and the two values are
  kept nets. Replacing the one register by the copies, then the whole next
  value by a shared select, then the shared select by one in each copy,
  was checked in Yosys each time (``equiv_make``, ``equiv_simple`` and
  ``equiv_induct``): every register and output of the timeline is
  equivalent to the version before, with one copy compared against the old
  tag at the first step. A changed relock value and an inverted select
  made the check fail at the second step, and a dropped mode term and a
  sweep select that read the alignment groups at the third. The two
  values are then kept to a few levels of registers: the increments of the
  target and lock tags are held in registers beside them, the relock
  verdict and the end of the tag-event count are one flag each, and the
  reset clears the copies directly. The same Yosys check proved this
  fourth step, with the old version given the new registers as functions
  of its own (the tag plus one, the count at its end, the verdict) so that
  the induction holds them. A wrong end of the count and a wrong read tag
  each made it fail.
* The output framer's reference member, in one copy for each group of six
  lanes, loaded one cycle after the member. The group's toggle, offset and
  delay selects read their own copy. The last stage of the toggle
  pipeline holds the new lane from the fourth clock edge after the member
  changes. A probe starts watching the toggle at that edge, and the first
  watch after a select one edge later. A simulation check stops the
  testbench if lock_now compares toggles of another lane than the
  reference; it fired when the probe's settle was cut by one cycle.
* The processing domain's power-up reset synchronizer has a second last
  stage with the same input, asynchronous set and initial value, which
  feeds the assembler's bundle load alone, so that the load enable of the
  jet bus does not wait for the reset to cross the die. A simulation check
  stops the testbench if the two stages ever differ; it fired when the
  copy took the last stage instead of the one before it.
* Each output lane keeps its own copy of the output reset, the word
  position and the wrap flag, computes the next position from them and
  registers its own decode, header nibble and payload select. Only the
  launch strobe, the launch position and the header tag come from the
  shared output timeline. A simulation check stops the testbench if a
  lane's copies ever differ from the shared ones; it fired when a lane's
  wrap compare was moved one word early.

Decisions taken a cycle ahead
-----------------------------

The link receiver judges each scan tap from flags that it registers at the
frame's last word, one cycle before the frame verdict, instead of decoding
the framer state, ``skip_frame``, ``good_enough`` and ``good_frames`` in the
verdict cycle. Between the last word and the verdict none of these can move
while the scan stays in ``SCAN_TEST``: each moves only at a verdict, at one
of the scan's own steps or at a sync hit while hunting, and a verdict never
falls on a last word. A reset or a restart in that cycle takes the scan out
of ``SCAN_TEST``, where nothing reads the flags. The end of a header check
(``check_end``) is registered from nibble 3 of the first buffer word in the
same way. The frame's published bundle and its timing are unchanged.

============= ==============================================================
Flag          Set at the last word when
============= ==============================================================
judge_open    the frame is judged if good (boundary held or confirmed)
judge_held    the frame is judged whether good or bad (boundary held)
pass_armed    judge_open, and the tap has its other good frames
fail_armed    judge_held, and the tap has taken a good frame already
check_end     nibble 3 of the first word while the framer checks a header
============= ==============================================================

The frame check itself stays in ``verdict_good``, and the scan combines it
with the flags in the verdict cycle, so a pass or a fail is one gate on two
flip-flops. Taking the frame check into the flags as well put its levels in
front of them: the 7/3 netlist of commit 4e53ed0 at grade 7 seed 2 missed
sclk_right by 0.378 ns from lane 29's word into the flags (6 levels).

A simulation check in the receiver stops the testbench if a flag differs
from the decode it replaces wherever the scan reads it. It fired on a flag
that also counted a bad frame at a confirmed boundary, and on ``check_end``
taken from nibble 2. A Yosys equivalence run (``equiv_make``,
``equiv_simple -seq 5``, ``equiv_induct -seq 6``) proved every register and
output of the receiver equal to the version before, with the old version
given the five flags as registers of its own and the lane word as a free
input.

Each lane arrival block compares the frame tag with its window-tag copy in
four pairs of bits, kept as nets of their own, and prepares each verdict
register for an arrival and for none, so that the compare is read last.
Yosys proved all 22 signals of the block equal to the version before, and a
verdict that ignored the compare made the proof fail.

The processing timeline's one LOCKING cycle always follows WAIT, so the tag
that it loads into every window-tag copy (``lock_next`` when the timeline
reads next, else ``lock_tag``) is chosen in that WAIT cycle from the values
that ``lock_take``, ``lock_tag``, ``lock_next`` and ``position_last`` take at
the same edge, and held in ``locking_tag``. The copies then see one register
in LOCKING instead of the state decode, ``take_phase`` and ``read_next``,
which had put six levels before the route across the die (route 26, grade 7
seed 3, -0.203 ns). A simulation check in the timeline stops the testbench
if ``locking_tag`` differs from the old choice in a LOCKING cycle; it fired
on a planted wrong tag for a lock without a kept phase. The unit testbench
reaches the locks with a kept phase only at the last position of the event,
so the branch for a kept phase elsewhere is checked by reading, not by a
run.

The control path's request executor writes its answer buffer through one
register stage. Its state machine only marks which of its three sources
(a copied request field, a response byte, a header byte) writes in a cycle,
while each source's byte, address and copy flag are registered on every
cycle without an enable; the stage after picks one of them, so the state
decode no longer reaches the buffer's data and address enables (route 26,
every seed: the state through three to four levels and 7.4 to 8.6 ns of
routing into ``response_data``). Every write keeps its order and lands one
clk_eth cycle later; the last header byte is written long before the
transmitter reads it.

The register bus sits beside the processing and management bridges, across
the die from the MAC, so every signal between it and the executor runs from
a flip-flop to a flip-flop. The register bus copies the request (request
flag, write flag, address and data) into registers of its own, which its
state machine, decode, scratch register and both bridges read; the state
machine sees the copied flag in the cycle that the copied address is first
valid and goes straight to ``SETTLE``. The
executor registers bus_ack, bus_error and the read data before its state
machine reads them, so its request falls two cycles after bus_ack, and the
register bus holds off a served request until it falls. A register access
takes three clk_eth cycles longer than before. Route 27 at grade 8 seed 2
had shown an executor state flip-flop placed beside the register bus, with
4.9 ns of routing back to the executor's logic.

The executor also drives the bus from copies of its request registers
(pending flag, write flag, address, data) with no logic before them, so a
request reaches the bus a cycle after the state machine sets it and falls
three cycles after bus_ack. Route 28 at grade 7 had placed the request
flip-flops, which both sides read, between the two blocks with enable logic
shared with the executor's status register (seed 2: 5.6 ns from the
executor's state to that logic beside the register bus, clk_eth at
106.27 MHz). Those copies and the answer registers are bound by the
floorplan to tiles beside the executor, below the RGMII pads, together
with the receive and answer buffers: left to the placer, they and the
executor's datapath behind them had gone down beside the bridges while its
control stayed at the top right, and its own paths crossed the die (route
29, clk_eth missed on every grade 7 seed). Each block's two-flop synchronizer of a reset is kept in
synthesis, since route 28 also had the executor's and the management
bridge's merged into one pair placed beside neither.

The timeline's next window tag for its copies reads two flags held in
registers, ``read_or_last`` for ``at_read || position_last`` and
``relock_full`` for ``relock_check && tag_events_full``, each loaded at the
edge that loads the terms it stands for, and the state's top bit for LOCKED.
``relock_full`` is loaded where ``relock_check`` is: that is an at_read
cycle, in which ``tag_check`` is always low, so ``tag_events_full`` holds
through the edge. Route 28 at grade 7 had four to six levels decoding these
terms before 5.9 to 6.9 ns of routing to the copies of the right lanes
(seeds 1, 2 and 4, -0.022 to -0.350 ns). A simulation check in the timeline
stops the testbench if either next tag or either flag differs from the
decoded choice in any cycle; it fired on a ``relock_full`` without the
tag-event term and on a ``read_or_last`` without the read position.

The copies' relock select leaves a register too. It is loaded in the cycle
before R, which in LOCKED is always a ``position_last`` cycle, from the
terms that R will see: the state, ``armed`` and ``off_events``, which
change at that edge only through the early relock or the tag relock, and
``near_seen`` with the arrival near the phase of that cycle. Route 31 had
the state, ``at_read``, ``armed``, ``near_seen`` and ``off_events`` decoded
before 9 to 10 ns of routing to the copy of lanes 28 and 29 (grade 7 seed
4, -0.880 ns; grade 8 seed 2, -0.562 ns). A simulation check compares the
register with the decoded select in every cycle; it fired when the register
was loaded on ``read_or_last`` instead of ``position_last``, in the
assembler unit testbench.

The output framer holds every lane's frame offset and delay bits in a
register of its own before the member select, so that the route from a
receiver across the die ends on a flip-flop (route 27, grade 7 seed 2:
lane 19's offset through 7.5 ns of routing and two levels). The bits reach
the reference registers a cycle after the toggle, which is safe because a
receiver sets them while it hunts, frames before it publishes again. A
simulation check in the framer stops the testbench if the bits taken at a
lock differ from the reference lane's own; it fired on a planted offset.

Matcher and kinematics to scorer and ranker
-------------------------------------------

At ``POS_FEATURES`` the kinematics unit asserts ``features_valid`` for one
cycle with ``features[slot][feature]`` (8 bits each, ``NF`` features) and
``candidates[slot]`` (``candidate_t`` with ``score`` zero). Both stay stable
until the next ``features_valid``. The scorer takes slot ``k`` in cycle
``POS_FEATURES + k`` into one register beside its select, which then feeds a
copy of the features for every group of four trees, and asserts
``scores_valid`` at ``POS_SCORES`` with all eight signed 10-bit scores and
holds them until the next ``scores_valid``. The ranker copies the scores in
the next cycle, ranks the copy in the cycle after, and loads the ranked
payloads into its payload registers at ``POS_RANKED``, three cycles after
``POS_SCORES``. Those registers are the output buffer: they hold until the
next event's ranking, and ``ranked_valid`` is high for the cycle after they
load. The ranker asserts ``ranked_next`` in the cycle before
``ranked_valid``, from a register of its own, and the output framer toggles
its payload handshake on it, so the handshake changes at the edge that loads
the payloads, ``POS_OUTPUT``, which equals ``POS_RANKED``.

Assembler to lane monitors and spy buffers
------------------------------------------

The spy buffers write the input frames into their block RAMs straight from
the assembler's frame registers, so the spy keeps no copy of the
elastic-buffer words. The assembler collects each lane's frame in a 216-bit
shift register that takes one elastic-buffer word per cycle at its bottom,
word 0 first, so the frame stands as the receiver sent it once the sixth
word is in. The list writes that start earlier read each track from where it
lies at that cycle, one word lower for each word still to come.

Lanes 0 to 19 are written as each word arrives, from the bottom word of their
frames, lanes 0 to 9 on port A and lanes 10 to 19 on port B of the input
memory pairs. The frames are no longer needed once the bundle is loaded, so
lanes 20 to 29 shift on for five more cycles and are written from the top
word of their frames on port B. Every strobe comes a cycle ahead of its words,
which lets the spy drive each block RAM address and write enable from a
register. A processing reset stops a capture but not a spill, and the spy
takes exactly one spill after each capture that it records. Positions are
clk_proc cycles after R, as in the Specification.

==================== ========================== ============ ======================================
Signal               Type                       Position     Meaning
==================== ========================== ============ ======================================
spy_capture_valid,   logic, logic [2:0]         −3 to 2      word ``w`` enters the frames at the end
spy_capture_index                                            of position w − 3
spy_capture_words    logic [35:0] [20]          −2 to 3      bottom words of the frames of lanes
                                                             0 to 19, before emptying
spy_spill_valid,     logic, logic [2:0]         7 to 12      word ``w`` of lanes 20 to 29 is at the
spy_spill_index                                              top of their frames at position 8 + w
spy_spill_words      logic [35:0] [10]          8 to 13      top words of the frames of lanes 20 to
                                                             29
flag_valid           logic                      1            one cycle per event
flag_crc, flag_tag,  logic [29:0]               1            the lane flags of the Specification
flag_late,
flag_unaligned
event_valid,         bundle                     POS_EVENT    as for the matcher
event_tag,
emptied_mask
ranked_valid,        logic, logic [183:0] [4]   POS_RANKED   payloads held until the next event
ranked_payloads
==================== ========================== ============ ======================================

The spy takes ``event_tag`` as the output tag at ``ranked_valid``, which is
the tag the output framer pairs with the payloads. The lane monitors take
one ``alignment_loss_pulse`` per loss of frame lock and the scan width of
every lane, both already in clk_proc (see Clock crossings).

The spy memories, the lane monitor counters and the sector lists are DP16KD
cells instantiated with their output registers (``REGMODE`` ``OUTREG``),
which yosys does not infer. Read data leaves the output register two cycles
after the address, the same latency as a fabric register behind the array,
but without the 5 ns clock-to-output of the array in the path. In a spy read
every memory but the selected one clears its output register with the
synchronous reset and holds it for one more cycle, so the answer is the OR of
all 24 output registers. The testbenches simulate these cells with the
project's own model in ``sim/ecp5/DP16KD.sv``.

Processing register targets
---------------------------

The bus bridge gives the clk_proc targets a one-cycle ``request`` with
``write``, ``address`` (16 bits) and ``write_data`` (32 bits). A decode in
``correlator_core`` passes the request on to the target whose range holds
the address, and the targets' answers are merged there. The target that owns
the address answers with a one-cycle ``ack``, ``error`` and ``read_data``
within 64 cycles, and every other target stays silent.

=========================== ====================== ==========================================
Target                      Decoded range          Owned addresses
=========================== ====================== ==========================================
processing_registers        every request          0x0010, 0x0011, 0x0020 to 0x0024
lane_monitors               0x0100 to 0x01FF       all of its range
spy_buffers                 0x2000 to 0x2002,      all of its range
                            0x8000 to 0xFFFF
scorer                      0x4000 to 0x7FFF       0x4000 to 0x47FF
=========================== ====================== ==========================================

The register bus forwards only 0x0010, 0x0011, 0x0020 to 0x0024, 0x0100 to
0x01FF, 0x2000 to 0x2002, 0x4000 to 0x47FF and 0x8000 to 0xFFFF to the
processing bridge, and answers every other unmapped address with bus_error
itself. ``processing_registers`` gives ``track_window`` and ``jet_cone`` to
the matcher, latched at the event boundary.

Clock crossings
---------------

Every crossing between two clocks is listed here. The tools know no phase
between any two of the clocks, so every crossing is treated as asynchronous.

============================== ================== ================== ============================================
Signal                         From               To                 Method
============================== ================== ================== ============================================
done_toggle                    sclk of the lane   clk_proc           two flip-flops, change seen by a third
done_tag, done_crc_ok          sclk of the lane   clk_proc           registered on every cycle beside the
                                                                     assembler and used at the arrival, one cycle
                                                                     after the first toggle stage took the toggle
aligned                        sclk of the lane   clk_proc           two flip-flops
elastic buffer                 sclk of the lane   clk_proc           DP16KD written on sclk and read on
                                                                     clk_proc at fixed timeline positions,
                                                                     after every accepted lane wrote the word
alignment_loss_toggle          sclk of the lane   clk_proc           two flip-flops, change seen by a third
scan_width                     sclk of the lane   clk_proc           copied when the synchronized ``aligned``
                                                                     rises, at least 16 frames after its change
done_toggle (output timing)    sclk_left          sclk_right         retimed on sclk_left, taken on the sclk_right
                                                                     edge away from it, then two flip-flops
frame_offset                   sclk of the lane   sclk_right         read after the reference toggle moved
tag_toggle, payload_toggle     clk_proc           sclk_right         two flip-flops, change seen by a third,
                                                                     tag and payload buffers held until then
timeline_locked                clk_proc           sclk_right         two flip-flops
relock_toggle                  clk_proc           sclk_right         two flip-flops, change seen by a third, sends
                                                                     the output timeline back to measure again
reference_lane                 clk_proc           sclk_right         read once the synchronized timeline_locked
                                                                     is set, static while locked
left and right beats           sclk_left,         clk_eth            each beat copied beside the sampling stages,
                               sclk_right                            two flip-flops, the XORs counted over 512
                                                                     samples
phase_toggle, side_delay       clk_eth            sclk_right         three flip-flops, the delay read after the
                                                                     toggle moved
phase_toggle, aligned and      clk_eth            clk_mgmt           two flip-flops, change seen by a third, the
late verdict                                                         verdict held by the detector for a sample
                                                                     period and read after the toggle moved
phase_direction, phase_step    clk_mgmt           left lane PLL      PHASEDIR set a cycle before a one-cycle
                                                                     PHASESTEP pulse (Specification, Left lane
                                                                     PLL phase)
output_locked                  sclk_right         clk_proc           two flip-flops, status LED only
forest_bank_request            clk_mgmt           clk_proc           two flip-flops
phase_clear                    clk_mgmt           clk_proc           two flip-flops, a level held from a restart
                                                                     until the processing reset is released
forest_bank_active,            clk_proc           clk_mgmt           two flip-flops each, the phase loss as a
timeline_locked,                                                     toggle
processing_reset,
phase_lost_toggle
PLL lock outputs               PLL                clk_mgmt           two flip-flops
clk_bx divided by four         clk_bx             clk_mgmt           two flip-flops, watched for toggles
bus bridge request and answer  clk_eth            clk_proc, clk_mgmt toggles through two flip-flops each way,
                                                                     fields held while the toggle is open
target reset and heartbeat     clk_proc, clk_mgmt clk_eth            two flip-flops
receive frame buffer           clk_rx             clk_eth            dual-clock RAM, Gray-coded pointers through
                                                                     two flip-flops
domain resets                  clk_mgmt           every domain       asserted asynchronously, released through
                                                                     the domain's reset synchronizer
============================== ================== ================== ============================================
