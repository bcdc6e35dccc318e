# Trace of the scaled clock-loss failure of commit 12b1efc

The scaled `clockloss` case failed 37 checks over UDP at commit 12b1efc,
because lane 14 was emptied after restart 5. The cause was a scan window
that ran across a lane edge, together with lane edges that the top-level
testbench delivers late. Commit 1976751 removed the first part, and a
directed case in the link unit testbench now covers it.

## Reproduction

The failure was reproduced in a separate checkout of commit 12b1efc with the
case file of the following commit 96ae2c0, which moves the two bank selects
to events 853 and 3000 and changes nothing else. The vectors were written
with `make vectors` and the case was run with `sh tb/top/run.sh` of that
commit, at 5/2 and seed 1 as in its Makefile. The case file was copied
under the name `clockloss853`:

```
[1502.300 us] restart 5: receivers aligned 26.43 to 29.59 us after the clock returned, last lane 23, sampling taps 0 to 48, 0 lanes a UI later
[1503.622 us] FAIL tag 158 after restart 5: emptied mask 00024000, expected 00020000
[3170.338 us] monitors: lane 14 (disturbed) frames 4085, crc 4, tag 0, late 18, losses 26, scan width 32
tb_top: case clockloss853: 2891 passed, 37 failed
```

Lane 14 was emptied for 37 events (tags 158 to 194), not five. The
testbench prints only the first five failures of a restart, and each of the
37 failures is one emptied bundle. The case file of 12b1efc itself, with the
selects at events 858 and 3008, was not run.

## Cause

The lane 14 receiver was traced around restart 5 with a scratch include in
the old checkout's testbench, which printed the scan and framer state, every
verdict, every frame-done toggle and the assembler's window verdicts. That
run failed the same 37 checks at the same times. The four-tap scan of one
frame per tap went as follows:

| Tap | Delay | Verdict | Bit offset | Frame position |
|---|---|---|---|---|
| 0 | 0 ns | pass | 1 | 123 |
| 32 | 0.8 ns | pass | 1 | 123 |
| 64 | 1.6 ns | pass (after a bad frame in the hunt) | 1 | 123 |
| 96 | 2.4 ns | pass | 0 | 124 |

At tap 96 the frame is a bit later, because a lane edge lies between taps
64 and 96. The receiver of 12b1efc did not end a window there, so it counted
all four taps as one window (scan width 127) and centred the lane on tap 48.
Frames with bad CRCs followed at tap 48 (tags 135, 137 and 138), then 19
good ones, so the lane was declared aligned at tag 154 and the timeline
locked. Tags 158 to 161 then failed in a row, the fourth bad frame ended
frame lock, and the lane scanned again (taps 0 and 32 at offset 1, tap 64
failed, tap 96 at offset 0) and settled on tap 16. The assembler flagged
tags 158 to 161 with a CRC error, found no frame for tags 162 to 179 and an
unaligned lane for tags 180 to 194, and kept the lane from tag 195 on.

Tap 48 should not fail with ideal sampling. Lane 14 has no drawn phase, so
its bits change on the clk_bx grid, where the lane PLL also puts its edges,
and tap 48 samples 0.883 ns before the next delayed lane edge. The lane's
pin is driven through `assign #(PHASE)` with a phase of zero, and under
Verilator 5.046 that assignment does not always take effect in the time
step in which the bit is driven. In an instrumented rerun the driver set
lane 14's bit at 1,494,006.250 ns and the pin followed at 1,494,006.904 ns,
at the next step with other activity. Lane edges without a drawn phase
therefore reach the delay line late, mostly by up to about 1.1 ns and
rarely by up to 2 ns, by an amount that depends on unrelated activity such
as the control frames. This fits the
earlier finding that the same case passed with raw control frames and failed
over UDP, and it is why instrumentation that adds processes can move the
result: the rerun with the driver instrumented passed. At tap 48 every edge
later than 0.883 ns took the wrong bit.

The lateness was then counted at each delay line's input against the lane
bit grid, with a count inside the delay model's existing process and a
report from a final block, so that no process ran that had not run before.
The failing run failed exactly as before, and commit f58516a passed as
before. Over each run about 9.36 million lane edges were counted after the
first microsecond, restarts included:

