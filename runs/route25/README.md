# Route 25: grade 8 seeds 3 and 4 of the grade 7 closure RTL

Route 24 routed commit f45ae9c at grade 8 on seeds 1 and 2 only. Seeds 3
and 4 of the same RTL (commit f58516a, which changes only documents after
f45ae9c) were routed with `make pnr GRADE=8 SEED=3` and `SEED=4` on a
clean clone, side by side while other work shared the machine.

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Census | Crossings | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|---|
| 8, 3 | 112.76 | 155.96 | 137.23 | 154.75 | 208.99 | 138.75 | no failing endpoint, self-check passed | 6,258 paths in 39 crossings, passed | 0.059 | 61.9 min, status 0 |
| 8, 4 | 109.54 | 155.81 | 125.50 | 157.21 | 153.61 | 137.08 | no failing endpoint, self-check passed | 6,258 paths in 39 crossings, passed | 0.059 | 61.6 min, status 0 |

Clock figures are in MHz against 100 MHz (clk_proc), 120.02 MHz (sclk),
125 MHz (clk_eth, clk_rx) and 25 MHz (clk_mgmt); hold is the worst slack
in ns. With seeds 1 and 2 of route 24, all four grade 8 seeds of this RTL
meet every clock. The longest clk_proc path of seed 3 is still the
window-tag copy into a lane's keep verdict (8.87 ns, five levels), and
sclk_right's the output framer's lock state into the header nibbles.

```
run grade8-seed3: nextpnr exit status 0, wall time 61.9 min
$glbnet$clk_proc                             112.76      100.00  met
$glbnet$sclk_right                           137.23      120.02  met
Hold check passed: 84354 endpoint arrivals, worst slack 0.059 ns
```

These routes are of the RTL before the launch, steering, scan-counter and
pipelining changes that follow; they are not release figures.
