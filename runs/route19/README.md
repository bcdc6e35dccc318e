# Route 19: the release run with the side beats bound, and two placements beside it

`make release` was run once from a clean clone of commit 7d30b57 with an
empty HOME, on 15 cores shared with six other routes. Commit 7d30b57 adds
to the route 18 design the spy trigger's registered lane flags (a40c5b9),
the two-step side delay (7b31a73), the framer's registered position sum
(b2f236c), and a copy of each side beat bound with its clk_eth stage in one
block (6a497e2); it checks the frame-done toggles by the spread of their
routes (7d30b57). Beside it, from the same netlist, ran grade 7 seed 1 and
grade 8 seeds 2 and 3 with the right lanes' elastic buffers bound at the
right end of block RAM row 46 (called "anchored" below). From the netlist
of commit 77b15ab, which adds the receiver's shorter sync compare and
frame-done enable (71f73e3) and registers each lane's tag beside the
assembler (77b15ab), ran grade 8 seeds 2 and 3 and grade 7 seed 1.

## Simulation and netlist parts of the release

Every part other than the routes passed (`make release`, log read back):

| Part | Result |
|---|---|
| `release-checks` | multiplier model 39,998/0, block RAM model 558,578/0, netlist smoke 360/0 (RTL 360/0), four-state 16/0, planted register caught on `phy_mdc` alone (15/1), line coverage 2,611 of 2,767 lines (94.4%) |
| `tb-sustained` | 2,000 full events back to back: 10,147/0 at 5/2 and 10,147/0 at 7/3, every event at 288.00 UI |
| `tb-long` | clockloss 2,916/0, clockloss_skew 2,315/0 (12 restarts, 287.50 UI after each), spy_stuck 353/0 and 10/0, spy_late 353/0 and 159/0 |
| `clockloss-full` | 1,185/0: receivers aligned 15,850.08 to 15,878.92 us after clk_bx returned, sampling taps 21 to 105 with four lanes a UI later, every lane read again 15,870.01 us after clk_bx returned (20 ms allowed), 288.00 UI |
| `link-unit` | 246,892/0, all 216 frame positions |

## Grade 8, release run of commit 7d30b57

`summary-grade8-seed2.txt`, `census-grade8-seed2.txt`,
`crossings-grade8-seed2.txt`, `hold-grade8-seed2.txt` and
`placement-grade8-seed2.png` are from the committed seed (243.5 min in
nextpnr, router1 13,326 s, on a machine running ten routes).

| Seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | sclk_right failures | Frame done, worst and spread | Side beats, spread | Crossings | Hold, worst | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 102.79 | 134.35 | 117.52 | 149.77 | 176.83 | 112.64 | 4: lanes 21 (scan control, -0.177 ns), 29 (`done_early` enable and offset load, -0.109 ns) and 19 (-0.090 ns) | 2.150, 1.242 ns | 0.150 ns | passed | 0.059 ns | 297.2 min |
| 2 | 106.28 | 136.80 | 117.08 | 155.69 | 180.60 | 106.08 | 1: lane 18, `word_captured` to the `done_early` enable, 7 levels, -0.209 ns | 1.871, 0.963 ns | 0.150 ns | passed | 0.059 ns | 243.5 min |
| 3 | 101.30 | 130.92 | 106.83 | 145.50 | 184.09 | 115.43 | 19, all lane 18 from `word_captured` (7.7 ns of routing): `done_early` enable -1.029 ns, counter loads -0.804 ns, CRC and verdict -0.578 to -0.266 ns | 1.729, 0.821 ns | 0.150 ns | passed | 0.059 ns | 196.4 min |
| 4 | - | - | - | - | - | - | not finished (router1, 17,500 overused wires left after 16,000 s) | - | - | - | - | - |

Clock figures are in MHz, against 100 (clk_proc), 120 (sclk_left and
sclk_right), 125 (clk_eth and clk_rx) and 25 (clk_mgmt). Every clock but
sclk_right is met on the three finished seeds, with crossings and hold. The
framer's probe comparison, the worst sclk_right path of all four seeds of
route 18, is gone after commit b2f236c. The side-beat block (commit
6a497e2) holds the three beat routes within 0.150 to 0.178 ns of each
other on every finished route of this run, against 0.527 and 0.777 ns on
route 18.

What is left is right receivers placed away from their pads: lanes 21,
29 and 19 on seed 1, and lane 18 on seeds 2 and 3, whose receiver the
static placer drew from its pad at the right edge (X126, row 14) to columns 49 to 60 on seed 2 and 23
to 28 on seed 3 (the middle 80% of its 555 cells), so that its paths from
the deserializer register cross 7 to 8 ns of routing. On
seed 2 the one failing path is the `done_early` enable through the sync
compare, which commit 71f73e3 takes off that enable (a sync load cannot
happen while the lane publishes); no `done_early` enable fails on seed 2
of commit 77b15ab below, which has that change.
On seed 3 the same lane also misses on its counter loads and CRC
registers, which only a placement beside the pads shortens.

`make release` had not finished when this record was written, because
seed 4 was still in router1; its exit status and bitstream are not
recorded here.

## Right elastic buffers anchored beside the pads

`summary-anchor-grade8-seed2.txt`, `census-anchor-grade8-seed2.txt`,
`crossings-anchor-grade8-seed2.txt`, `hold-anchor-grade8-seed2.txt` and
`placement-anchor-grade8-seed2.png` (202.2 min, router1 11,242 s). The 12
right elastic buffers were bound to the 12 rightmost free DP16KD sites of
row 46 (X96 to X120), in lane order from the right, with the rest of the
floorplan as committed. The crossing and hold checks were run with the
crossing list of commit 7d30b57, the netlist's own.

