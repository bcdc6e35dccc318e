#!/bin/sh
# Scorer and ranker timing out of context
set -eu
cd "$(dirname "$0")/../.."

out=build/score
placer=${PLACER:-static}
seed=${SEED:-1}
mkdir -p "$out"
export TMPDIR=/tmp

# Check the tools
for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "ooc: $tool not found"; exit 1; }
done

# Synthesize one block
synthesize() {
  name=$1; top=$2; options=$3; shift 3
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  echo "ooc: synthesizing $name"
  yosys -q -l "$out/$name/yosys.log" -p "
read_slang --top $top $options rtl/common/slt_pkg.sv $*
hierarchy -top $top
synth_ecp5 -nowidelut -top $top -json $out/$name/netlist.json
tee -q -o $out/$name/stat.txt stat
"
}

# Place and route one block at grade 7, keeping the exit status and wall time
place() {
  name=$1
  echo "ooc: placing and routing $name"
  start=$(date +%s)
  status=0
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 \
    --placer "$placer" --seed "$seed" --json "$out/$name/netlist.json" \
    --report "$out/$name/report.json" --sdf "$out/$name/routed.sdf" \
    --log "$out/$name/nextpnr.log" > "$out/$name/stdout.txt" 2>&1 || status=$?
  echo "$status $(($(date +%s) - start))" > "$out/$name/exit_status"
  echo "ooc: $name finished with status $status"
}

scorer_sources="rtl/score/forest_access.sv rtl/score/tree_engine.sv rtl/score/scorer.sv"
ranker_sources="rtl/output/ranker.sv rtl/score/ooc/ranker_ooc.sv"

# Synthesize the three blocks side by side
synthesize scorer_nf8 scorer "-G NF=8" $scorer_sources & eight=$!
synthesize scorer_nf9 scorer "-G NF=9" $scorer_sources & nine=$!
# The ranker keeps its hierarchy, so that its crossbar slices stay separate modules
synthesize ranker ranker_ooc "--keep-hierarchy" $ranker_sources & ranker=$!
wait $eight
wait $nine
wait $ranker

# Check the ranker's fanout before placement
fanout=0
python3 rtl/score/ooc/ranker_fanout.py "$out/ranker/netlist.json" > "$out/ranker/fanout.txt" || fanout=1
cat "$out/ranker/fanout.txt"

# Place and route them side by side
place scorer_nf8 &
place scorer_nf9 &
place ranker &
wait

# Summarize, failing on a missed target or a missing figure
python3 rtl/score/ooc_summary.py "$out" | tee "$out/summary.txt"
grep -q "^ooc: all targets met" "$out/summary.txt"
[ "$fanout" -eq 0 ] || { echo "ooc: ranker fanout limits missed, see $out/ranker/fanout.txt"; exit 1; }
