# Matcher and kinematics

The matcher compares each of the eight muons with the twelve jets and with the
tracks of eight sectors, following the Specification, sections "Matching",
"Kinematics" and "Scorer features". Slot `k` handles muon `k`, and all slots
run in lockstep from `event_valid`. A slot pushes six objects per cycle
through six stages: deltas, squares in the multipliers, squares again in
the fabric, distance, three running minima and a final reduction. The jets
go first, six per cycle, through the same squarers as the tracks. The
kinematics unit then looks up sin(dR) and the impact significance,
multiplies the muon pt by the sine and forms the features and the candidate
record of every slot.

## Schedule

Cycles are counted from `event_valid` (position `POS_EVENT`).

| Cycle | Step |
|---|---|
| 0 | Window start compared with the 16 boundaries, deltas of jets 0 to 5 from the jet bus |
| 1 | Start sector chosen, jets 0 to 5 enter stage 1, deltas of jets 6 to 11 |
| 2 | Jets 6 to 11 enter stage 1, first sector read presented |
| 2 to 9 | Eight sector reads, one per cycle |
| 4 to 11 | List words enter stage 1, two cycles after their reads |
| 8 | Jet result held, `jet_match_valid` |
| 12 to 13 | φ of the last valid track read held in `last_phi` |
| 15 | `scan_cut` of every slot settled |
| 16 | Track result from the final reduction, `match_valid` (position `POS_MATCH`), and `dense` |
| 18 | Features and candidates held, `features_valid` (position `POS_FEATURES`) |

Words that enter stage 1 in cycle `d` update the running minima at the end
of cycle `d + 4`. The last sector is read in cycle 9 and its words enter
stage 1 in cycle 11, so the minima are complete at the end of cycle 15. In
cycle 16 the final reduction goes to the kinematics unit without a register,
and the kinematics unit registers it and addresses the ips table with it in
the same edge. The pTrel product runs free from the jet result.

The squares are taken at full width (12 by 12 and 11 by 11 bits) and a square
of 65536 or more marks the pair as distant. A delta beyond ±255 squares to at
least 65536, so the window and cone tests give exactly the result of the
saturated deltas. Ties are settled by comparing `(dr2, rank)`, where a jet's
rank is its index.

## Ports

The bundle and read-port signals are those of the Microarchitecture
document, section "Assembler to matcher". The matcher adds these outputs,
which the kinematics unit takes with the bundle's `muons`.

| Signal | Type | Meaning |
|---|---|---|
| `jet_match_valid` | logic | one cycle, 8 cycles after `event_valid` |
| `jet_found`, `jet_index`, `jet_dr2`, `jet_et` | per slot | matched jet, held until the next `jet_match_valid` |
| `match_valid` | logic | one cycle at `POS_MATCH` |
| `track_found`, `track_index`, `track_dr2` | per slot | matched track and its rank |
| `track_magnitude`, `track_sigma` | per slot | `min(abs(d0), 255)` and the sigma code of the matched track |
| `n_window` | per slot | scanned tracks inside the window |
| `scan_cut` | per slot | the scan stopped inside the muon's φ window, held from cycle 15 to the next event's scan |
| `dense` | logic | any slot's `scan_cut`, registered, valid with `match_valid` and held until the next event |

The track outputs and `n_window` come from logic after the running minima,
which the next event clears, so they are valid only in the cycle of
`match_valid`. A unit that needs them later must register them then, as the
kinematics unit does.

`scan_cut` is worked out beside the scan and not in it. Each cycle of the
scan registers the φ of the highest valid lane of the sector word, which is
the last valid track of that sector in rank order, and a second register
keeps the latest one found. The difference from the muon's φ is then
registered and tested against the window in two unsigned compares, with both
sides biased by 1024. These registers run free and settle in cycle 15, so
the flag adds no cycle to `match_valid`. The range test of the 11-bit
difference gives the same answer as the saturated delta, because the window
is at most 255. The spy buffers and the DENSE_EVENTS register take `dense`
at `match_valid`.

`track_window` and `jet_cone` must change only at the event boundary. Both
are squared in a three-cycle pipeline, which that boundary hides.

The kinematics unit gives `features_valid`, `features[slot][feature]` and
`candidates[slot]` as the Microarchitecture document describes. An invalid
muon gives all-zero features and an all-zero candidate.

## Building

The 96 squares and the 8 pTrel products each use one MULT18X18D with its own
input and output registers. Synthesis does not pack fabric registers into the
multiplier, so `dsp_multiplier.sv` instantiates it when `SYNTHESIS` is
defined (as `read_slang` does) and otherwise models it with two register
stages. You must therefore read the primitive definitions with their
parameters, `read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v`,
and a simulation of the synthesized netlist needs a MULT18X18D model.

Keep the slots as separate modules. Flattened, the eight slots share one copy
of their identical control registers, which then drives all eight slots
across the device:

```
read_slang --keep-hierarchy ...
setattr -mod -unset keep_hierarchy A:keep_hierarchy
setattr -mod -set keep_hierarchy 1 matcher_slot* kinematics_slot*
```

