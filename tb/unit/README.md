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
sh tb/unit/run.sh link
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
| matcher | NF 8 at 45, NF 8 at 42, NF 9 at 45 | one event: features and candidates of all eight slots, the scan_cut and dense flags, strobe positions, outputs held for a period |
| scorer | NF 8 at 45, NF 9 at 42 | one event (eight scores, scores_valid position, active bank), or one register operation |
| ranker | 45 and 42 | one event: four payloads and the ranked_next and ranked_valid positions |
| assembler | ratio 5/2 at 45, ratio 7/3 at 42 | one event: bundle, emptied mask, sector lists read back, strobe positions |
| link | 128 taps of 4 frames | one published frame, one elastic-buffer word, or one property of a scan |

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

In the cycle of `match_valid` the `scan_cut` flag of every slot and the
event's `dense` flag are compared with the model as well, in every event.
The directed events of the flag are read from
`tests/cases/dense_scan.events`, and each carries the flag and the matched
track of its slots worked out by hand from the Specification. The vector
writer stops when the model disagrees with them, so a fault in the model
cannot pass into the expected values.

| Event | Tracks | Slot flags | What it shows |
|---|---|---|---|
| `r16` | 24 | 0 | the plan's review example of six lists of four: with four sectors the scan reads every track and matches the track at Δφ 50, Δη 0 |
| `r16_cut` | 96 | 1, 0 | the same miss at full size: the scan ends inside the window with no match, and the better track lies just beyond it |
| `dense96` | 96 | 1 in all eight | every track inside every window, the scan starting below every boundary |
| `dense96_invalid`, `dense96_window0` | 96 | 0 | invalid muons and a window of 0 never set the flag |
| `g8_dense`, `g9_cut` | 48, 54 | 0, 1 | G = 8 never sets it, G = 9 can |
| `edge_out`, `edge_in` | 96 | 0, 1 | the last scanned track at \|dphi\| = TRACK_WINDOW above the muon and one count closer, with a saturated Δη |
| `edge_below` | 54 | 0 | the last scanned track exactly TRACK_WINDOW below the muon, reached through equal φ values |
| `wrap_cut` | 96 | 1 | a window across φ = 0 |
| `last_sector_full`, `last_lists_emptied`, `last_sector_emptied` | 96 | 0, 1, 1 | emptied lanes move the last scanned track to a lower list index and to the sector before |

Each of these RTL faults, planted one at a time in `matcher_slot.sv` or
`matcher.sv`, failed the run (three configurations, 1,476 checks). Only the
directed events caught the two window edges.

| Fault | Failed | First mismatch |
|---|---|---|
| flag allowed when G ≤ 8 | 138 | `sparse12`, scan_cut of slot 0 1/0 |
| flag without a valid muon | 9 | `dense96_invalid`, slots 0, 3 and 7 1/0 |
| upper window compare one count wide | 3 | `edge_below`, scan_cut of slot 0 1/0 |
| lower window compare one count wide | 3 | `edge_out`, scan_cut of slot 0 1/0 |
| φ of the lowest valid lane of a sector kept | 15 | `wrap`, slots 0 to 4 1/0 |
| `dense` from slot 0 alone | 6 | a generated event, dense 0/1 |

A model whose window compare accepts \|dphi\| = TRACK_WINDOW stops the
vector writer at `edge_out`.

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

Two directed events then check split words whose index is NF or above.
The roots of trees 0 to 15 hold 0x0F0A and those of trees 16 to 31 hold
0x080A, every other split is padded, and four of the roots are read back as
written. Feature 0 is 100, every other feature is above 10, and the slots
carry the quality codes 0 to 15, so a root whose index does not read as 0
goes right and adds 28 to the score. Every score is 16 at NF 8, and at
NF 9 the codes above 10 score 352.

The sequence ends with a sweep of the quality split. Ten trees split on
feature 8 at their roots, every other split always goes left, and a root
that goes right adds 1, 2, 4 and so on up to 256, or −512 for the tenth
tree, so the score shows each root decision as one bit. Each select
carries ten new thresholds into the idle bank, and two events present the
quality codes 0 to 15 in the eight slots. The 26 selects cover every
threshold from 0 to 255, so every pair of quality code and threshold is
compared with the model at NF 9. The same sequence at NF 8 must score 0
throughout, because feature 8 is then 0.

## Ranker

