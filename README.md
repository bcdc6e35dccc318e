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
| `runs/` | records of the runs that decided something |

## Running

The test command is

```sh
make ci
```

which `.ci/run` calls after installing the Python packages of
`requirements.txt`. It lints the RTL with Verilator and slang, runs the model
tests, the host tool tests, the timing census tests and the constraint
checker's tests, checks the constraints file against the pin plan and the
specification's clock table, runs the six unit testbenches and the three
top-level testbench cases against the model, synthesizes the whole design,
packs it for the device and checks that every planted fault in
`tests/mutants/table.tsv` is caught. On a clean clone of commit 0d727c5 with
an empty HOME it passed in 1,132 s on 15 cores; the run time of the current
commit is given under Status.

The tools are those installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046 and Python 3.11. The model
needs numpy, scikit-learn and pytest.

Full-size runs are outside CI:

| Command | Result |
|---|---|
| `make pnr GRADE=8 SEED=1` | place and route, report, summary, timing census and placement picture in `build/pnr/` |
| `make tb-long` | the clock-loss case of the top-level testbench, about 3 minutes |
| `make release-checks` | netlist smoke run, four-state run, line coverage and cell model tests, about 1.5 hours |
| `make pnr-grades` | the same netlist at grades 8 and 7, side by side |
| `make release GRADE=8` | four seeds side by side |
| `make ooc` | every unit alone, out of context at grade 7 |
| `python3 -m model.train` | forest training, tag efficiency and quantization loss in `runs/forest/` |

Every stage is redone only when the content of its inputs changes
(`tools/stage.py`). Link `build/` to a cache folder to keep results between
sessions.

## Status

Figures name the run that made them. Routes 1 to 7 are recorded in `runs/`:
route 4 (`runs/route4`) is the latest complete place and route and was made
on commit d371fe4, before the spy buffers and lane monitors were wired in
and before the sclk_right fixes of commits 9e85a69 and f86107e. Route 7
(`runs/route7`), of those fixes on the wired board, had not finished
routing when this README was written, and routes 5 and 6
(`runs/floorplan`) stopped in placement. The
out-of-context figures (`runs/ooc`) come from commits 5e15d20 and d4e3da2,
and the simulation figures from the commit that carries this README.

| Requirement | State | Figure and source |
|---|---|---|
| Whole design at full width: 30 lanes, 6 lists, 8 matcher and kinematics slots, 32 trees, 4 output lanes, spy buffers, lane monitors, Ethernet control | built | every unit in `rtl/`, synthesized and packed in CI: 30,435 LUT4, 6,615 CCU2C, 576 TRELLIS_DPR16X4, 38,154 TRELLIS_FF, 121 DP16KD, 104 MULT18X18D (commit f86107e) |
| Bit-exact against the model | met in simulation | top-level cases smoke 346/0, errors 918/0, resets 981/0; unit testbenches matcher 1,416/0, scorer 16,482/0, ranker 800/0, assembler 536/0, spy 84,950/0, monitors 3,522/0 |
| Fixed latency of 24 crossings or less, identical at both ratios | met in simulation | 288 UI (600 ns) in every case at 5/2 and 7/3, and after each of the 25 restarts of the clock-loss case |
| Grade 8 closure, every clock | not met | route 4 (d371fe4), seeds 1 to 3: clk_proc 110.0, 100.2 and 107.1 MHz, sclk_left 144 to 152 MHz, clk_eth, clk_rx and clk_mgmt met; sclk_right 115.0, 95.0 and 96.7 MHz against 120 MHz |
| Grade 7 closure, every clock | not met | route 4, same netlist, seeds 1 and 2: clk_proc 92.1 and 86.7 MHz, sclk_right 96.0 and 88.8 MHz; sclk_left, clk_eth, clk_rx and clk_mgmt met |
| Scorer growth with the quality feature at most 1.10 | met | 1.092 in LUT4, 1.051 in LUT4 positions (`runs/ooc`) |
| Quantization loss at most 0.02 at 1% mistag | met | 0.0002, tag efficiency 0.5257 quantized against 0.5259 float (`runs/forest`) |
| Every port has its pin and I/O standard, banks at 2.5 V and 3.3 V | met | `doc/pin_plan.rst`, checked in CI by `tools/check_constraints.py` |
| Planted faults caught by CI | met | 4 of the 4 listed faults that are not equivalent, one of them in the constraints; 2 more listed as equivalent with their reasons (`tests/mutants`) |
| Realignment after clock loss without host action | met in simulation at scaled timers | `make tb-long`: 21 clk_bx stops and 3 PLL lock losses, every lane aligned within 29 to 50 µs of a scaled 64 µs budget, 2,815/0 at 5/2 seeds 1 to 3 and 7/3; the full 20 ms run is not made |
| Spy buffers and lane monitors readable over the register bus | met in simulation | the top-level cases read the counters of every disturbed lane and compare a frozen spy record bit for bit |
| Host comparison of spy data per output bit | built | `tools/host`, 76 tests against a fake board (`doc/host_tools.rst`); not run on hardware |
| Control over UDP | not built | raw Ethernet control frames stand in |

`make ci` passed on a clean clone of commit c567e07 with an empty HOME in
1,287 s on 15 cores, and of commits 1320986 and 407da61 in 1,254 s and
1,523 s, all while place and route runs shared the machine, against the 20 minutes aimed at. Synthesis
takes about 11 minutes of it and the planted faults 4 to 6.

## Known issues

Each item says what is missing or weak and why. Items marked *missed*
are targets that have not been met yet, with the best figure so far.