| Run | Within 0.1 ns | 0.9 ns late or more | 1.3 ns late or more | Latest |
|---|---|---|---|---|
| 12b1efc, lane 14 | 46.7% | 10.9% | 0.58% (1,920 edges) | 1.9 to 2.0 ns |
| 12b1efc, all lanes | 47.1% | 10.9% | 0.57% | 1.9 to 2.0 ns |
| f58516a, all lanes | 47.2% | 11.2% | 0.54% | 1.9 to 2.0 ns |

The six lanes that the case reads from the lane monitors show the
difference between the two receivers:

| Lane | 12b1efc CRC errors, losses | f58516a CRC errors, losses |
|---|---|---|
| 0 | 0, 25 | 0, 25 |
| 5 | 0, 25 | 0, 25 |
| 14 | 4, 26 | 0, 25 |
| 17 | 0, 25 | 0, 25 |
| 26 | 2, 27 | 0, 25 |
| 29 | 0, 26 | 0, 25 |

Each of the 25 restarts costs one loss, so lanes 14, 26 and 29 lost frame
lock outside the restarts at 12b1efc. Only lane 14's extra loss failed a
check.

## The commit that removed it

Commit 1976751 ends a window at a passing tap whose frame has moved by a bit
against the passing tap before it, and commit d1f9c27 compares the bit offset
alone for that. With them, the scan above gives the window of taps 0 to 64
and the centre tap 32, which keeps 1.283 ns against late edges. The
receivers of 31b669d (before 1976751) and 1976751 were run in the directed
case below, which confirms that commit.

At commit f58516a the same case passes, and no lane was centred beyond tap
32 at any of its 25 restarts:

```
[1504.980 us] restart 5: receivers aligned 28.23 to 32.28 us after the clock returned, last lane 2, sampling taps 0 to 32, 0 lanes a UI later
tb_top: case clockloss: 2916 passed, 0 failed
```

## Directed case

The link unit testbench has a second receiver with the top-level scan of
four taps and one frame (`coarse_dut`). Its lane leads the sampling edges by
2.0 ns, so that taps 0, 32 and 64 take one bit and tap 96 the next, exactly
as lane 14 did. Once the receiver is aligned, each lane edge is sent up to
1.0 ns late. The case checks that the receiver aligns within the scaled
realignment time of 88 frame periods, and that it then stays aligned for 40
frame periods with no bad CRC and no alignment loss. It runs in every link
unit run. To run it alone, build the link unit and start
`build/unit/link/full/tb_link +coarse_only`.

| Receiver | Centre tap | Scan width | Frames published, bad, losses | Result |
|---|---|---|---|---|
| 12b1efc | 48 | 127 | 21, 4, 1 | 9 passed, 1 failed |
| 31b669d | 48 | 127 | 8, 4, 1 | 9 passed, 1 failed |
| 1976751 | 32 | 96 | 40, 0, 0 | 10 passed, 0 failed |
| f58516a | 32 | 96 | 40, 0, 0 | 10 passed, 0 failed |

The older receivers were compiled into a scratch copy of the current
testbench. The failing run of the 12b1efc receiver reads:

```
tb_link: [14.126 us] coarse scan: aligned at tap 48, scan width 127, 31.0 frame periods after the reset
  [32.126 us] FAIL coarse scan: with edges up to 1.0 ns late at tap 16, 21 frames published, 4 with a bad CRC, 1 alignment losses
```

The whole link unit run at f58516a with the case passes 33,243/0 (33,240
before, with the case's two checks and the check that it finished). With
the alignment limit set to 10 frame periods the alignment check failed, and
with the case's end flag never set the finish check failed.

## Open

The late lane edges of the top-level testbench remain at f58516a, with the
same distribution. The current receiver centres correctly on the taps it
measures, but a lane whose tap 0 fails and whose tap 64 passes its single
frame is still centred on tap 48, where the late edges can cost it frame
lock in the same way. That was not seen in the 750 scans above. The 0.5% of
edges that come 1.3 ns late or more would also reach a lane at tap 32, and
it was not established when they occur (the clock-loss pauses leave the
simulation with few events). No checked event showed them. Driving the
pins of lanes without a drawn phase without the zero delay should remove
the late edges, but it changes the timing of every case and has not been
tried. The variant with a pre-roll of 578 events, which emptied lane 26 for
about 37 events, was not traced.