Each slot must also sit next to its own thirteen multipliers. Without that
the placer scatters a slot's multipliers along a whole DSP row, and the
routing to and from them alone exceeds a cycle. `flow/floorplan.py` gives
slot `k` a band around thirteen adjacent multipliers when `FLOORPLAN_SLOTS=1`, slots 0 to 3 on DSP row
10 and slots 4 to 7 on DSP row 34. Pass it to nextpnr with `--pre-place`.

The tables `sine_table.hex` and `ips_table.hex` are generated by
`python -m model.tables`. They are read by path relative to the repository
root, so run every tool from there.

## Out-of-context timing

```
rtl/match/ooc.sh
```

The script synthesizes the matcher and the kinematics unit inside
`ooc/match_ooc.sv`, which registers every input as the assembler and the list
RAMs do. It then places and routes them at speed grade 7 with clk_proc at
133 MHz and the floorplan above, and prints the cell counts, Fmax and the
worst path into each of the three worst register groups. `PLACER` selects the
nextpnr placer (static by default) and `SEED` the seed. Outputs go to
`build/match/ooc/`, or to `OUT`. The exit status is that of nextpnr, so a
missed target fails the script.

## Timing record

The first build registered the multipliers in the fabric and left placement
to the heap placer. It reached 100.6 MHz at grade 7. The placer spread each
slot's multipliers along a whole DSP row, so the routing around one
multiplier alone took 6 ns:

```
routing  3.37  3.83 Net ...slot_matcher.delta_phi[4][1] (44,33) -> (96,34)
logic    3.50  7.33 Source ...square_phi[4]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P1
routing  2.61  9.94 Net ...square_phi[4]_TRELLIS_FF_Q_DI[11] (96,34) -> (55,33)
```

The fixes were, in order of effect: the multipliers' own registers, the slot
floorplan with the static placer, separate slot modules (the flattened slots
shared one set of control registers), comparisons kept on carry chains, a
running minimum whose clear is a plain reset, jet deltas formed for both
groups without a select, and per-slot capture enables in the kinematics
unit. The specification's scan from the window start put a subtraction
before the boundary comparisons, which is why the slot keeps its own copy
of the window register.

| Run | LUT4 | CCU2C | FF | MULT18X18D | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|
| First, heap placer, seed 1 | 7,045 | 3,216 | 12,539 | 104 | 12 | 100.6 |
| Final, static placer, seed 1 | 6,614 | 4,960 | 12,098 | 104 | 12 | 140.9 |
| Final, seed 2 | | | | | | 138.7 |
| Final, seed 3 | | | | | | 145.5 |
| Square register, seed 1 | 6,606 | 4,960 | 14,650 | 104 | 12 | 136.2 |
| Square register, seed 2 | | | | | | 129.0 |
| Square register, seed 3 | | | | | | 134.7 |

The flip-flop counts include about 4,300 harness registers on the inputs.
The worst paths of the final run at seed 1:

| From | To | Delay (ns) | Levels |
|---|---|---|---|
| stage 3 distance | running minimum (reset) | 7.10 | 5 |
| phi square (MULT18X18D) | stage 3 distance | 7.03 | 4 |
| ips table (DP16KD) | candidate record | 6.77 | 1 |

These figures hold out of context only. In the full design the bundle and
the list words come from the assembler, whose placement this floorplan does
not fix, and the window-start comparison, which takes the shared boundaries
from across the device, had 0.75 ns of slack here.

The placer of the full flow does not keep the multipliers beside their
slot, and route 4 spent up to 7.0 ns at grade 7 routing from a multiplier's
output register to the distance sum. The squares are therefore registered
once more in the fabric (stage 3). To keep the latency, the final reduction
lost its register, and the kinematics unit registers the track result and
addresses its ips table in the same edge. Out of context this trades the
worst paths above for the reduction into the table address (seeds 1 and 2):

| From | To | Delay (ns) | Levels |
|---|---|---|---|
| running minima | ips table address | 7.34 to 7.75 | 4 |
| ips table (DP16KD) | candidate record | 7.24 to 7.46 | 1 |
| square register | stage 4 distance | 6.13 to 6.24 | 4 |
| square (MULT18X18D) | square register | 3.09 to 3.61 | 0 |

Seed 2 misses the script's 133 MHz by 0.23 ns and passes the 124 MHz that
is a third above the 7/3 ratio's 93.3 MHz.

The dense flag adds 583 LUT4 and 456 flip-flops to the unit. Out of context
at grade 7 the matcher and kinematics went from 138.91 to 137.70 MHz on
seed 1 and from 134.12 to 135.69 MHz on seed 2, and none of the worst paths
passes through the flag's logic:

| Run | LUT4 | CCU2C | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| Before the dense flag, seed 1 | 5,159 | 4,384 | 13,750 | 138.91 | running minima to ips table address, 7.20 ns |
| With the dense flag, seed 1 | 5,742 | 4,568 | 14,206 | 137.70 | ips table to candidate record, 7.26 ns |
| Before the dense flag, seed 2 | 5,159 | 4,384 | 13,750 | 134.12 | running minima to ips table address, 7.46 ns |
| With the dense flag, seed 2 | 5,742 | 4,568 | 14,206 | 135.69 | running minima to ips table address, 7.37 ns |
