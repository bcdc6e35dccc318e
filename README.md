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
pin plan and the specification's clock table, runs eight unit testbenches and
eleven top-level testbench cases against the model, and thirteen more on
each of two testbenches built with nine features, at 5/2 and 7/3 (`make
tb-nf9`: the bank switch to the quality forest and back, the quality forest
through the spy comparison, and nine-feature copies of the eleven cases
scored with the quality forest, each at the 287.00 UI launch), runs the
power-up case on twelve seeds with every flip-flop that the RTL gives no
value started at random (`make tb-random-start`), synthesizes the whole
design, checks every path between clocks of the netlist against the crossing
list, packs it for the device and checks that every planted fault in
`tests/mutants/table.tsv` is caught. The stages run side by side, each with
its log in `build/ci/`, and a summary of every stage ends the run. The run
time of the current commit is given under Status.

The tools are those installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046 and Python 3.11. The model
needs numpy, scikit-learn and pytest.

Full-size runs are outside CI:

| Command | Result |
|---|---|
| `make pnr GRADE=8 SEED=2` | place and route, report, summary, timing census and placement picture in `build/pnr/` |
| `make tb-long` | the PLL model test, the clock-loss cases (`clockloss`, `clockloss_skew` with the left lane PLL drawn at every restart, `steer_timeout` with a phase search that never aligns) and the spy cases with a planted output fault; every case runs and the target fails at the end if any failed |
| `make clockloss-full-unsteered` | the full-size restart with a left lane PLL that ignores every phase step |
| `make tb-skew-window` | lanes at both edges of the accepted skew through restarts at 5/2 and 7/3 |
| `make netlist-switches`, `make netlist-clockloss` | the launch fault switches and the clock-loss case on the synthesized netlist |
| `sh rtl/score/growth.sh` | the scorer's growth with nine features in the whole design's synthesis |
| `make clockloss-full` | one restart at full size (unscaled timers and scan), about 35 minutes |
| `make tb-sustained` | 2,000 full events back to back at 5/2 and 7/3 |
| `make tb-sustained-nf9` | 2,000 full events scored with the quality forest on the NF 9 testbench at 5/2 and 7/3, each at the 287.00 UI launch |
| `make link-unit` | the link receiver's unit testbench over all 216 frame positions |
| `make release-checks` | netlist smoke run, four-state run, line coverage and cell model tests, about 1.5 hours |
| `make pnr-grades` | the same netlist at grades 8 and 7, side by side |
| `make routes GRADE=8` | four seeds side by side |
| `make routes GRADE=7 PROC_RATIO_NUM=7 PROC_RATIO_DEN=3` | four seeds at grade 7 with the 7/3 netlist, in `build/pnr/grade7-seedS-7-3` |
| `make release` | every release figure: the above, four seeds at grade 8 with the 5/2 netlist and four at grade 7 with the 7/3 netlist, a packed bitstream of each grade's committed seed (2), the parts side by side (`RELEASE_JOBS`, 8); `make release NF=9` makes the same figures of the nine-feature build, with its own netlists, testbench folders, case copies and routes |
| `make ooc` | every unit alone, out of context at grade 7 |
| `python3 tools/congestion_estimate.py --groups 20 PLACED.json` | routing demand of a placement and the net groups that load its hot tiles |
| `python3 -m model.train` | forest training, tag efficiency and quantization loss in `runs/forest/` |

Every stage is redone only when the content of its inputs changes
(`tools/stage.py`). Link `build/` to a cache folder to keep results between
sessions.

## Status

Release 2.0 is to close the board on both grades with the output launched
one UI earlier, the left lane PLL steered onto the right UI grid after every
lock, the dense-event counter and the shortened scan and timeline paths. It
is not met: grade 7 misses clk_proc. Route 33 (`runs/route33`) is the latest
run of the release parts, from a clean clone with an empty HOME: the routes
of commit 34f5ccc and the simulation and netlist parts of commit 4885d38,
which has the same RTL, constraints and flow. That RTL gives every
flip-flop whose start value matters a configuration value, counts a frame
with another tag and a failed CRC as a CRC error, keeps STATUS bit 0 and
LED 0 on clk_bx alone through a restart, and takes the processing reset on
a clk_proc edge before the writes of stored settings, and the release
checks' simulation netlist is synthesized by the routed netlist's commands.
Every simulation and netlist part passed. Grade 8 meets every clock,
crossing and hold on the committed seed 2 (clk_proc 101.88 MHz) and on
seeds 1, 3 and 4 (104.47, 100.62 and 102.57 MHz). Grade 7 at 7/3 misses clk_proc
on every seed (88.53 to 92.48 MHz against 93.33) on a lane's arrival
verdict into the writes of list replica 1 (known issue 1); its other clocks,
crossings and hold are met. The figures below come from route 33 unless a
row names another run. Route 31 (`runs/route31`, commit 8bdecd2) was the
last single `make release`, and route 32 (`runs/route32`, commit a8e39ff)
the routes of the relock select register.

Release 1.0 is commit 70760f2 (route 23, `runs/route23`, `make release`
with exit status 0, four grade 8 seeds met). Routes 18 (commit d8dfb89), 19
(commit 7d30b57), 20 (commit 86cdf13), 21 (commit 7b9dae9) and 22 (commit
65a9d04) are the earlier release runs, route 24 the grade 7 closure at 7/3
(commit f45ae9c) and route 25 grade 8 seeds 3 and 4 of the same RTL. Figures
name the run that made them. The out-of-context figures come from
`runs/ooc`, and the simulation figures from the commit that carries this
README unless a row names another.

