Board hand-off: clocks, resets and floorplan
============================================

This guide is for the engineer who takes the correlator onto a board. It
covers the clock plan, the reset plan and the floorplan. The pin and bank
plan, with every port's site, standard and bank voltage, is the Pin and bank
plan document. The timing of each external interface is in I/O timing
budgets, and the clock crossings and the hold check are in Clock crossings
and hold.

Clock plan
----------

Four clocks enter the device, and three PLLs make the rest from clk_bx. The
frequencies and PLL dividers are those of the Clocks section of the
specification. The table says where each clock enters, which network carries
it and what it has to do with clk_bx.

============ ================================ ================================== ================================
Clock        Enters at                        Network                            Relation to clk_bx
============ ================================ ================================== ================================
clk_bx       C2, LVDS, upper-left PLL input   PLL input path, global network to  reference
                                              the right and core PLLs, fabric to
                                              the presence divider
eclk_left    left lane PLL CLKOS,             edge clock of banks 7 and 6        6 × clk_bx, steered after each
             ECLKSYNCB in bank 7                                                 lock to within 1/8 UI of
                                                                                 eclk_right's UI grid
eclk_right   right lane PLL, ECLKSYNCB in     edge clock of banks 3 and 2        6 × clk_bx, phase fixed at
             bank 3                                                              each lock
sclk_left    left CLKDIVF                     global                             eclk_left / 2, starts on either
                                                                                 edge-clock edge
sclk_right   right CLKDIVF                    global                             eclk_right / 2, starts on either
                                                                                 edge-clock edge
clk_proc     core PLL                         global                             5/2 × clk_bx (7/3 fallback),
                                                                                 phase unknown after each lock
clk_eth      E13, PCLKT1_1, from the PHY      global                             none
clk_rx       D13, PCLKT1_0, from the PHY      global                             none
clk_mgmt     A12, PCLKT0_0, 25 MHz oscillator global                             none, runs through clk_bx loss
============ ================================ ================================== ================================

Route 4 used six global buffers (DCCA), one each for sclk_left, sclk_right,
clk_proc, clk_eth, clk_rx and clk_mgmt, three of the four PLLs, both
ECLKSYNCB and both CLKDIVF of the left and right edges. The PLLs, ECLKSYNCB
and CLKDIVF cells are placed by BEL attributes in ``clock_generator`` at the
sites of the pin and bank plan, so every build uses the same clock sites.

Nothing in the design relies on a phase between two clocks. The lanes of each
side are centred one by one, the two sides meet only in the output framer,
which measures the delay of sclk_left behind sclk_right before it times a
left lane, and every other crossing is synchronized (see Clock crossings and
hold). After every lock the left lane PLL's CLKOS is stepped through the
dynamic phase ports until sclk_left lies on the UI grid of sclk_right, while
its CLKOP closes the loop and drives nothing else (specification, Left lane
PLL phase). STATUS bit 4 shows a search that ended without alignment. The
board must provide:

* clk_bx as a clean LVDS clock whose jitter and duty cycle meet the figures
  of the I/O timing budgets, and which the senders share;
* a free-running 25 MHz oscillator on osc_25mhz that never stops, because the
  management block sees every other clock through it;
* a PHY that drives phy_clk125 at 125 MHz whenever it is out of reset, and
  rgmii_rxc with its internal receive delay.

When clk_bx stops, the management block holds the three PLLs in reset until
the clock has been back for 100 µs and then runs the start-up sequence again,
as the pin and bank plan's reset section describes. clk_eth, clk_rx and
clk_mgmt keep running, so the control path answers throughout, and requests
to the processing domain are answered with an error until it is back.

Reset plan
----------

There is no reset pin. Every flip-flop starts from its configuration value,
and the management block counts out its own power-up reset on clk_mgmt and
then steps through the start-up sequence of the pin and bank plan. Each
domain reset is asserted at once and released on the domain's clock by a
reset synchronizer of three flip-flops in ``slt_top``. The dividers and
serializers are released from clk_mgmt while their edge clock is stopped.
The specification's Resets section says what each reset does to the
behaviour at the ports. The table says which logic each one clears and what
it leaves alone.

