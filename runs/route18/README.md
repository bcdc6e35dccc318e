# Route 18: the release run, with the frame-done crossing bound as a block

`make release` was run once from a clean clone of commit d8dfb89 with an
empty HOME, on 15 cores: the netlist smoke run, the four-state runs, line
coverage, the cell model tests, the sustained runs at both ratios, the
clock-loss and spy cases, the full-size clock-loss run, the link receiver's
full sweep, and grade 8 seeds 1 to 4 side by side, then the committed seed
packed into a bitstream. Grade 7 seed 1 of the same netlist was routed
beside it (`flow/pnr.sh` with `GRADE=7`).

## Results

### Simulation and netlist parts

Every part of the release other than the routes passed (`make release`,
log read back from the run):

| Part | Result |
|---|---|
| `release-checks` | multiplier model 39,998/0, block RAM model 558,578/0, netlist smoke 360/0 (RTL 360/0), four-state 16/0, planted register caught on `phy_mdc` alone (15/1), line coverage 2,590 of 2,747 lines (94.3%) |
| `tb-sustained` | 2,000 full events back to back: 10,147/0 at 5/2 and 10,147/0 at 7/3, every event at 288.00 UI |
| `tb-long` | clockloss 2,916/0 (25 restarts, 288.00 UI), clockloss_skew 2,315/0 (12 restarts, 287.50 UI), spy_stuck 353/0 and 10/0, spy_late 353/0 and 159/0 |
| `clockloss-full` | 1,185/0: receivers aligned 15,850 to 15,879 us after clk_bx returned, sampling taps 21 to 105 with four lanes a UI later, every lane read again by 15,870 us after clk_bx returned (20 ms allowed), 288.00 UI |
| `link-unit` | 246,892/0, all 216 frame positions |

### Grade 8 seed 2, the committed seed

`summary-grade8-seed2.txt`, `census-grade8-seed2.txt`,
`crossings-grade8-seed2.txt`, `hold-grade8-seed2.txt` and
`placement-grade8-seed2.png` (203 min in nextpnr on a machine shared with
the other release parts, of which router1 took 11,144 s and 992,186
iterations).