| Requirement | State | Figure and source |
|---|---|---|
| Whole design at full width: 30 lanes, 6 lists, 8 matcher and kinematics slots, 32 trees, 4 output lanes, spy buffers, lane monitors, Ethernet control over UDP, left lane PLL steering | built | every unit in `rtl/`, synthesized and packed in CI: 35,601 LUT4, 6,947 CCU2C, 576 TRELLIS_DPR16X4, 37,411 TRELLIS_FF, 121 DP16KD, 104 MULT18X18D, 3 EHXPLLL; 57,630 TRELLIS_COMB of 83,640 (68%) after packing (clean-clone CI run of commit 4e82829) |
| Bit-exact against the model | met in simulation | top-level cases smoke 356/0 (and 8/0 for its spy comparison), errors 1,333/0, resets 1,550/0, domain_resets 1,950/0, control_udp 486/0, reset_probes 1,805/0, mgmt_reset 1,947/0, dense 879/0, tag_errors 527/0, bx_gap1 600/0, bx_gap8 600/0; nine-feature build 13,575/0 at 5/2 and at 7/3; power-up from random start states 12 of 12 seeds; unit testbenches matcher 1,476/0, scorer 23,082/0 (8 and 9 features), ranker 800/0, assembler 516/0, spy 85,153/0, monitors 4,202/0, link 35,712/0, registers 415/0 (clean-clone CI run of commit 4e82829); link 254,454/0 over all 216 frame positions with `LINK_SWEEP=216` (route 33) |
| One full event every 18 crossings, sustained | met in simulation | `make tb-sustained`: 2,000 events of 96 tracks, 8 muons and 12 jets back to back, 10,151/0 at 5/2 and at 7/3, every event at 287.00 UI; the same on the nine-feature build with the quality forest, 10,151/0 at both ratios (route 33, commit 4885d38) |
| Fixed latency of 24 crossings or less, identical at both ratios and after every restart, to the UI | met in simulation, except after a phase search that ends at its bound (known issue 21) | 287 UI (597.9 ns) from clk_bx in every CI case at 5/2 and 7/3; `clockloss_skew` with the left lane PLL's offset drawn across the whole range at every restart (a third of the draws within 0.05 UI of half a UI) 2,381/0 on commit f7f109a: 286.50 UI (596.88 ns) after the earliest lane at power-up and after all 12 restarts, 287.00 UI after clk_bx, 283.07 to 283.43 UI after the latest lane, sclk_left −0.077 to 0.153 UI from the right grid after each search (run beside route 26, whose `make tb-long` stopped before it); the same launch with 30,993/0 on the respaced case of commit cf39024; `skew_window` 2,652/0 at 5/2 and at 7/3, 287.00 UI at every restart (route 26) |
| Realignment after clock loss without host action, within 20 ms | met in simulation at full size | `make clockloss-full` 1,194/0, receivers aligned 15.54 to 15.55 ms after clk_bx returned, 287.00 UI before and after; `make clockloss-full-unsteered` 1,198/0, aligned 15.30 ms after the return after 16 phase steps with the unsteered bit set, 286.00 UI before and after (route 33, commit 4885d38). Earlier: `make clockloss-full`: receivers aligned 15.85 to 15.87 ms after clk_bx returned, 1,192/0, 287.00 UI before and after (route 26, commit f7f109a); with a left lane PLL that ignores every phase step, receivers aligned 15.40 to 15.53 ms after the return with the unsteered bit set and the launch unchanged, 1,191/5, the five failures being lane monitor frame counts (known issue 21; commit f7f109a, run beside route 26); `make tb-long` at scaled timers (route 26): clockloss 2,995/0, spy_stuck 363/0, spy_late 512/0, steer_timeout 7,150/4,578 (known issue 21) |
| Grade 8 closure, every clock | met by commit 34f5ccc on all four seeds (route 33, the release parts run from a clean clone); met by commit a8e39ff on the committed seed and two others; not met by commit 8bdecd2 on the committed seed | route 33 (commit 34f5ccc, `runs/route33`), seeds 1 to 4: clk_proc 104.47, 101.88, 100.62, 102.57 MHz; sclk_left 160.88, 161.68, 171.50, 153.56; sclk_right 152.70, 146.84, 144.49, 146.35; clk_eth 173.85, 149.66, 162.02, 158.23; clk_rx 165.89, 151.84, 161.68, 172.41; clk_mgmt 145.50, 151.86, 140.81, 168.10; every crossing and hold met (worst hold 0.017 ns). Route 32 (commit a8e39ff, `runs/route32`), seeds 2 to 4: clk_proc 101.19, 103.41, 107.64 MHz; sclk_left 166.69, 156.13, 159.49; sclk_right 157.83, 158.68, 162.95; clk_eth 155.67, 162.00, 154.75; clk_rx 201.45, 183.28, 196.97; clk_mgmt 161.73, 131.94, 140.98; every crossing and hold met (seed 1 had not finished when recorded). Route 31 (commit 8bdecd2, `runs/route31`), seeds 1 to 4: clk_proc 101.35, 94.68 (missed), 106.02, 101.35 MHz; sclk_left 166.53, 165.45, 155.96, 160.95; sclk_right 158.25, 160.44, 157.98, 152.51; clk_eth 169.46, 156.67, 155.71, 158.53; clk_rx 174.89, 173.79, 164.74, 175.44; clk_mgmt 147.51, 133.37, 134.73, 131.37; seed 2 also misses hold by 37 ps. Route 29 (commit 0498781, `runs/route29`), seeds 1 to 4: clk_proc 113.22, 110.73, 113.83, 110.90 MHz; sclk_left 159.41, 152.88, 161.11, 172.35; sclk_right 139.80, 139.28, 145.67, 145.45; clk_eth 129.68, 132.15, 120.37 (missed), 111.42 (missed); clk_rx 206.02, 207.60, 191.94, 194.21; clk_mgmt 109.64, 101.64, 110.38, 126.44; seeds 1 and 2 meet every clock, crossing and hold. Route 28 (commit 78f3991, `runs/route28`), seeds 1 to 4: clk_eth 123.00, 124.53, 122.64 (missed) and 128.34 MHz; clk_proc 111.64, 107.39, 107.89, 110.08; sclk_left 161.37, 170.91, 160.41, 160.72; sclk_right 144.74, 137.63, 143.14, 142.05; seed 4 meets every clock, crossing and hold. Route 27 (commit 88ab36b): clk_eth 111.31 to 119.69 MHz on all seeds (`runs/route27`). Route 26 (commit f7f109a), seeds 1 to 4: clk_eth missed at 110.08, 110.22, 111.35 and 117.07 MHz on the control executor's response enables; clk_proc 100.74, 102.89, 106.47, 105.74; sclk_left 159.24, 167.64, 174.55, 170.62; sclk_right 132.77, 131.60, 131.67, 147.38; clk_rx and clk_mgmt met (`runs/route26`). Release 1.0: route 23 (commit 70760f2), seeds 1 to 4 clk_proc 106.26, 103.61, 100.86, 104.05 MHz, every clock met; routes 24 and 25 (commits f45ae9c and f58516a, the same RTL): all four seeds met, clk_proc 109.33, 109.83, 112.76, 109.54 |
| Grade 7 closure at 7/3, every clock | met by commit f45ae9c; not met since (route 33 closest) | route 33 (commit 34f5ccc), seeds 1 to 4: clk_proc 88.53, 89.20, 91.53, 92.48 MHz against 93.33 (all missed, 10, 1, 2 and 1 failing endpoints); sclk_left 145.14, 142.35, 148.90, 132.68; sclk_right 130.34, 133.23, 135.35, 135.81; clk_eth 132.82, 150.78, 144.82, 149.03; clk_rx 156.72, 155.62, 147.75, 156.86; clk_mgmt 122.07, 116.66, 139.65, 122.70; every crossing and hold met (0.063 to 0.094 ns). Route 31 (commit 8bdecd2), seeds 1 to 4: clk_proc 84.85, 82.95, 91.68, 86.25 MHz against 93.33 (all missed); sclk_left 134.19, 138.29, 145.56, 140.81; sclk_right 134.08, 132.15, 129.50, 134.61; clk_eth 140.71, 135.24, 137.32, 149.52; clk_rx 172.71, 182.25, 153.33, 168.29; clk_mgmt 130.40, 127.81, 118.99, 114.92; hold met (0.094 ns). Route 29 (commit 0498781), seeds 1 to 4: clk_proc 91.42 (missed), 96.94, 96.23, 97.11 MHz against 93.33; sclk_left 148.96, 124.78, 130.01, 131.70; sclk_right 117.44 (missed), 111.19 (missed), 122.52, 109.42 (missed); clk_eth 116.09, 116.32, 112.94, 107.12 (all missed); clk_rx 164.31, 174.00, 162.73, 132.47; clk_mgmt 104.98, 115.25, 127.83, 122.31; hold missed by 72 ps at seed 3 (a sector list block RAM data input). Route 28 (commit 78f3991), seeds 1 to 4: clk_eth 101.47, 106.27, 110.18, 99.83 MHz (all missed); clk_proc 92.76 (missed), 93.14 (missed), 97.99, 90.38 (missed); sclk_right 115.02 (missed), 127.93, 125.75, 101.71 (missed); hold missed by 72 ps at seed 3 (lane monitor block RAM data input); route 27 (commit 88ab36b): clk_eth 97.76 to 105.79 MHz, clk_proc 94.85 to 95.40 on three seeds. Route 24 (commit f45ae9c, the 7/3 netlist, `runs/route24`), seeds 1 to 4: clk_proc 97.53, 94.50, 97.44, 97.52 MHz against 93.33; sclk_left 126.52, 132.45, 131.51, 135.87; sclk_right 125.61, 120.31, 121.04, 123.32; clk_eth 145.29, 132.01, 153.78, 146.03; clk_rx 194.70, 151.81, 169.03, 161.58; clk_mgmt 119.98, 116.63, 108.34, 121.39; no failing endpoint in the census of the six clocks, every crossing and hold met. Route 26 (commit f7f109a), 7/3, seeds 1 to 4: clk_eth missed at 107.28, 108.81, 106.93, 103.41 MHz on the control executor; clk_proc 96.37, 94.71, 91.60 (missed, the timeline's window-tag copy, -0.203 ns), 95.47; sclk_left 145.29, 150.88, 147.89, 141.48; sclk_right 120.58, 122.47, 122.28, 129.10; every crossing and hold met (0.094 ns) (known issue 1) |
| Every clock crossing listed and bounded in the routed delays | met on every finished route of routes 19 to 33 | `tools/crossing_check.py` on route 33 (commit 34f5ccc), every seed of both grades: 6,832 paths in 41 listed crossings, none unlisted, every bound and skew limit met; on route 31 (commit 8bdecd2), every seed of both grades: 6,830 paths in 41 listed crossings, none unlisted, every bound and skew limit met; on route 29 (commit 0498781), every seed of both grades: 6,832 paths at grade 8 and 6,833 at grade 7 in 41 listed crossings, none unlisted, every bound and skew limit met; on route 26 (commit f7f109a), grade 8 and grade 7 seeds 1 to 4: 6,845 to 6,848 paths in 41 listed crossings, none unlisted, every bound and skew limit met; route 24 at grade 7: 6,258 paths in 39 crossings; in CI the netlist is checked against the list |
| Hold at every clock | missed on route 31 grade 8 seed 2 (37 ps, the scorer's forest write address into a distributed RAM write address), route 29 grade 7 seed 3 (72 ps, `write_choice` into a sector list block RAM data input), route 28 grade 7 seed 3 and route 27 grade 7 seed 4 (72 ps, `write_word` into a lane monitor block RAM data input, gated since commit 102df14); met on every other route of routes 22 to 33 | `tools/hold_check.py` with an assumed 0.3 ns clock-skew allowance: route 33 (commit 34f5ccc) worst slack 0.017 ns at grade 8 and 0.063 to 0.094 ns at grade 7 over 85,523 endpoint arrivals; route 31 (commit 8bdecd2) worst slack 0.059 ns on grade 8 seeds 1, 3 and 4 and 0.094 ns on grade 7 seeds 1 to 4 over 85,550 endpoint arrivals; route 26 (commit f7f109a) grade 8 seeds 1 to 4 worst slack 0.059 ns and grade 7 seeds 1 to 4 0.094 ns over 85,328 endpoint arrivals; route 24 grade 7 seeds 1 to 4 0.094 ns. Grade 7 missed by 72 ps at elastic-buffer data inputs on routes 4, 18, 19 and 20, before the gated write data of commit 39f706a |
| Scorer growth with the quality feature at most 1.10 | met in synthesis | the scorer's own cells in the whole design's synthesis at NF 8 and 9: 1.047 in LUT4 positions, 1.080 in LUT4, 1.043 in flip-flops (`rtl/score/growth.sh` on commit cf39024, `runs/scorer-growth`); out of context 1.080 in LUT4, 1.045 in LUT4 positions (`rtl/score/ooc.sh` on commit 76a63f8, `runs/ooc`) |
| Quantization loss at most 0.02 at 1% mistag | met | eight features 0.0002 (0.5257 quantized against 0.5259 float), nine features 0.0030 (0.5277 against 0.5306) (`runs/forest`) |
| Every port has its pin and I/O standard, banks at 2.5 V and 3.3 V | met | `doc/pin_plan.rst`, checked in CI by `tools/check_constraints.py` |
| Timing budget of each external interface | written | `doc/io_timing.rst`, with the assumed figures marked |
| Planted faults caught by CI | met | 4 of the 4 listed faults that are not equivalent, one of them in the constraints; 1 more listed as equivalent with its reason (`tests/mutants`) |
| Control over UDP, ARP and ICMP echo, MDIO master, status LEDs | met in simulation | case `control_udp`: ARP, echo, register access, every dropped-frame kind and its counter, MDIO reads and writes to a PHY model, the four LEDs; every case loads its forest and reads its spy over UDP |
| Spy comparison with the model per output bit | met in simulation | `smoke` dumps its frozen spy and `python3 -m tools.host spy-compare` finds no mismatch; `spy_stuck` and `spy_late` show exactly the planted output bit and the late lane's 151 bits; not run on a board |
| Release checks | met by release 1.0; for release 2.0 every simulation and netlist part passes, the grade 7 routes do not | route 33, the release parts from a clean clone with an empty HOME in two make commands, the routes of commit 34f5ccc and the other parts of commit 4885d38 (same RTL, constraints and flow; `runs/route33`): every simulation and netlist part passed (release-checks with line coverage 94.4%, 3,040 of 3,222 lines, on the simulation netlist that the routed netlist's commands now make; sustained and nine-feature sustained 10,151/0 at both ratios; skew window 38,742/0; `tb-long` with `clockloss` 69,621/0, `clockloss_skew` 30,994/0 and `steer_timeout` 7,366/0; full-size clock loss 1,194/0; unsteered 1,198/0; link sweep 254,454/0; netlist clock loss 69,621/0; netlist switches), grade 7 routes missed clk_proc, both committed seeds packed (1,562,149 bytes at grade 8 and 1,564,432 at grade 7, not committed), exit status 2 of the routes' make command on grade 7. route 31, `make release` from a clean clone of commit 8bdecd2 with an empty HOME (`runs/route31`): every simulation and netlist part passed (release-checks with line coverage 94.0%, 2,922 of 3,108 lines; sustained and nine-feature sustained 10,151/0 at both ratios; skew window 38,742/0; `tb-long` with `clockloss` 69,621/0, `clockloss_skew` 30,994/0 and `steer_timeout` 7,366/0; full-size clock loss 1,194/0; unsteered 1,198/0; link sweep 254,454/0; netlist clock loss 69,621/0; netlist switches), exit status 2 on the routes, both committed seeds packed (1,563,923 and 1,567,903 bytes, not committed). Route 29, `make release` from a clean clone of commit 0498781 with an empty HOME (`runs/route29`): every simulation and netlist part passed (release-checks with line coverage 94.0%, 2,910 of 3,096 lines; sustained and nine-feature sustained 10,151/0 at both ratios; skew window 38,742/0; `tb-long` with `clockloss` 69,621/0, `clockloss_skew` 30,994/0 and `steer_timeout` 7,366/0; full-size clock loss 1,194/0; unsteered 1,198/0; link sweep 254,454/0; netlist clock loss 69,621/0; netlist switches), exit status 2 on the routes, both committed seeds packed (1,556,450 and 1,558,034 bytes, not committed). Route 28, `make release` from a clean clone of commit 78f3991 with an empty HOME (`runs/route28`): every simulation and netlist part passed (sustained 10,151/0 and nine-feature sustained 10,151/0 at both ratios, skew window 38,742/0, `tb-long` with `steer_timeout` 7,366/0, full-size clock loss 1,194/0, unsteered 1,198/0, link sweep 254,454/0, netlist clock loss 69,621/0), exit status 2 on the routes, both committed seeds packed (1,554,476 and 1,556,427 bytes, not committed). Route 26, `make release` from a clean clone of commit f7f109a with an empty HOME (`runs/route26`): release-checks passed (coverage 93.7%, 2,815 of 3,004 lines, by the eight CI cases; multiplier, block RAM, netlist smoke and four-state runs as before), netlist switches and netlist clock loss passed, sustained 10,147/0 at both ratios, skew window 2,652/0 at both ratios, full-size clock loss 1,192/0, link sweep 254,454/0; `tb-long` failed on `steer_timeout`; routes as above, exit status 2 after 2.8 hours, each committed seed packed although it missed (1,552,850 and 1,557,305 bytes, not committed). Release 1.0: route 23 (commit 70760f2), exit status 0, bitstream 1,534,208 bytes (not committed) |

`make ci` passed on a clean clone of commit 41bca83 with an empty HOME in
411 s with nothing else running, of commit 4e82829 in
637 s while route 33's routes and release parts held the machine, of commit a469008 in
573 s while eight place-and-route runs held the machine, of commit 9c73386 in
403 s with nothing else running, of commit 620b3a4 in
425 s while ten place-and-route runs held the machine, of commit 0b61930 in
237 s with nothing else running, of commit 78f3991 in
635 s while route 28's eight routes held the machine, of commit 1af70d3 in
351 s, of commit 63b76df in
375 s, and of commit 829d47b in
344 s (5.7 minutes) while four place-and-route runs held four of the 15
cores, against the 20 minutes aimed at, and on commit 5beebbb in 428 s at
a low priority beside eight of them. Commit bef3a2d,
before the new cases, passed in 280 s with nothing else running.

## Known issues

Each item says what is missing or weak and why. Items marked *missed*
are targets that have not been met yet, with the best figure so far.

1. *Missed*: release 2.0 on both grades from one commit. Five release
   runs have missed it. Route 26 (commit f7f109a) missed clk_eth on all
   eight seeds on the control executor's response enables; route 27
   (commit 88ab36b) registered the answer-buffer writes, and clk_eth still
   missed everywhere (97.76 to 119.69 MHz); route 28 (commit 78f3991) made
   every signal between the register bus and the executor start or end on
   a flip-flop. Route 29 (commit 0498781) drove the bus from logic-free
   copies and met grade 8 on the committed seed and one other, but the
   placer split the executor between the top right corner and the bridges,
   so clk_eth missed on every grade 7 seed (107.12 to 116.32 MHz), and
   lane 18's receiver lay 20 rows from its pad, so sclk_right missed on
   three. Route 31 (commit 8bdecd2, `runs/route31`) binds the receive and
   answer buffers and the executor's 84 bus copies below the RGMII pads and
   each lane's elastic buffer to the block RAM row nearest its pad. That
   fixed both: clk_eth meets on every seed of both grades (135.24 to
   149.52 MHz at grade 7) and sclk_right too (129.50 to 134.61 MHz). It
   cost clk_proc, which the control path now crowds at the top middle of
   the die beside the scorer and list replica 1: grade 7 misses it on every
   seed (82.95 to 91.68 MHz against 93.33) and grade 8 on the committed seed
   2 (94.68 MHz against 100; seeds 1, 3 and 4 meet every clock, crossing and
   hold). The failing paths cross the die into the timeline's window-tag
   copy of lanes 28 and 29 (decode of the relock select, then 9 to 10 ns of
   routing, worst -1.341 ns at grade 7 seed 2) and from a lane's arrival
   window into list replica 1 in block RAM row 22 (grade 7 seed 1, 5.95 ns
   in the last hop, -1.071 ns). Grade 8 seed 2 also misses hold by 37 ps on
   the scorer's forest write address into a distributed RAM write address.
   Commit 1539f10 loads the copies' relock select from a register a cycle
   ahead, with a simulation check against the decoded select. Its routes
   (route 32, commit a8e39ff, four of eight recorded) close grade 8 on the
   committed seed 2 and seeds 3 and 4, and raise grade 7 seed 4 from 86.25
   to 89.28 MHz, now limited by the writes into list replica 1 (-0.487 ns)
   and lane monitor paths (-0.148 ns). Route 33 (commit 34f5ccc, the same
   floorplan and timing paths with the power-up and reset mends) meets
   grade 8 on all four seeds, and misses
   grade 7 on all four seeds at 88.53 to 92.48 MHz on one to ten endpoints,
   nearly all a lane's arrival verdict into list replica 1 (worst -0.582 ns,
   6.27 ns in the last hop). The list write path
   has no fix yet: the control anchor could move off the replica's columns,
   or each replica could take its write data from a register of its own if
   the 7/3 cycle budget allows the cycle.
2. Grade 7 is built at 7/3 (Specification, Clocks), so 100 MHz (5/2) at
   grade 7 is not a target and is no longer pursued. Its record stays in
   `runs/route24`: the best 5/2 route at grade 7 (commit f45ae9c, seed 1)
   met clk_proc at 101.47 MHz and missed sclk_right at 105.23 MHz on lane
   29's scan control, from the framer state through the tap verdict into
   `run_count` (seven levels with 7.2 ns of routing), and seeds 2 to 4 were
   limited at 95.48 to 98.00 MHz by the window-tag copy into the timeline's
   reference groups and by a lane verdict into the list writes.
3. The link receiver judges a scan tap only on frames at a frame boundary
   it holds and starts a new window where the frame moves by a bit, so its
   unit testbench passes (29,188/0 in CI, 248,526/0 over all 216 frame
   positions, commit 71f73e3 with the reset cases). Since commit 9b8e3cf
   it also sends a lane without jitter from three resets and checks that
   the receiver centres between two lane edges (33,240/0 in CI, 253,166/0
   with `LINK_SWEEP=216`). Since commit 3e6dcb9 the link unit testbench
   checks both edges of the receiver's window at every alignment against
   the window it works out from the lane phase, after a 2 UI skew change
   and after a lane drops inside a scan pass and returns within it
   (35,709/0 in CI, 254,451/0 with `LINK_SWEEP=216`). The top-level
   testbench still does not compare the vectors' recovery windows after a
   skew change or a drop with its own, and no top-level case brings a lane
   back into a pass it spoiled. The receiver grew to 339 LUT4 positions per lane
   out of context, about 3,480 more over the 30 lanes. Since commit
   d8dfb89 the frame-done toggle is decided a cycle before the frame's last
   word and copied at that word's edge, so that the floorplan can bind the
   copy. Only a reset can end publishing in that cycle. The link unit
   testbench resets a publishing lane there and one cycle either side, and
   checks that the frame toggles with its previous frame's tag and CRC bit,
   so that the assembler empties it as a tag error. That reset also leaves
   the frame's last buffer word unwritten, and that the assembler never
   reads it follows from the tag error but is not checked. A lane cannot
   start publishing in that cycle, which a monitor showed for the 27
   starts of one CI run but no check enforces.
4. The left lane PLL is steered onto the right UI grid after every lock
   (Specification, Left lane PLL phase), and the output launches one UI
   earlier, 287 UI after a right earliest lane. The port behaviour of the
   EHXPLLL's dynamic phase shift (PHASESEL 00 selects CLKOS, PHASEDIR 1
   advances, the falling PHASESTEP edge applies the step) is taken from
   Project Trellis's restatement of the vendor's PLL usage guide, because
   the guide itself could not be read here, and has not been checked on a
   board; the testbench's PLL model follows the same reading. The side
   phase detector errs by up to 0.16 UI, so the search can stop one step
   (0.125 UI) apart between restarts, which moves the launch from a left
   earliest lane by that fraction but never by a UI. The residue budget
   takes the crossing list's 0.5 ns bound on the detector's sample routes
   and leaves out the clock paths from each PLL through ECLKSYNCB and
   CLKDIVF. The 7/3 latency budget keeps 0.3 ns of spare with the earlier
   launch. Because the detector runs on clk_eth, the receivers wait at
   power-up for the PHY reset and settling time (11 ms).
5. The scaled `clockloss` case failed 37 checks over UDP at commit
   12b1efc because lane 14 was emptied for 37 events after restart 5
   (`runs/trace-clockloss`). Its four-tap scan passed taps 0, 32 and 64
   and, a bit later, tap 96. The receiver of that commit did not end a
   window where the frame moved, so it centred the lane on tap 48, where
   the lane took CRC errors and lost frame lock after it had aligned.
   Commit 1976751 ends a window at such a move. The link unit testbench's
   coarse-scan case (commit d6dd727) fails on the receivers of 12b1efc and
   31b669d and passes from 1976751 on. The errors at tap 48 came from the
   top-level testbench: lanes without a drawn phase reach their pins
   through a zero-delay continuous assignment, which Verilator 5.046 can
   apply late, so about 11% of their edges arrive 0.9 ns late or more and
   0.5% 1.3 ns or more. A lane whose tap 0 fails and whose tap 64 passes
   is still centred on tap 48; none of the 750 scans of the case at commit
   f58516a was centred beyond tap 32. The variant with a pre-roll of 578
   events (lane 26) has not been traced.
6. Clock loss is not simulated with a PLL that slips its output phase while
   it keeps lock. The S3 check compares the four data lanes, because a 2 UI
   skew of the forwarded clock cannot be seen at its pin.
7. Every domain reset is probed alone in mid-traffic (`domain_resets`,
   `reset_probes`, `mgmt_reset`), with these gaps. The ODDRX2F cells and
   the forwarded clock cannot be reset alone without stopping sclk_right,
   so the output path probe resets the framer, serializers and output
   timeline only. An answer cut short by a control reset is not tested. Since
   commit 2d330d0 `reset_probes` reaches the management bridge's wait for
   an abandoned request (clk_mgmt stopped mid-request for 1.9 and 5.0 µs
   with the next request arriving while the bridge waits) and checks the
   outcome that the interface document gives; the refusal of a request
   during the withdraw's release is stated from the RTL but not tested, and
   the processing bridge's wait is not probed. A clk_proc stop of whole events while the PLL
   stays locked leaves the processing timeline on its phase but behind the
   lanes' tags. The timeline gives up the tag after eight such events and
   learns it again with its sweep (Specification, Timeline); in
   `reset_probes` it unlocked 3.24 us and locked again 6.82 us after
   clk_proc returned, with no processing reset (commit e42f580, 8,991
   checks passed in the seven cases). Every lane is emptied in the events
   until then.
8. Hold at the elastic-buffer writes at grade 7 was 72 ps short at four
   data inputs on route 20 (lanes 13, 18, 25 and 26, `word_shift` to
   `DIB`), at two on route 19 and at one on routes 4 and 18, with the
   check's assumed 0.3 ns clock-skew allowance. Commit 39f706a gates the
   write data, so that no flip-flop drives a block RAM data input without
   routing between, and route 22 at grade 7 seed 1 meets hold (worst
   0.094 ns); one grade 7 seed has been read. The skew allowance is an
   assumption, not a figure of the device. The frame-done toggles are
   bounded by a spread of 2.2 ns, which is what the timeline's window
   arithmetic asks (Clock crossings document), and each route by 9.0 ns:
   0.636 ns spread on route 22 at grade 7, 0.398 ns on route 20 at grade 8
   seed 4. The side beats, copied and bound as one block since commit
   6a497e2, spread by 0.150 to 0.178 ns against 0.5 ns on every finished
   route of routes 19, 20 and 22.
9. The track scan compares every track inside the window only while at most
   42 valid tracks lie within TRACK_WINDOW of the muon in φ, and a denser
   event can lose a track by design. Such events are counted in
   DENSE_EVENTS and flagged in the spy record (Specification, Track scan).
   The generated events almost never set the flag (0 of 751 slots at a
   window of 32, 16 at 255), so only the directed events of
   `tests/cases/dense_scan.events` and the `dense` case reach it. The
   counter's saturation and a clearing write in the cycle of a count are
   not tested at board level. The review's 24-track example is scanned
   whole at this board's sector size; its miss is tested at 96 tracks.
10. Size figures above the architecture's estimates (estimates, not
    targets): the scorer takes 12,455 LUT4 positions against 10,000, the
    ranker alone 4,060 LUT4 against 2,800 for ranking and framer together,
    the control path with UDP, ARP, ICMP and MDIO about 3,171 LUT
    positions, which with the lane monitors exceeds its 2,600 line, and the
    30 link receivers about 10,200 LUT4 positions against 7,200, to which
    the elastic-buffer write-data gate of commit 39f706a adds 36 LUT4 per
    lane (1,080 in all) to fix the hold misses of known issue 8. The
    dense-event flag and counter add 572 LUT4 (34,923 in all, CI synthesis
    of commit 3d08b34).
