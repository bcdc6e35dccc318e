# Route 20: the release run with the window tag and the reference member in copies

`make release` was run once from a clean clone of commit 86cdf13 with an
empty HOME, on 15 cores shared with two other routes and with the test
runs of the later commits. Commit 86cdf13 adds
to the route 19 design the receiver's shorter sync compare and frame-done
enable (71f73e3), each lane's tag registered beside the assembler
(77b15ab), the scorer's staging in slot order (76a63f8), the right lanes'
elastic buffers bound at the right end of block RAM row 46 (ce39bc2), and
itself holds the timeline's window tag in one copy per group of four lanes
and the framer's reference member in one copy per group of six lanes
(86cdf13). Beside it ran grade 7 seed 1 of the same commit, and grade 7
seed 1 of the same netlist with the left lanes' elastic buffers also bound
(called "left anchor" below).

## Simulation and netlist parts of the release

Every part other than the routes passed (`make release`, log read back):

| Part | Result |
|---|---|
| `release-checks` | multiplier model 39,998/0, block RAM model 558,578/0, netlist smoke 360/0 (RTL 360/0), four-state 16/0, planted register caught on `phy_mdc` alone (15/1), line coverage 2,649 of 2,805 lines (94.4%) |
| `tb-sustained` | 2,000 full events back to back: 10,147/0 at 5/2 and 10,147/0 at 7/3, every event at 288.00 UI |
| `tb-long` | clockloss 2,916/0, clockloss_skew 2,315/0 (12 restarts, 287.50 UI after each), spy_stuck 353/0 and 10/0, spy_late 353/0 and 159/0 |
| `clockloss-full` | 1,185/0: receivers aligned 15,850.08 to 15,878.92 us after clk_bx returned, sampling taps 21 to 105 with four lanes a UI later, every lane read again 15,870.01 us after clk_bx returned (20 ms allowed), 288.00 UI |
| `link-unit` | 248,526/0, all 216 frame positions |

## Grade 8, release run of commit 86cdf13

`summary-grade8-seed4.txt`, `census-grade8-seed4.txt`,
`crossings-grade8-seed4.txt`, `hold-grade8-seed4.txt` and
`placement-grade8-seed4.png` are from seed 4, the first seed to finish
(205.5 min in nextpnr, router1 10,823 s, with five other routes on the
machine), and the files named `grade8-seed2` from the committed seed 2
(245.2 min, router1 13,268 s). Seed 1 has its summary, census, crossing
and hold excerpts (271.9 min, router1 14,961 s).

| Seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | clk_proc failures | Frame done, worst and spread | Side beats, spread | Crossings | Hold, worst | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 89.73 | 131.46 | 127.45 | 139.59 | 157.43 | 111.92 | 17 window-tag copies, from `arrival_groups` and `hit_groups` (7 levels, 4.2 ns of routing to the copy), -1.145 ns; 1 path from a copy to lane 24's compare, -0.375 ns | 1.534, 0.626 ns | 0.150 ns | passed | 0.059 ns | 271.9 min |
| 2 | 92.95 | 131.80 | 120.13 | 147.43 | 176.93 | 122.41 | 24 window-tag copies, from `aligned_groups` (6 levels, 3.4 ns of routing to the copy), -0.759 ns | 1.365, 0.457 ns | 0.150 ns | passed | 0.059 ns | 245.2 min |
| 3 | - | - | - | - | - | - | not finished (router1, 16,476 overused wires left after 14,833 s) | - | - | - | - | - |
| 4 | 87.88 | 136.87 | 123.32 | 133.16 | 197.32 | 119.25 | 21 window-tag copies, from `arrival_groups` and `hit_groups` (7 levels, 3.8 ns of routing to the copy), -1.379 ns | 1.306, 0.398 ns | 0.150 ns | passed | 0.017 ns | 205.5 min |

Clock figures are in MHz, against 100 (clk_proc), 120 (sclk_left and
sclk_right), 125 (clk_eth and clk_rx) and 25 (clk_mgmt). Seeds 1, 2 and 4
meet every clock but clk_proc, with crossings and hold. Seed 3 was still
in router1 when this record was written, so `make release` had not ended:
its exit status and the bitstream of seed 2 are not recorded here.

On seeds 1, 2 and 4 the two sclk_right limits of route 19 are gone: every right
receiver stayed beside its pads with its elastic buffer anchored, and the
framer's group select, now driven by a copy of the member in each group,
left sclk_right at 127.45 MHz on seed 1, 123.32 MHz on seed 4 and
120.13 MHz on seed 2 (0.008 ns of slack). sclk_left, clk_eth, clk_rx and clk_mgmt are met, every
crossing is within its bound (on seed 4 frame-done spread 0.398 ns, frame
tags 1.615 ns against 9.0 ns, side beats 0.150 ns) and hold is met.

