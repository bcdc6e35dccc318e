# Route 24: grade 7 at the 7/3 fallback, and the paths that missed at grade 7

Route 22 at grade 7 seed 1 (5/2 netlist) missed clk_proc, sclk_left,
sclk_right and clk_eth. Four changes followed, each aimed at one of those
paths:

| Commit | Change | Path of route 22 at grade 7 |
|---|---|---|
| 9b830d2 | the timeline's two window-tag values from registers a few levels deep (increments held in registers, relock verdict and count end as flags, reset on the copies) | `tag_events` to window-tag copy, 6 levels then 3.9 ns of routing, -0.957 ns |
| b7930fb | the link receiver's delay bits through two compares instead of the position subtraction | lane 18 `position` to `delay_bits`, 13 levels, -0.661 ns |
| 214df8a | the control transmitter's wide registers enabled by registered state flags; the side phase detector's rounding in a step of its own | transmitter `state` to `frame_held`, -0.340 ns; framer fold, 36 levels, -0.254 ns |
| f45ae9c | the left lanes' elastic buffers bound to the block RAM row nearest each pad | lane 0's buffer mid-die, 8.2 ns of routing, -1.159 ns |

The Makefile now builds the 7/3 netlist beside the 5/2 one
(`make pnr GRADE=7 PROC_RATIO_NUM=7 PROC_RATIO_DEN=3`). Every run below is
`flow/pnr.sh` on a clean clone of the named commit, up to twelve side by
side on 15 cores, beside the release run of route 23.

## Results

| Commit | Netlist | Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing census groups | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 70760f2 | 7/3 | 7, 1 | 92.33 | 116.70 | 121.86 | 127.16 | 184.37 | 107.63 | window-tag copy 5 to lane 20's verdict, 9.1 ns of routing, -0.117; lane 1's scan control, -0.237 | 0.094 | 115.7 min, status 1 |
| 9b830d2 | 7/3 | 7, 1 | 90.49 | 109.02 | 123.20 | 127.63 | 140.47 | 107.82 | copy 5 to the reference groups, -0.337; lane 1's scan control, -0.841 | 0.094 | 94.4 min, status 1 |
| f45ae9c | 7/3 | 7, 1 | 97.53 | 126.52 | 125.61 | 145.29 | 194.70 | 119.98 | none | 0.094 | 85.7 min, status 0 |
| f45ae9c | 7/3 | 7, 2 | 94.50 | 132.45 | 120.31 | 132.01 | 151.81 | 116.63 | none | 0.094 | 70.0 min, status 0 |
| f45ae9c | 7/3 | 7, 3 | 97.44 | 131.51 | 121.04 | 153.78 | 169.03 | 108.34 | none | 0.094 | 84.1 min, status 0 |
| f45ae9c | 7/3 | 7, 4 | 97.52 | 135.87 | 123.32 | 146.03 | 161.58 | 121.39 | none | 0.094 | 77.0 min, status 0 |
| f45ae9c, floorplan of 214df8a | 7/3 | 7, 1 | 92.88 | 115.96 | 118.58 | 148.19 | 154.08 | 109.17 | window-tag copy to lane 21's verdict, -0.053; lanes 10 and 11 (elastic-buffer write data, -0.292), lane 29's scan control | 0.094 | 137.8 min, status 1 |
| f45ae9c | 5/2 | 7, 1 | 101.47 | 136.00 | 105.23 | 143.78 | 161.84 | 137.57 | lane 29's scan control, framer to `run_count`, 7 levels, 7.2 ns of routing, -1.171 | 0.094 | 91.7 min, status 1 |
| f45ae9c | 5/2 | 7, 2 | 96.64 | 130.31 | 110.98 | 129.95 | 184.06 | 118.29 | window-tag copy to the reference groups, -0.348; lane 5's verdict to the list writes, 9.3 ns of routing, -0.333; lane 29's scan control, -0.679; the output framer's lock state, -0.591 | 0.094 | 77.9 min, status 1 |
| f45ae9c | 5/2 | 7, 3 | 95.48 | 135.87 | 119.98 | 130.06 | 175.07 | 123.24 | window-tag copy to the reference groups, -0.473; lane 18 into the output framer, -0.003 | 0.063 | 82.1 min, status 1 |
| f45ae9c | 5/2 | 7, 4 | 98.00 | 132.57 | 117.41 | 134.17 | 147.56 | 117.22 | lane 5's verdict to the list writes, -0.204; lane 29's scan control, -0.185; the output framer's lock state, -0.115 | 0.094 | 81.7 min, status 1 |
| f45ae9c with each lane's held frame tag bound beside the frame-done block (not committed) | 5/2 | 7, 1 | 101.65 | 131.42 | 105.92 | 146.46 | 148.21 | 148.79 | the output framer's lock state to lanes 0 to 3 header nibbles, -1.109; right lanes 19 to 22, 2 to 3 levels with 7.8 to 8.2 ns of routing | 0.094 | 95.8 min, status 1 |
| f45ae9c | 5/2 | 8, 1 | 109.33 | 145.62 | 128.19 | 162.39 | 177.53 | 145.86 | none | 0.059 | 87.5 min, status 0 |
| f45ae9c | 5/2 | 8, 2 | 109.83 | 155.59 | 129.65 | 163.29 | 181.55 | 128.24 | none | 0.017 | 65.9 min, status 0 |

