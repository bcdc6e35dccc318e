#!/bin/sh
# Four-state Icarus run of the netlist after power-up
set -u
cd "$(dirname "$0")/../.."
. tb/netlist/folders.sh

build=$netlist_root/fourstate
netlist=$netlist_root/smoke/slt_top_netlist.v
limit=${FOURSTATE_TIMEOUT:-14400}
mkdir -p "$build"

fail() {
  echo "fourstate: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Plant a register without an initial value on phy_mdc, to see the check fail
plusargs=""
variant=clean
if [ "${1:-}" = "no-mdc-init" ]; then
  plusargs="+no_mdc_init"
  variant=no-mdc-init
elif [ -n "${1:-}" ]; then
  fail "usage: tb/netlist/fourstate.sh [no-mdc-init]"
fi

sh tb/netlist/netlist.sh || fail "no netlist"

# Resolve the yosys models of the logic cells into one plain module per
# parameter setting. Icarus takes hours over tens of thousands of flip-flops
# that each hold generate blocks, and as long over a netlist flattened into
# one scope. The hard cells stay instances of their models.
#
# Yosys leaves the contents of a LUT RAM without initial values undefined
# (INITVAL all x), and nextpnr packs undefined bits as 0, so the bitstream
# configures these RAMs to zero. Set the same zeros here, or the unloaded
# forest tables would start as X, which the device never holds.
echo "fourstate: resolving the logic cell models"
undefined="64'b$(printf 'x%.0s' $(seq 64))"
cat > "$build/resolve.ys" << SCRIPT
read_verilog -lib +/ecp5/cells_bb.v
read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v
read_verilog $netlist
setparam -set INITVAL 64'h0 t:TRELLIS_DPR16X4 r:INITVAL=$undefined %i
hierarchy -top slt_top_netlist
proc
opt_dff
opt_clean
select -assert-count 1 slt_top_netlist/c:tb_phy_mdc
write_verilog -noattr $build/slt_top_resolved.v
SCRIPT
python3 tools/stage.py --stamp "$build/stamps/resolve" --inputs "$netlist" "$build/resolve.ys" \
  --outputs "$build/slt_top_resolved.v" -- \
  yosys -q -l "$build/resolve.log" "$build/resolve.ys" \
  || fail "resolving failed, see $build/resolve.log"

# Stop when a LUT RAM still starts with an undefined bit
awk '/^module .*TRELLIS_DPR16X4/ { ram = 1 } /^endmodule/ { ram = 0 }
     ram && /mem\[[0-9]+\] = [0-9]+.[bh][0-9a-f]*x/ { found = 1 } END { exit !found }' \
  "$build/slt_top_resolved.v" && fail "a LUT RAM starts undefined in $build/slt_top_resolved.v"

sources="rtl/common/slt_pkg.sv $build/slt_top_resolved.v $(ls sim/ecp5/*.sv) tb/netlist/tb_fourstate.sv"
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# Build when a source has changed, then run until the testbench reports
# every signal
binary=$build/tb_fourstate.vvp
for file in $sources; do
  [ -f "$binary" ] && [ "$file" -nt "$binary" ] && rm -f "$binary"
done
if [ ! -f "$binary" ]; then
  echo "fourstate: building $binary with Icarus"
  iverilog -g2012 -s tb_fourstate -o "$binary" $sources > "$build/build.log" 2>&1 \
    || { rm -f "$binary"; grep -i error "$build/build.log" | head -20; fail "Icarus build failed, see $build/build.log"; }
fi
echo "fourstate: running $variant"
timeout "$limit" vvp -n "$binary" $plusargs 2>&1 | grep -v '\$finish called' | tee "$build/$variant.log" \
  | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$variant.log" | tail -1)
[ -n "$summary" ] || fail "the run ended without a summary (crash or ${limit} s time-out)"
echo "$summary"
[ "${summary#*, }" = "0 failed" ]