11. Release checks: `make release` ran from clean clones of commits
    d8dfb89 (route 18), 7d30b57 (route 19) and 86cdf13 (route 20) with an
    empty HOME. On all three every simulation and netlist part passed.
    Route 18 routed all four seeds, which missed sclk_right only, packed
    the committed seed's bitstream and ended with exit status 2. Route 19
    had routed seeds 1 to 3 when its record was written, and route 20
    seeds 1, 2 and 4; the exit status and bitstream of those two runs are not
    recorded. Commit d8dfb89's planted-fault table still
    pointed at lines that the timeline's tag relearning had moved, so
    `make mutants` failed there; commit 01f4e0d moves the rows, and CI
    passes from it on. Two files stay below 90% line coverage:
    `request_executor.sv` (82.4% in route 33, mostly functions that Verilator
    evaluates at elaboration) and `management.sv` (88.5%, restart steps,
    the PHY control register and error answers). Since commit f01979c the
    `+no_probe` and `+ignore_side_delay` switches each make the smoke case
    fail on the netlist with the lane timing drawn and the left lane PLL a
    UI late, where it passes without them (`make netlist-switches`), and
    `clockloss` runs once on the netlist (`make netlist-clockloss`, 2,916/0
    on the branch that added it). The PLL-lock and forest-bank switches
    have not been run on the netlist, and `+ignore_delay_bits` cannot run
    there.
    The block RAM reference follows the memory usage guide from memory, not
    from a copy of it.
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
    annealing, so the full flow binds cells to sites instead: the crossing
    register groups, the spy memories, each slot's multipliers and the
    sector list replicas.
