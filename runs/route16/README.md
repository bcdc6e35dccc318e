# Route 16: matcher multipliers and list replicas bound beside their slots

Routes 9 to 13 of the wired board never finished: router1 still had
96,548 to 127,935 of about 238,000 arcs overused after 7,900 s in route 13,
and router2 stopped converging at about 42,000 overused wires. This run
found the main cause and routed the netlist of commit 96ae2c0 (32,806
LUT4, 7,441 CCU2C, 35,801 flip-flops, 121 DP16KD, 104 MULT18X18D) with the
floorplan of commit c9afa8b.

## Cause

A placement of seed 1 without routing (`--no-route`) was read back and
each matcher slot's multiplier sites were listed. The static placer had
spread every slot's twelve squares over the whole width of the die and over
all three DSP rows:

```
slot 3: (18,58) (36,58) (54,58) (83,10) (83,34) (87,34) (91,34) (92,10) (96,10) (96,34) (97,34) (115,34)
slot 6: (8,58) (22,58) (31,58) (35,34) (40,58) (41,58) (44,58) (69,10) (69,58) (87,58) (92,58) (105,58)
```

Each slot's logic then covered about half the device, and the delta and
square buses between the slots and their multipliers were the largest
share of the routing demand in the middle of the die, where route 10's
router2 heat map had shown the overuse.

## Fix

`flow/floorplan.py` now binds the twelve squares of slot k and its pTrel
product to thirteen adjacent multiplier sites of one DSP row (slots 0 to 3
in row 34, slots 4 to 7 in row 58), and the twelve block RAMs of the sector
list replica that serves slots 2r and 2r + 1 to every other site under
those two slots in block RAM row 22 (replicas 0 and 1) or 70 (replicas 2
and 3). Placements of seed 1 at grade 8, compared by
`tools/congestion_estimate.py` (wire is the half-perimeter sum that nextpnr
also prints, demand the per-tile RUDY estimate):

| Placement | Wire | Demand 90% | Demand 99% | Peak | Hot tiles (demand above 95) |
|---|---|---|---|---|---|
| route 4 (d371fe4, routed in 65 to 114 min) | 457,285 | 94.1 | 191.1 | 237.0 | 1,108 |
| 96ae2c0, floorplan before | 565,674 | 111.4 | 197.9 | 310.3 | 2,277 |
| 96ae2c0, slots and replicas bound | 539,786 | 106.2 | 132.6 | 166.8 | 1,983 |
| d5f3ce5 (jet bus), slots and replicas bound | 505,543 | 96.0 | 135.1 | 192.2 | 1,224 |

Two other list arrangements were placed and rejected: replicas 0 and 1 in
row 46 (wire 536,984, demand 90% 116.5, peak 195.4) and replicas 2 and 3
in row 46 on the jet-bus netlist (523,946, 105.5, 194.0). Leaving the spy
memories to the placer again gave 528,867, 114.5 and 283.9. Binding the
elastic buffers in row 46 gave 531,497 and 521,021 (adjacent sites and every
other site), both with more hot tiles than the placer's choice.

With the bindings, the demand that remains on hot tiles is led by the spy
capture words (8.5%), the list write data (8.1%), the candidate records
(7.7%), the list read data (5.3%) and the assembler's frame registers
(4.8%). The jet records broadcast to all eight slots had been second
(9.7%), so commit d5f3ce5 sends them on a bus of six over two cycles.

`placement-grade8-seed2.png` shows the routed placement of seed 2 with the
bindings: matcher red in two bands around DSP rows 34 and 58, scorer green
at the top, control purple, assembler orange, receivers blue at the edges,
spy yellow, framer magenta and ranker cyan at the bottom right.

## Routing

Router1, one thread per run, all four started at 07:55 beside two to three
other engineers' simulations (load 6 to 19). Grade 8 seed 2 is the first
complete route of the wired board: 238,404 arcs, 1,140,830 iterations,
9,506 s in the router and 169.8 minutes in all. Router2 on the same
placement of seed 1 went from 82,288 overused wires after its first
iteration to 26,364 after its seventh and rose again (26,780, 27,214), so
it was stopped.

| Clock | Target MHz | Grade 8 seed 2 | Grade 7 seed 1 |
|---|---|---|---|
| clk_proc | 100.0 | 109.90 | 92.22, missed |
| sclk_left | 120.0 | 146.80 | 121.26 |
| sclk_right | 120.0 | 104.30, missed | 86.85, missed |
| clk_eth (phy_clk125) | 125.0 | 140.15 | 119.80, missed |
| clk_rx (rgmii_rxc) | 125.0 | 180.15 | 140.21 |
| clk_mgmt (osc_25mhz) | 25.0 | 133.71 | 111.81 |
| Hold, worst slack ns | | 0.059 | 0.083 |
| Frame-done crossing, ns (bound 2.2) | | 3.733 | 3.235 |
| Iterations, time in the router | | 1,140,830, 9,506 s | 1,238,857, 12,151 s |
| Wall time, min | | 169.8 | 214.0 |

