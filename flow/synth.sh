#!/bin/sh
# Synthesize the whole design for the ECP5
set -eu

top=${TOP:-slt_top}
out=${OUT:-build/synth}
ratio_num=${PROC_RATIO_NUM:-5}
ratio_den=${PROC_RATIO_DEN:-2}
features=${NF:-8}
mkdir -p "$out"
export TMPDIR=/tmp

# List sources, package first
sources=$(sh flow/sources.sh | tr '\n' ' ')

# Declare the block RAM that the RTL instantiates
sh flow/dp16kd_declaration.sh "$out/dp16kd_bb.v"

# Elaborate, synthesize and report. The matcher and kinematics slots stay
# separate modules, because flattened slots share one set of control
# registers that then drives all eight across the device. The ranker's
# crossbar slices and the timeline's window-tag copies stay separate so that
# each keeps its own decode or select.
yosys -l "$out/yosys.log" -q -p "
read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v -v $out/dp16kd_bb.v --top $top -G PROC_RATIO_NUM=$ratio_num -G PROC_RATIO_DEN=$ratio_den -G NF=$features $sources
hierarchy -top $top
setattr -mod -unset keep_hierarchy A:keep_hierarchy
setattr -mod -set keep_hierarchy 1 matcher_slot* kinematics_slot* ranker_slice* window_tag_copy*
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -o $out/stat.txt stat
"
echo "synth: $out/$top.json written"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|DELAYF|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | head -20