17. The control path is not tested at the extremes of the clocks' ppm
    tolerance, and the control unit
    testbench (`tb/unit/control`, 39/0) was written by the designer of the
    control path, so CI relies on the `control_udp` case for it.
18. *Missed*: with the right CLKDIVF model starting one edge-clock cycle
    late (`make clockloss-late-divider`), every right receiver aligns
    exactly once after the restart, but the output leaves 2 UI late (289
    UI against 287). Nothing in the design follows the edge on which the
    right divider starts, so the launch relies on the divider taking the
    first edge-clock edge after its release under a stopped ECLKSYNCB,
    which has not been checked on a device. The run is therefore not a
    release part. ALIGNWD is tied low, so the slip that the review
    describes is never driven.
19. The accepted skew is stated at the frame-done toggle (read up to 8 UI
    after the reference lane, late from 18 UI, at both ratios and every
    core PLL lock phase) and tested by `skew_window` at 5/2 and 7/3. The
    external figure of two words at the pins holds only for lanes whose
    frame offset and delay-line bits add up to no more than the reference
    lane's; a lane two words late at the pins can reach the toggle up to
    14 UI late, where the verdict depends on the lock phase. Judging
    lateness to the UI on the lane clocks would remove that; an extra
    accept cycle does not fit the 7/3 budget.
