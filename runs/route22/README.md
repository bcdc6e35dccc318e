# Route 22: the release run of commit 65a9d04, and its grade 7 seed 1

`make release` was run from a clean clone of commit 65a9d04 with an empty
HOME, on 15 cores, beside `make pnr GRADE=7 SEED=1` of the same commit and,
for its first 12 minutes, a clean-clone CI run. Commit 65a9d04 holds the
RTL that met every clock at grade 8 seed 2 on route 21 (commit 8ffc76d,
whose files were lost): the receiver's run flags and gated elastic-buffer
write data (39f706a), each output lane's own position copy and the
ranker's payload registers as the output buffer (8058ac3), and window-tag
copies that compute their own select (8ffc76d).

## Simulation and netlist parts of the release

Every part other than the routes passed (`make release`, log read back):

| Part | Result |
|---|---|
| `release-checks` | multiplier model 39,998/0, block RAM model 558,578/0 (RTL against netlist 24,286/0), netlist smoke 360/0 (RTL 360/0), four-state 16/0, planted register caught on `phy_mdc` alone (15/1), line coverage 2,675 of 2,838 lines (94.3%) |
| `tb-sustained` | 10,147/0 at 5/2 and 10,147/0 at 7/3 |
| `tb-long` | clockloss 2,916/0, clockloss_skew 2,315/0 (12 restarts, 287.50 UI after each), spy_stuck 353/0 and 10/0, spy_late 353/0 and 159/0 |
| `clockloss-full` | 1,185/0: receivers aligned 15,850.08 to 15,878.92 us after clk_bx returned, sampling taps 21 to 105 with four lanes a UI later, every lane read again 15,870.01 us after clk_bx returned (20 ms allowed), 288.00 UI |
| `link-unit` | 253,166/0, all 216 frame positions |

## Grade 8

`summary-grade8-seed4.txt`, `census-grade8-seed4.txt`,
`crossings-grade8-seed4.txt`, `hold-grade8-seed4.txt` and
`placement-grade8-seed4.png` are from seed 4, the first seed to finish
(179.5 min in nextpnr, router1 9,633 s, nextpnr exit status 0). As for
grade 7, the census excerpt is of a census of all six clocks run on the
routed files after the route; the route's own census of the three main
clocks gave the same figures for them and passed its self-check.

| Seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Worst clk_proc path | Frame done, worst and spread | Side beats, spread | Crossings | Hold, worst | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 106.26 | 133.32 | 139.22 | 134.39 | 196.19 | 123.73 | 9.41 ns, the timeline's `tag_events` to window-tag copy 6 (8 levels) | 1.386, 0.478 ns | 0.150 ns | passed, 6,258 paths | 0.059 ns over 83,512 arrivals | 184.1 min |
| 3 | 100.86 | 134.44 | 142.13 | 149.84 | 200.24 | 117.74 | 9.92 ns, the lane monitors' `stage1_select` to `stage2_width` (5 levels) | 1.553, 0.645 ns | 0.150 ns | passed, 6,258 paths | 0.059 ns over 83,512 arrivals | 188.0 min |
| 2 | 103.61 | 136.04 | 144.93 | 129.82 | 149.93 | 126.98 | 9.65 ns, the timeline's `state` to window-tag copy 5 (7 levels) | 1.648, 0.740 ns | 0.150 ns | passed, 6,258 paths | 0.059 ns over 83,512 arrivals | 190.8 min |
| 4 | 104.05 | 138.05 | 134.03 | 148.17 | 194.55 | 125.55 | 9.61 ns, the lane monitors' `stage1_select` to `stage2_width` (5 levels) | 1.561, 0.653 ns | 0.150 ns | passed, 6,258 paths in 39 listed crossings | 0.059 ns over 83,512 arrivals | 179.5 min |

Clock figures are in MHz, against 100 (clk_proc), 120 (sclk_left and
sclk_right), 125 (clk_eth and clk_rx) and 25 (clk_mgmt). Seed 4 meets
every clock, every crossing bound and skew limit, and hold, with no
failing endpoint in the census of any of the six clocks (worst slack
clk_proc 0.389 ns, sclk_left 1.088 ns, sclk_right 0.871 ns, clk_eth
1.251 ns, clk_rx 2.860 ns, clk_mgmt 32.035 ns), and the census's
self-check passed (201 critical-path steps and 84,483 endpoint arrivals,
none differing). The window-tag copies, the limit of routes 20 and 21 on
every seed but route 21's seed 2, no longer appear among the worst paths.
The longest path in nextpnr's report, 10.31 ns from the processing
bridge's held address (clk_eth) to the processing registers' read data
(clk_proc), is the listed held-data crossing `processing_request_data`,
bounded by the crossing check and not by the clk_proc period.