=================== ========================= ============================================ ==========================================
Reset               Released by               Clears                                       Keeps
=================== ========================= ============================================ ==========================================
reset_mgmt          power-up counter,         management sequence, forest bank select,     nothing, it is the first reset
                    250 clk_mgmt cycles       MDC and MDIO
reset_left          left_reset on sclk_left   the 18 left receivers: scan, framing,        frame-done toggles and elastic buffer
                                              alignment, elastic buffer writes             contents
reset_right         right_reset on sclk_right the 12 right receivers, as on the left       as on the left
reset_proc          processing_reset on       assembly, matching, kinematics, scoring and  forest tables and active bank, stored
                    clk_proc                  ranking pipelines, the framer's processing   windows, timeline position, output and
                                              side, the request side of the monitors and   bridge toggles
                                              spy buffers
power_up_reset_proc processing_power_up_reset stored register values, timeline position    nothing
                    on clk_proc, from         and phase, spy and monitor state, the
                    reset_mgmt                phase-loss toggle
reset_output        output_reset on           output timeline, tag and payload choice,     nothing
                    sclk_right                each serializer's reset copy
serializer_reset    clk_mgmt, while           right CLKDIVF and the five ODDRX2F cells     nothing
                    eclk_right is stopped
left divider reset  clk_mgmt, while           left CLKDIVF                                 nothing
                    eclk_left is stopped
reset_eth           eth_reset on clk_eth      MAC, request executor, register bus,         receive buffer pointers, bridge toggles
                                              transmitter, the bridges' clk_eth side
reset_rx            rx_reset on clk_rx        RGMII receiver                               receive buffer pointers
=================== ========================= ============================================ ==========================================

The toggles of every handshake are never reset, so a reset of one side
cannot look like a transfer to the other. A register bus request to a domain
in reset, or whose clock has stopped, is answered with an error. If you force a reset on the board or
in a testbench, force the names of this table in ``slt_top``.

Floorplan
---------

The floorplan is ``flow/floorplan.py``, which nextpnr runs before placement
(``--pre-place``). In the whole design it binds cells to sites and sets no
region, because any region stalled the static placer's strict legalisation
of this design (the Floorplan attempts record, runs 5 and 6). Pads are
placed by the constraints file and the clock cells by their BEL attributes,
so the bindings below are the only placement the flow imposes.

=================== ============================= ===================================== ==========================================
Cells               Where                         How                                   Why
=================== ============================= ===================================== ==========================================
done_left (18)      X2 to X4, the row before the  bound to fixed flip-flop sites,       the left frame-done toggles cross from
                    centre row of the left lanes  whole tiles per group                 sclk_left to sclk_right and must arrive
done_fall (18)      X2 to X4, the centre row      as above                              within 3.1 ns (Clock crossings and hold)
done_rise (18)      X2 to X4, the row after       as above
done_taken          left to the placer            follows done_fall through its         binding it with the LUT that nextpnr packs
                                                  half-cycle path                       beside it aborted the annealing
done_toggle (30)    X36 to X40, row 62: left      bound to fixed flip-flop sites,       every frame-done toggle must reach its
                    lanes, then right lanes       whole tiles per clock                 first stage with routes that differ by
toggle_meta (30)    X36 to X39, row 63, lane      as above                              2.2 ns at most (Clock crossings); left
                    order                                                               to the placer, lane 19 took 3.733 ns in
                                                                                        route 16
side beat copies    X44 (left), X46 (right) in    bound to fixed flip-flop sites, one   the three beat routes into clk_eth may
(3) and stages (3)  row 62, X45 row 61 (late      tile per clock and edge               differ by 0.5 ns at most (Clock
                    right), stages at X45 row 62                                        crossings); left to the placer they
                                                                                        differed by 0.527 ns (route 18, grade 8
                                                                                        seed 1)
right elastic       the right end of the block    DP16KD sites, farthest pad            with every right buffer in row 46, lane
buffers (12)        RAM row nearest each pad:     rightmost                             18's lay 32 rows below its pad and its
                    lanes 18 to 20 in row 22,                                           receiver missed sclk_right (routes 29
                    21 to 28 in row 46, 29 in                                           and 30); unbound, the receivers lay up to
                    row 82                                                              100 columns away (route 18)