20. The nine-feature build runs at top level at 5/2 and 7/3 (`make tb-nf9`
    in CI: the bank switch from an eight-feature forest to the quality
    forest and back, the quality forest through the spy comparison, and
    nine-feature copies of the eight CI cases scored with the quality
    forest, 11,848/0). `make release NF=9` builds every release part on the
    nine-feature build (NF 9 copies of the long cases, netlist, coverage and
    route folders with an `nf9` tag, checked from `make -n` by
    `tests/tools/test_release_parts.py`). Of its parts, netlist smoke
    364/0, four-state 16/0 with the planted register caught, netlist
    switches, netlist clock loss 69,621/0, block RAM model 558,578/0,
    coverage 94.1% (2,925 of 3,108 lines, ten cases), `tb-long` (exit 0),
    skew window 38,742/0 and sustained 10,151/0 at both ratios passed on
    commit 34445cd, one at a time; the full-size restarts, the link sweep
    and the routes have not been run at NF 9, and release 3.0 has not been
    run. Its netlists of commit 0498781 were routed on seed 2 of each grade
    (`runs/route29-nf9`): clk_proc met at both (109.15 and 95.25 MHz), and
    the misses are the eight-feature ones of that commit. The multiplier,
    PLL and link tests, `build/ccache` and `build/vectors` are shared by the
    NF 8 and NF 9 releases, so the two must not run at once in one
    checkout. The testbench refuses vectors written for another NF. The NF
    9 case list is made from the eight-feature one, so a new CI case needs
    its NF 9 copy. With this event generator the quality code gains 0.0047
    in float and 0.0020 in quantized tag efficiency at 1% mistag, within one
    standard deviation of 200 resamples.
