# Route 27: release run of commit 88ab36b, both grades

`make release` ran on a clean clone of commit 88ab36b with an empty HOME
from 07:18 to 10:40 UTC (exit status 2, 3 h 22 min, `RELEASE_JOBS` 8, with
two testbench helpers' runs beside it). The commit writes the control
executor's answer buffer through a register stage, copies the request
address in the register bus before its decode, and chooses the timeline's
LOCKING tag in WAIT.

## Simulation and netlist parts

| Part | Result |
|---|---|
| `release-checks` | passed |
| `netlist-switches` | passed: the launch passes (360/0) and each switch makes it fail (324/36) |
| `netlist-clockloss` | passed |
| `tb-sustained` | 10,147/0 at 5/2 and at 7/3, every event at 287.00 UI |
| `tb-skew-window` | 38,741/0 at 5/2 and at 7/3 |
| `clockloss-full` | passed |
| `link-unit` | 254,454/0 |
| `tb-long` | failed: `steer_timeout` 5,967/2,787; PLL model 58/0, `clockloss` 69,620/0, `clockloss_skew` 30,993/0, `spy_stuck` and `spy_late` passed |
| `clockloss-full-unsteered` | failed, 1,192/5 (lane monitor frame counts) |

Both failures were traced after this run to the testbench (README, known
issue 21) and pass from commit 341bca1 on.

## Routes

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 | 105.32 | 162.60 | 138.50 | 111.31 (missed) | 168.75 | 129.53 | 11 | 0.059 | 138.0 min |
| 8, 2 | 102.64 | 168.12 | 127.28 | 115.87 (missed) | 187.76 | 144.20 | 10 | 0.059 | 100.3 min |
| 8, 3 | 104.31 | 169.03 | 123.41 | 119.69 (missed) | 201.37 | 120.31 | 8 | 0.059 | 150.4 min |
| 8, 4 | 109.40 | 160.80 | 124.07 | 116.21 (missed) | 183.35 | 131.04 | 2 | 0.059 | 155.1 min |
| 7, 1 | no route | | | | | | | | |
| 7, 2 | 94.85 | 140.79 | 119.22 (missed) | 103.47 (missed) | 168.29 | 103.78 | 21 | 0.094 | 114.8 min |
| 7, 3 | 95.32 | 145.41 | 122.35 | 97.76 (missed) | 159.34 | 112.73 | 25 | 0.094 | 169.7 min |
| 7, 4 | 95.40 | 147.62 | 112.04 (missed) | 105.79 (missed) | 164.88 | 107.98 | 72 | -0.072 (missed) | 185.1 min |

Grade 7 seed 1 ended without a summary in this run's log and is not
counted. Crossings passed on every routed seed (6,849 paths in 41
crossings). Targets are 100 MHz (5/2) and 93.33 MHz (7/3) for clk_proc,
120.02 MHz for sclk, 125 MHz for clk_eth and clk_rx, 25 MHz for clk_mgmt.

The executor's response enables left the failing paths, but clk_eth still
failed on every seed. The register bus sits beside the processing and
management bridges at the bottom of the die, the MAC at the top right, and
executor flip-flops that both read (state, status, bus_write) were placed
between them:

```
core.control.executor.state_TRELLIS_FF_Q_9.Q (73,83)
routing 4.934  ... last_request_LUT4_C_1_Z_LUT4_Z_C_LUT4_Z.C (117,19)
10 failing endpoints, worst slack -0.630 ns, 6 logic levels, routing 7.155 ns (83%)
```

The LOCKING tag no longer limits clk_proc at 7/3 (94.85 to 95.40 MHz on the
three routed seeds, against 91.60 on route 26 seed 3). Grade 7 seed 2
missed sclk_right by 0.056 ns on lane 19's offset into the framer's member
select, and seed 4 on lane 18's frame check. Grade 7 seed 4 missed hold by
72 ps at a lane monitor block RAM data input (`write_word` into `DIB13`).
Commit 78f3991 answers the first two (route 28).
