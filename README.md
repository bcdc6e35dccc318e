# Soft-muon b-tag correlator

This is the FPGA design of the soft-muon b-tag correlator for a level-1
trigger board. Every 18 bunch crossings the board receives one event on 30
LVDS lanes at 480 Mb/s (up to 96 tracks, 8 muons and 12 jets), matches each
muon to the nearest track and the jet cone around it, computes pTrel and the
impact significance, scores each muon with a 32-tree boosted forest and sends
the candidates, ranked per jet, on four output lanes exactly 72 words
(600 ns) after the reference lane's last input bit. The device is an
LFE5U-85F in the CABGA554 package. The RTL is SystemVerilog, checked against
a bit-exact Python model, and built with Yosys and nextpnr-ecp5.

| Document | Contents |
|---|---|
| `doc/specification.rst` | frames, objects, matching, kinematics, forest, ranking, timeline and latency, resets, clock loss |
| `doc/interface.rst` | board ports, control frames, register bus and every register |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/pin_plan.rst` | pin and bank plan, clock plan, reset plan (generated) |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `doc/verification.rst` | model tests, unit testbenches and the top-level testbench |
| `doc/host_tools.rst` | host tools: register access, forest loading, spy readout and comparison |
| `doc/release_checks.rst` | netlist smoke run, four-state run, line coverage and cell model tests |
| `doc/clock_crossings.rst` | every clock crossing with its kind and bound, the crossing and hold checks |
| `doc/io_timing.rst` | timing budget of every external interface |
| `doc/handoff.rst` | clock and reset plan and floorplan, for taking the design to a board |
| `runs/` | records of the runs that decided something |

## Running

The test command is

```sh
make ci
```

which `.ci/run` calls after installing the Python packages of
`requirements.txt`. It lints the RTL with Verilator and slang, runs the model
tests, the host tool tests, the tests of the timing census, crossing and hold
checks and of the constraint checker, checks the constraints file against the
pin plan and the specification's clock table, runs six unit testbenches and
five top-level testbench cases against the model, synthesizes the whole
design, checks every path between clocks of the netlist against the crossing
list, packs it for the device and checks that every planted fault in
`tests/mutants/table.tsv` is caught. The run time of the current commit is
given under Status.

The tools are those installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046 and Python 3.11. The model
needs numpy, scikit-learn and pytest.

Full-size runs are outside CI:

| Command | Result |
|---|---|
| `make pnr GRADE=8 SEED=1` | place and route, report, summary, timing census and placement picture in `build/pnr/` |
| `make tb-long` | the clock-loss cases and the spy cases with a planted output fault, about 15 minutes |
| `make clockloss-full` | one restart at full size (unscaled timers and scan), about 35 minutes |
| `make tb-sustained` | 2,000 full events back to back at 5/2 and 7/3 |
| `make link-unit` | the link receiver's unit testbench over all 216 frame positions |
| `make release-checks` | netlist smoke run, four-state run, line coverage and cell model tests, about 1.5 hours |
| `make pnr-grades` | the same netlist at grades 8 and 7, side by side |
| `make routes GRADE=8` | four seeds side by side |
| `make release` | every release figure: the above, four seeds at the grade and a packed bitstream |
| `make ooc` | every unit alone, out of context at grade 7 |
| `python3 -m model.train` | forest training, tag efficiency and quantization loss in `runs/forest/` |

Every stage is redone only when the content of its inputs changes
(`tools/stage.py`). Link `build/` to a cache folder to keep results between
sessions.

## Status

Figures name the run that made them. Route 4 (`runs/route4`, commit d371fe4,
before the spy buffers and lane monitors were wired in) is still the latest
complete place and route. No route of the wired board has finished: routes
7 to 10 (`runs/route7`, `runs/route9`, `runs/route10`) stopped or were still
routing, and route 13 (commit 181d891, grade 8 seeds 1 to 3) was routing
when this README was written. The out-of-context figures come from
`runs/ooc`, and the simulation figures from the commit that carries this
README unless a row names another.

| Requirement | State | Figure and source |
|---|---|---|
| Whole design at full width: 30 lanes, 6 lists, 8 matcher and kinematics slots, 32 trees, 4 output lanes, spy buffers, lane monitors, Ethernet control over UDP | built | every unit in `rtl/`, synthesized and packed in CI: 32,806 LUT4, 7,441 CCU2C, 576 TRELLIS_DPR16X4, 35,801 TRELLIS_FF, 121 DP16KD, 104 MULT18X18D (commit 12b1efc) |
| Bit-exact against the model | met in simulation | top-level cases smoke 352/0 (and 8/0 for its spy comparison), errors 919/0, resets 983/0, domain_resets 1,945/0, control_udp 482/0; unit testbenches matcher 1,416/0, scorer 16,482/0, ranker 800/0, assembler 536/0, spy 84,950/0, monitors 3,522/0 |
| One full event every 18 crossings, sustained | met in simulation | `make tb-sustained`: 2,000 events of 96 tracks, 8 muons and 12 jets back to back, 10,146/0 at 5/2 and at 7/3, every event at 288 UI (RTL of commit 0107113) |
| Fixed latency of 24 crossings or less, identical at both ratios and after every restart, to the UI | met in simulation | 288 UI (600 ns) from clk_bx in every case at 5/2 and 7/3; `clockloss_skew` (lane timing drawn afresh at 12 restarts, sampling points across the delay line, left lane PLL a UI late) 2,303/0 at 5/2 seeds 1 to 3 and 7/3 (commit 1ab7bf6) |
| Realignment after clock loss without host action, within 20 ms | met in simulation at full size, one scaled case fails | `make clockloss-full` at full size: every lane aligned 15.33 to 15.37 ms after clk_bx returned, 1,183/0 (RTL of commit 0107113 with the fixes of 1ab7bf6); at scaled timers `clockloss` gave 2,891/0 with raw control frames (commit 1ab7bf6) and 2,891 passed, 37 failed over UDP (commit 12b1efc, known issue 5) |
| Grade 8 closure, every clock | not met | route 4 (d371fe4), seeds 1 to 3: clk_proc 110.0, 100.2 and 107.1 MHz, sclk_left 144 to 152 MHz, clk_eth, clk_rx and clk_mgmt met; sclk_right 115.0, 95.0 and 96.7 MHz against 120 MHz. The wired board has not finished routing |
| Grade 7 closure, every clock | not met | route 4, same netlist, seeds 1 and 2: clk_proc 92.1 and 86.7 MHz, sclk_right 96.0 and 88.8 MHz |
| Every clock crossing listed and bounded in the routed delays | checked on route 4 | `tools/crossing_check.py` on route 4: 4,899 paths between clocks, none unlisted, every bound met; the power-up reset decode it flagged is registered since; in CI the netlist is checked against the list |
| Hold at every clock | met at grade 8 on route 4 | `tools/hold_check.py`: worst slack 0.017 to 0.059 ns at grade 8; grade 7 misses by 72 ps with an assumed 0.3 ns skew allowance |
| Scorer growth with the quality feature at most 1.10 | met | 1.092 in LUT4, 1.051 in LUT4 positions (`runs/ooc`) |
| Quantization loss at most 0.02 at 1% mistag | met | 0.0002, tag efficiency 0.5257 quantized against 0.5259 float (`runs/forest`) |
| Every port has its pin and I/O standard, banks at 2.5 V and 3.3 V | met | `doc/pin_plan.rst`, checked in CI by `tools/check_constraints.py` |
| Timing budget of each external interface | written | `doc/io_timing.rst`, with the assumed figures marked |
| Planted faults caught by CI | met | 4 of the 4 listed faults that are not equivalent, one of them in the constraints; 1 more listed as equivalent with its reason (`tests/mutants`) |
| Control over UDP, ARP and ICMP echo, MDIO master, status LEDs | met in simulation | case `control_udp`: ARP, echo, register access, every dropped-frame kind and its counter, MDIO reads and writes to a PHY model, the four LEDs; every case loads its forest and reads its spy over UDP |
| Spy comparison with the model per output bit | met in simulation | `smoke` dumps its frozen spy and `python3 -m tools.host spy-compare` finds no mismatch; `spy_stuck` and `spy_late` show exactly the planted output bit and the late lane's 151 bits; not run on a board |
| Release checks | partly run | block RAM model 558,578/0 on this tree; four-state run with lane traffic 16/0 on the netlist of commit 0107113; coverage and the netlist smoke run not repeated since commit bf6a7e8 (95.1%, 346/0); `make release` has not been run as one target and no bitstream has been packed |

`make ci` passed on a clean clone of commit b5993b2 with an empty HOME in
586 s (9.8 minutes) on 15 cores, against the 20 minutes aimed at. Synthesis
took 570 s of it, alongside the other stages. Commit bec5b38 took 2,216 s
in the same way on the same machine.

## Known issues

Each item says what is missing or weak and why. Items marked *missed*
are targets that have not been met yet, with the best figure so far.

1. *Missed*: timing closure at grade 8. Route 4 (commit d371fe4, without
   the spy buffers and lane monitors) met clk_proc on seeds 1 to 3 but
   missed sclk_right (best 115.0 MHz); commits 9e85a69 and f86107e fix the
   three causes its census named. No route of the wired board has finished.
   Router1 needs 20 to 60 s per 1,000 iterations on it against 2 to 6 s on
   route 4, because the congestion is spread over the middle of the die
   (`runs/route10`): route 9 still had 140,505 of 228,884 arcs overused
   after 6,311 s. Router2 stops converging at about 42,000 overused wires on
   every run (`runs/route9`). The spy change of commit 2e279c7 shortened the
   placement's wiring by 4%, and binding the spy memories in the bottom
   block RAM row (commit 181d891) by 8% more. The most congested nets per
   net are the jet, muon and candidate records broadcast to the eight slots.
   Route 13 (commit 181d891) still had 96,548 to 127,935 arcs overused
   after about 7,900 s in the router when the work was committed.
2. *Missed*: timing closure at grade 7, on the same netlist (finding R2).
   Route 4 gave clk_proc 92.1 and 86.7 MHz and sclk_right 96.0 and
   88.8 MHz. Commit 8b5162a gives the matcher's multiplier route and the
   scorer's slot select a cycle each, won back inside each unit (out of
   context at grade 7: matcher 136.2, 129.0 and 134.7 MHz on seeds 1 to 3,
   scorer 139.2 MHz), but has not been routed in the whole design. The
   matcher's running minimum and the timeline's reads of the lane registers
   are not yet pipelined. The 7/3 fallback ratio is simulated but not routed.
3. *Missed*: the link receiver's unit testbench fails 7 checks in its CI
   mode and 77 over all 216 frame positions: the first clean tap of a
   window is left after 2 to 3 frames, because the receiver judges a frame
   after a false sync match (`tb/unit/README.md`). A receiver that judges a
   tap only at a boundary it holds passes the testbench, but its longer
   scan makes the right lanes realign about 73 events after a reset, beyond
   the 40-event recovery window of the `resets` case, which then fails 121
   checks. That receiver is kept on the branch `link-first-tap`; the
   testbench runs in `make link-unit`, not in CI.
4. A fractional phase offset between the two lane PLLs leaves a left-side
   earliest lane at 286.5 to 288.5 UI, and the result can change by a UI
   between restarts when the offset lies within about 0.2 UI of half a UI
   (Specification, Event timeline and latency); the testbench runs only a
   whole-UI offset. In the full-size clock-loss run every receiver centred
   at tap 21 of a 42-tap window, so that run does not exercise delay bits.
5. The scaled `clockloss` case fails 37 checks at 5/2 seed 1 over UDP
   (commit 12b1efc with the case of the following commit): after restart 5
   lane 14 is emptied for five events (tags 158 to 162). The same case
   passed with raw control frames, whose different request timing left the
   sampling taps at 0 to 16 where this run chose 0 to 48. With its pre-roll
   shifted to 578 events the case also fails 37 checks, with and without
   the fixes of commit 1ab7bf6, with lane 26 emptied for about 37 events
   after the first restart. Neither cause has been found. The case's two
   bank selects moved to events 853 and 3000, because a select over UDP
   takes about 3.2 µs and reached the board after the clock losses of
   events 865 and 3010 had begun.
6. Clock loss is not simulated with a PLL that slips its output phase while
   it keeps lock. The S3 check compares the four data lanes, because a 2 UI
   skew of the forwarded clock cannot be seen at its pin.
7. Resets are probed one domain at a time in mid-traffic for the left and
   right receivers and the processing domain only (`domain_resets`). The
   output path, control, receive and management resets are not probed, so a
   frame boundary in the first cycle after an output-path release and a
   register access in the first cycle after those resets are not tested. A
   clk_proc stop in mid-request is not tested; a clk_mgmt stop is.
8. The crossing and hold checks have run on route 4 only, because no route
   of the current design has finished. Grade 7 hold misses by 72 ps on the
   receivers' elastic-buffer writes with an assumed 0.3 ns skew allowance
   (0.228 ns of slack without it). The left frame-done crossing reached
   3.004 ns of its 3.1 ns bound at grade 7 seed 1 of route 4.
9. The track scan compares every track inside the window only while at most
   42 valid tracks lie within TRACK_WINDOW of the muon in φ. The generated
   events never exceeded 31, and a denser event can lose a track by design.
10. Size figures above the architecture's estimates (estimates, not
    targets): the scorer takes 12,455 LUT4 positions against 10,000, the
    ranker alone 3,709 LUT4 against 2,800 for ranking and framer together,
    and the control path with UDP, ARP, ICMP and MDIO about 3,171 LUT
    positions, which with the lane monitors exceeds its 2,600 line.
11. Release checks: coverage and the netlist smoke run were last made on
    the RTL of commit bf6a7e8 (95.1%, 346/0), and the four-state run with
    lane traffic (16/0) on the netlist of commit 0107113, whose forest
    tables start at zero, so the scorer's data path carries only zeros
    there. The block RAM reference follows the memory usage guide from
    memory, not from a copy of it. `make release` has not been run as one
    target, no bitstream has been packed, and no grade has four routed seeds
    of the current design.
12. The testbench reads the emptied mask of each event through a
    hierarchical reference, not through the LANE_EMPTIED register, because
    a register read takes longer than an event.
13. nextpnr 0.11.1 ignores BANK VCCIO lines and unknown LPF statements, so
    `tools/check_constraints.py` is the only check of bank voltages.
14. The efficiency figures hold only for the project's simplified event
    generator.
15. The host tools have been run against the testbench's spy dumps and a
    fake board, never against a board. A spy dump of the testbench holds
    4 of the 48 events, and its settings and forest are the loaded ones,
    not read back.
16. The matcher met its out-of-context aim only with the slot bands of
    `flow/floorplan.py`. In the whole design any region constraint stalled
    the static placer's strict legalisation (commits 270a696 and 21cf2c8),
    and binding a flip-flop that nextpnr packs with its LUT aborted the
    annealing, so the full flow binds only the crossing register groups and
    the spy memories.
17. The control path is not tested at the extremes of the clocks' ppm
    tolerance or with a receive reset in mid-frame, and the control unit
    testbench (`tb/unit/control`, 39/0) was written by the designer of the
    control path, so CI relies on the `control_udp` case for it.
18. *Missed*: CI takes 35 minutes against its 20-minute aim (commit 96ae2c0).
    The top-level testbench takes about ten minutes to compile, because the
    frame functions it inlines at every call make one C++ function of over
    100,000 lines, and the planted-fault run compiles it once more (611 s for
    fault 3). Keeping the functions out of line hit internal errors of
    Verilator 5.046. The testbench builds go through ccache, which rebuilt a
    copy in another folder in 31 s in a trial, but the planted-fault copy in
    CI missed the cache, for a reason not yet found.
