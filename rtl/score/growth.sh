#!/bin/sh
# Scorer growth in the whole design
set -eu
cd "$(dirname "$0")/../.."

out=build/score/growth
mkdir -p "$out"
export TMPDIR=/tmp

# Check the tools
for tool in yosys python3; do
  command -v "$tool" > /dev/null || { echo "growth: $tool not found"; exit 1; }
done

# Synthesize the whole design as flow/synth.sh does, keeping the scorer apart
sources=$(sh flow/sources.sh | tr '\n' ' ')
sh flow/dp16kd_declaration.sh "$out/dp16kd_bb.v"
synthesize() {
  features=$1
  echo "growth: synthesizing the whole design with NF=$features"
  yosys -q -l "$out/nf$features.log" -p "
read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v -v $out/dp16kd_bb.v --top slt_top -G NF=$features $sources
hierarchy -top slt_top
setattr -mod -unset keep_hierarchy A:keep_hierarchy
setattr -mod -set keep_hierarchy 1 matcher_slot* kinematics_slot* ranker_slice* window_tag_copy* scorer*
synth_ecp5 -nowidelut -top slt_top
tee -q -o $out/nf$features.txt stat
"
}

synthesize 8 & eight=$!
synthesize 9 & nine=$!
status=0
wait $eight || status=1
wait $nine || status=1
[ $status -eq 0 ] || { echo "growth: synthesis failed, see $out"; exit 1; }

# Compare the scorer's own cells and the whole design's
python3 rtl/score/growth_summary.py "$out/nf8.txt" "$out/nf9.txt"
