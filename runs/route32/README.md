# Route 32: routes of commit a8e39ff, grade 8 closed, grade 7 still short on clk_proc

Commit a8e39ff is route 31's commit with the window-tag copies' relock
select loaded from a register in the cycle before R. Its netlists were
placed and routed on all four seeds of each grade with `make routes` (not
`make release`) from a clean clone, starting at 00:41 UTC beside the end of
route 31. This record was written at 03:10, when four of the eight routes
had finished; grade 7 seeds 1 to 3 and grade 8 seed 1 were still routing
and have no figure here.

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 2 | 101.19 | 166.69 | 157.83 | 155.67 | 201.45 | 161.73 | 0 | 0.059 | 133.2 min |
| 8, 3 | 103.41 | 156.13 | 158.68 | 162.00 | 183.28 | 131.94 | 0 | 0.017 | 120.4 min |
| 8, 4 | 107.64 | 159.49 | 162.95 | 154.75 | 196.97 | 140.98 | 0 | 0.059 | 135.3 min |
| 7, 4 (7/3) | 89.28 (missed) | 150.24 | 130.40 | 154.42 | 167.79 | 131.86 | 14 | 0.063 | 133.0 min |

Crossings passed on all four (6,829 paths in 41 listed crossings at grade
8, 6,831 at grade 7). Grade 8 now meets every clock, crossing and hold on
the committed seed 2 and on seeds 3 and 4, where route 31 missed clk_proc
and hold on seed 2 (94.68 MHz, -37 ps).

At grade 7 seed 4 clk_proc rose from 86.25 to 89.28 MHz. The window-tag
copy paths are gone from the top of the census (route 31: 12 endpoints,
-0.880 ns); what is left are the writes into list replica 1 in block RAM
row 22, from the timeline and from the arrival windows of lanes 3 and 4
(three levels, 9.9 ns of routing, -0.487 ns), one timeline path
(-0.169 ns) and nine lane monitor paths (-0.148 ns):

```
1  -0.487  3  9.919  1.282  core.assembler.timeline -> core.assembler.lists
1  -0.432  3  9.864  1.282  core.assembler.g_lane[3] -> core.assembler.lists
9  -0.148  5  9.362  1.500  core.monitors -> core.monitors
```

Not in this record: `make release` of this commit, which has not been
run, and grade 7 seeds 1 to 3 and grade 8 seed 1, which had not finished
when it was written.