The testbench presents eight candidates at `POS_FEATURES` and their scores
at `POS_SCORES`, and expects the four payloads at `POS_RANKED`. It also
expects `ranked_next` high in the cycle before each `ranked_valid` and low in
every other cycle, during reset too. Every third event draws its jets and
scores from two values each, so equal keys are common. Invalid candidates
carry random fields in half of the cases, and they must still leave as zeros.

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

## Link receiver

The testbench drives one receiver through the DELAYF, IDDRX2F and CLKDIVF
models in `sim/ecp5/`, with the full scan of 128 taps and four frames per
tap. It makes its own stimulus, so no vector file is written. The edge clock
runs at exactly 240 MHz on the 1 ps grid, sclk comes from CLKDIVF, and
clk_proc runs at 100 MHz. The lane is frequency-locked to the edge clock, as
the Specification requires of every lane, so its phase moves only in steps.
Each lane edge is sent 125 ps early or late at random. A tap whose samples
land within 125 ps of a nominal bit edge therefore sees bit errors, and every
other tap sees none. A phase is given as the tap at which the delayed bit
edge is centred, and the testbench refuses a phase that brings any tap within
5 ps of the eye edge.

From the phase the testbench works out which taps pass, the widest window,
its middle (either middle tap of an even window) and the lowest passing tap.
A window also ends where the sampled bit moves from one passing tap to the
next, which decides the windows only in case 12, where the lane is sent
without jitter and every tap passes.
For every frame it also works out the eclk edge that samples the last bit
and the deserializer word that holds it. The word boundary is read once, as
the eclk rising edge at which sclk falls, and the delay is read from the tap
of the DELAYF model (`dut.input_delay.tap`), so you must keep that instance
name.

| Check | Expected |
|---|---|
| published frame, while aligned | `done_tag` and `done_crc_ok` of the 216 bits in the receiver's frame grid, so the frames cut by a slip are checked too |
| `frame_offset`, `delay_bits` | bits after the last bit in its word, and lane edges between the lowest passing tap and the chosen one |
| frame-done toggle | 11 + `frame_offset` UI after the eclk edge that samples the last bit, within 3 ps, and at most 50 ns after the last bit at the pin |
| done bundle | unchanged between toggles while aligned |
| elastic buffer | every word of every published frame at `{tag[2:0], word}`, one cycle after the address, read once the toggle has passed two flip-flops |
| buffer depth | every word read again in the last clk_proc cycle before the same word of the frame eight frames later reaches the pin, where the seven frames between have other slots |
| scan | every tap visited after the lane became clean, every passing tap kept for at least four frames, the middle of the widest window (the lower one on a tie) and the scan width |
| window | both edges of the receiver's window, its first passing tap being the sampling tap less half the scan width, equal to those of the widest window worked out from the lane phase |
| lock | `aligned` after 16 clean frames at the chosen tap, counted both from the toggles and from the frames sent, and within 8 + 16 frames of the move |
| loss | `aligned` falls within a frame after the fourth consecutive bad frame, `alignment_loss_toggle` changes once, and the lane aligns again within the realignment time |
| realignment time | `aligned` within the Specification's 2,084 frame periods (937.8 µs) of the release of the reset at power-up, after each receiver reset and after the reset during a scan, and within the same time plus 50 ns of the end of the fourth bad frame after each loss (one frame more for each frame up to a bad frame sent at the chosen tap) |

The cases run in this order:

1. alignment after power-up;
2. 56 frames with single CRC, payload and sync errors, a sync error under a
   good CRC, tag jumps, and runs of up to three bad, silent or high frames,
   after which the lane must still be aligned with no loss;
3. four CRC errors, four silent frames and four mixed bad frames, each a loss,
   the first two with a CRC error 10 and 15 frames after the move to the
   chosen tap;
4. a receiver reset in traffic at each of six more phases, one of them a tie
   between two windows of 59 taps, with the lane moved while the reset is held;
5. a step of three taps inside the eye, which must cost nothing, and a step
   onto the sampling point, which must cost one loss;
6. a reset in the middle of a scan, released two to three sclk cycles before
   a frame starts at the pin;
7. a lane held low, and then high, from a loss until the scan reaches tap 60,
   after which the alignment must come from a pass made wholly after the lane
   returned;
8. a skew change of two UI onto the phase of tap 40.33, which must cost one
   loss and end in the widest window of the new phase;
9. a skew change of one UI onto the phase of tap 75.33, and a drop of 48
   silent frames once the scan has passed a third of the expected window,
   which must cover at least one tap whole. The pass is spoiled, so two
   passes must reach the last tap between the return and the alignment, and
   the lane must align in the widest window within the rest of a pass and the
   realignment time of the return, 2,056 + 2,084 frame periods (1,863 µs);