| Clock | MHz | Target | Result |
|---|---|---|---|
| clk_proc | 100.75 | 100 | met, 0.074 ns of slack (the timeline's window tag to its reference groups, 7 levels) |
| sclk_left | 138.10 | 120 | met |
| sclk_right | 107.15 | 120 | missed at 14 endpoints, below |
| clk_eth | 132.47 | 125 | met |
| clk_rx | 181.26 | 125 | met |
| clk_mgmt | 126.04 | 25 | met |

sclk_right fails at 14 endpoints in four groups: the framer's probe
comparison (candidate_position to probe_earlier, 17 levels, -1.001 ns),
which commit b2f236c splits with a register, and the receivers of lanes
18 (4 endpoints, -0.474 ns, 7.2 ns of routing), 23 (-0.217 ns) and 29
(8 endpoints, -0.060 ns), whose logic the placer drew from the right pads
toward the middle and the left of the die (lane 18 at columns 35 to 54,
lane 23 at 8 to 25).

The crossing check passes: 7,792 paths between clocks in 39 listed
crossings, none unlisted, every bound and skew limit met. The frame-done
routes take 0.908 to 1.952 ns against 2.2 ns (route 16: up to 3.733 ns),
the left frame-done crossing 1.596 ns against 3.1 ns. The hold check
passes at every clock, worst slack 0.059 ns over 84,503 endpoint
arrivals. The routed configuration of this seed packs with
`ecppack --compress` into 1,518,877 bytes (not committed).

### All four seeds at grade 8

| Seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | sclk_right failures | Frame done, worst | Crossing check | Hold, worst | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 111.56 | 134.37 | 112.55 | 130.58 | 174.95 | 119.18 | 11: framer probe -0.553 ns, lane 29 from its pad -0.276, lane 24 -0.039 | 1.863 ns | side-beat skew 0.527 ns over its 0.5 ns limit | 0.059 ns | 233 min |
| 2 | 100.75 | 138.10 | 107.15 | 132.47 | 181.26 | 126.04 | 14, above | 1.952 ns | passed | 0.059 ns | 203 min |
| 3 | 102.46 | 127.89 | 110.44 | 136.65 | 173.31 | 135.26 | 1: framer probe -0.723 ns | 1.421 ns | passed | 0.059 ns | 221 min |
| 4 | 103.24 | 125.36 | 107.64 | 134.07 | 145.92 | 131.72 | 18: framer probe -0.958 ns, lane 18 -0.923 from its pad and -0.814 inside, lane 21 -0.375 | 1.572 ns | passed | 0.017 ns | 229 min |

Clock figures are in MHz, against 100 (clk_proc), 120 (sclk_left and
sclk_right), 125 (clk_eth and clk_rx) and 25 (clk_mgmt). Every seed meets
every clock but sclk_right, and on every seed the framer's probe
comparison is the worst sclk_right path; on seed 3 it is the only failing
endpoint. The other failures are right receivers drawn away from their
pads. The side-beat skew limit, met on seeds 2 to 4 (0.054 to 0.191 ns),
fails on seed 1 by 27 ps and on grade 7 seed 1, so those flip-flops need a
binding too.

`make release` ended with exit status 2 after 15,159 s (4.2 hours): the
routes target failed on sclk_right, and the committed seed's routed
configuration was packed as the target intends (1,518,877 bytes, not
committed).

### Grade 7 seed 1

`summary-grade7-seed1.txt`, `census-grade7-seed1.txt`,
`crossings-grade7-seed1.txt`, `hold-grade7-seed1.txt` and
`placement-grade7-seed1.png` (172 min in nextpnr, placement and routing).
The netlist is the 5/2 one, so clk_proc is timed at 100 MHz; 93.33 MHz
would apply at 7/3.

| Clock | MHz | Target | Limited by |
|---|---|---|---|
| clk_proc | 92.78 | 100 (93.33 at 7/3) | the assembler's flags to the spy's frozen tag, 9 levels (commit a40c5b9 removes the 30-lane OR from it); the timeline, 5 levels with 9.1 ns of routing |
| sclk_right | 91.56 | 120 | the framer's probe comparison (candidate_position to probe_earlier, 14 levels), then the right receivers 29, 23, 28, 18 and 22 with 6.3 to 7.9 ns of routing |
| sclk_left | 117.44 | 120 | receivers 15 and 10 (10 and 8 levels) |
| clk_eth | 117.43 | 125 | the framer's side-delay arithmetic (commit 7b31a73 splits it in two steps) |
| clk_rx | 158.20 | 125 | met |
| clk_mgmt | 111.59 | 25 | met |

The frame-done crossing, bound as a block, spreads from 1.046 to 2.317 ns
over the 30 lanes, against 3.733 ns for the worst lane of route 16 at grade
8 and 3.235 ns at grade 7; lane 10 is still 0.117 ns over the bound,
although its toggle and stage lie in adjacent tiles of the block. The
side-beat samples on clk_eth are over their skew limit (0.777 ns against
0.5 ns). Every other crossing is within its bound and no path between
clocks is unlisted. Hold fails at one endpoint on sclk_left, -0.072 ns on
lane 12's elastic-buffer write, with the check's 0.3 ns skew allowance,
as on route 4.

The right receivers are still drawn apart: in this placement lanes 21 and
23 lie at columns 12 to 37, and lanes 18, 24, 26 and 29 at columns 45 to
72, so their paths from the pad side are long. Binding the right elastic
buffers beside the pads kept them together in the placements above; its
cost on the read side is not known until such a placement is routed.

## Next steps found here

1. Keep the right receivers beside their pads (right elastic buffers at
   the right end of row 46) and route it, with the elastic-buffer reads
   on clk_proc watched.
2. Put each lane's toggle and first stage closer than adjacent tiles, or
   find why lane 10's route detours, to bring the frame-done spread within
   2.2 ns at grade 7; bind the side-beat flip-flops and their samplers in
   one block for the side-beat skew limit (missed on grade 8 seed 1 and
   grade 7 seed 1).
3. Route commits a40c5b9, 7b31a73 and b2f236c, which remove the spy
   trigger's lane OR, split the side-delay arithmetic and register the
   framer's position sum before its probe comparison.

## Cause of the frame-done miss of route 16

Route 16 missed the frame-done crossing by 1.5 ns (lane 19: 3.733 ns
against the bound of 2.2 ns). The crossing runs from each receiver's
`done_toggle` (sclk_left or sclk_right) to the first clk_proc stage of its
lane in the assembler, and every route must stay within 2.2 ns (Clock
crossings document). nextpnr has no maximum-delay constraint, so only the
placement can hold it, and the toggle lay wherever its receiver drifted.
The toggle could not be bound: it was fed by a LUT that nextpnr packs with
it, and binding such a pair aborted the annealing placer in earlier runs.

Two bindings of the stage alone were placed first (grade 8 seed 2, netlist
of commit a91b34d, placement only) and rejected:

| Stage bound | Right-lane toggles | Distance toggle to stage |
|---|---|---|
| at column 122, on each pad's row | columns 52 to 66 | 56 to 70 columns |
| in one block at X60/Y48 | columns 33 to 59 | 25 to 39 tiles |

The toggles did not follow their stage, because a receiver has few nets to
the rest of the design and the placer spreads it into free space.

## Fix

Commit d8dfb89 decides each receiver's toggle a cycle ahead, from the same
state and the last-word flag's next value, and copies it into
`done_toggle`, which now changes at the same edge as before (the link
unit testbench gives the same done latency, 22.92 to 30.48 ns, and 27,554
passed, 0 failed) and has no logic before it. The floorplan binds the 30
copies in row 62 (X36 to X40, each clock in whole tiles) and the 30 first
stages in row 63 (X36 to X39), so every toggle route is a tile or two
long. The cases where the early decision differs from the old rule are in
the receiver's comment and the README's known issues.

## Placements that were not adopted

With the toggles bound in the block, binding the right lanes' elastic
buffers at the right end of block RAM row 46 (X96 to X120) kept all twelve
right receivers beside their pads (columns 100 to 124), where the placer
had spread them from column 8 to 123. The placer's own timing estimate
became worse, and the read side of those buffers would cross the die on
clk_proc to the assembler, so the binding was not used for the release
run. Which paths the estimate blamed is not known: a run without routing
writes no critical paths to its report. The placer's
estimates are far below the routed figures (73.9 and 86.1 MHz estimated
for the release floorplan, 100.75 and 107.15 MHz routed on the same seed),
so they rank the placements only roughly. The placements are of the
netlist of commit d8dfb89, grade 8 seed 2, and
`tools/congestion_estimate.py` gives the demand:

| Placement | Wire | Demand 90% | 99% | Peak | Hot tiles | Estimate clk_proc, sclk_right MHz |
|---|---|---|---|---|---|---|
| release floorplan (d8dfb89) | 513,579 | 98.6 | 123.1 | 161.8 | 1,441 | 73.9, 86.1 |
| release floorplan, right elastic buffers at X96 to X120 | 515,918 | 99.9 | 127.8 | 168.8 | 1,486 | 67.2, 71.3 |
| release floorplan, right capture flip-flops beside the pads | 523,388 | 95.2 | 128.2 | 178.9 | 1,166 | 81.4, 76.1 |
| release floorplan, both bindings | 512,276 | 100.2 | 126.9 | 174.5 | 1,562 | 61.8, 65.3 |

Binding the capture flip-flops alone left the right receivers spread over
columns 9 to 107.
