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

# Elaborate, synthesize and report
yosys -l "$out/yosys.log" -q -p "$(sh flow/synth_commands.sh "$top" "$out/$top.json" "$out/stat.txt" "$out/dp16kd_bb.v" \
  "-G PROC_RATIO_NUM=$ratio_num -G PROC_RATIO_DEN=$ratio_den -G NF=$features" $sources)"
echo "synth: $out/$top.json written"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|DELAYF|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | head -20
