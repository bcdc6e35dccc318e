# Route 29, nine features: the committed seed of each grade with NF 9

The nine-feature netlists of commit 0498781 (`make synth NF=9` and
`make synth NF=9 PROC_RATIO_NUM=7 PROC_RATIO_DEN=3` on a clean clone) were
placed and routed on seed 2 of each grade beside the release run of route
29, with `make pnr` and the same flow. At that commit the build folders did
not yet carry `-nf9`; from commit 676a1ae on the same commands write to
`build/synth-nf9` and `build/pnr/grade8-seed2-nf9`. This is not a release
run: seeds 1, 3 and 4 and the simulation parts were not run.

| Grade, seed | clk_proc | sclk_left | sclk_right | clk_eth | clk_rx | clk_mgmt | Failing endpoints | Hold | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 8, 2 | 109.15 | 163.93 | 146.86 | 124.97 (missed) | 187.27 | 107.10 | 1 | 0.059 | 114.7 min |
| 7, 2 (7/3) | 95.25 | 135.96 | 113.95 (missed) | 109.90 (missed) | 166.44 | 98.43 | 16 | 0.094 | 128.3 min |

Crossings passed on both (6,830 and 6,832 paths in 41 crossings). The
quality feature costs the processing clock nothing that shows here:
clk_proc meets at both grades, and the scorer is not on a failing path.
The misses are those of the eight-feature routes of route 29: at grade 8
one endpoint 2 ps short (`executor.state` into `byte_index`, two levels,
7.0 ns of routing), and at grade 7 the executor's split placement
(`state` into `fetch_remaining`, -1.099 ns) and lane 18's frame logic
(-0.444 ns). The whole design packs to 57,831 TRELLIS_COMB at grade 8
against 57,269 with eight features on the same seed (route 29).
