Release checks
==============

Four checks run outside CI before a release: the top-level testbench on the
synthesized netlist, a four-state Icarus run of the netlist after power-up,
line coverage of the RTL by the top-level testbench, and tests of the two
cell models that the netlist runs need. You run them all with
``make release-checks``, or one at a time with the targets below. Every
script prints its progress and ends with one line ``N passed, N failed``, and
a missing tool, file or summary line counts as a failure.

===================== ============================== ========================================
Target                Script                         Time on this machine
===================== ============================== ========================================
multiplier-model      tb/netlist/multiplier.sh       10 s
block-ram-model       tb/netlist/block_ram.sh        4 min, after ``make synth``
netlist-smoke         tb/netlist/run.sh smoke        10 min synthesis, 14 min build, 4 min run
fourstate             tb/netlist/fourstate.sh        1 min, 10 min build, 10 min run
fourstate-planted     tb/netlist/fourstate.sh        10 min, must fail on phy_mdc
                      no-mdc-init
coverage              tb/netlist/coverage.sh         11 min for the seven cases
===================== ============================== ========================================

Two more netlist runs are release parts of their own, beside
``release-checks``, and share its netlist and testbench build.

===================== ============================== ========================================
Target                Script                         Time on this machine
===================== ============================== ========================================
netlist-switches      tb/netlist/run.sh smoke,       4 to 7 min on the netlist and 1 min on
                      three times                    the RTL for each run
netlist-clockloss     tb/netlist/run.sh clockloss    9 min on the netlist, 8 min on the RTL
                                                     with its build
===================== ============================== ========================================

Outputs go to ``build/netlist/`` and ``build/coverage/``. The results below
come from one ``make release`` on a clean clone of commit 65a9d04 with an
empty HOME (route 22, ``runs/route22``), which ran these checks side by side
with the other release parts on the 15-core build machine. The runs of
commits d8dfb89 (route 18), 7d30b57 (route 19) and 86cdf13 (route 20) gave
the same counts, with coverage of 2,590 of 2,747, 2,611 of 2,767 and 2,649
of 2,805 lines.

==================== ========================================================
Target               Result
==================== ========================================================
multiplier-model     39,998 passed, 0 failed
block-ram-model      558,578 passed, 0 failed
netlist-smoke        360 passed, 0 failed, the same as the RTL run
fourstate            16 passed, 0 failed
fourstate-planted    15 passed, 1 failed on phy_mdc, as required
coverage             2,675 of 2,838 RTL lines (94.3 %), 1 passed, 0 failed
==================== ========================================================

Commit 5305001 gave the same counts for the first five checks and 2,530 of
2,686 lines (94.2 %) for coverage. The files below 90% are
``request_executor.sv`` (79.8%) and ``management.sv`` (87.1%);
``event_timeline.sv`` rose to 90.5% with the tag relearning and stands at
91.2% (165 of 181 lines) on route 22.

The netlist smoke run first gave 361 passed against the RTL's 360 and
failed the comparison of counts, because the netlist build counted the
output-fault check of every case. Commit 032244a counts it only when a case
asks for an output fault, and ``make netlist-smoke`` then gave 360 passed,
0 failed on both the RTL and the netlist.

Simulation netlist
~~~~~~~~~~~~~~~~~~

The testbench scales the management and scan times down through parameters
of ``slt_top``, and a netlist has no parameters. ``tb/netlist/netlist.sh``
therefore synthesizes the board with the commands of
``flow/synth_commands.sh``, which ``flow/synth.sh`` reads too, and with the
values that the testbench passes (``POWER_UP_CYCLES`` 20,
``PHY_RESET_CYCLES`` 250, ``PHY_SETTLE_CYCLES`` 25, ``PRESENT_CYCLES`` 100,
``ACTIVITY_CYCLES`` 1,000, ``SCAN_TAPS`` 4, ``SCAN_FRAMES`` 1). When the
testbench passes a parameter that the netlist top does not declare, the
Verilator build stops, and a value other than the one the netlist was built
with stops the run at time zero. With the release values the PHY reset
alone lasts 10 ms, and the testbench gives up after about 2 ms. The scaled
netlist differs from the release netlist only in these counters.

