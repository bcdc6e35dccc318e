# Bit-exact model

The `model` package computes, for every event, the output frames and the
emptied-lane mask that the correlator must produce. Everything the hardware
computes is done in integer arithmetic, so you can compare the RTL bit by bit
against it. Floating point appears only where the board has no part: event
generation, table generation and forest training.

You need Python 3.11 with the packages in `requirements-model.txt`. Only
training imports scikit-learn.

```
pip install -r requirements-model.txt
```

## Commands

| Command | Result |
|---|---|
| `python -m model.tables` | `rtl/match/sine_table.hex` (1024 entries of 9 bits) and `rtl/match/ips_table.hex` (4096 entries of 8 bits) |
| `python -m model.train` | `build/forest/*.json`, `runs/forest/figures.json`, and the testbench forests `tests/cases/forest_default.json` and `tests/cases/forest_shallow.json` |
| `python -m model.train --features 9` | the same, and the nine-feature forest `tests/cases/forest_quality.json` trained on the same muons, with its efficiency beside the eight-feature one (`--jobs N` sets the worker processes) |
| `python -m model.vectors --case tests/cases/NAME.txt --out build/vectors/NAME` | the five vector files described below |

Every command reports its progress and exits with a non-zero status on any
error. The vector writer removes its partial outputs when it fails.

## Modules

| Module | Contents |
|---|---|
| `frames` | CRC-16, frame build and parse, 4-bit words and hex form |
| `records` | track, muon, jet and candidate records and payload packing |
| `event` | `Event`, track dealing by φ rank, frames to objects with lane emptying |
| `matcher` | deltas, sector boundaries, the scan rule, jet and track matching, `scan_cut` |
| `kinematics` | pTrel, impact significance and the scorer features |
| `forest` | forest evaluation, register image, JSON files, training and quantization |
| `ranking` | the per-jet ranking key |
| `board` | `Config` with register writes, `process_event` and `empty_output_frames`; the result holds each slot's `scan_cut` and the event's `dense` flag |
| `events` | the event generator and the directed events |
| `train`, `vectors`, `tables` | the commands above |

`match_track_full` searches all 96 tracks and ignores the scan rule. It is a
reference for tests and is never used to build expected outputs.

## Forest files

A forest file is JSON with a list `trees` of 32 entries. Each entry holds
`feature` and `threshold` for split nodes 1 to 15 and `leaf` for nodes 16 to
31, all as integers. The key `features` gives the number of features the
forest was trained on, 8 or 9, and a file without it is an eight-feature
forest. Other keys (`name`, `scale`, `depth`, `seed`) describe the training
and are ignored when the file is loaded. In the register image a leaf is
written sign-extended to 32 bits, so a read returns the written word.

`forest.load` refuses a file whose trees or lists have the wrong length or
hold anything but integers, a value out of range, a `features` count other
than 8 or 9, and an eight-feature file with a split on index 8 at a
threshold below 15, the one split that scores differently with `Config.nf` 8
and 9. Indices 9 to 15 load, and the scorer takes their feature as 0 on
both builds. `forest.save` is stricter and also refuses any index of the
forest's `features` count or above, so the trainer never writes one. A
split word is stored as written, and `forest.evaluate` compares a quality
split with the whole 8-bit threshold.

`Config.nf` is the scorer's build parameter, and `forest.check_scorer`
refuses a forest that needs more features than it. The vector writer takes
`nf` from the case's `features` line, so a case can name
`forest_quality.json` only with `features 9`, and its vectors are for a
testbench built with NF 9.

## Case files

A case file in `tests/cases/` describes one testbench run. Lines starting
with `#` are comments. An unknown line is an error.

| Line | Default | Meaning |
|---|---|---|
| `features N` | 8 | NF of the testbench build, 8 or 9; the model scores with it, and a nine-feature forest needs 9 |
| `seed N` | 0 | seed of the event generator (numpy `default_rng`) |
| `events N` | | number of events, tags are the event number modulo 256 |
| `kind K` | mixed | `b`, `light` or `mixed` generated events |
| `track_window N`, `jet_cone N` | 32, 128 | register values written before the run |
| `forest PATH` | default | forest file, `default` is `tests/cases/forest_default.json`, at most two lines |
| `warmup N` | 0 | the first N events are not checked |
| `recover N` | 40 | events during which a lane may stay emptied after a drop, a skew change or a receiver reset |
| `settle N` | 8 | events during which old and new settings are both accepted after a write, a select or a processing reset |
| `lanes left A-B`, `lanes right A-B` | 0-17, 18-29 | input lanes of each receiver side |
| `directed_file PATH` | | a file of directed events, such as `tests/cases/dense_scan.events`, whose names `directed` then also takes |

Directives have the form `at EVENT DIRECTIVE ARGUMENTS`.

