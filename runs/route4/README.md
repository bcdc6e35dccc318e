# Route 4: the committed design, routed at grades 8 and 7

Commit d371fe4 was synthesized with `flow/synth.sh` (yosys 0.69,
`synth_ecp5 -nowidelut`, about 8 minutes) and the one netlist was placed and
routed by `flow/pnr.sh` with the static placer and router1, without a
floorplan: grade 8 with seeds 1, 2 and 3 and grade 7 with seeds 1 and 2,
side by side from 20:00. No run used an allow-fail option, so each exits
with status 1 on its failed clock and still writes its report. The spy
buffers and lane monitors were not yet part of the core.

## Figures

| Clock | Target MHz | Grade 8 seed 1 | Grade 8 seed 2 | Grade 8 seed 3 | Grade 7 seed 1 | Grade 7 seed 2 |
|---|---|---|---|---|---|---|
| clk_proc | 100.0 | 110.00 | 100.20 | 107.11 | 92.08 | 86.66 |
| sclk_left | 120.0 | 150.26 | 152.25 | 144.11 | 129.90 | 130.04 |
| sclk_right | 120.0 | 115.04 | 94.97 | 96.68 | 95.96 | 88.78 |
| clk_eth (phy_clk125) | 125.0 | 182.78 | 176.18 | 188.18 | 161.37 | 153.87 |
| clk_rx (rgmii_rxc) | 125.0 | 206.06 | 218.82 | 212.00 | 178.64 | 177.97 |
| clk_mgmt (osc_25mhz) | 25.0 | 168.58 | 173.49 | 163.75 | 145.96 | 153.66 |
| Wall time, min | | 64.8 | 95.8 | 114.0 | 110.3 | 105.9 |

Against route 1, the local reset copies and the registered timeline
reduction lifted clk_proc on grade 8 from 75.7 to 110.0 MHz on seed 1, and
sclk_left from 114.2 to 150.3 MHz. On grade 8 every clock but sclk_right is
met on all three seeds. The same netlist on grade 7 runs clk_proc 1.19 and
1.16 times slower than on grade 8 with the same seed, as in route 1.

Utilization (all runs): 48,871 of 83,640 TRELLIS_COMB (58%), 30,773
TRELLIS_FF, 576 TRELLIS_RAMW, 94 of 208 DP16KD, 104 of 156 MULT18X18D, 3 of
4 EHXPLLL, 2 CLKDIVF, 2 ECLKSYNCB, 57 I/O, 35 IOLOGIC and 11 SIOLOGIC. The
30 DELAYF cells of `synth-stat.txt` are packed into the input IOLOGIC.
Synthesis gave 28,211 LUT4, 6,523 CCU2C and 576 TRELLIS_DPR16X4.

The placer's estimate after placement was far below the routed figure
(clk_proc 74.6 MHz and sclk_right 77.9 MHz on grade 8 seed 1, placement-only
run of the same netlist). Routing took most of the wall time: router1 was
still ripping up about half of the arcs it routed after 50 minutes, with
usage spread evenly over the die rather than at one hot spot.

`placement-grade8-seed1.png` shows seed 1: scorer green at the top, matcher
red across the middle and bottom, assembler blue, receivers orange at the
left and right edges, ranker purple and framer cyan at the bottom right,
control magenta at the top right, kinematics yellow.

## Causes

sclk_right fails on every run at the select of the reference lane's frame
offset, a 30:1 multiplexer whose select comes from one register
(grade 8 seed 1, 8.69 ns, of which 7.46 ns routing):

```
clk-to-q  0.40  core.framer.reference_TRELLIS_FF_Q_1        (45,53)
routing   1.82  core.framer.reference[1]                    -> (24,60)
routing   1.51  ...left_TRELLIS_FF_Q_DI_LUT4_Z_D[1]         -> (24,81)
routing   3.31  ...LUT4_Z_1_D_LUT4_D_4_Z[1]                 -> (58,54)
setup     0.00  core.framer.reference_offset_TRELLIS_FF_Q_1 (44,54)
```

clk_proc is limited inside the matcher slots, where the logic around the
multipliers is spread away from the DSP row. Grade 8 seed 1 (9.09 ns): the
distance register `dr2_3` of slot 6 to the running minimum `best`, with 4.28
ns of routing from (109,51) to (63,81) before the comparison's carry chain.
Seed 2 (9.98 ns, 17 levels) and grade 7 seed 1 (10.86 ns, 18 levels): the
eta square's DSP output register to `dr2_3`, through the 17-bit sum and the
saturation. Seed 3 (9.34 ns): the slot's phase register to the DSP input
select.

The crossings reported between domains stay inside their budgets only
where the design does not rely on them: the left lanes' frame offsets reach
the sclk_right select in up to 8.04 ns, and are read a frame after they last
changed.

## Next fix

The reference lane's toggle and offset are selected in two registered
steps, first within groups of six lanes and then by group (commit 9e85a69),
so no select shares a cycle with a route from the lanes. The left frame-done
crossing is kept in one region at the left edge (`flow/floorplan.py`). The
matcher's slot bands from its out-of-context floorplan were tried in the
whole design (commit 270a696, grade 8 seeds 1 and 2, grade 7 seed 1), but
the static placer had not finished strict legalisation after 45 minutes, so
those runs were stopped and the bands stay out of context only.

## Not checked

The routed designs were not simulated, hold times were not checked, and
no bitstream was packed. The frame-offset crossing above was read from the
report and is not bounded by any constraint.