=================== ============ ============ ========= ============ =========
Netlist             LUT4         TRELLIS_FF   CCU2C     DP16KD       MULT18X18D
=================== ============ ============ ========= ============ =========
release             35,601       37,411       6,947     121          104
testbench scaling   35,726       37,048       6,738     121          104
=================== ============ ============ ========= ============ =========

The counts are those of route 33 (``runs/route33``), whose release parts ran
on the simulation netlist made by the shared commands: netlist smoke 364/0,
four-state run 16/0 with its planted register caught, the launch switches,
netlist clock loss 69,621/0, and line coverage of 94.4% (3,040 of 3,222
lines) by the eleven CI cases.

``tests/tools/test_synth_commands.py``, which ``make test-tools`` runs, puts
a yosys that only records its script ahead of the real one and runs both
scripts in a copy of the tree at 8 and 9 features. It fails when the two
scripts differ in anything but the ``-G`` settings and the build folder,
when the netlist takes ``PROC_RATIO_NUM``, ``PROC_RATIO_DEN`` or ``NF``
other than the routed netlist, when a change to ``flow/synth_commands.sh``
leaves the netlist's synthesis stage up to date, or when ``make synth`` does
not list that file as an input.

The script then gives plain names to the cells that the testbench forces
(``tb/netlist/force_points.py``) and writes
``build/netlist/smoke/slt_top_netlist.v``. A force must reach the cell that
drives a net, because a flattened net keeps its other names as aliases and
forcing an alias leaves the net itself untouched. The reset synchronizer
stages, the forest bank and the output framer's side delay (``left_delay``)
and earliest-lane probe (``probe_earlier``) are therefore forced on the ``Q``
of their flip-flops, and the PLL lock inputs at the ``LOCK`` output of the
PLL models, whose only load is the management synchronizer.

The receivers' delay bits are the exception. The testbench names them per
lane through a generate index, and a macro cannot build a cell name from
that index, so the netlist top only reads them through an alias. A force of
that alias would leave the receivers untouched and the fault switch would
pass unnoticed, so the netlist top stops the run at time zero when
``+ignore_delay_bits`` is given (``slt_top: +ignore_delay_bits cannot force
the receivers of the netlist``). The receivers' alignment, sampling tap and
frame tag, the timeline's aligned arrivals and ``reset_proc`` are only read,
and they come through plain names like the other read nets.

The MDIO pin leaves synthesis as a yosys tristate cell (``$_TBUF_``), which
nextpnr turns into the pin's I/O buffer. Neither simulator knows that cell,
so the script maps it to a plain conditional assignment with the yosys
``simcells.v`` library before it writes the netlist.

