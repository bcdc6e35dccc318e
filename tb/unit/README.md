# Unit testbenches

Each processing unit has its own self-checking testbench here, which drives the
unit's ports as the neighbouring units would and compares its outputs bit by
bit with the Python model in `model/`. The expected values are written by
`tools/unit_vectors.py` into `build/unit/UNIT/` before every run, so a model
change reaches the testbench without any further step.

```
sh tb/unit/run.sh matcher
sh tb/unit/run.sh scorer
sh tb/unit/run.sh ranker
sh tb/unit/run.sh assembler
```

The script writes the vectors, builds the testbench with Verilator into
`build/unit/UNIT/CONFIGURATION/` when a source has changed, and runs every
configuration of the unit. Each run prints its progress and its own summary, and the script
ends with one line `N passed, N failed`. It exits with a non-zero status on
any failure, on a missing tool or file, on a vector file that does not parse,
and on a run that crashes or takes longer than `UNIT_TIMEOUT` seconds (120 by
default). `SEED` selects the seed of the vector writer and of the simulator's
random initial values. The full log of each run is kept in `build/unit/UNIT/`.

| Unit | Configurations, with cycles per event | Counted item |
|---|---|---|
| matcher | NF 8 at 45, NF 8 at 42, NF 9 at 45 | one event: features and candidates of all eight slots, strobe positions, outputs held for a period |
| scorer | NF 8 at 45, NF 9 at 42 | one event (eight scores, scores_valid position, active bank), or one register operation |
| ranker | 45 and 42 | one event: four payloads and the ranked_valid position |
| assembler | ratio 5/2 at 45, ratio 7/3 at 42 | one event: bundle, emptied mask, sector lists read back, strobe positions |

## Matcher and kinematics

The testbench plays the assembler. It places the registers at R, then the
bundle at `POS_EVENT` with `event_parity` alternating, and writes the 96
tracks into a behavioural copy of the sector lists: list `j = rank mod 6`,
sector `a = rank div 6`, both parities kept, read data two cycles after the
address. The old parity holds the previous event, so a read of the wrong half
shows as a mismatch.

`features_valid` must rise exactly `POS_FEATURES − POS_EVENT` cycles after
`event_valid`, and `match_valid` at `POS_MATCH − POS_EVENT`, with no pulse
anywhere else. At that cycle every candidate is compared with the model, and
the features of every valid slot. The features of an invalid slot are not
specified and are not compared. Both must still hold their values in the
cycle before the next `features_valid`.

The events are the model's directed events at three window and cone
settings, a set of edge cases written here (saturated deltas, η at both ends
of its range, equal-distance tracks and jets, track counts around 48, dense
windows up to 255, windows across φ = 0, scan starts on and below a boundary,
emptied lanes, invalid muons, empty events), and generated events filled with
pile-up to 96 tracks. A mismatch is reported by event name, slot and field,
as seen and expected values.

## Scorer

The testbench plays the register bridge and the timeline. A vector file is a
sequence of commands that run in order: table reads and writes (each must be
answered within 64 cycles with the expected error bit and read data),
requests to addresses of other targets (which must stay unanswered for 64
cycles), bank requests, processing resets and events. An event pulses
`event_start` at R, presents the features at `POS_FEATURES` and expects
`scores_valid` at `POS_SCORES`. The register commands that follow an event
run while it is scored, which is how the inactive bank is loaded during
traffic. The command after a processing reset is issued in the first cycle
after the reset ends.

The sequence loads the trained forest and the shallow forest from
`tests/cases/`, then six random forests with feature indices up to 15,
thresholds of 0 and 255 and leaves at both ends of the 12-bit range. It
checks that node 0 is an error, that writes to the active bank and every
write while a select is pending are refused and change nothing, that
`forest_bank_active` changes only at `event_start` (or during a reset), and
that bits above 11 of a written word are dropped. Feature 8 of the NF = 9
build is the 4-bit quality code, so its random values stay below 16.

## Ranker

The testbench presents eight candidates at `POS_FEATURES` and their scores
at `POS_SCORES`, and expects the four payloads at `POS_RANKED`. Every third
event draws its jets and scores from two values each, so equal keys are
common. Invalid candidates carry random fields in half of the cases, and they
must still leave as zeros.

## Assembler

The testbench plays the 30 link receivers. Each lane writes its frame into a
behavioural elastic buffer at address `{tag[2:0], word}`, words 0 to 4 well
ahead of the frame end and word 5 one cycle before it, and then toggles
`done_toggle` with `done_tag` and `done_crc_ok` changing in the same cycle.
Every lane keeps a fixed arrival skew of 0 or 1 cycle, except lanes 13 and
26, which arrive 6 cycles after the others and are emptied whenever another
lane is the reference. After the warm-up, events carry CRC errors, tag
errors, unaligned lanes and lanes that send nothing for one to three events.

Two restarts clear the stored phase. After the first, the timeline locks on
a lane six cycles late and must give it up for lanes five and six cycles
earlier exactly eight events after they align. A lower lane that aligns
later in the same cycle as the reference must never take it over, and
`relock_toggle` must move at every new phase but not after a processing
reset alone.

Every `event_valid` must follow `event_start` by `POS_EVENT` cycles, and
`event_start` must repeat every event period once the timeline has locked.
The bundle is compared with the model, including the emptied mask and the
sector summary, and the sixteen sectors are then read back through the
matcher ports with the bundle's parity. The fields of invalid objects are not
compared, because an emptied lane leaves whatever the buffer held. Events
assembled during the warm-up are checked when they appear, and every later
event must appear exactly once.
