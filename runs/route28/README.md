# Route 28: release run of commit 78f3991, both grades

`make release` ran on a clean clone of commit 78f3991 with an empty HOME
from 09:35 to 12:00 UTC (exit status 2, `RELEASE_JOBS` 8). Against commit
88ab36b the executor registers the register bus answer before it reads it,
the register bus copies the whole request into its own registers (which its
decode, the scratch register and both bridges read) and holds off a served
request until it falls, and the output framer holds every lane's offset and
delay bits in a register before its member select. The commit also carries
the nine-feature testbench and the testbench fixes of known issue 21.

## Simulation and netlist parts

Every simulation and netlist part passed: `release-checks`, `netlist-switches`
(the launch passes, each switch makes it fail), `netlist-clockloss` (69,621/0
on the netlist and on the RTL), `tb-sustained` 10,151/0 at 5/2 and 7/3,
`tb-sustained-nf9` 10,151/0 at 5/2 and 7/3 at 287.00 UI, `tb-skew-window`
38,742/0 at both ratios, `link-unit` 254,454/0, `tb-long` (exit status 0,
`steer_timeout` 7,366/0), `clockloss-full` 1,194/0 (receivers aligned
15,542.73 to 15,548.15 µs after the return) and `clockloss-full-unsteered`
1,198/0 (aligned 15,295.23 to 15,297.48 µs, 16 phase steps). The release
failed on the routes alone.

## Routes

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 | 111.64 | 161.37 | 144.74 | 123.00 (missed) | 198.02 | 113.65 | 2 | 0.059 | 99.2 min |
| 8, 2 | 107.39 | 170.91 | 137.63 | 124.53 (missed) | 202.14 | 109.52 | 1 | 0.017 | 93.0 min |
| 8, 3 | 107.89 | 160.41 | 143.14 | 122.64 (missed) | 207.34 | 115.65 | 1 | 0.059 | 91.1 min |
| 8, 4 | 110.08 | 160.72 | 142.05 | 128.34 | 212.27 | 103.49 | 0 | 0.059 | 115.2 min |
| 7, 1 | 92.76 (missed) | 140.90 | 115.02 (missed) | 101.47 (missed) | 178.79 | 97.84 | 20 | 0.094 | 117.1 min |
| 7, 2 | 93.14 (missed) | 133.05 | 127.93 | 106.27 (missed) | 167.90 | 95.99 | 17 | 0.094 | 136.5 min |
| 7, 3 | 97.99 | 132.54 | 125.75 | 110.18 (missed) | 167.25 | 95.38 | 11 | -0.072 (missed) | 134.9 min |
| 7, 4 | 90.38 (missed) | 137.99 | 101.71 (missed) | 99.83 (missed) | 181.52 | 96.02 | 86 | 0.063 | 114.1 min |

Crossings passed on every seed (6,832 paths in 41 crossings). Grade 8 seed
4 meets every clock, crossing and hold, the first seed of release 2.0's RTL
that does; seeds 1 to 3 miss clk_eth by 0.03 to 0.15 ns. Grade 7 misses
clk_eth on every seed, clk_proc on three and sclk_right on two. Both
committed seeds were packed (1,554,476 and 1,556,427 bytes, not committed).

The clk_eth misses still run through executor logic placed beside the
register bus. The request flip-flops (bus_write, address, data) are read by
the register bus and by the executor, and their enable logic, which synthesis
shares with the executor's status and state logic, was placed between:

```
grade 7 seed 1: 17 failing endpoints, worst slack -1.855 ns, 4 logic levels, routing 8.207 ns
  core.control.executor.arrived (110,20) -> fetch_pending_LUT4_C (113,19)
  routing 5.466 -> bus_write_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D (71,83) -> status CE (69,85)
grade 7 seed 4: 57 failing endpoints from core.control.management_bridge.eth_reset_sync.level (47,6)
  through fifo_restore into the executor state, 2 levels, routing 8.626 ns
```

The second path shows that synthesis merged the executor's clk_eth reset
synchronizer with the bridge's, so one flip-flop at the bottom of the die
resets the MAC's receive buffer and the executor. Grade 7 seed 3 missed hold
by 72 ps at a lane monitor block RAM data input (`write_word` into `DIB7`),
as route 27 seed 4 did. The clk_proc misses at 7/3 are the timeline state
into the window-tag copies (-0.022 ns at seed 2) and the sclk_right misses
lane 18's frame check.

Not run after this record: the fixes named in the README's known issue 1
(logic-free request copies in the executor, kept reset synchronizers, the
monitor write-data gate), which are not routed.
