# Route 30: the eight routes of commit 4d912a1, cut short by a full disk

Commit 4d912a1 gates the sector list write data with the enable, restores
the receive buffer from a flip-flop of its own a cycle behind the executor's
reset, and hands a frame back to the buffer from a register. Its netlists
were placed and routed on all four seeds of each grade with `make routes`
(not `make release`) from 15:57 UTC. At about 18:00 the build disk filled,
and every route but grade 7 seed 2 stopped before it finished; grade 8 has
no figure of this commit. Commit fb36d5b, which the main branch carries,
changes comments of the executor only.

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 7, 2 (7/3) | 95.29 | 135.37 | 110.90 (missed) | 116.16 (missed) | 162.50 | 114.18 | 11 | 0.094 | 109.3 min |

Crossings passed (6,832 paths in 41 crossings). Against route 29 on the same
seed, clk_eth is unchanged (116.32 MHz there), as the read of route 29's
placement predicted: the fixes remove the reset synchronizer's route into
the buffer and the hold hazard, not the split of the executor. The worst
clk_eth path is now `executor.arrived` into `status` (three levels, 7.2 ns
of routing, -0.609 ns), and sclk_right is lane 18 again (`word_captured`
into `nibble`, six levels, -0.685 ns).
