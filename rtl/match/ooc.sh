#!/bin/sh
# Out-of-context timing of the matcher and kinematics

set -eu
cd "$(dirname "$0")/../.."

out=${OUT:-build/match/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesize, keeping every matcher and kinematics slot as its own module.
# Flattened, the slots share one copy of their identical control registers,
# which then fans out to all eight slots and ties their placement together.
sources="rtl/common/slt_pkg.sv rtl/match/threshold_square.sv rtl/match/lookup_table.sv
  rtl/match/dsp_multiplier.sv rtl/match/matcher_slot.sv rtl/match/matcher.sv
  rtl/match/kinematics_slot.sv rtl/match/kinematics.sv rtl/match/ooc/match_ooc.sv"
primitives="$(yosys-config --datdir)/lattice/cells_bb_ecp5.v"

echo "ooc: synthesis"
yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy -v $primitives $(echo $sources) --top match_ooc;
  setattr -mod -unset keep_hierarchy A:keep_hierarchy; setattr -mod -set keep_hierarchy 1 matcher_slot* kinematics_slot*;
  synth_ecp5 -nowidelut -top match_ooc -json $out/match_ooc.json; tee -o $out/stat.txt stat"

# Place and route at grade 7, clk_proc a third above 100 MHz, each slot in
# its own band of the floorplan
placer=${PLACER:-static}
echo "ooc: place and route, grade 7, $placer placer"
start=$(date +%s)
status=0
FLOORPLAN_SLOTS=1 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/match_ooc.json" --freq 133 --seed "${SEED:-1}" --placer "$placer" \
  --pre-place flow/floorplan.py \
  --report "$out/report.json" --sdf "$out/match_ooc.sdf" \
  -l "$out/pnr.log" "$@" > "$out/pnr.out" 2>&1 || status=$?
echo "ooc: nextpnr took $(($(date +%s) - start)) s, exit status $status"

# Summarize utilization, Fmax and the worst paths
python3 rtl/match/ooc/ooc_report.py "$out"
exit "$status"
