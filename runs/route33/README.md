# Route 33: release parts of the power-up, lane flag, presence and reset-qualifier mends, both grades

Against route 32 (commit a8e39ff) the RTL gives every flip-flop whose start
value matters a configuration value, takes a lane's CRC bit from every
arrival (a frame with another tag and a failed CRC or missing sync now sets
crc as well as tag), keeps STATUS bit 0 and LED 0 apart from the restart
sequence's wait, and makes the register block, the lane monitors and the
spy take the processing reset into a clk_proc flip-flop before their
request, write and answer logic. The routed netlist and the release
checks' simulation netlist now share one set of synthesis commands
(`flow/synth_commands.sh`), so the simulation netlist keeps the timeline's
window-tag copies apart as the routed one does.

The parts of `make release` ran as two make commands side by side in one
clean clone with an empty HOME. The routes (`make -k -j2 routes-grade8
routes-grade7`) started at 18:30 UTC on commit 34f5ccc. The other ten parts
(`make -k -j6` with release-checks, tb-sustained, tb-long, clockloss-full,
link-unit, netlist-switches, netlist-clockloss, tb-sustained-nf9,
clockloss-full-unsteered and tb-skew-window) started at 19:00 after the
clone was moved on to commit 4885d38, which changes testbenches, cases, the
model's late flag, documents and the planted-fault table, and no RTL,
constraint, flow or tool file. No single `make release` ran.

## Simulation and netlist parts

The ten parts ended with exit status 0 at about 20:10: `release-checks`
(multiplier 39,998/0, block RAM model 558,578/0, netlist smoke 364/0 on the
netlist and the RTL, four-state run 16/0 and its planted register caught,
line coverage 94.4%, 3,040 of 3,222 lines by the eleven CI cases),
`netlist-switches` (the launch passes, each switch makes it fail),
`netlist-clockloss` 69,621/0 on the netlist and the RTL, `tb-sustained`
10,151/0 at 5/2 and 7/3, `tb-sustained-nf9` 10,151/0 at both ratios,
`tb-skew-window` 38,742/0, `link-unit` 254,454/0, `tb-long` (exit status 0:
`clockloss` 69,621/0, `steer_timeout` 7,366/0, `clockloss_skew` 30,994/0,
`spy_stuck` 357/0 and `spy_late` 357/0 with their spy comparisons),
`clockloss-full` 1,194/0 (receivers aligned 15.54 to 15.55 ms after clk_bx
returned, 287.00 UI before and after the restart) and
`clockloss-full-unsteered` 1,198/0 (16 phase steps, the unsteered bit set,
286.00 UI before and after).

## Routes

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 | 104.47 | 160.88 | 152.70 | 173.85 | 165.89 | 145.50 | 0 | 0.059 | 149.0 min |
| 8, 2 | 101.88 | 161.68 | 146.84 | 149.66 | 151.84 | 151.86 | 0 | 0.017 | 126.0 min |
| 8, 3 | 100.62 | 171.50 | 144.49 | 162.02 | 161.68 | 140.81 | 0 | 0.017 | 118.6 min |
| 8, 4 | 102.57 | 153.56 | 146.35 | 158.23 | 172.41 | 168.10 | 0 | 0.017 | 134.8 min |
| 7, 1 | 88.53 (missed) | 145.14 | 130.34 | 132.82 | 156.72 | 122.07 | 10 | 0.063 | 102.1 min |
| 7, 2 | 89.20 (missed) | 142.35 | 133.23 | 150.78 | 155.62 | 116.66 | 1 | 0.063 | 109.2 min |
| 7, 3 | 91.53 (missed) | 148.90 | 135.35 | 144.82 | 147.75 | 139.65 | 2 | 0.094 | 106.0 min |
| 7, 4 | 92.48 (missed) | 132.68 | 135.81 | 149.03 | 156.86 | 122.70 | 1 | 0.094 | 112.4 min |

Every finished route passed the crossing check (6,832 paths in 41 listed
crossings). The grade 7 committed seed was packed (1,564,432 bytes, not
committed), and so was the grade 8 committed seed (1,562,149 bytes). The
make command of the routes ended with exit status 2, on the grade 7 routes.

Grade 8 meets every clock, crossing and hold on all four seeds, the
committed seed 2 at 101.88 MHz. Its clk_proc margin is thin on seeds 2 and
3 (1.9% and 0.6%), and the worst hold slack is 0.017 ns, on the control
transmitter's answer buffer address.

Grade 7 at 7/3 misses clk_proc on every seed, by 0.9 to 4.8 MHz, on one to
ten endpoints. Against route 31 (82.95 to 91.68 MHz, 2 to 28 endpoints)
the margin is smaller, and after the relock select register of commit
1539f10 the timeline paths of route 31 are down to one endpoint at
-0.066 ns on seed 1. What is left is mostly the write
data of the sector lists: a lane's arrival verdict (`keep`, beside the
lane's elastic buffer at the left edge) goes through the list write data
into list replica 1 in block RAM row 22, more than 6 ns in the last hop.

```
grade 7 seed 1: lane 5 keep (31,50) -> keep_live -> write data (45,79) -> 6.269 ns -> list replica 1 DIA17 (114,22), -0.582 ns
grade 7 seed 1: sector_count (51,71) -> 5.346 ns -> matcher slot 3 few_sectors (64,33) -> above_start LSR (59,63), -0.197 ns
grade 7 seed 2: lane 5 keep (30,51) -> keep_live (50,73) -> ... -> list replica 1, -0.497 ns
grade 7 seed 4: lane 4 keep (30,54) -> keep_live (45,81) -> ... -> list replica 1, -0.099 ns
```

The mends themselves add one flip-flop to each of three request paths and
configuration values that the flow gives anyway, so the netlist is nearly
the same as route 32's (35,601 LUT4 against 35,714 in a synthesis of commit 390d98a);
the grade 7 figures move within the spread of seeds. No timing change was
made, and the list write path stays as known issue 1 describes it.
