# Route 29: release run of commit 0498781, both grades

`make release` ran on a clean clone of commit 0498781 with an empty HOME
from 13:11 to 16:01 UTC (exit status 2, `RELEASE_JOBS` 8). Against commit
78f3991 the executor drives the register bus from logic-free copies of its
request registers, every two-flop synchronizer of the control path is kept
apart in synthesis, the lane monitors gate their block RAM write data, and
the timeline chooses the window-tag copies' next tag from two flag registers
and the state's top bit.

## Simulation and netlist parts

Every simulation and netlist part passed: `release-checks` (multiplier and
block RAM models, netlist smoke, four-state run and its planted register,
line coverage 94.0%, 2,910 of 3,096 lines), `netlist-switches` (the launch
passes, each switch makes it fail), `netlist-clockloss` (69,621/0 on the
netlist and on the RTL), `tb-sustained` 10,151/0 at 5/2 and 7/3,
`tb-sustained-nf9` 10,151/0 at 5/2 and 7/3, `tb-skew-window` 38,742/0,
`link-unit` 254,454/0, `tb-long` (exit status 0: `clockloss` 69,621/0,
`steer_timeout` 7,366/0, `clockloss_skew` 30,994/0, `spy_stuck` and
`spy_late` passed), `clockloss-full` 1,194/0 (receivers aligned 15,542.73 to
15,548.15 µs after the return, 287.00 UI) and `clockloss-full-unsteered`
1,198/0 (aligned 15,295.23 to 15,297.48 µs, 16 phase steps, 286.00 UI). The
release failed on the routes alone.

## Routes

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 1 | 113.22 | 159.41 | 139.80 | 129.68 | 206.02 | 109.64 | 0 | 0.059 | 122.7 min |
| 8, 2 | 110.73 | 152.88 | 139.28 | 132.15 | 207.60 | 101.64 | 0 | 0.059 | 153.7 min |
| 8, 3 | 113.83 | 161.11 | 145.67 | 120.37 (missed) | 191.94 | 110.38 | 4 | 0.059 | 145.5 min |
| 8, 4 | 110.90 | 172.35 | 145.45 | 111.42 (missed) | 194.21 | 126.44 | 53 | 0.059 | 112.5 min |
| 7, 1 | 91.42 (missed) | 148.96 | 117.44 (missed) | 116.09 (missed) | 164.31 | 104.98 | 20 | 0.094 | 152.8 min |
| 7, 2 | 96.94 | 124.78 | 111.19 (missed) | 116.32 (missed) | 174.00 | 115.25 | 9 | 0.094 | 159.7 min |
| 7, 3 | 96.23 | 130.01 | 122.52 | 112.94 (missed) | 162.73 | 127.83 | 10 | -0.072 (missed) | 117.3 min |
| 7, 4 | 97.11 | 131.70 | 109.42 (missed) | 107.12 (missed) | 132.47 | 122.31 | 189 | 0.094 | 163.0 min |

Crossings passed on every seed (6,832 paths in 41 crossings at grade 8,
6,833 at grade 7). Grade 8 meets every clock, crossing and hold on the
committed seed 2 and on seed 1, which is what release 2.0 asks of grade 8.
Grade 7 does not: clk_eth misses on every seed, sclk_right on three, clk_proc
on one and hold on one. Both committed seeds were packed (1,556,450 bytes at
grade 8, 1,558,034 at grade 7, not committed).

With the timeline's flag registers, clk_proc at 7/3 meets on seeds 2 to 4
(96.23 to 97.11 MHz against 93.33; route 28 met it on seed 3 alone). Seed 1
misses by 0.224 ns in the scorer (a tree path into `quad_sums`, 16 levels,
8.6 ns of routing).

Every clk_eth miss runs inside the executor, which the placer splits in
two. Its control, the MAC and the receive buffer sit at the top right
(executor median at column 115, row 19 on grade 8 seed 3; buffer at row 11),
while 358 of its 1,357 cells lie below row 50, beside the register bus and
the bridges: every request copy and bus copy, `result`, `status`, the bus
answer registers and 55 of the 64 `fetched` bits (grade 8 seed 3, from the
routed netlist). The failing paths cross back:

```
grade 8 seed 3: executor.state[9] at (71,68) -> bus_answered logic -> 4.187 ns -> fetch logic at (110,19), 6 levels
grade 7 seed 2: executor.fetched[8] at (69,64) -> 6.17 ns -> discard/fetching logic at (113,20), -0.597 ns
grade 8 seed 4: executor.reset_sync.level at (70,84) -> fifo.read_following CE, 3 levels, 7.1 ns routing
grade 7 seed 4: executor.reset_sync.level -> fifo.available, 5 levels, -1.335 ns
```

The bus copies of commit 6cbf0f8 did not keep the request and answer
registers beside the executor: the placer moved the datapath behind them
down as well. The sclk_right misses are lane 18's frame check into
`done_crc_ok` (five levels, 7.0 to 7.6 ns of routing, down to -0.807 ns).
Lane 18's pad is the top one of the right edge (X126/Y14), but on seed 2
its receiver's cells have their median at row 35 (lane 19, pad at row 17:
row 28), because the MAC, transmitter, receive buffer and executor take
rows 3 to 20 of the right corner.
The hold miss at seed 3 is `write_choice` straight into a sector list
block RAM's DIB9 (-72 ps).

Not run after this record: a branch that gates the sector list write data,
restores the receive buffer from a flip-flop of its own and hands a frame
back to the buffer from a register, routed on all eight seeds beside this
record but not through `make release`.
