# Route 23: the release run of commit 70760f2

`make release` was run from a clean clone of commit 70760f2 with an empty
HOME, on 15 cores, and ended with exit status 0 ("release: every release
target passed"). Commit 70760f2 holds the RTL of route 22 (commit 65a9d04)
and the timing census of commit 19f2f8d, which compares nextpnr's
clock-skew steps with the routed clock delays. Route 22 failed only on that
self-check, at the 0.139 ns skew step of clk_bx on seed 2.

For the last two hours the machine also ran the grade 7 routes of route 24
and a clean-clone CI run. The four grade 8 routes took 94.6 to 103.6 min in
nextpnr (router1 5,205 to 5,717 s), against 179 to 191 min on route 22,
when the release's simulations and a grade 7 route shared the machine for
longer.

## Simulation and netlist parts

| Part | Result |
|---|---|
| `release-checks` | multiplier model 39,998/0, block RAM model 534,292/0 and RTL against netlist 24,286/0, netlist smoke 360/0, four-state 16/0, the planted register caught on `phy_mdc` (15 passed, 1 failed), line coverage 2,675 of 2,838 lines (94.3%) |
| `tb-sustained` | 10,147/0 at 5/2 and at 7/3, every event at 288.00 UI |
| `tb-long` | clockloss 2,916/0, clockloss_skew 2,315/0, spy_stuck 353/0 and 10/0, spy_late 353/0 and 159/0 |
| `clockloss-full` | 1,185/0 |
| `link-unit` | 253,166/0, all 216 frame positions |
| bitstream | grade 8 seed 2 packed, 1,534,208 bytes (not committed) |

## Grade 8

Every seed meets every clock, every crossing bound and hold, and its census
of the six clocks finds no failing endpoint and passes its self-check.
The clock figures equal route 22's, as the netlist and seeds are the same.
The excerpts are of seed 2, the committed seed.

| Seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Worst clk_proc path | Crossings | Hold, worst | Census self-check | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 106.26 | 133.32 | 139.22 | 134.39 | 196.19 | 123.73 | 9.41 ns, `tag_events` to window-tag copy 6 (8 levels) | 6,258 paths, passed | 0.059 ns | passed | 99.8 min |
| 2 | 103.61 | 136.04 | 144.93 | 129.82 | 149.93 | 126.98 | 9.65 ns, `state` to window-tag copy 5 (7 levels) | 6,258 paths, passed | 0.059 ns | passed | 103.6 min |
| 3 | 100.86 | 134.44 | 142.13 | 149.84 | 200.24 | 117.74 | 9.92 ns, the lane monitors' `stage1_select` to `stage2_width` (5 levels) | 6,258 paths, passed | 0.059 ns | passed | 102.9 min |
| 4 | 104.05 | 138.05 | 134.03 | 148.17 | 194.55 | 125.55 | 9.61 ns, `stage1_select` to `stage2_width` (5 levels) | 6,258 paths, passed | 0.059 ns | passed | 94.6 min |

```
run grade8-seed2: nextpnr exit status 0, wall time 103.6 min
endpoints 62341, failing 0, worst slack 0.348 ns, total negative slack 0.000 ns
Crossing check passed: 6258 paths in 39 listed crossings, all within their bounds and skew limits
Hold check passed: 83512 endpoint arrivals, worst slack 0.059 ns
Self-check passed
release: every release target passed
```

Not run here: grade 7 (route 24) and any board test.