| Directive | Applied by | Effect |
|---|---|---|
| `crc LANE` | writer | one payload bit of the lane's frame is flipped, so its CRC fails |
| `tag LANE` | writer | the lane sends tag bit 7 inverted with a correct CRC, so only the tag flag is raised |
| `skew LANE UI` | testbench | from this event on, the lane's serial stream is delayed by UI unit intervals (0 to 40) |
| `drop LANE COUNT` | testbench | the lane sends all-zero bits for COUNT events (the writer also puts zeros in `lanes.hex`) |
| `reset DOMAIN` | testbench | the `left`, `right` or `proc` reset is pulsed in the middle of this event's frames |
| `write ADDRESS DATA` | testbench | register write, both in hex |
| `select BANK` | testbench | write BANK to FOREST_SELECT |
| `directed NAME` | writer | the generated event is replaced by a directed one |
| `dense_count` | testbench | DENSE_EVENTS is read, cleared and read again when the event starts |

The directed events are `tie_tracks`, `tie_jets`, `tie_scores`, `dense26`,
`wrap_phi`, `window_edge`, `sparse12`, `empty`, `dense_cut` and
`dense_window`. In `dense_cut` the eight scanned sectors of muon 0 end inside
its window, and the closest track lies just beyond them, so the event is
dense and the match misses that track. Muon 1 of the same event does not set
its flag below a window of 255. In `dense_window` all 96 tracks lie inside
the window of muon 0. Both follow the case's TRACK_WINDOW, and `dense_cut`
takes at least 16. The generated event is
still drawn, so adding a directed event does not change the events after it.
An event from a `directed_file` is written for one TRACK_WINDOW and
JET_CONE and without emptied lanes, and the writer stops when the case
sends it with other settings.

## Vector files

| File | Contents |
|---|---|
| `lanes.hex` | one line per event and input lane, in the order `event × 30 + lane`, 54 hex digits with the first word sent on the left |
| `control.txt` | the `at` lines of the case file in event order |
| `forest.txt` | register writes made before the first checked event, one `ADDRESS DATA` pair per line in hex |
| `expect.txt` | the expected output of every event |
| `dense.txt` | one line per event, `EVENT FLAGS`, with the dense flag of every alternative (`0`, `1` or `01`), also for a warm-up event, or `-` for an event around a restart |

`lanes.hex` already contains the CRC and tag errors, the zero frames of a drop
and the empty payloads described below. You must apply `skew`, `drop`,
`reset`, `write` and `select` from `control.txt`, and you can ignore `crc`,
`tag` and `directed` there.

`forest.txt` writes TRACK_WINDOW and JET_CONE, then loads the first forest
into bank 1 and selects it, because bank 0 is active after power-up and
refuses table writes. A second forest follows, loaded into bank 0. You must
send these writes in order, after the board has locked and before the first
checked event.

`expect.txt` holds a block per event:

```
E EVENT TAG NALT
M MASK
FRAME_LANE_0
FRAME_LANE_1
FRAME_LANE_2
FRAME_LANE_3
```

EVENT, TAG and NALT are decimal. NALT alternatives follow the `E` line, each
an `M` line and the four output frames as 54 hex digits. MASK is the 30-bit
emptied-lane mask in 8 hex digits (bit n is lane n), or `*` when any mask is
accepted. A warm-up event has NALT 0 and is not checked. An event passes when
at least one alternative matches, which means its mask equals the board's
emptied mask (or is `*`) and all four frames are equal.

## Alternatives

The specification leaves some outcomes to the timing of clock crossings and
lane recovery. The writer gives every outcome it accepts, as follows.

A lane is read when it arrives at most 8 UI after the reference lane, and
flagged late when it arrives more than 16 UI after it. Skews set at event 0
are present when the board locks, and the reference lane is taken to be one
of the least skewed lanes. A lane between the two limits may be either read
or emptied, in every event.

After a `skew` change the lane may be emptied or not from the event before
the change until `recover` events after it. A `drop` empties the lane for
COUNT events, and the lane may stay emptied for `recover` events after that.
Each such lane doubles the alternatives, and the writer stops with an error
when more than four lanes are open in one event.

After a `reset left` or `reset right` every lane of that side sends frames
with an empty payload (valid sync, tag and CRC) for `recover` events. The
mask of those events is `*`, because the side's lanes realign at different
times, but no object is lost whichever lanes are emptied.

From two events before a `reset proc` until `settle` events after it, an
extra alternative with empty-payload frames and mask `*` is accepted.

After a `write` or `select` issued in event E, the old and new settings are
both accepted for events E to E + `settle` − 1. Writes take effect in order,
so a write issued after a select sees the new active bank. A forest write to
the active bank is refused and changes nothing.

## Known limits

Rarely, the scan rule misses a track that lies inside the window.
`match_track` then returns a smaller `n_window` than `match_track_full`.
Generated events show this for dense pairs of jets that overlap in φ. The
expected outputs follow the scan rule, as the hardware does, and such an
event is dense. In `tests/model/test_dense.py` every one of 1,600 random
slots whose `scan_cut` stayed clear matched as `match_track_full` does. In 300 generated events topped up to 96 tracks no slot sets
the flag at a window of 32, one at 160 and 16 at 255.

The side assignment of the lanes is a case file setting. It must match the
pin and bank plan.
