# Route 31: release run of commit 8bdecd2, both grades

`make release` ran on a clean clone of commit 8bdecd2 with an empty HOME
from 22:19 to 01:14 UTC (2 h 55 min, exit status 2, `RELEASE_JOBS` 8).
Against route 29 (commit 0498781) the commit gates the sector list write
data, restores the receive buffer from a flip-flop of its own, hands a frame
back from a register, and changes the floorplan: the receive and answer
buffers are bound to block RAM row 22 beside the RGMII pad column (X80 and
X84), the executor's 84 register bus copies to whole tiles X78 to X81 in
rows 18 to 20, and every lane's elastic buffer to the block RAM row nearest
its pad (lanes 18 to 20 now in row 22, lane 29 in row 82). The register bus
copies the request flag with its fields, so that the long route from the
bound copies ends on a flip-flop.

## Simulation and netlist parts

Every simulation and netlist part passed: `release-checks` (multiplier
39,998/0, block RAM model 558,578/0, netlist smoke 364/0, four-state run
16/0 and its planted register caught, line coverage 94.0%, 2,922 of 3,108
lines), `netlist-switches` (the launch passes, each switch makes it fail),
`netlist-clockloss` 69,621/0 on the netlist and on the RTL, `tb-sustained`
10,151/0 at 5/2 and 7/3, `tb-sustained-nf9` 10,151/0 at both ratios,
`tb-skew-window` 38,742/0, `link-unit` 254,454/0, `tb-long` (exit status 0:
`clockloss` 69,621/0, `steer_timeout` 7,366/0, `clockloss_skew` 30,994/0,
`spy_stuck` and `spy_late` passed), `clockloss-full` 1,194/0 (287.00 UI)
and `clockloss-full-unsteered` 1,198/0 (286.00 UI, 16 phase steps). The
release failed on the routes alone.

## Routes

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 | 101.35 | 166.53 | 158.25 | 169.46 | 174.89 | 147.51 | 0 | 0.059 | 112.0 min |
| 8, 2 | 94.68 (missed) | 165.45 | 160.44 | 156.67 | 173.79 | 133.37 | 8 | -0.037 (missed) | 127.7 min |
| 8, 3 | 106.02 | 155.96 | 157.98 | 155.71 | 164.74 | 134.73 | 0 | 0.059 | 148.1 min |
| 8, 4 | 101.35 | 160.95 | 152.51 | 158.53 | 175.44 | 131.37 | 0 | 0.059 | 129.8 min |
| 7, 1 | 84.85 (missed) | 134.19 | 134.08 | 140.71 | 172.71 | 130.40 | 28 | 0.094 | 155.4 min |
| 7, 2 | 82.95 (missed) | 138.29 | 132.15 | 135.24 | 182.25 | 127.81 | 23 | 0.094 | 167.9 min |
| 7, 3 | 91.68 (missed) | 145.56 | 129.50 | 137.32 | 153.33 | 118.99 | 2 | 0.094 | 160.2 min |
| 7, 4 | 86.25 (missed) | 140.81 | 134.61 | 149.52 | 168.29 | 114.92 | 13 | 0.094 | 123.9 min |

Crossings passed on every seed (6,830 paths in 41 listed crossings). Both
committed seeds were packed (1,563,923 bytes at grade 8, 1,567,903 at
grade 7, not committed).

The floorplan did what it was for. clk_eth meets on every seed of both
grades (135.24 to 149.52 MHz at grade 7, where route 29 had 107.12 to
116.32), and so does sclk_right (129.50 to 134.61 MHz at grade 7, against
109.42 to 122.52). The executor stays in one piece below the RGMII pads
(grade 7 seed 2, routed netlist: median column 101, rows 13 to 19 for 80%
of its cells) and lane 18's receiver beside its pad (median row 17, against
35 in route 29).

It cost clk_proc. Grade 8 seeds 1, 3 and 4 meet every clock, crossing and
hold, but the committed seed 2 misses clk_proc and hold, and grade 7
misses clk_proc on every seed (82.95 to 91.68 MHz against 93.33; route 29
had 96.23 to 97.11 on seeds 2 to 4). The control path now takes the top
middle of the die, where the scorer and list replica 1 (block RAM row 22,
slots 2 and 3) lie, and the clk_proc paths that cross the die got longer:

```
grade 7 seed 2: 22 endpoints, timeline -> timeline, worst -1.341 ns, 6 levels, 10.347 ns routing
grade 7 seed 4: off_events (31,90) -> select_relock -> copy select (28,57) -> near_last (47,68)
                -> 3.536 ns -> window tag copy of lanes 28 and 29 (106,72), -0.880 ns
grade 7 seed 1: lane 4 keep (30,53) -> write data (49,81) -> 5.951 ns -> list replica 1 DIA17 (105,22), -1.071 ns
grade 8 seed 2: at_read (33,91) -> armed -> select_relock -> ... -> window tag copy (95,72), -0.562 ns
```

The hold miss at grade 8 seed 2 is the scorer's forest write address
(`operation_address`) straight into a distributed RAM write address of
tree 15 (-37 ps against the assumed 0.3 ns clock-skew allowance).

Commit 1539f10, after this record, loads the copies' relock select from a
register in the cycle before R, which takes the decode off the timeline
paths above. It does not touch the list write path of seed 1.
