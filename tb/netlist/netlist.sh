#!/bin/sh
# Simulation netlist of the board
set -eu
cd "$(dirname "$0")/../.."
. tb/netlist/folders.sh

build=$netlist_root/smoke
mkdir -p "$build"
export TMPDIR=/tmp

# The testbench scales the management and scan times down, so the netlist
# is synthesized with the values that it passes, by the commands of the
# routed netlist.
parameters="PROC_RATIO_NUM=5 PROC_RATIO_DEN=2 NF=$nf POWER_UP_CYCLES=20 PHY_RESET_CYCLES=250
PHY_SETTLE_CYCLES=25 PRESENT_CYCLES=100 ACTIVITY_CYCLES=1000 SCAN_TAPS=4 SCAN_FRAMES=1"
generics=""
: > "$build/netlist_parameters.svh.new"
for setting in $parameters; do
  generics="$generics -G $setting"
  echo "\`define NETLIST_${setting%%=*} ${setting#*=}" >> "$build/netlist_parameters.svh.new"
done
if cmp -s "$build/netlist_parameters.svh.new" "$build/netlist_parameters.svh"; then
  rm "$build/netlist_parameters.svh.new"
else
  mv "$build/netlist_parameters.svh.new" "$build/netlist_parameters.svh"
fi

# Synthesize when a source has changed
sources=$(sh flow/sources.sh | tr '\n' ' ')
sh flow/dp16kd_declaration.sh "$build/dp16kd_bb.v"
echo "netlist: synthesizing slt_top with$generics"
python3 tools/stage.py --stamp "$build/stamps/synth" \
  --inputs $sources $(find rtl -name '*.hex') tb/netlist/netlist.sh flow/synth_commands.sh \
  --outputs "$build/slt_top.json" -- \
  yosys -l "$build/yosys.log" -q -p "$(sh flow/synth_commands.sh slt_top "$build/slt_top.json" "$build/stat.txt" \
    "$build/dp16kd_bb.v" "$generics" $sources)"
sed -n '/=== design hierarchy ===/,$p' "$build/stat.txt" \
  | grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4)$" | sed 's/^ */netlist: /'

# Name the forced cells and write the netlist. The MDIO pin stays a yosys
# tristate cell, which nextpnr turns into its I/O buffer, so it is mapped to
# its plain description for the simulators.
python3 tools/stage.py --stamp "$build/stamps/netlist" \
  --inputs "$build/slt_top.json" tb/netlist/force_points.py tb/netlist/netlist.sh \
  --outputs "$build/slt_top_netlist.v" -- \
  sh -c "python3 tb/netlist/force_points.py $build/slt_top.json $build/slt_top_sim.json && \
    yosys -q -p 'read_json $build/slt_top_sim.json; techmap -map +/simcells.v t:\$_TBUF_; write_verilog -noattr $build/slt_top_netlist.v' && \
    rm $build/slt_top_sim.json"
echo "netlist: $build/slt_top_netlist.v written"
