# Floorplan attempts in the whole design (routes 5 and 6)

Three ways of holding cells in place were tried in the full flow with
nextpnr-ecp5 0.11.1 and the static placer, all through `flow/floorplan.py`
passed with `--pre-place`. None of these runs reached routing, so they give
no timing figures; they decided how the floorplan is applied.

| Run | Commit of the netlist | Floorplan | Outcome |
|---|---|---|---|
| route 5, grade 8 seeds 1 and 2, grade 7 seed 1 | 270a696 | matcher slot bands (8 regions around the DSP rows) and a left-crossing region | still in "Strict legalising 47732 cells" about 45 minutes after the start, stopped |
| route 6, grade 8 seeds 1 to 4, grade 7 seed 1 | 21cf2c8 | left-crossing region of 6 by 8 tiles only | legalising since before 21:45 when stopped at 21:56 (seed 1 at 22:02), 11 to 17 minutes |
| route 6, grade 8 seed 1 | 21cf2c8 | 72 crossing flip-flops bound to fixed slices | aborted in the annealing refinement: `Assertion failure: slot == nullptr (ecp5/arch.h:585)` |

Without any floorplan the same netlists legalised within a few minutes
(route 4, and the route 6 runs started with `FLOORPLAN=` empty, which were
stopped later in routing because route 7 superseded them).

## Causes and fixes

The static placer's strict legalisation does not converge with region
constraints on this design; the out-of-context matcher, with a fifth of the
cells, legalised with the same slot bands. The slot bands are therefore
applied only out of context (`FLOORPLAN_SLOTS=1` in `rtl/match/ooc.sh`,
commit 21cf2c8), and the crossing is bound to fixed slices instead of a
region (commit c662377).

The assertion came from binding `done_taken`, which nextpnr packs together
with the LUT that feeds it. A tile that mixes the groups' clocks is also
illegal (16 of 72 bound cells failed `isBelLocationValid` in a dry run
before each group was given whole tiles). Since commit 407da61 only
`done_left`, `done_fall` and `done_rise` are bound, one row of three tiles
per group next to the left lanes, and `done_taken` is left to the placer.
Route 7 placed and annealed with this floorplan on five runs without error.

## Not checked

Whether the slot bands would help clk_proc in the whole design is not
known, because no run with them finished placement.