21. `steer_timeout` passes (7,365/0 on seeds 1 and 2, commit 341bca1) with
    the launch 286.00 UI after the earliest lane at power-up and after all
    five restarts. The one-UI change that it showed before came from the
    testbench: lanes without a phase reached their pins through a zero
    delay, which Verilator applies only at the next event, so lane edges
    moved up to 0.625 ns off the clk_bx grid onto the edges of eclk_left,
    the left receivers failed tap 0 after every restart and launched one UI
    later. The RTL and the residue table were not at fault. The
    Specification now states that a lane whose edges meet its side's edge
    clock at tap 0 can launch one UI apart between restarts; no test drives
    a lane onto that edge on purpose, and by default every right lane's
    edges fall exactly on eclk_right at tap 0, where the outcome rests on
    Verilator's event order. Why the old pins passed tap 0 at power-up and
    failed it after every restart was traced only to the clock event that
    followed. `make clockloss-full-unsteered` passes (1,197/0, 286.00 UI
    before and after the restart) now that the lane monitor check bounds
    every lane's frame count by the bundles since the clear instead of
    requiring fewer frames than lane 0; that upper bound is loose for a
    disturbed lane. Other zero delays in the testbench were not audited.
    With the recovery budget of commit d58406c, `clockloss` is four times
    and `clockloss_skew` and `skew_window` twice as long as before.