The grade 7 run of the same placement seed finished later. Its clk_proc
misses by 0.844 ns, from the assembler's flags to the spy's frozen tag (10
endpoints, 8.7 ns of routing) and inside the timeline (6 endpoints);
sclk_right misses by 3.182 ns on the same framer path as grade 8; clk_eth
misses on the framer's side-delay arithmetic from late_count. Grade 7
closure is release 2's target and was not pursued here.

Utilization: 56,167 of 83,640 TRELLIS_COMB (67%), 35,801 TRELLIS_FF, 576
TRELLIS_RAMW, 121 of 208 DP16KD, 104 of 156 MULT18X18D. Hold is met on
every clock (`tools/hold_check.py`, worst slack 0.059 ns over 82,389
endpoints). The crossing check finds no unlisted path between clocks and
one bound exceeded (`crossings-grade8-seed2.txt`).

### sclk_right

Nine endpoints fail, in two groups (`tools/timing_census.py`). The worst,
-1.256 ns with 13 logic levels, runs from the framer's reference lane
register to the member of its group of six, through the division and
remainder by six of the next probed lane:

```
clk-to-q  0.395  core.framer.reference_TRELLIS_FF_Q_2.Q          (42,84)
...       13 levels of carry chains and LUTs, 5.776 ns of routing
setup     9.588  core.framer.reference_member_TRELLIS_FF_Q_2.DI  (40,86)
```

Commit 25a0c07 replaces the division by a table of the 30 lanes, a few
levels deep; it has not been routed yet. The second group, -0.291 ns with
4.0 ns of routing on one net, is inside lane 28's receiver: its capture
register lies beside the pad at column 108 and its sync search at column
18. The receivers of the right side are placed between their pads and the
middle of the die (done toggles at columns 20 to 70), pulled by the
elastic buffers and the assembler. Binding the elastic buffers at the ends
of block RAM row 46 moved them only to columns 64 to 83.

### Crossings

The frame-done toggle of lane 19 reaches its first synchronizer stage in
3.733 ns against the bound of 2.2 ns, and the toggle routes of the 30 lanes
spread over 2.825 ns. The receiver's toggle register sits at column 65 and
the assembler's stage at column 32. The bound comes from the arrival window
(Clock crossings document), which needs the toggle routes within 2.2 ns of
each other, so this is a real miss. nextpnr has no maximum-delay constraint,
so the stage must be placed by the floorplan beside its receiver, which
needs the receivers themselves kept near their pads first.

### Other seeds

Seeds 1 and 3 at grade 8 were still routing when they were stopped, after
about 13,400 s in the router each, with about 20,000 arcs still overused
on each (read from their logs at the time; the logs were not kept). Neither
gives a timing figure. Route 16 therefore has one routed seed at grade 8
and one at grade 7, not the four seeds that closure needs.

## Congestion that remains

Router2 with heat maps (`--router2-heatmap`, four threads) was run on the
jet-bus netlist with the same floorplan and stopped after six iterations.
It went from 78,389 overused wires after the first iteration to 24,157
after the sixth, where route 10 had stalled at about 42,000. The overuse is
no longer in the matcher but in a band below it, from row 52 to row 84 and
columns 16 to 108, where the assembler, the elastic buffers (row 70), the
spy memories (row 82), the ranker and the framer lie. Overuse by net group
after the sixth iteration:

| Net group | Share |
|---|---|
| candidate records, kinematics to ranker | 8.1% |
| ranker's rank decode, 56 selects of 71 bits each | 7.1% |
| assembler frame registers | 6.2% |
| spy capture words | 6.1% |
| list write data | 6.0% |
| assembler write-step selects | 3.0% |
| jet bus | 2.9% |
| muon records | 2.8% |

The ranker's output crossbar and the assembler's frame multiplexer are the
next causes to remove. Neither was changed in this session, because a change
found after 10:30 could not have been routed before the work was committed.

## Route 17: the jet bus

The netlist of commit d5f3ce5 (jet bus: 31,544 LUT4, 6,880 CCU2C, 35,081
flip-flops) was placed and routed at grade 8 seeds 1 and 2 from 09:05 with
the same floorplan. Its placement of seed 1 has 6% less wire than route 16's
(505,543 against 539,786), but the routers' progress differs more between
seeds than between the netlists:

| Iterations | Route 16 seed 1 | Route 16 seed 2 | Route 17 seed 1 | Route 17 seed 2 |
|---|---|---|---|---|
| 400,000 | 122,516 | 106,275 | 99,778 | 112,997 |
| 600,000 | 81,442 | 58,029 | 55,126 | 71,092 |
| 800,000 | 50,231 | 33,441 | 32,564 | |

Both runs were stopped after about 9,150 s in the router, seed 1 at about
31,000 and seed 2 at about 42,000 arcs still overused, to free the machine;
neither finished. The jet bus is routed again, together with the later
changes, in route 18.