| Placement, seed 2 | clk_proc | sclk_left | sclk_right | clk_eth | sclk_right failures | clk_proc failures |
|---|---|---|---|---|---|---|
| as committed (release) | 106.28 | 136.80 | 117.08 | 155.69 | 1, lane 18 receiver | 0 |
| right buffers anchored | 83.07 | 139.28 | 117.18 | 150.56 | 1, the framer's group select (`reference_member` to `group_toggle`, 3 levels, 7.6 ns of routing), -0.202 ns | 35, all from the timeline's window tag, -2.038 ns |

Every right receiver stayed beside its pads and met sclk_right, as the
placement-only runs of route 18 had shown. The elastic-buffer reads on
clk_proc, which now cross the die, did not fail. The price is the window
tag: its compare in each lane sat beside that lane's receiver, so the
right lanes' compares moved with the receivers to the right edge, and
the path from `window_tag` to `reference_groups` took 12.04 ns (7 levels,
10.4 ns of routing). Commit 77b15ab registers each lane's tag on clk_proc
beside the assembler, so the compares no longer follow the receivers; the
two changes together have not been routed. The crossing check passed
(frame-done spread 0.836 ns, side beats 0.150 ns), and so did hold
(0.059 ns).

Anchored seed 3 had 186 overused wires left after 17,000 s in router1
when this record was written, and has no figures here.

## Commit 77b15ab

`summary-77b15ab-grade8-seed2.txt`, `census-77b15ab-grade8-seed2.txt`,
`crossings-77b15ab-grade8-seed2.txt`, `hold-77b15ab-grade8-seed2.txt` and
`placement-77b15ab-grade8-seed2.png` (292.0 min), with the committed
floorplan of that commit (no buffer anchor).

| Seed 2 | clk_proc | sclk_left | sclk_right | clk_eth | Failures |
|---|---|---|---|---|---|
| commit 7d30b57 (release) | 106.28 | 136.80 | 117.08 | 155.69 | sclk_right: lane 18 `done_early` enable, -0.209 ns |
| commit 77b15ab | 99.43 | 130.57 | 114.17 | 153.63 | clk_proc: `window_tag` to `reference_groups`, 7 levels, 8.4 ns of routing, -0.057 ns; sclk_right: lane 23 offset and counter loads from `word_captured` (6 levels, 7.0 ns of routing, -0.427 ns), lane 18 CRC bit (-0.043 ns) |

No `done_early` enable fails on this seed, and the frame tags now
reach their registers beside the assembler in 1.704 ns at most (bound
9.0 ns), but the seed placed other right receivers away from their pads,
and the window tag's path inside the timeline, from the tag to the four-lane
hit groups, still crosses 8.4 ns of routing. Crossings (6,258 paths,
frame-done spread 0.659 ns, side beats 0.150 ns) and hold (0.059 ns)
pass. Seed 3 and grade 7 seed 1 of this netlist had not finished router1
(17,000 to 18,500 overused wires left) when this record was written.

## Grade 7 seed 1

`summary-grade7-seed1.txt`, `census-grade7-seed1.txt`,
`crossings-grade7-seed1.txt`, `hold-grade7-seed1.txt` and
`placement-grade7-seed1.png` (278.9 min, router1 15,914 s), the 5/2
netlist, so clk_proc is timed at 100 MHz where 93.33 MHz applies at 7/3.

| Clock | Route 18 | Route 19 | Target | Limited by |
|---|---|---|---|---|
| clk_proc | 92.78 | 91.02 | 100 (93.33 at 7/3) | the window tag into the lanes' compares (7 levels, 9.1 ns of routing), then the assembler's `power_up_reset` into 134 `jet_bus` enables (3 levels, 9.6 ns of routing) |
| sclk_left | 117.44 | 108.07 | 120 | receivers 5, 3, 7 and 1 (2 levels, 7.6 to 8.2 ns of routing), receiver 0 |
| sclk_right | 91.56 | 94.03 | 120 | receivers 21, 18, 19, 23 and 20 (6 and 7 levels, 7.4 to 8.6 ns of routing), then the framer's paths into its four output lanes (7 levels) |
| clk_eth | 117.43 | 137.70 | 125 | met, after the two-step side delay (commit 7b31a73) |
| clk_rx | 158.20 | 153.75 | 125 | met |
| clk_mgmt | 111.59 | 112.16 | 25 | met |

The crossing check now passes at grade 7: the frame-done routes spread
by 0.888 ns (worst 1.934 ns) against the 2.2 ns limit, and the side beats
by 0.178 ns against 0.5 ns. Hold fails at two elastic-buffer data inputs,
lanes 1 and 25, by 72 ps each (`word_shift` to `DIB`), with the check's
assumed 0.3 ns clock-skew allowance, as on routes 4 and 18.

## Next steps found here

1. Route commit 77b15ab or later with the right buffers anchored (now the
   committed floorplan): the receivers stay by their pads, the window-tag
   compares stay by the timeline, and lane 18's `done_early` enable has
   lost its sync compare.
2. Shorten the framer's group select, whose 6:1 lane multiplexers sit
   among the receivers, for example by registering the quasi-static frame
   offsets and delay bits in the framer first.
3. At grade 7, replicate the assembler's `power_up_reset` for the jet bus
   enables, and find a placement or a register for the left receivers
   whose short paths crossed 8 ns of routing; the elastic-buffer hold
   misses by 72 ps are still open.