1. *Missed*: timing closure at grade 8. Route 4 (commit d371fe4) met
   clk_proc on seeds 1 to 3 (110.0, 100.2 and 107.1 MHz) but missed
   sclk_right on all three (best 115.0 MHz). Its timing census named three
   causes: the 30:1 select of the reference lane, the output reset reaching
   59 loads across the die, and the right lanes' pins feeding the sync
   search from logic placed mid-die. Commits 9e85a69 and f86107e fix all
   three, but no route of them has finished yet: route 7 (`runs/route7`)
   had routed less than half of its arcs after an hour. clk_proc keeps only
   0.02 ns of slack on seed 2, and the spy buffers and lane monitors, wired
   in since, add 7,000 flip-flops and 27 block RAMs and lengthen the
   placement's wiring by a third. A place and route of route 4 took 65 to
   115 minutes per seed; the wired board takes well over two hours.
2. *Missed*: timing closure at grade 7, on the same netlist (finding R2).
   Route 4 gave clk_proc 92.1 and 86.7 MHz and sclk_right 96.0 and
   88.8 MHz. The clk_proc census lists the matcher's square outputs into the
   17-bit distance sum, the kinematics outputs routed to the scorer's
   feature selects and the timeline's reads of the lane registers. The 7/3
   fallback ratio is built and simulated but not routed.
3. *Missed*: clk_eth misses its out-of-context aim (151.0 against
   166.7 MHz, `runs/ooc`), limited by the 5.05 ns clock-to-output of a
   DP16KD without its output register in the control path's receive
   buffer, which yosys does not infer. In the whole design clk_eth is met
   at grade 7 (route 4: 161.4 and 153.9 MHz).
4. Clock loss is tested with scaled timers and scan lengths only; the
   full-length 20 ms case, the status LEDs and a PLL phase slip are not
   simulated. The S3 check compares the four data lanes, because a 2 UI
   skew of the forwarded clock cannot be seen at its pin.
5. The reference lane is chosen to the clk_proc cycle, and lanes arriving
   in the same cycle go to the lowest index. A restart can move clk_proc by
   a crossing period against the lanes, so with lane skews below one cycle
   the latency measured from the earliest lane can differ by a few UI
   between restarts. Two lanes sampled right at a clock edge could also
   cause one extra relock. Neither has been simulated.
6. The control path answers raw Ethernet frames of EtherType 0x88B5. IPv4,
   ARP and UDP are not built, there is no MDIO master (MDIO is held as an
   input), and the RGMII pin timing has no budget yet. The PHY's internal
   RGMII delays are an assumed figure.
7. The output launch is measured again after every new timeline phase
   instead of reusing a stored one. On hardware a left-side reference lane
   can be off by up to 1 UI if the two lane PLLs are not phase-aligned (an
   assumption of the sclk phase detector), and the receiver's fixed latency
   of 11 UI holds only while its sampling point lies in the first UI of the
   delay line; beyond it the output leaves 1 UI late (289 UI).
8. The left frame-done crossing is held short only by the floorplan, which
   binds its flip-flops beside the left lanes; nothing fails if its routed
   delay exceeds half a word. The left lanes' frame offsets reach the
   sclk_right select in up to 8.0 ns (route 4); they are read a frame
   after they last changed, and no constraint bounds them.
9. The time the timeline takes to lock is not bounded by the specification
   or checked, which is why planted fault 3 is listed as equivalent.
10. The track scan compares every track inside the window only while at most
    42 valid tracks lie within TRACK_WINDOW of the muon in φ. The generated
    events never exceeded 31, and a denser event can lose a track by design.
11. Size figures above the architecture's estimates (estimates, not
    targets): the scorer takes 12,455 LUT4 positions against 10,000, and the
    ranker alone 3,709 LUT4 against 2,800 for ranking and framer together.
12. The CI testbench scans 4 taps of 1 frame each; the full scan of 128
    taps of 4 frames is only run in the receiver's own unit test, which is
    not committed.
13. Release checks (`doc/release_checks.rst`, `make release-checks`, outside
    CI) were run on the RTL of commit bf6a7e8: 95.1% line coverage, the
    smoke, errors and resets cases on the synthesized netlist (346/0, 918/0
    and 981/0, as on the RTL), and the four-state Icarus run 16/0. The
    netlist is built with the testbench's scaled timers, the clock-loss case
    has not been run on it, and the four-state run holds the lanes idle.
    No bitstream has been packed, and no grade has four routed seeds of the
    current design.
14. The testbench reads the emptied mask of each event through a
    hierarchical reference, not through the LANE_EMPTIED register, because
    an RGMII read takes longer than an event. At power-up every case locks
    on lane 0, so other reference lanes are exercised only after the
    restarts of the clock-loss case.
15. nextpnr 0.11.1 ignores BANK VCCIO lines and unknown LPF statements, so
    `tools/check_constraints.py` is the only check of bank voltages.
16. A register request that the bridge abandons because its target clock
    stopped may still take effect if the clock returns without a reset.
17. The efficiency figures hold only for the project's simplified event
    generator.
18. The host tools have not been run against a board, and the comparison
    has not been run on a spy dump of the RTL testbench.
19. The matcher met its out-of-context aim only with the slot bands of
    `flow/floorplan.py`. In the whole design any region constraint stalled
    the static placer's strict legalisation (commits 270a696 and 21cf2c8),
    and binding a flip-flop that nextpnr packs with its LUT aborted the
    annealing, so the full flow binds only the three crossing register
    groups.
