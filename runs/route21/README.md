# Route 21: the release run of commit 7b9dae9, and the first routes of the output buffer and the window-tag select

This record has no report excerpts and no placement picture. The figures
below were read from the logs and summaries while the runs ended; the build
folders, logs and pictures were lost when the build machine was replaced
before they were committed. Route 22 routes the same RTL again (commit
65a9d04, whose RTL is that of commit 8ffc76d) and carries the excerpts.

Three things ran side by side on 15 cores:

- `make release` from a clean clone of commit 7b9dae9 (RTL of commit
  86cdf13 with the later commits 0904414, 9355563 and b167b6d), with an
  empty HOME;
- `make pnr` at grade 8 seeds 1 and 2 and grade 7 seed 1 of commit
  8058ac3 (the receiver's flags and gated buffer data, the output lanes'
  own position copies, the ranker's payload registers as the output
  buffer);
- `make pnr` at grade 8 seed 2 of commit 8ffc76d (each window-tag copy
  computes its own select).

## Simulation and netlist parts of the release (commit 7b9dae9)

| Part | Result |
|---|---|
| `release-checks` | multiplier model 39,998/0, block RAM model 558,578/0, netlist smoke 360/0 (RTL 360/0), line coverage 2,667 of 2,823 lines (94.5%; `request_executor.sv` 79.8%, `management.sv` 87.1%) |
| `tb-sustained` | 10,147/0 at 5/2 and at 7/3 |
| `tb-long` | clockloss 2,916/0, clockloss_skew 2,315/0 at 287.50 UI, spy_stuck 353/0 and 10/0, spy_late 353/0 and 159/0 |
| `clockloss-full` | 1,185/0 |
| `link-unit` | 248,526/0 |

## Grade 8

Clock figures in MHz against 100 (clk_proc), 120 (sclk_left, sclk_right),
125 (clk_eth, clk_rx) and 25 (clk_mgmt).

| Commit, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Crossings | Hold, worst | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 7b9dae9, 2 (release) | 91.73 (29 failing, -0.901 ns) | 132.73 | 127.10 | 147.65 | 187.30 | 137.63 | passed | 0.024 ns | 223.4 min |
| 7b9dae9, 4 (release) | 86.75 (19 failing, -1.528 ns) | 134.46 | 124.38 | 144.59 | 193.91 | 110.47 | passed | 0.059 ns | 225.2 min |
| 8058ac3, 1 | 96.34 (5 failing, -0.380 ns) | 135.01 | 138.93 | 141.84 | 194.06 | 133.67 | passed | 0.059 ns | 187.8 min |
| 8058ac3, 2 | 94.14 (18 failing, -0.623 ns) | 136.71 | 141.02 | 150.99 | 173.25 | 116.93 | passed | 0.059 ns | 209.1 min |
| 8ffc76d, 2 | 103.61 (none failing, worst slack 0.348 ns) | 136.04 | 144.93 | 129.82 | 149.93 | 126.98 | passed, 6,258 paths in 39 listed crossings | 0.059 ns over 83,512 arrivals | 217.4 min |

The release run's seeds 1 and 3 did not finish: seed 3 was stopped in
router1 to free a core, and seed 1 was still in router1 (2,262 overused
wires) when the machine was replaced, so the release run has no exit
status and no bitstream.

On commits 7b9dae9 and 8058ac3 clk_proc still failed at the window-tag
copies, from the timeline's state and groups through the select's logic
and across the die to each copy. Commit 8ffc76d lets each copy compute
its select itself from the groups and three mode flags, so that only
registered groups and flags cross the die. On seed 2 of that commit every
clock, crossing bound and hold check was met, with the worst clk_proc
path 9.65 ns, from `timeline.state` to a window-tag copy in seven levels.
That run's timing census found no failing endpoint (worst slack clk_proc
0.348 ns, sclk_left 0.981 ns, sclk_right 1.432 ns), but the census's
self-check against nextpnr's report failed with two differences, outside
the 84,483 endpoint arrivals, none of which differed. The two differences
were not identified before the run's files were lost. Only seed 2 of
commit 8ffc76d was routed.

## Grade 7 seed 1 of commit 8058ac3

It ended with nextpnr's exit status 1 after 16,458 s (a missed clock); its
report was not read before it was lost.

## Other runs

- The scaled clock-loss case with a pre-roll of 578 events
  (`+preroll=578`) at commit 8058ac3: 2,916/0, the pre-roll growing to
  1,602 events because the board was not yet ready.
- The timing census run on a grade 7 route with the clocks
  phy_clk125, rgmii_rxc and osc_25mhz named on its command line
  (38 s; clk_eth 4 failing endpoints, -0.473 ns): the census can time
  the control clocks too, which the route flow does not yet ask for.

## Next steps found here

1. Route commit 65a9d04 again at grade 8 on the committed seed 2 and on
   other seeds, keep the files, and find the two differences of the
   census self-check.
2. Read grade 7 on the same RTL.

## Later finding

Route 22 routed the same netlist on seed 2 again and gave the same
figures, and its census self-check failed with the same two differences:
a `clk-skew` step of the fabric-routed clk_bx that the census did not
compare, and the worst clk_bx path without that skew (`runs/route22`).