left buffers (18)   left end of the nearest row   DP16KD sites, farthest pad leftmost   lane 0's lay mid-die unbound (route 22)
control buffers     the free sites of block RAM   DP16KD sites nearest the median       keeps the control path below its pads and
(2)                 row 22 nearest the RGMII      RGMII pad column                      out of the top right corner, where lane
                    pads, X80 and X84                                                   18's pad is
executor bus        whole tiles X78 to X81, rows  bound to fixed flip-flop sites        unbound, the executor was split between
copies (84)         18 to 20                                                            the top right corner and the bridges and
                                                                                        its own paths crossed the die (route 29:
                                                                                        clk_eth missed on every grade 7 seed)
spy and monitor     the middle of block RAM       bound to adjacent DP16KD sites        left to the placer they took the middle
memories (27)       row 82                                                              rows beside the elastic buffers and pushed
                                                                                        the lists and the matcher apart
matcher squares     thirteen adjacent multiplier  bound to MULT18X18D sites, the pTrel  left to the placer a slot's squares lay
and pTrel products  sites per slot, slots 0 to 3  product in the middle of its slot's   across the whole die and three DSP rows,
(104)               in DSP row 34, 4 to 7 in 58   squares                               and the wired board did not route
sector list         every other site under the    bound to DP16KD sites                 keeps each slot pair's list reads short
replicas (48)       two slots a replica serves,
                    rows 22 (replicas 0, 1) and
                    70 (replicas 2, 3)
matcher slots       eight bands around the DSP    regions, out of context only          ``FLOORPLAN_SLOTS=1`` in the matcher's
                    rows 10 and 34                                                      harness
=================== ============================= ===================================== ==========================================

The centre row of the crossing block is that of the median left lane pad,
row 53 with the pin plan of today, so the three rows are 52, 53 and 54. Each
group takes whole tiles, because a tile that mixes the sclk_left and
sclk_right flip-flops is not a legal placement. The script stops with an
error if it does not find all 18 pads or all 18 flip-flops of a group, or if
a slot band or a replica's row lacks sites, so a renamed register cannot
silently drop a binding. Since the crossing check bounds the crossings on
the routed design, the bindings are a means to meet the bounds, not the
only guard.

Everything else lands where the placer puts it. In the routes of the wired
board (routes 16 and 18) the scorer sits at the top of the die, the
matcher in two bands around DSP rows 34 and 58, the control path above it,
the assembler, elastic buffers and spy at the bottom left and middle, the
ranker and framer at the bottom right beside the output lanes of bank 3,
and the receivers at the left and right edges. Without the binding of the
right elastic buffers, the right receivers were drawn toward the middle and
the left of the die, which cost sclk_right timing (README, known issues 1
and 2). With it, every right receiver stayed beside its pads and met
sclk_right: on route 19 (grade 8 seed 2 of commit 7d30b57) and on the
release run of route 20 (commit 86cdf13, grade 8 seed 4, sclk_right
123.32 MHz), and no right receiver failed at grade 7 on route 20. Binding
the left buffers in the same way gained nothing at grade 7 on route 20,
when the scan control limited sclk_left. Without that binding, the release
runs of routes 22 and 23 (commits 65a9d04 and 70760f2) meet every clock at
grade 8 on all four seeds, while at grade 7 the placer put lane 0's buffer
in the middle of the die (sclk_left missed on route 22). With
the binding of the left buffers by their pads, route 24 (commit f45ae9c)
meets sclk_left at grade 7 on the 7/3 netlist on all four seeds (126.52
to 135.87 MHz), where the same RTL with the left buffers unbound missed it
on seed 1 (115.96 MHz).

The placement pictures of the release run are
``runs/route23/placement-grade8-seed2.png`` (the committed seed) and, for
seeds 1, 3 and 4 of the same netlist, ``runs/route22/placement-grade8-seed1.png``,
``runs/route22/placement-grade8-seed3.png`` and
``runs/route22/placement-grade8-seed4.png``. Those of grade 7 with the left
buffers bound are ``runs/route24/placement-grade7-seed2-ratio73.png`` and
``runs/route24/placement-grade7-seed1-ratio73.png``. Those of route 19 show
the placement before and after the right buffer binding
(``runs/route19/placement-grade8-seed2.png`` and
``runs/route19/placement-anchor-grade8-seed2.png``).

If you move pins, rerun ``tools/pin_plan.py`` and check that the left lanes
still lie on the left edge, because the binding is centred on their pads.