Every run passed the crossing check (6,255 to 6,258 paths in 39 listed crossings)
and its census self-check. Clock figures are in MHz, census slacks and hold
in ns. The targets are clk_proc 93.33 MHz at 7/3 and 100 MHz at 5/2,
sclk 120.02 MHz, clk_eth and clk_rx 125 MHz and clk_mgmt 25 MHz.

```
run grade7-seed2-7-3: nextpnr exit status 0, wall time 70.0 min
$glbnet$clk_proc                              94.50       93.34  met
$glbnet$sclk_right                           120.31      120.02  met
endpoints 62450, failing 0, worst slack 0.132 ns, total negative slack 0.000 ns
Crossing check passed: 6258 paths in 39 listed crossings, all within their bounds and skew limits
Hold check passed: 84354 endpoint arrivals, worst slack 0.094 ns
```

## Reading

The timeline change alone (9b830d2) removed the window-tag values from the
failing paths, and the copy to the compares and verdicts then limited
clk_proc. With the other three changes, all four 7/3 seeds and both
grade 8 seeds meet every clock. The same RTL with the left elastic buffers
left to the placer (the floorplan of commit 214df8a) misses clk_proc and
sclk_left on seed 1, with lanes 10 and 11's buffer writes among the
failing paths, so the binding is what met sclk_left. The 5/2 netlist at grade 7 meets clk_proc on seed 1 only (101.47 MHz;
95.48 to 98.00 MHz on seeds 2 to 4) and misses sclk_right on every seed
(105.23 to 119.98 MHz). clk_proc is then limited by the window-tag copy
to the timeline's reference groups and by a lane verdict into the list
writes, each with 8.6 to 9.3 ns of routing over two to six levels, and
sclk_right by lane 29's scan control (framer state through the tap verdict
into `run_count`), the same path that sets sclk_right's margin at 7/3
(0.020 ns on seed 2, lane 18 into `run_empty`), and by the output
framer's lock state into the header nibbles. Binding each lane's held frame tag beside the frame-done
block, so that the window-tag compares would sit by their copies, kept
clk_proc met at 5/2 but drew the right lanes' logic toward the middle and
lost more of sclk_right, so it was not committed. The left elastic buffers, bound by their pads, no longer
limit sclk_left at any run.

Not run: `make release` of commit f45ae9c or later, and grade 8 seeds 3
and 4 of that commit.
