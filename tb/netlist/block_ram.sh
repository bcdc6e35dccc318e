#!/bin/sh
# DP16KD model test against the RTL memories
set -u
cd "$(dirname "$0")/../.."
. tb/netlist/folders.sh

build=$netlist_root/ram
model=${DP16KD_MODEL:-sim/ecp5/DP16KD.sv}
seed=${SEED:-1}
board=${BOARD_NETLIST:-$synth_dir/slt_top.json}
cells=$(yosys-config --datdir 2>/dev/null)/ecp5
memories="rtl/common/slt_pkg.sv rtl/assembly/list_memory.sv rtl/monitor/spy_memory.sv
rtl/match/lookup_table.sv rtl/control/control_ram.sv tb/netlist/ram_cases.sv"
mkdir -p "$build"
export TMPDIR=/tmp

fail() {
  echo "block_ram: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys yosys-config iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $memories "$model" tb/netlist/tb_block_ram.sv "$board"; do
  [ -f "$file" ] || fail "missing $file"
done

# Synthesize the memory cases as the board is synthesized
echo "block_ram: synthesizing the memory cases"
sh flow/dp16kd_declaration.sh "$build/dp16kd_bb.v" || fail "no DP16KD declaration"
yosys -q -l "$build/yosys.log" -p "
read_slang -v $cells/cells_bb.v -v $build/dp16kd_bb.v --top ram_cases $(echo $memories)
synth_ecp5 -nowidelut -top ram_cases -json $build/ram_cases.json
rename ram_cases ram_cases_netlist
write_verilog -noattr $build/ram_netlist_full.v
" || fail "synthesis failed, see $build/yosys.log"

# Drop the pin multiplexer settings that pass their own pin, which the model
# does not declare. Any other setting stays and stops the Icarus build.
sed -E '/^ *\.([A-Z]+[0-9]+)MUX\("\1"\),$/d' "$build/ram_netlist_full.v" > "$build/ram_cases_netlist.v"

# Every block RAM setting of the board must occur among the cases
echo "block_ram: board settings from $board"
python3 - "$build/ram_cases.json" "$board" <<'EOF' || fail "a board setting is not covered"
import json
import sys

def settings(path):
    found = set()
    for module in json.load(open(path))["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["type"] == "DP16KD":
                parameters = cell["parameters"]
                loaded = any(set(value) - {"0"} for name, value in parameters.items()
                             if name.startswith("INITVAL"))
                found.add((int(parameters["DATA_WIDTH_A"], 2), int(parameters["DATA_WIDTH_B"], 2),
                           parameters.get("WRITEMODE_A", "NORMAL"), parameters.get("WRITEMODE_B", "NORMAL"),
                           parameters["RESETMODE"], parameters["REGMODE_A"], parameters["REGMODE_B"],
                           "loaded" if loaded else "empty"))
    return found

cases = settings(sys.argv[1])
board = settings(sys.argv[2])
for setting in sorted(board | cases):
    where = ("board and cases" if setting in board and setting in cases
             else "board only" if setting in board else "cases only")
    print("block_ram: " + " ".join(str(item) for item in setting) + ": " + where)
sys.exit(1 if board - cases else 0)
EOF

# Run the RTL beside its netlist and the instantiated cells beside the reference
echo "block_ram: running with $model"
iverilog -g2012 -DNO_INCLUDES -s tb_block_ram -o "$build/tb.vvp" $memories "$build/ram_cases_netlist.v" \
  "$model" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/netlist/tb_block_ram.sv > "$build/build.log" 2>&1 \
  || { grep -i error "$build/build.log" | head; fail "Icarus build failed"; }
timeout 1200 vvp -n "$build/tb.vvp" +seed="$seed" 2>&1 | grep -v '\$finish called' | tee "$build/run.log" \
  | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
[ -n "$summary" ] || fail "the run ended without a summary (crash or time-out)"
echo "$summary"
[ "${summary#*, }" = "0 failed" ]