The netlist runs use the logic cell models that yosys installs
(``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` in ``yosys-config
--datdir``), read where they lie, the models of ``sim/ecp5/``, and the
``DP16KD`` model in ``sim/ecp5/DP16KD.sv``. The yosys library holds only a
black box of ``DP16KD``.

Cell models
~~~~~~~~~~~

``sim/ecp5/MULT18X18D.sv`` models the multiplier for every register,
clock-enable and reset selection, with the sign inputs registered beside
their operands. ``tb/netlist/tb_multiplier.sv`` runs it in Icarus and in
Verilator with the settings of the board (input and output registers on
``CLK0``, 2 cycles), with the pipeline register added (3 cycles), and through
``dsp_multiplier`` at the three widths that the matcher and kinematics use.
Every pair of seven extreme operands in all four signednesses is followed by
random operands, 4,000 cycles in all, and every product is compared with a
64-bit reference at the expected latency. The run gives 39,998 passed and 0
failed, on commit 5305001 as before. With ``LATENCY=3`` it gives 1,207
passed and 38,787 failed, and with ``LATENCY=1`` it fails as well.

``tb/netlist/block_ram.sh`` synthesizes ``tb/netlist/ram_cases.sv``, which
holds the sector list, spy, lookup table and control memories of the RTL and
copies of the elastic buffer, forest shadow and lane monitor counter
patterns, and runs it beside its own netlist for 10,000 cycles of two
unrelated clocks. Every bit that the RTL defines must match. The script
first checks that the cases cover every ``DP16KD`` setting of the board
netlist, which is ``build/synth/slt_top.json`` unless you name another file
with ``BOARD_NETLIST``. The board uses widths 4, 9, 18 and 36, the mixed 9
and 18, the NORMAL and READBEFOREWRITE write modes, both reset modes, the
output register on one or both ports, and loaded tables. The synthesized
cases list every pin multiplexer parameter of the cell declaration, and the
script drops those that select their own pin before Icarus reads the
netlist, because the model does not declare them.

The sector list, spy, control and counter memories instantiate ``DP16KD``
with its output register, so their RTL and their netlist run the same model
and agree whatever the model does. The testbench therefore runs each of them
beside ``block_ram_reference``, a word-level description written from the
ECP5 and ECP5-5G Memory Usage Guide (the true dual-port RAM module and the
REGMODE, WRITEMODE and RESETMODE attributes). Three more cells, with port A
on one clock and port B on the other, cover the write modes and the
asynchronous reset that the board does not combine with the output register:

======= ========================= ========================= =========
Cell    Port A                    Port B                    RESETMODE
======= ========================= ========================= =========
0       OUTREG, READBEFOREWRITE   OUTREG, WRITETHROUGH      ASYNC
1       NOREG, WRITETHROUGH       OUTREG, NORMAL            SYNC
2       OUTREG, NORMAL            NOREG, READBEFOREWRITE    ASYNC
======= ========================= ========================= =========

CE and OCE are low a quarter of the time, RST is high an eighth of the time
(the spy memory's read clear a quarter), and the three cells draw partial
byte enables. Outputs are compared 0.1 ns after both edges of both clocks,
so an output that moves on the wrong edge or an asynchronous reset that
waits for the clock is caught. The reference leaves unknown, and so does not
compare, what the guide does not settle: the outputs before their first load
or reset, a word that one port reads or writes in the instant that the other
port writes it, the bytes that a WRITETHROUGH write does not enable, and a
write under reset. The stimulus never writes on a port under reset, as the
board never does. A memory also fails when its reference output changes less
often than once in 20 cycles or leaves bits open in more than half of its
checks, so that an idle or unknown reference cannot pass. With the counter
memory's RST held high the run fails on the first rule, and cut to three
cycles it fails six ports on the second.

On the RTL of commit 0107113 with the output registers instantiated in the
sector list, spy, control and lane monitor memories, the run gives 558,578
passed and 0 failed, and commit 5305001 gives the same counts: 24,286
checks of the RTL against the netlist and 534,292 checks against the
reference, 48,572 for each memory port and cell
port. Bits were left open in 1,508 checks of the counter memory, where a
lane is read and written in one cycle, in 7,247 and 8,919 checks of the two
WRITETHROUGH cell ports, and in fewer than 30 checks of every other port.

Each fault below was planted in a copy of the model and run with
``DP16KD_MODEL``. The RTL-against-netlist comparison alone misses every
fault of the output stage, and the reference does not cover the 4-bit width.

========================================= ============= =============
Fault                                     RTL against   Against the
                                          netlist       reference
========================================= ============= =============
OUTREG behaves as NOREG                   0             192,994
OCE ignored                               0             29,219
CE ignored                                0             132,094
RST leaves the output register            0             39,845
Synchronous RST only with CE high         0             19,268
Asynchronous RST waits for the clock      0             7,351
4-bit words overwrite the parity bits     17,374        0
READBEFOREWRITE behaves as NORMAL         8,837         32,318
========================================= ============= =============

The reference follows the guide's description only. No vendor simulation
model or device was compared. The asynchronous reset release (the cells use
``ASYNC_RESET_RELEASE`` ASYNC, and the model treats both settings alike),
the chip selects, port A's RST and OCE in 36-bit mode, and widths 1, 2 and
4 against the reference are not checked.

Netlist smoke run
~~~~~~~~~~~~~~~~~

``tb/netlist/run.sh`` builds the unchanged top-level testbench with
Verilator on the netlist through ``tb/top/run.sh``. ``tb/netlist/tb_paths.svh``
comes first in the include path, and ``tb/netlist/netlist_top.sv`` stands in
for ``slt_top``. It checks that the testbench's parameters match the ones the
netlist was built with, and gives the nets that the testbench only reads
plain names, because an escaped netlist name cannot end a macro. The script
stops when ``tb/top/tb_paths.svh`` defines a reference that the netlist file
lacks. It then runs the same cases on the RTL and passes only when both end
with no failure and the same number of checks.

On the netlist the smoke case gives 361 passed and 0 failed, and on the RTL
360 passed and 0 failed. Every output frame and emptied mask matches the
model, the latency is 288.00 UI, the timeline lock check passes (3 cycles
after the expected event), and the spy comparison gives 8 passed. The script
still fails, because the check counts differ by one. The testbench makes one
check in a netlist build that an RTL build never makes, the check in its
fault planning that no output fault is requested, since only an RTL build
names the ranker register. That check passes whenever the case plants no
fault, so every clean case counts one more check on the netlist. The
testbench should make that check only when a fault is requested. Until then
``make netlist-smoke`` fails and ``make release-checks`` stops there.

The netlist's timeline locked on the arrival of tag 59, one event later than
the RTL run with seed 1 (tag 58). The RTL with seeds 2 and 3 also locks on
tag 59, with 360 checks, so the later start lies within what the RTL does
under other random draws of the clock and I/O models.

You can name other cases too. On commit bf6a7e8
``sh tb/netlist/run.sh errors resets`` gave 918 and 981 passed with none
failed, as on the RTL, so the forced domain resets act on the netlist as
they do on the RTL. They have not been run on commit 5305001. The script
splits the large netlist functions (``--output-split-cfuncs``), which cut
the C++ build from about 35 minutes to a few, so the build takes about 14
minutes in all on the loaded machine. Synthesis runs again only when a
source has changed.

Launch fault switches on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switches ``+ignore_side_delay`` and ``+no_probe`` force the output
framer's side delay to 0 and its earliest-lane probe off, through the
renamed flip-flops of ``force_points.py``. The plain smoke case passes with
either of them on the RTL and on the netlist, because with every lane on the
same phase neither the side delay nor a probe changes the launch. A passing
smoke run therefore shows nothing about the forces.

``make netlist-switches`` runs the smoke case with the lane timing drawn
(``+draw_lanes``) and the left lane PLL model one UI late
(``+left_pll_delay_ps=2083``), with testbench seed 7. That seed draws lane 25
first, and the timeline takes lane 0, about 0.8 UI later, as its reference,
so the launch needs both the side delay and a probe of the other lanes. The
run without a switch must pass on the netlist and the RTL with the same
number of checks. With each switch both runs must end with failed checks,
and a run that crashes or times out, and so makes no check, fails the part
(``NETLIST_EXPECT=fail`` in ``tb/netlist/run.sh``).
Given no switch in that mode, the script failed as it should, with ``a run
with +draw_lanes +left_pll_delay_ps=2083 gave '360 passed, 0 failed',
expected checks passed and failed``.

On this branch the three runs gave:

=========================== ========================= ========================= ================
Run                         Netlist                   RTL                       Latency
=========================== ========================= ========================= ================
no switch                   360 passed, 0 failed      360 passed, 0 failed      287.50 UI
``+ignore_side_delay``      324 passed, 36 failed     324 passed, 36 failed     286.50 UI
``+no_probe``               324 passed, 36 failed     324 passed, 36 failed     288.50 UI
=========================== ========================= ========================= ================

Each switch moves every output frame by a UI, one way or the other, and the
36 failures are the latency checks of the 36 checked events. The netlist and
the RTL fail alike, so the forces reach the netlist's flip-flops. The three
netlist runs took 209 to 390 s each and the RTL runs 75 to 77 s, beside
other runs on the build machine. The netlist testbench build, which this
branch's testbench change made stale, took about 21 minutes.

The forces of the PLL locks and of the forest bank are still not run on the
netlist.

Clock loss on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-clockloss`` runs the scaled ``clockloss`` case (4,180 events,
25 restarts, see the verification document, Clock loss and restarts) once on
the netlist and then on the RTL. On this branch both gave 2,916 passed and 0
failed, the same count as ``make tb-long``. The netlist simulation took
552 s (9.2 minutes) for 3.18 ms of simulated time, after a testbench build
of about 23 minutes, and the RTL run took 459 s with its own build. The
netlist build is shared with the smoke and switch runs, so it is made once
per release.

Four-state run
~~~~~~~~~~~~~~

``tb/netlist/fourstate.sh`` runs ``tb/netlist/tb_fourstate.sv`` on the same
netlist in Icarus (``-g2012``). The testbench starts the four board clocks
100 ns after power-up and holds the lane, RGMII and MDIO inputs at fixed
levels until every domain reset has ended and all three PLL models report
lock. From the next ``clk_bx`` edge it sends frames on all 30 lanes, 12 bits
to a crossing, each with the sync pattern, a tag that counts events, a random
payload and a good CRC. It then runs for 20 µs more, long enough for the
receivers to align and for events to pass the whole processing chain. Each
signal below is checked from 1 ps after the end of its reset, so that a value
passing through an unknown state within the instant of the release is not
counted. A signal fails when it is X or Z at any later time, when it is still
unknown at the end, or when its reset never ends. ``lane_out`` also fails
when no event has left the scorer (``scores_valid``) by the end, because
until then the output lanes send empty frames that no processed data has
reached.

Icarus took 41 minutes to elaborate the netlist as written, because every
``TRELLIS_FF`` model holds generate blocks, and longer still with the cell
models flattened into one scope. The script therefore lets yosys resolve the
logic cell models into one plain module per parameter setting first, with
every cell kept an instance, and Icarus then builds the run in about 10
minutes. The hard cells stay instances of their models.

The run starts from the configured state of the device. Every flip-flop
model takes its ``REGSET`` value at time zero, as the global set/reset does
at configuration, and every ``DP16KD`` takes its ``INITVAL``. The forest
tables are the only LUT RAMs (576 ``TRELLIS_DPR16X4``). They have no initial
contents in the RTL, so yosys gives them an ``INITVAL`` of all ``x``, which
the model loads as X. The device never holds such a state. A distributed RAM
is made of PFU LUTs, whose contents are loaded when the PFU is configured
(ECP5 and ECP5-5G Family Data Sheet, section Architecture, PFU Blocks, Modes
of Operation), and the nextpnr ECP5 packer writes every undefined
``INITVAL`` bit as 0. A 16 × 4 LUT RAM without contents, placed with
nextpnr-ecp5, gives all-zero ``INIT`` words for its slices. The script
therefore sets every all-``x`` ``INITVAL`` to zero before it resolves the
models, and it fails when a resolved LUT RAM model still starts with an
``x`` bit. With zero tables every split goes left and every leaf is 0, so
every score in this run is 0. The host loads the forest before use (see the
interface document, section Forest tables).

====================== ============ ============== ========
Signal                 Reset        Released (µs)  Result
====================== ============ ============== ========
led                    all          15.946         pass
phy_reset_n, phy_mdc   management   0.920          pass
rgmii_txc, rgmii_txd,  control      11.984         pass
rgmii_tx_ctl
lane_out,              output path  15.946         pass
lane_out_clock
reset_mgmt             itself       0.920          pass
reset_left             itself       13.229         pass
reset_right            itself       15.946         pass
reset_proc             itself       13.908         pass
power_up_reset_proc    itself       4.258          pass
reset_output           itself       15.946         pass
reset_eth, reset_rx    itself       11.984, 11.977 pass
====================== ============ ============== ========

On commit 5305001 the clean run gives 16 passed and 0 failed, with 44 frames
sent on each lane and 12 events scored. Every signal is known from time
zero. With ``no-mdc-init`` the testbench removes the initial value of the
``phy_mdc`` register, which has no reset, and the run gives 15 passed and 1
failed, with ``phy_mdc`` unknown from the end of the management reset at
0.920 µs on.
On commit 0107113, with ``+idle_lanes`` on the ``vvp`` command line, the
lanes stayed idle, no event was scored, and the run gave 15 passed and 1
failed, with ``lane_out`` failing because no event was scored.

Without the zero tables the run gives 15 passed and 1 failed, with
``lane_out`` unknown at 30.996 µs. The unknown value was traced through the
flip-flops in the order in which they first became unknown:

=========== ==================================================================
Time (µs)   Registers
=========== ==================================================================
4.238       ``left_leaf``, ``right_leaf`` and ``path`` of every tree engine,
            at the first ``clk_proc`` edge, from the LUT RAM reads
4.248 to    the scorer's ``pair_sums``, ``partial_sums``, ``total`` and
4.268       ``saturated``, one adder stage a cycle
30.788      ``staged[0]``, when the first event leaves the scorer
30.858      ``scores``
30.868      the ranker's ``rank``, then ``payloads``
30.888      the framer's ``payload_buffer``
30.971      the serializers' ``payload_shift``, then ``word`` and ``crc``
30.996      ``lane_out``
=========== ==================================================================

The same run to 32 µs with the tables set to zero had no flip-flop that
became unknown at any time. Before the lanes carried frames no event reached
``staged``, so the unknown scores stayed inside the scorer, and the run with
idle lanes passed.

Line coverage
~~~~~~~~~~~~~

``tb/netlist/coverage.sh`` builds the top-level testbench with
``--coverage-line`` into ``build/coverage/``, runs the cases that you name
with a data file each, merges them with ``verilator_coverage`` and counts
the covered lines of ``rtl/`` per file and in total. ``make coverage`` names
the seven cases of ``make tb``. The script fails below 90 %
(``COVERAGE_MINIMUM``) and names the source files that hold no line point.

All seven cases pass with the counts of a plain RTL run (route 22, commit
65a9d04):

============= ======= ======
Case          Passed  Failed
============= ======= ======
smoke         352     0
errors        1,319   0
resets        1,546   0
domain_resets 1,949   0
control_udp   482     0
reset_probes  1,392   0
mgmt_reset    1,943   0
============= ======= ======

Together they cover 2,675 of 2,838 RTL lines (94.3 %). Every file below
95 % is listed here.

=================================== ======== ==========
File                                Covered  Lines
=================================== ======== ==========
rtl/control/request_executor.sv     79.8 %   194 of 243
rtl/control/management.sv           87.1 %   196 of 225
rtl/control/processing_registers.sv 90.9 %   30 of 33
rtl/assembly/event_timeline.sv      91.2 %   165 of 181
rtl/control/bus_bridge.sv           91.9 %   124 of 135
rtl/control/rgmii_receiver.sv       92.3 %   250 of 271
=================================== ======== ==========

Most of the open lines in ``request_executor.sv`` belong to the functions
that build the checksum constant and the reply template ROM. Verilator
evaluates them at elaboration, so their line points can never count. The
template entries of the constant header bytes stay open as well, because no
case looks them up at run time. In ``management.sv`` the open lines are the
restart steps, the PHY control register and its restart of the PHY reset,
and the error answers to bad addresses and to a bank selection cut by a
processing reset. In
``event_timeline.sv`` they are the relock after events arrive off the
timeline and the early relock, which only a clock loss reaches.
``slt_pkg.sv``, ``phase_locked_loop.sv`` and the three memories that only
instantiate ``DP16KD`` (``list_memory.sv``, ``control_ram.sv`` and
``spy_memory.sv``) hold no line point.

Nine-feature release
~~~~~~~~~~~~~~~~~~~~

The third release makes the nine-feature build the product, and you make
its figures with

.. code-block:: sh

   make release NF=9

which runs every part of ``make release`` on that build. Plain
``make release`` still runs the eight-feature parts, with the same commands
as before. You can also give ``NF=9`` to one part, for example
``make netlist-smoke NF=9``. The netlist scripts in ``tb/netlist/`` take
``NF`` from the environment, build in ``build/netlist-nf9`` and give the
testbench ``-GNF=9``. Every top-level testbench of the nine-feature release
is built with ``-GNF=9`` in a folder of its own, so that the two builds never
share objects, and every case is the nine-feature copy of the eight-feature
one (see the verification document, Nine-feature build). ``NF`` reaches the
sub-makes of the routes as a command-line variable, so both netlists, all
eight routes and their stamps carry ``-nf9``.

================================ ================================ ====================================
Part                             NF 8                             NF 9
================================ ================================ ====================================
block-ram-model, netlist-smoke,  ``build/synth``,                 ``build/synth-nf9``,
fourstate, fourstate-planted,    ``build/netlist``, ``smoke``,    ``build/netlist-nf9``, ``smoke_nf9``,
netlist-switches,                ``clockloss``                    ``clockloss_nf9``
netlist-clockloss
coverage                         ``build/coverage``, the eight    ``build/coverage-nf9``, the ten
                                 cases of ``make tb``             cases of ``make tb-nf9``
tb-sustained                     ``sustained`` on                 ``quality_sustained`` on
                                 ``build/tb_top`` and             ``build/tb_top_nf9`` and
                                 ``build/tb_top_73``              ``build/tb_top_nf9_73``, the same
                                                                  runs as ``tb-sustained-nf9``
tb-long                          ``build/tb_top``,                ``build/tb_top_nf9``,
                                 ``build/tb_skew``                ``build/tb_skew_nf9``, the
                                                                  ``_nf9`` copies of its five cases
clockloss-full,                  ``build/tb_full``,               ``build/tb_full_nf9``,
clockloss-full-unsteered         ``build/tb_full_unsteered``      ``build/tb_full_unsteered_nf9``,
                                                                  ``clockloss_full_nf9``
tb-skew-window                   ``build/tb_top``,                ``build/tb_top_nf9``,
                                 ``build/tb_top_73``              ``build/tb_top_nf9_73``,
                                                                  ``skew_window_nf9``
routes-grade8, routes-grade7     ``build/pnr/grade8-seedS``,      ``build/pnr/grade8-seedS-nf9``,
                                 ``build/pnr/grade7-seedS-7-3``   ``build/pnr/grade7-seedS-7-3-nf9``
================================ ================================ ====================================

The link unit sweep, the multiplier model test and the PLL model test do not
depend on the feature count and run unchanged in both releases.

``tests/tools/test_release_parts.py``, which ``make test-tools`` and so CI
run, reads ``make -n release`` at both counts. It fails when a part of the
nine-feature release names an eight-feature case, testbench folder,
netlist, route or stamp, runs a netlist script without ``NF=9`` or the
testbench without ``-GNF=9``, builds one folder with two sets of flags, or
has no nine-feature twin of an eight-feature run with the same plusargs and
flags. A twin case must equal the eight-feature case except for its
features line and forests. Ten mistakes planted in the nine-feature commands
are each caught there. Planted in ``flow/release.mk`` once each and then
removed, ``clockloss`` given to the netlist clock-loss run failed the test
(``tb/netlist/run.sh runs the NF 8 case clockloss``), and so did the
eight-feature folder given to the unsteered full-size run.

These parts of ``make release NF=9`` were run one at a time with
``make PART NF=9`` on commit 34445cd, pinned to four cores of the loaded
build machine:

=============================== ================================ ==============================================
Part                            Result                           Note
=============================== ================================ ==============================================
block-ram-model                 558,578 passed, 0 failed         board settings read from
                                                                 ``build/synth-nf9``, 9 minutes with its
                                                                 synthesis
netlist-smoke                   364 passed, 0 failed on the      ``smoke_nf9`` with its spy comparison,
                                netlist and on the RTL           287.00 UI, 7 minutes of synthesis and 26
                                                                 of netlist build and run
fourstate                       16 passed, 0 failed              44 frames sent on each lane, 8 events
                                                                 scored
fourstate-planted               15 passed, 1 failed on           as required
                                ``phy_mdc``
netlist-switches                launch 364 passed, 0 failed;     286.50 UI, then 285.50 and 287.50 UI,
                                each switch 328 passed, 36       netlist and RTL alike
                                failed
netlist-clockloss               69,621 passed, 0 failed on the   28 minutes on the netlist and 8 on the
                                netlist and on the RTL           RTL
coverage                        2,925 of 3,108 RTL lines         every case with the counts of
                                (94.1 %), 1 passed, 0 failed     ``make tb-nf9``, 11 minutes with the build
tb-sustained                    10,151 passed, 0 failed at 5/2   287.00 UI
                                and at 7/3
tb-long                         exit status 0                    PLL model 58/0, ``clockloss_nf9``
                                                                 69,621/0, ``spy_stuck_nf9`` 357 + 10,
                                                                 ``spy_late_nf9`` 357 + 155,
                                                                 ``steer_timeout_nf9`` 7,366/0,
                                                                 ``clockloss_skew_nf9`` 30,994/0, 28
                                                                 minutes with a testbench build
tb-skew-window                  38,742 passed, 0 failed at 5/2   287.00 UI at power-up and all 14
                                and at 7/3                       restarts, timeline locks per core
                                                                 phase 11 and 4 at 5/2, 5, 4 and 6 at 7/3
=============================== ================================ ==============================================

The clock-loss runs on the netlist and the RTL, the phase search, drawn
skew, skew window and sustained runs pass exactly as many checks as their
eight-feature cases in route 29 (commit 0498781), and every run that reports
its launch against clk_bx gives 287.00 UI, as the eight-feature build does.
Two figures differ from older eight-feature runs in this document and the
verification document, and both come from the commits since, not from the
feature count. The four-state run scores 8 events where commit 5305001
scored 12, and on commit 34445cd the eight-feature netlist gives the same 8
events and the same table of reset releases (the receivers now at
20.9 µs). Which commit changed the count was not traced.
``clockloss_skew_nf9`` leaves sclk_left −0.203 to 0.121 UI off the right
grid, where commit f7f109a gave −0.077 to 0.153 UI, and ``clockloss_skew``
on the eight-feature build of commit 34445cd gives the same −0.203 to
0.121 UI with the same 30,994 checks. The scaled netlist grows from 35,646
to 36,201 LUT4 and from 36,990 to 37,186 flip-flops with the ninth feature.

Not run at NF 9: ``clockloss-full`` and ``clockloss-full-unsteered`` (about
35 minutes each), ``link-unit`` and ``multiplier-model``, which do not
depend on the feature count, the eight routes and both bitstreams, and so
no complete ``make release NF=9``.

Not checked
~~~~~~~~~~~

* The smoke run and the four-state run use the netlist with the testbench's
  time scaling, not ``build/synth/slt_top.json`` itself.
* ``make netlist-smoke`` and ``make netlist-switches`` run the smoke case,
  and ``make netlist-clockloss`` the scaled clock-loss case. The other
  cases, the full-size clock loss and the fault switches of the PLL locks
  and the forest bank have not been run on the netlist.
  ``+ignore_delay_bits`` cannot run on the netlist at all.
* ``make netlist-smoke`` fails on the check count described above, so no
  complete ``make release-checks`` has passed on commit 5305001.
* The four-state run scores every event with the forest tables at their
  configured zeros, so the scorer's data path carries only zeros there. No
  register access is made in it, and the forest is not loaded.
* Coverage counts Verilator line points, that is statement blocks and
  branches, not expressions or toggles.