10. a CRC error in every frame for 1 ms, with no alignment and at least two
    scans to the last tap, and then a clean lane, which may align on the clean
    part of the pass in progress;
11. silence for 12 frames from the move to the chosen tap, which must send the
    receiver back to scanning within 10 frames;
12. a receiver reset at each of three phases with the lane sent without
    jitter, one of them a tie between two windows of 64 taps, after which the
    receiver must centre in the widest window between two lane edges;
13. a slip of one bit, repeated `LINK_SWEEP` times.

Each slip moves the frame by one bit against the word clock, so 216 slips
align the lane at every bit position of the frame and of the word. Without
`LINK_SWEEP` the script runs 8 slips, which is the mode for CI, where `make
ci` runs it as the stage `unit-link`. For a release run you set
`LINK_SWEEP=216` and `UNIT_TIMEOUT=900`, as `make link-unit` does, and the
testbench then also requires all 216 positions to have been aligned and
checked. The unit
is built with `-O1`, because it simulates 13 to 88 ms of lane traffic.

The plusarg `+plant=NAME` plants one fault in the testbench's stimulus or
expectations. Each was run once with seed 1 and two slips, and each gave the
first new failure shown here.

| Fault | Planted | First new failure |
|---|---|---|
| crcref | CRC check value taken as 0x29B2 | CRC of "123456789" is not 0x29B1 |
| margin | 100 ps demanded between every tap and the eye edge | phase 20.333: margin 8.3 ps, 1 middle taps |
| word | word boundary looked for beyond edge 2^40 | no word edge seen on the deserializer |
| crc | first frame with a CRC error expected good | frame done: tag 07 crc_ok 0, expected 07 1 |
| latency | frame end taken one frame early | frame done 475.51 ns after the end of its last bit at the pin, limit 50.0 |
| offset | `frame_offset` expected one higher | frame done: frame_offset 1 delay_bits 1, expected 2 1 |
| delay | `delay_bits` expected one higher | frame done: frame_offset 1 delay_bits 1, expected 1 2 |
| lag | toggle expected one UI later | frame done 12.000 UI after the sample of its last bit, expected 11 + frame_offset 1 |
| bundle | held tag expected one higher | done bundle changed without a done toggle |
| buffer | buffer expected to hold the frame before | elastic buffer word 0 of slot 3: b2f3c33c1, expected b2f255bfe |
| depth | late read one frame after its last cycle | elastic buffer word 0 of slot 2, 8.0 ns before the next frame: b2fa3d844, expected b2f255bfe |
| missed | late read due eight frames early | 2004 late buffer reads missed their cycle |
| none | no published frame checked | no frame or buffer word was checked |
| tap | sampling tap expected one higher | power-up: sampling at tap 62, expected 63 (widest window 26 to 98) |
| width | scan width expected one higher | power-up: scan width 73, expected 74 |
| visit | taps counted from the alignment on | power-up: 127 taps not visited after the lane became clean |
| scan | taps counted from 100 µs after the loss | four CRC errors: 35 clean taps left before 4 frames, tap 0 after 0.04, ... |
| lock | 17 clean frames expected | power-up: aligned after 16 clean frames done at the chosen tap, expected 17 |
| loss | two loss toggles expected | four CRC errors: 1 changes of alignment_loss_toggle, expected 2 |
| fall | fall expected a frame later | four CRC errors: aligned fell at 335.843 us, expected within a frame after 336.250 us |
| reset | `aligned` expected high in reset | aligned 0 three sclk edges after the reset was asserted, expected 1 |
| three | fourth bad frame added to a run of three | single errors, tag jumps or runs of three bad frames cost the alignment |
| step | step inside the eye made onto the sampling point | a phase step of three taps inside the eye cost the alignment |
| midscan | reset held back until tap 128 | the scan after four CRC errors never reached tap 50 |
| absent | lane left present | lane low: still aligned after six frames |
| corrupt | frames left clean | aligned while every frame had a CRC error |
| sweeps | 200 scans expected in 1 ms | every frame bad: 7 scans reached the last tap in 1 ms, expected at least 200 |
| hook | bad frame and silence never armed | four CRC errors: no bad frame was sent at the chosen tap |
| silence | rescan expected within one frame | silence at the chosen tap: the first move came 7.8 frames after the silence started |
| time | 100 µs allowed for the first alignment | power-up: not aligned 100.0 us after the lane became clean |
| positions | all 216 positions demanded after two slips | 6 frame positions covered, expected all |
| realign | 700 frame periods (315 µs) allowed for the realignment time | power-up: not aligned 315.0 us after the lane became clean |
| edge | upper window edge expected one higher | power-up: receiver window 26 to 98, expected 26 to 99 |
| spoil | three passes expected between the return and the alignment | drop inside a pass: 2 passes ended between the return and the alignment, expected 3 |

