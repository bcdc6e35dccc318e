# Out-of-context runs at grade 7

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and
routed alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context` and the static placer, by its own `rtl/<unit>/ooc.sh`. The
aim is a third above the unit's clock (133 MHz for clk_proc, 160 MHz for
sclk, 166.7 MHz for clk_eth and clk_rx), which the full device takes back.
`make ooc` runs them all. The link, assembly, score, control and monitor
figures come from one `make ooc`-equivalent run on the sources of commit
5e15d20, seed 1, except the link receiver's and the event assembler's, which come from
`rtl/link/ooc.sh` and `rtl/assembly/ooc.sh` on commits cd63edc and 346714c
(see "Tap verdict and tag compare" below). Until that
commit the link harness left `frame_offset` and `delay_bits` unconnected,
so synthesis removed the frame-position logic and the earlier figures
(commit 71f73e3: sclk 191.5 MHz, clk_proc 150.7 MHz, 263 LUT4; commit
fb3727a: 168.9 MHz) did not time it. With both outputs folded into the
harness the receiver before commit b7930fb gave sclk 151.0 MHz, limited by
the position subtraction into `delay_bits` (6.62 ns, 11 levels). The matcher figures come from `rtl/match/ooc.sh` on the
matcher of commit d4e3da2, seeds 1 to 3, with the slots kept as separate
modules and the floorplan of `rtl/match/ooc/floorplan.py`.

| Unit | LUT4 | CCU2C | LUT4 positions | FF | DP16KD | MULT18X18D | Fmax MHz | Aim |
|---|---|---|---|---|---|---|---|---|
| link receiver (one lane), receiver of commit cd63edc, seeds 1 to 3 | 300 | 25 | 350 | 240 | 1 | 0 | sclk 179.5, 172.4, 170.5; clk_proc 141.3, 138.3, 142.5 | met |
| event assembler, 5/2, commit 346714c, seeds 1 and 2 | 3,966 | | | | 48 | 0 | 151.35, 160.28 | met |
| matcher and kinematics | 6,614 | 4,960 | 16,534 | 12,098 | 12 | 104 | 140.9, 138.7, 145.5 | met |
| scorer, 8 features | 6,815 | 793 | 12,455 | 4,590 | 2 | 0 | 143.55 | met |
| scorer, 9 features | 7,445 | 793 | 13,085 | 4,782 | 2 | 0 | 144.72 | met |
| ranker | 3,709 | 168 | 4,159 | 1,432 | 0 | 0 | 148.30 | met |
| control block | 1,170 | 186 | | 1,197 | 2 | 0 | clk_eth 151.0, clk_rx 185.3 | clk_eth missed |
| spy buffers | 1,095 | 16 | 1,127 | 4,699 | 24 | 0 | 142.63 | met |
| lane monitors | 675 | 55 | 785 | 825 | 3 | 0 | 139.66 | met |

The matcher's FF count includes about 4,300 harness input registers. The
scorer uses 576 TRELLIS_DPR16X4 for its tables in both builds, and nine
features grow it by 1.092 in LUT4 and 1.051 in LUT4 positions, inside the
limit of 1.10 that `rtl/score/ooc.sh` checks.

## Worst paths

The assembler misses 133 MHz on seed 1 on a block RAM read:

```
clk-to-q  5.05  lists.g_replica[2].g_list[0].list_ram.words.0.0.DOB13
setup     0.00  lists.sector_read_data_TRELLIS_FF_Q_2.M    (7.66 ns in all)
5.05 ns logic, 2.62 ns routing
```

The DP16KD output takes 5.05 ns at grade 7 without its output register,
which yosys does not infer. Seeds 2 and 3 of an earlier run reached 146.7 and
144.8 MHz on the same path. clk_eth misses its aim for the same reason in the
control path's receive buffer. Using the DP16KD output register in both
places is the next fix, and needs a DP16KD simulation model.

Scorer (8 features): level 0 to level 1 path registers of trees 16, 3 and 1,
6.97, 6.82 and 6.76 ns, four LUT levels. Ranker: registered scores to the
rank registers, 6.74 ns, five levels. Matcher, seed 1: running minimum
`dr2_3` to `best`, 7.10 ns, five levels; phi square DSP output to `dr2_3`,
7.03 ns. Link receiver: pad to the sync finder's offset register, 5.44 ns.

## Square and entry registers

Route 4 at grade 7 (`runs/route4`, 10 ns) failed clk_proc inside these units
on two kinds of path. The matcher's multiplier output registers reached the
17-bit distance sum through up to 7.0 ns of routing (34 of the 63 failing
endpoints of seed 1, worst -0.86 ns, and 16 of 20 on seed 2, worst
-1.54 ns). The kinematics features went through the scorer's 8:1 slot
select and then 4.4 to 5.5 ns of routing to the eight feature copies (15
endpoints of seed 1, worst -0.82 ns). The matcher now registers the squares
again in the fabric, and the scorer registers the selected candidate before
the copies. Each unit wins its cycle back inside itself, as the
Specification states under "Event timeline and latency", so every chain
position and the latency of 288 UI are unchanged.

The runs below used `rtl/match/ooc.sh` and `rtl/score/ooc.sh` at grade 7,
one at a time. The figures before the change come from the runs above,
whose RTL of these units is the same as that of the parent commit.

| Unit | Run | LUT4 | CCU2C | FF | Fmax MHz |
|---|---|---|---|---|---|
| matcher and kinematics | before, seeds 1, 2, 3 | 6,614 | 4,960 | 12,098 | 140.94, 138.7, 145.5 |
| matcher and kinematics | after, seeds 1, 2, 3 | 6,606 | 4,960 | 14,650 | 136.22, 129.03, 134.70 |
| scorer, 8 features | before, seed 1 | 6,815 | 793 | 4,590 | 143.55 |
| scorer, 8 features | after, seed 1 | 7,057 | 721 | 4,513 | 139.20 |
| scorer, 9 features | before, seed 1 | 7,445 | 793 | 4,782 | 144.72 |
| scorer, 9 features | after, seed 1 | 7,613 | 721 | 4,709 | 135.87 |

Nine features grow the scorer by 1.079 in LUT4 and 1.044 in LUT4 positions.
The square registers add 2,552 flip-flops. Against the 124 MHz that is a
third above the 93.3 MHz of the 7/3 ratio, every run passes. Against the
133 MHz that the scripts check, seed 2 of the matcher misses by 0.23 ns, so
`rtl/match/ooc.sh` exits with status 1 on it.

The route from the multipliers now takes 3.1 to 3.6 ns into the square
registers, and the distance sum behind them 6.1 to 6.2 ns. On all three
seeds the matcher is limited by the cycle it gave up, the final reduction
of the three minima into the address of the ips table (7.34, 7.75 and
7.42 ns). Seed 2:

```
clk-to-q  0.46  0.46  slot_matcher.best[2]_TRELLIS_FF_Q_31.Q
routing   1.05  1.51  best[2][14] -> 23-bit compare chain
logic     1.41  2.92  compare chain
routing   1.32  4.25  -> select
logic     0.21  4.45
routing   0.92  5.37  -> address multiplexer
logic     0.21  5.58
routing   1.95  7.52  track_magnitude[60] -> ips_lookup.table_data.0.1.ADA6
setup     0.23  7.75
```

The ips table read into the candidate record follows at 7.24 to 7.46 ns,
the DP16KD's 5.05 ns clock-to-output without its output register. The
scorer is limited by its merged leaf sums, the last split's decision
through the leaf select into the sums of four (7.04 and 7.36 ns, five
levels) and the last two sums through the saturation into the score
(7.18 ns).

A variant that won the matcher's cycle inside the matcher alone formed the
distance and chose the nearer lane of each pair in one stage, with a single
running minimum as the result. It reached only 112.33 MHz on seed 1,
limited by the sum and the comparison in series (8.90 ns, seven levels),
and was dropped.

The kinematics-to-scorer route has no figure here, because the scorer's
features are ports of its out-of-context build. Neither change has been
routed in the whole design yet.

## Ranker wiring

The router2 heat map under "Congestion that remains" in the route 16 record
gave 8.1% of the overused wires to the candidate records from the
kinematics slots to the ranker and 7.1% to the ranker's rank decode. Every
candidate bit went to the output crossbar of all eight ranks, and every
decoded select drove the 81 to 83 record bits of its rank.

The ranker now loads a copy of the candidate records and scores on every
cycle, so each input bit has one load. The candidates hold from
`features_valid` to the next one and the scores from `scores_valid` to the
next, so the copy is current from the following cycle. The group order is
taken from the copy a cycle after `features_valid`, 15 cycles before the
scores arrive. The ranks are registered beside the count logic as before,
but on every cycle, so that `scores_valid` drives a single gate. The
crossbar is split into five slices of 16 or 17 record bits
(`ranker_slice`), each with its own rank decoder and its own copy of the
load strobe for its payload bits. The ranks are still registered at
`scores_valid` and the payloads a cycle later, so the latency is
unchanged.

The slices are marked `keep_hierarchy`, because yosys merges identical
registers and LUTs within one module even when they carry `keep`. They
survive only while their module is not flattened: `rtl/score/ooc.sh` reads
the ranker with `read_slang --keep-hierarchy`, and the whole-design
synthesis keeps them only when `ranker_slice*` is in its keep_hierarchy
list beside the matcher and kinematics slots. A whole-design synthesis with
that name added to the list of `flow/synth.sh` kept the five slices, with at
most 17 loads on any net inside them, and took 33,009 LUT4 and 36,192
flip-flops. The same sources with the slices flattened took 32,657 LUT4 and
36,188 flip-flops. The crossing check passed on both netlists.

The runs below used the commands of `rtl/score/ooc.sh` for the ranker
alone, grade 7, seed 1, on the ranker of the parent commit and of this
change.

| Ranker | LUT4 | CCU2C | LUT4 positions | FF | Fmax MHz |
|---|---|---|---|---|---|
| before | 3,709 | 168 | 4,159 | 1,432 | 148.30 |
| after | 4,060 | 168 | 4,510 | 2,093 | 141.92 |

The fanout was counted on the synthesized harness, flattened, without the
clock:

| Nets | Before | After |
|---|---|---|
| largest | 673, `rank_valid` to the payload clock enables | 136, each load strobe |
| rank decode selects | 64 nets of 81 to 83 | 320 nets of 16 or 17 |
| harness candidate registers | up to 29 | 1 |
| harness `features_valid`, `scores_valid` | 84, 25 | 1, 1 |
| harness score registers | up to 22 | up to 15 |
| nets above 20 loads | 115 | 78 |

The score bits still feed the 28 comparison carry chains in the
`scores_valid` cycle, because the ranks must be registered at its end. The
other nets above 20 loads lie inside the ranker: the five load strobes, the
group-order enable (84), the rank and valid registers that feed the five
decoders (40), and the valid and jet bits of the copy (30 and 22). The copy
adds 648 flip-flops. The four extra decoders and the slot field, whose
constant values the slices cannot see, add about 350 LUT4.

Both runs are limited by the same path, from the registered scores through
a comparison chain and the count into the rank registers, five levels:
6.74 ns before and 7.05 ns after. Placing and routing the same netlists
with seeds 2 and 3 gave 142.05 and 146.52 MHz before, and 145.03 and
142.05 MHz after, so the change costs about 3 MHz on average. A first version kept a copy of the rank
registers in each slice. It reached only 130.62 MHz, because the count then
ended on five registers spread over the crossbar (7.66 ns), and it was
dropped.

`rtl/score/ooc/ranker_fanout.py` checks the synthesized harness before
placement, and `rtl/score/ooc.sh` fails when the check does. It fails when a
harness register in front of the ranker, other than the scores, drives more
than one load, when no crossbar slice is left, or when a net inside a slice
other than the clock drives more than 20 loads. It reported four failures
on the ranker of the parent commit, no slice on the new ranker read without
`--keep-hierarchy`, and 42 loads with two slices instead of five.

Not run for the ranker: the scorers of the same script, other seeds,
grade 8, and a route of the whole design.

## Scorer staging in slot order

Route 18 at grade 7 failed clk_proc inside the scorer on the last two leaf
sums through the saturation into the staging register of the slot number
(14 levels, 2.6 ns of routing on the last hop, -0.311 ns). Commit 76a63f8
shifts each saturated score into the staging registers in slot order, so
the sum loads 20 flip-flops instead of 90. `rtl/score/ooc.sh`, seed 1, on
that commit:

| Block | LUT4 | CCU2C | FF | Fmax MHz |
|---|---|---|---|---|
| scorer, 8 features | 7,042 | 721 | 4,513 | 134.99 |
| scorer, 9 features | 7,606 | 721 | 4,709 | 133.46 |
| ranker | 4,060 | 168 | 2,093 | 141.92 |

Nine features grow the scorer by 1.080 in LUT4 and 1.045 in LUT4
positions. The saturation is no longer among the three worst paths of
either scorer; both are limited by a tree's last level into the sums of
four (7.41 and 7.49 ns, five levels), and the 8-feature scorer is 4.2 MHz
below the run before this change, on that path, which the change did not
touch. The whole design has not been routed with it.

## Tap verdict and tag compare

Route 24 at grade 7 left two thin margins. On sclk_right the link
receiver's scan control ran from the framer state through the tap verdict
into `run_count` and `run_empty` (lane 29 at 5/2 seed 1, 7 levels with
7.2 ns of routing, -1.171 ns; lane 18 at 7/3 seed 2, 0.020 ns). On clk_proc
the window-tag copies reached the reference groups and the lane verdicts
through 6 levels with 8.6 to 9.1 ns of routing (0.132 ns at 7/3 seed 2).

Commit 4e53ed0 registers the tap verdict at the frame's last word, a cycle
before the frame verdict, together with the frame check and the end of a
header check, so that the scan reads a pass or a fail from a flip-flop and
the framer state leaves the path. Commit cd63edc takes the frame check back
out of the flags (see the route below), so a pass or a fail is
`verdict_good` on a flag. Commit 346714c compares the frame tag in four
kept pairs of bits and chooses each lane verdict by the compare last. The
changes are proved equal to the versions before them in Yosys (Microarchitecture
document, Decisions taken a cycle ahead), and none adds a cycle to any path.

Every run below is grade 7 on one core, the before runs on commit f58516a.

| Unit | Run | LUT4 | FF | Fmax MHz | Limiting path |
|---|---|---|---|---|---|
| link receiver | before, seeds 1, 2, 3 | 308 | 235 | sclk 178.2, 190.0, 169.4 | verdict, skip_frame, eb_word into run_empty and run_count, 5 levels |
| link receiver, commit 4e53ed0 | seeds 1, 2, 3 | 306 | 240 | sclk 166.4, 181.4, 183.3 | frame check into the verdict flags (5 levels), framer_restart into timer, control into suspect |
| link receiver, commit cd63edc | seeds 1, 2, 3 | 300 | 240 | sclk 179.5, 172.4, 170.5 | sync_high into nibble, framer into timer, offset into the elastic buffer |
| event assembler, 5/2 | before, seeds 1, 2 | 3,908 | | 140.15, 143.97 | event_active into the jet bus enable; at_read into a list write |
| event assembler, 5/2 | after, seeds 1, 2 | 3,966 | | 151.35, 160.28 | event_active into the jet bus enable; the stream summary |
| event assembler, 7/3 | before, seed 1 | 3,918 | | 151.72 | arrival groups into target_next |
| event assembler, 7/3 | after, seed 1 | 3,958 | | 150.92 | lane 11's keep into a list write |

The Fmax figures of one seed scatter by about 10 MHz with the placement, so
they show that both units stay well above their aim rather than a gain. The
logic depth of the synthesized design shows the change more directly:

| Path, whole-design synthesis at 7/3 | Route 24 | Commit cd63edc |
|---|---|---|
| receiver framer state into run_count | 7 | not a path |
| receiver verdict flags and verdict_good into run_count and run_empty | | 5 |
| receiver tap time-out into run_count and run_empty | | 6 |
| window-tag copy into the reference groups | 6 | 5 |
| window-tag copy into a lane's keep | 6 | 5 |

The receiver's run bookkeeping after the verdict still takes 5 levels, the
tap time-out 6, and `run_count` into `run_at_best` 8 with the carry chain.
The lane verdict into the list writes is unchanged. A register stage there
moved the list writes to positions 1 to 8, and the assembler unit
testbench, which reads the lists from position 8, then failed 468 checks,
so the stage was dropped.

## Grade 7 seed 2 routes of the 7/3 netlist

Each run is `make pnr GRADE=7 SEED=2 PROC_RATIO_NUM=7 PROC_RATIO_DEN=3` on
one core. The first, on commit 4e53ed0 (92.1 minutes, nextpnr exit status
1), raised clk_proc and missed sclk_right:

```
$glbnet$clk_proc                              95.53       93.34  met
$glbnet$sclk_right                           114.81      120.02  FAIL
endpoints 8170, failing 3, worst slack -0.378 ns, total negative slack -0.507 ns
       2   -0.378      6   7.002   1.708  core.g_lane[29].receiver -> core.g_lane[29].receiver
       1   -0.044      8   6.090   2.286  core.framer -> core.framer.g_lane[0]