clk_proc misses on all three, at copies of the window tag: 89.73 MHz on
seed 1 (18 endpoints, one of them a copy's path to a compare), 92.95 MHz
on seed 2 (24) and 87.88 MHz on seed 4 (21). The copies sit beside the lanes' compares, as intended, but each
loaded the whole next tag, which took seven levels after the arrival and
hit groups inside the timeline and then 3.8 ns of routing out to the copy
(seed 4: `arrival_groups` to `window_tag`, -1.379 ns, and `hit_groups`,
-0.274 ns; seed 2: `aligned_groups`, six levels and 3.4 ns, -0.759 ns). The
path from the tag to the compares, which failed on route 19, no longer
fails. Commit b167b6d makes each copy choose between two values that
depend only on the timeline's registers, with a select that is the only
part read from the groups; a Yosys equivalence run proved it equal to the
single-register timeline, but it has not been routed.

## Grade 7 seed 1

`summary-grade7-seed1.txt`, `census-grade7-seed1.txt`,
`crossings-grade7-seed1.txt`, `hold-grade7-seed1.txt` and
`placement-grade7-seed1.png` (215.5 min, router1 11,747 s), commit 86cdf13
with its committed floorplan, the 5/2 netlist, so clk_proc is timed at
100 MHz where 93.33 MHz applies at 7/3.

| Clock | Route 19 | Route 20 | Target | Limited by |
|---|---|---|---|---|
| clk_proc | 91.02 | 80.16 | 100 (93.33 at 7/3) | the window-tag copies' next tag (35 endpoints, 7 levels, 10.6 ns of routing, -2.475 ns), the path from a copy to the reference groups (-1.708 ns) and to lanes 22 to 28 (-1.122 ns), the scorer's scores into the ranker (9 levels, -0.869 ns) |
| sclk_left | 108.07 | 112.84 | 120 | lane 12's scan control, `verdict` to `best_count` (10 levels, -0.530 ns); no elastic-buffer write fails |
| sclk_right | 94.03 | 107.94 | 120 | the framer's `reset_local` into the four output lanes' decodes (3 levels, 8.2 ns of routing, -0.932 ns), `word_sum` to `probe_earlier` (10 levels, -0.509 ns), lane 25's delay bits (-0.179 ns); no other right receiver fails |
| clk_eth | 137.70 | 132.14 | 125 | met |
| clk_rx | 153.75 | 158.38 | 125 | met |
| clk_mgmt | 112.16 | 92.70 | 25 | met |

The crossing check passes (frame-done spread 0.520 ns, frame tags
1.837 ns, side beats 0.178 ns). Hold fails by 72 ps at four elastic-buffer
data inputs (lanes 13, 18, 25 and 26, `word_shift` to `DIB`), with the
check's assumed 0.3 ns clock-skew allowance, as on routes 4, 18 and 19.
The right anchor removed the right receivers from the sclk_right list
(five of them limited route 19). Commit 0904414 (a kept copy of the
power-up reset's last stage for the bundle load, and the framer's wrap
compare registered) and commit 9355563 (the probe's word difference
registered) answer two of the remaining sclk_right groups and the route 19
jet-bus path, and commit b167b6d the window-tag copies; none of them has
been routed.

## Left elastic buffers anchored (attempt, not kept)

The same netlist at grade 7 seed 1 with the left lanes' 18 elastic buffers
also bound, each to the left end of the block RAM row nearest its pads
(rows 22, 46 and 70), because route 19 had placed lane 5's buffer at the
far right of row 70 and missed sclk_left on the receivers' buffer writes
(228.6 min, router1 12,402 s):

| Grade 7 seed 1 | clk_proc | sclk_left | sclk_right | clk_eth | Hold |
|---|---|---|---|---|---|
| committed floorplan | 80.16 | 112.84 | 107.94 | 132.14 | -0.072 ns at 4 inputs |
| left buffers anchored | 76.56 | 111.91 | 101.61 | 118.02 | -0.072 ns at 9 inputs |

Without the binding no buffer write failed on this netlist, and
sclk_left was limited by lane 12's scan control in both runs
(-0.530 and -0.604 ns), so the binding gained nothing and cost clk_eth,
which it missed (118.02 MHz in nextpnr's report, from the control
executor's `template_entry` to its response data) for the first time at
grade 7 since commit 7b31a73. It was not committed.

## Next steps found here

1. Route commit b167b6d or later at grade 8: the window-tag copies now
   wait only for a select after the groups, and the other clocks met on
   three seeds with the committed floorplan.
2. At grade 7, reset the framer's four output lanes from copies of its
   reset beside them, pipeline the scorer's scores into the ranker and
   the receivers' scan control, and route commits 0904414 and 9355563.
3. The elastic-buffer hold misses at grade 7 (72 ps with the assumed
   0.3 ns skew allowance) are still open.