After the slips, three directed cases reset an aligned, publishing lane
so that `reset_local` rises in the cycle before a frame's last word, in
the last-word cycle, or in the cycle after, and send that frame with a CRC
error. The first gives no toggle for the frame. The second gives exactly
one toggle at the edge that writes the last word, with `done_tag` and
`done_crc_ok` of the frame before. The third publishes the frame with its
own tag and `done_crc_ok` low. No further toggle may come while the reset
is held for two frames, and the lane must realign after each. A lane that
starts publishing in the cycle before a last word has no case, because
publishing starts two cycles after a last word (the framer locks on a
verdict), which a monitor over one CI run confirmed for all 27 starts.
Each new check was seen to fail once with its expectation changed, and
moving the reset a cycle either way shifts every result by a cycle.

The window and spoiled-pass checks were also run once against a copy of
the receiver that centres at the end of a spoiled pass from 7.05 ms of
simulated time on, which is after case 7. Case 9 then failed with `receiver
window 81 to 127, expected 0 to 70` and `1 passes ended between the return
and the alignment, expected 2`, among five failures. With the fault active
from the start, case 7 already fails on its tap, width and window.

### Status

With the window check and cases 8 and 9, seed 1 gives 35,709 passed and 0
failed in the CI mode (seeds 2 and 3: 36,053 and 35,821) and 254,451 passed
and 0 failed with `LINK_SWEEP=216`, which took 140 s with its build on the
loaded machine. The receiver's window matched the one worked out from the
lane phase at every alignment. After the skew change of 2 UI it aligned at
tap 82 in the window 46 to 118, 393 µs after the change. In case 9 the drop
began at tap 23 and the lane returned at tap 26. The receiver finished the
spoiled pass, scanned again and aligned at tap 35 in the window 0 to 70,
625.5 to 627.8 µs after the return over the three seeds, against 1,863 µs.

The figures below come from earlier commits, before these checks.
With seed 1 the CI mode ends with 33,240 passed and 0 failed, and
`LINK_SWEEP=216` with 253,166 passed and 0 failed, on the receiver of
commit 8058ac3 (seeds 2 and 3: 33,501 and 33,313 passed in the CI mode).
On a loaded machine the CI mode took about 60 s with its build and the
sweep 190 s. The three resets without jitter add 0.9 ms of simulated lane
traffic. Without them, on the receiver of commit 71f73e3, the CI mode gave
29,188 and the sweep 248,526 passed. The three reset cases around a last
word add 1.2 ms, about 1.4 s, and before them the CI mode gave 27,554 and
the sweep 246,892 passed, in 10 s and 80 s.
Every published frame, `frame_offset`, `delay_bits`, toggle time, buffer
word and late buffer read matches. The toggle always came exactly 11 +
`frame_offset` UI after the sample of the last bit, which is 22.9 to 30.5 ns
after the last bit at the pin. The lock, loss, rescan, reset and silence
rules all hold, and all 216 frame positions were aligned and checked.

The receiver realigned 346.8 to 396.8 µs after the release of a reset
(power-up, six resets in traffic and one in the middle of a scan) and 396.5
to 403.2 µs after a loss, against the realignment time of 937.8 µs. A clean
tap takes about six frame periods, so a pass of 128 taps takes about 350 µs.
Without jitter every tap passed and the receiver realigned 298.7 to
301.4 µs after the release of the reset, because no tap waits for its
time-out. It centred at tap 32 in the lower of two windows of 64 taps, and at
taps 47 and 89 in the widest window between two lane edges, with scan widths
of 64, 83 and 77. With the cut at a moved bit left out of the testbench's
windows, every phase failed its tap and scan width checks, the first with
`sampling at tap 32, expected 63 (widest window 0 to 127)`.

Before the receiver judged a tap only at a frame boundary it holds, both
modes failed (7 checks in CI mode, 77 over all positions), all of one kind:
the first clean tap of a window was left after 2 to 3 frames, because the
frame search had taken a false sync match in the payload and the frame at
that false boundary failed the tap. Tap 0 and the first tap after a lane
edge need the search, so the window lost that tap, the scan width came out
one short and the sampling point moved by half a tap or a whole tap.