```

Lane 29's failing paths ran from its word through the frame check into
`judged_good` and `tap_pass`, because those flags had taken the frame check
in series. Commit cd63edc keeps the frame check in `verdict_good`. Its run
(77.0 minutes, exit status 1) met clk_proc with more margin and missed
sclk_right again, no longer on the scan control:

```
$glbnet$clk_proc                              97.38       93.34  met
$glbnet$sclk_right                           115.90      120.02  FAIL
endpoints 8170, failing 4, worst slack -0.296 ns, total negative slack -1.016 ns
       1   -0.296      5   7.128   1.500  core.g_lane[18].receiver -> core.g_lane[18].receiver
       2   -0.264      2   7.720   0.876  core.g_lane[18].receiver -> core.framer
       1   -0.200      7   6.282   2.250  core.framer -> core.framer.g_lane[1]
Crossing check passed: 6258 paths in 39 listed crossings, all within their bounds and skew limits
Hold check passed: 84504 endpoint arrivals, worst slack 0.063 ns
```

The failing paths are lane 18's word through the frame check into
`done_crc_ok` (5 levels, 7.1 ns of routing), lane 18's bundle into the
output framer (2 levels, 7.7 ns of routing) and the output framer's lock
state into a header register. None of them runs through the scan, and
route 24 met all of them on this seed. The 7/3 netlist at grade 7 seed 2,
which met every clock at commit f45ae9c, therefore misses sclk_right at
commit cd63edc.

| Clock, grade 7 seed 2, 7/3 | Route 24 (commit f45ae9c) | Commit 4e53ed0 | Commit cd63edc |
|---|---|---|---|
| clk_proc | 94.50 MHz, slack 0.132 ns | 95.53, 0.246 ns | 97.38, 0.445 ns |
| sclk_left | 132.45 | 142.03 | 136.18 |
| sclk_right | 120.31, slack 0.020 ns | 114.81, -0.378 ns | 115.90, -0.296 ns |
| clk_eth | 132.01 | 140.67 | 135.65 |
| clk_rx | 151.81 | 160.41 | 152.30 |
| crossings | passed | passed | passed |
| hold | 0.094 ns | 0.094 ns | 0.063 ns |

Not run for these changes: grade 8, the 5/2 netlist at grade 7, and seeds
other than 2.

## Not run

Grade 8 out of context, and the other seeds of units other than the matcher.
