# Route 26: release run of commit f7f109a, both grades

`make release` ran on a clean clone of commit f7f109a with an empty HOME,
from 03:45 UTC, with the release parts side by side (`RELEASE_JOBS` 8):
four grade 8 seeds of the 5/2 netlist and four grade 7 seeds of the 7/3
netlist beside every simulation and netlist part. The commit carries the
output launch one UI earlier, the left lane PLL's phase search, both word
clocks restarted before the receivers start, the dense-event counter, the
receiver's tap verdict and the lane arrival's pair compare taken a cycle
ahead, and the new cases and release parts.

## Simulation and netlist parts

| Part | Result |
|---|---|
| `release-checks` | passed: multiplier model 19,999/0 in Icarus and in Verilator, block RAM model 534,292/0 and RTL against netlist 24,286/0, netlist smoke 360/0 as the RTL, four-state 16/0 and the planted register caught on `phy_mdc` alone, line coverage of `rtl/` by the eight CI cases 93.7% (2,815 of 3,004 lines) |
| `netlist-switches` | passed: the smoke case with drawn lane timing passes on the netlist (360/0), and `+ignore_side_delay` and `+no_probe` each make it fail (324/36) |
| `netlist-clockloss` | passed: `clockloss` 2,995/0 on the netlist and on the RTL |
| `tb-sustained` | passed: 10,147/0 at 5/2 and at 7/3, every event at 287.00 UI |
| `tb-skew-window` | passed: 2,652/0 at 5/2 and at 7/3 |
| `clockloss-full` | passed: 1,192/0, receivers aligned 15.85 to 15.87 ms after clk_bx returned, 287.00 UI before and after |
| `link-unit` | passed: 254,454/0 over all 216 frame positions |
| `tb-long` | failed: PLL model test passed, `clockloss` 2,995/0, `spy_stuck` 363/0, `spy_late` 512/0, `steer_timeout` 7,150/4,578, after which the target stopped, so `clockloss_skew` did not run |

`steer_timeout` failed because the testbench's scaled recovery budget left
out the phase search (README, known issue 21). Beside the release run, the
same commit in a second clean clone gave:

| Run | Result |
|---|---|
| `clockloss_skew` with the `tb-long` switches | 2,381/0; 286.50 UI (596.88 ns) after the earliest lane at power-up and all 12 restarts, 287.00 UI after clk_bx, sclk_left −0.077 to 0.153 UI from the right grid |
| `clockloss_full` with the left PLL model ignoring every phase step | 1,191/5; receivers aligned 15.40 to 15.53 ms after the return, unsteered bit set, 287.00 UI before and after; the five failures are lane monitor frame counts |

```
[2662.240 us] launch at power-up and 12 restarts: 286.50 to 286.50 UI (596.88 to 596.88 ns) after the earliest lane,
  283.07 to 283.43 UI after the latest, 287.00 to 287.00 UI after clk_bx, sclk_left -0.077 to 0.153 UI off the right grid
```

## Routes