22. Configuration values are given to the flip-flops whose start value
    matters to the control path, the lane arrival and timeline state, the
    output framer and the strobes that write kept state. About 500
    flip-flops stay without one, each judged to be written before it is
    read or cleared by a reset that is asserted from configuration; no
    check lists them in CI, so a new flop without a value is caught only if
    a random-start run shows it. `make tb-random-start` starts every such
    flop at random on twelve seeds, but only through a power-up with idle
    lanes and BOARD_ID reads; it does not check LED 1, and the testbench's
    own variables that this case does not read (`out_shift`,
    `mask_by_tag`) still start unset.
23. The register block, the lane monitors and the spy take the processing
    reset into one flip-flop on clk_proc (`reset_taken`) before their
    request, write and answer logic. That flip-flop samples a reset that is
    asserted at any time, so it can itself go metastable for a fraction of
    a cycle; it is a single stage, not a two-stage synchronizer, and its
    resolution time has not been budgeted. The unit testbenches of the
    spy, the monitors and the registers assert the reset between clock
    edges and catch a combinational copy of it; in the top-level testbench
    the reset moves on a clock edge, so its watch catches that fault only
    through the simulator's event order. Planted fault 15 sits on the
    trigger mask write enable, because no operator of the planted-fault
    list makes the copy combinational. The spy and monitor requests still
    use the bridge's withdraw directly, which is asserted only after
    clk_proc has stopped.
24. The clk_bx gap cases (`bx_gap1`, `bx_gap8`) watch LED 0 and STATUS
    bit 0 through the restart that a gap starts; the short clk_bx stops of
    the `clockloss` case are not watched that way.