Seeds 1 and 3 finished next (router1 9,981 s and 10,208 s) and meet every
clock, crossing bound and hold as well; the census of the six clocks finds
no failing endpoint on either (worst clk_proc slack 0.589 ns on seed 1,
0.085 ns on seed 3) and its self-check passed on both (259 and 199
critical-path steps and 84,483 endpoint arrivals, none differing). Their
excerpts carry the names `grade8-seed1` and `grade8-seed3`. 
Seed 2, the committed seed, finished last (router1 10,278 s) and meets
every clock, crossing bound and hold with the same figures as route 21's
seed 2 of the same RTL, as nextpnr is deterministic for one netlist and
seed. Its census, as the route ran it, found no failing endpoint but
failed its self-check with two differences, as on route 21
(`selfcheck-grade8-seed2-route-census.txt`): nextpnr's worst clk_bx path,
from the management unit's crossing divider to its synchronizer, carries a
`clk-skew` step of 0.139 ns, because clk_bx reaches those two flip-flops
through fabric routing rather than a global net. The census had no
comparison for such a step (one difference) and left the skew out of that
worst path (1.425 against 1.564 ns, the second). Its endpoint arrivals,
which include the clock delays, all agreed. Commit 19f2f8d compares a
`clk-skew` step with the routed clock delays at the two clock pins and
adds the skew to a worst path within one clock (nextpnr adds none between
clocks); the census of commit 19f2f8d then passes its self-check on all
four grade 8 seeds and on grade 7 seed 1 of this route, and the
`census-grade8-seed2.txt` excerpt is that run's, of all six clocks. Two
tests of the hand case cover the new comparison, one of which fails with
a wrong skew step; both failed with the census of commit 65a9d04.

Because the route flow's census step failed on seed 2, `make routes`
failed and `make release` ended with exit status 2 after packing the
committed seed's bitstream (1,534,208 bytes, not committed). Every
nextpnr run ended with status 0 and every crossing and hold check passed;
the release target has not been run again with the corrected census.

## Grade 7 seed 1

`summary-grade7-seed1.txt`, `census-grade7-seed1.txt`,
`crossings-grade7-seed1.txt`, `hold-grade7-seed1.txt` and
`placement-grade7-seed1.png`: 165.0 min in nextpnr, router1 8,786 s,
nextpnr exit status 1 for the missed clocks. The route's own census timed
the three main clocks and passed its self-check; the census excerpt here
is of a second census run on the same routed files with all six clocks
(38 s), which the route flow runs from the next commit on, and which also
passed its self-check (84,483 endpoint arrivals, none differing). The
netlist is the 5/2 one, so clk_proc is timed at 100 MHz where 93.33 MHz
(10.714 ns) applies at 7/3.

| Clock | Route 20 (86cdf13) | Route 22 (65a9d04) | Target | Limited by |
|---|---|---|---|---|
| clk_proc | 80.16 | 91.27 | 100 (93.33 at 7/3) | 13 window-tag copies, -0.957 ns: the two values each copy selects between are themselves six levels of the timeline's logic (`tag_events` to `tag_kept`), then 3.9 ns of routing to the copy; a copy to lanes 18, 26 and 27 (-0.455 ns); slot 7's best match into kinematics table 3 (23 levels with the carry chain, -0.307 ns) |
| sclk_left | 112.84 | 105.36 | 120 | lane 0's elastic-buffer write data, 8.2 ns of routing from the receiver at (10,18) to its block RAM at (64,70), -1.159 ns |
| sclk_right | 107.94 | 111.20 | 120 | lanes 18 and 19's delay bits from their position (13 levels, -0.661 and -0.288 ns), lanes 28 and 29 (7 levels, -0.158 ns) |
| clk_eth | 132.14 | 119.90 | 125 | the control transmitter's `state` into the `frame_held` enables (3 levels, 7.3 ns of routing, -0.340 ns, 20 endpoints) |
| clk_rx | 158.38 | 157.88 | 125 | met |
| clk_mgmt | 92.70 | 97.86 | 25 | met |

Hold is met at every clock, for the first time on a grade 7 route whose report was read (worst 0.094 ns
over 83,512 arrivals with the 0.3 ns skew allowance): the gated
elastic-buffer write data of commit 39f706a removed the 72 ps misses of
routes 4 and 18 to 20. The crossing check passed (6,258 paths in 39
listed crossings; frame-done spread 0.636 ns against 2.2 ns, frame tags
1.922 ns against 9.0 ns, side beats 0.178 ns against 0.5 ns).

Against route 20 the output framer's reset and the scorer-to-ranker path
no longer fail, and clk_proc gained 11 MHz. sclk_left lost: with the left
elastic buffers unbound, the placer put lane 0's buffer in the middle of
the die. clk_eth is missed at grade 7 for the second time (the first was
route 20's left-anchor attempt).

## Next steps found here

1. Register the two values that each window-tag copy selects between, so
   that only registers and the select's groups reach the copies.
2. Bind the left lanes' elastic buffers near their pads again, now that
   the hold fix no longer depends on where they lie, or keep each lane's
   write data in the block RAM's input register.
3. Pipeline the receivers' delay-bit arithmetic and the transmitter's
   hold enables.