| Grade, seed | Netlist | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Census | Crossings | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8, 2 | 5/2 | 102.89 | 167.64 | 131.60 | 110.22 (missed) | 166.42 | 119.43 | 18 failing endpoints, all clk_eth, self-check passed | 6,848 paths in 41 crossings, passed | 0.059 | 113.9 min, status 1 |
| 8, 4 | 5/2 | 105.74 | 170.62 | 147.38 | 117.07 (missed) | 168.86 | 113.86 | 10 failing endpoints, all clk_eth, self-check passed | 6,848 paths in 41 crossings, passed | 0.059 | 115.3 min, status 1 |
| 8, 1 | 5/2 | 100.74 | 159.24 | 132.77 | 110.08 (missed) | 165.65 | 122.46 | 18 failing endpoints, all clk_eth, self-check passed | 6,848 paths in 41 crossings, passed | 0.059 | 139.9 min, status 1 |
| 7, 3 | 7/3 | 91.60 (missed) | 147.89 | 122.28 | 106.93 (missed) | 167.20 | 110.46 | 26 failing clk_eth endpoints, 1 clk_proc endpoint, self-check passed | 6,845 paths in 41 crossings, passed | 0.094 | 130.5 min, status 1 |
| 8, 3 | 5/2 | 106.47 | 174.55 | 131.67 | 111.35 (missed) | 175.32 | 126.29 | 22 failing endpoints, all clk_eth, self-check passed | 6,848 paths in 41 crossings, passed | 0.059 | 156.2 min, status 1 |
| 7, 2 | 7/3 | 94.71 | 150.88 | 122.47 | 108.81 (missed) | 150.97 | 122.94 | 26 failing endpoints, all clk_eth, self-check passed | 6,845 paths in 41 crossings, passed | 0.094 | 156.9 min, status 1 |
| 7, 4 | 7/3 | 95.47 | 141.48 | 129.10 | 103.41 (missed) | 163.69 | 120.05 | 29 failing endpoints, all clk_eth (27 in the executor, 2 from it into the registers), self-check passed | 6,845 paths in 41 crossings, passed | 0.094 | 152.2 min, status 1 |
| 7, 1 | 7/3 | 96.37 | 145.29 | 120.58 | 107.28 (missed) | 157.41 | 109.82 | 31 failing endpoints, all clk_eth, self-check passed | 6,845 paths in 41 crossings, passed | 0.094 | 159.2 min, status 1 |

Clock figures are in MHz against 100 MHz at 5/2 and 93.33 MHz at 7/3
(clk_proc), 120.02 MHz (sclk), 125 MHz (clk_eth, clk_rx) and 25 MHz
(clk_mgmt).

Every finished seed misses clk_eth, on the same path: the control
executor's state register into the enable of its response data, four
levels with 7.4 to 8.0 ns of routing (88% of the path). The state
register sits mid-die (69,59 and 71,71) while the decode sits at (108,19)
and the response register at (79,40), so the executor is spread across
the die. Grade 7 seed 3 also misses clk_proc by 0.203 ns on the timeline's
state into a window-tag copy (seven levels, 9.0 ns of routing), the path
that the branch which pipelined the scan and timeline also showed at
grade 7 seed 2 (10.47 ns), so the window-tag copy's load is not yet settled
at 7/3.

```
run grade8-seed2: nextpnr exit status 1, wall time 113.9 min
$glbnet$clk_proc                             102.89      100.00  met
$glbnet$phy_clk125$TRELLIS_IO_IN             110.22      125.00  FAIL
Group 1: core.control.executor -> core.control.executor
  18 failing endpoints, worst slack -1.073 ns, 4 logic levels, routing 7.958 ns (88%), cells 1.115 ns
Crossing check passed: 6848 paths in 41 listed crossings, all within their bounds and skew limits
Hold check passed: 85328 endpoint arrivals, worst slack 0.059 ns
```

The routes took far longer than those of routes 24 and 25 (62 to 92
minutes): all eight finished after 114 to 159 minutes, and the release
ended with exit status 2 after 10,055 s (2.8 hours). Because every seed
misses clk_eth, release 2.0 is not met by this run. Apart from clk_eth,
grade 8 seeds 1 to 4 and grade 7 seeds 1, 2 and 4 meet every clock,
crossing and hold (grade 7 seed 1 with sclk_right at 120.58 MHz against
120.02). A fix for the next run is to take the executor's response enables
from registered state flags, as the control transmitter's were in commit
214df8a, or to bind the executor beside its response buffer.

The release packed each grade's committed seed although it missed, as it
is built to (grade 8 seed 2 1,552,850 bytes, grade 7 seed 2 1,557,305
bytes, not committed). `clockloss_skew` did not run inside the release and
was run beside it instead, as shown above.
