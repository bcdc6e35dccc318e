#!/bin/sh
# Top-level testbench on the synthesized netlist
set -u
cd "$(dirname "$0")/../.."
. tb/netlist/folders.sh

build=$netlist_root/smoke
limit=${TB_TIMEOUT:-14400}
expect=${NETLIST_EXPECT:-pass}
cells=$(yosys-config --datdir 2>/dev/null)/ecp5
mkdir -p "$build"

fail() {
  echo "netlist: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys yosys-config verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/top/run.sh tb/top/tb_top.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ $# -eq 0 ] && set -- smoke
label=${NETLIST_LABEL:-$(echo "$*" | tr ' ' '-')}

# Every reference of the RTL run needs its netlist counterpart
for name in $(sed -n 's/^`define \(TB_[A-Z_]*\).*/\1/p' tb/top/tb_paths.svh); do
  grep -q "^\`define $name[ (]" tb/netlist/tb_paths.svh || fail "tb/netlist/tb_paths.svh lacks $name"
done

sh tb/netlist/netlist.sh || fail "no netlist"

# Rebuild when the references or the netlist top change, which the
# testbench script does not watch
binary=$build/tb/obj/tb_top
for file in tb/netlist/tb_paths.svh tb/netlist/netlist_top.sv "$build/netlist_parameters.svh"; do
  [ -x "$binary" ] && [ "$file" -nt "$binary" ] && rm -f "$binary"
done

# Run the testbench on the netlist, with the netlist references first in the
# include path. The large netlist functions are split so that the C++
# compiles in parallel.
models="$(ls sim/ecp5/*.sv) $cells/common_sim.vh $cells/ccu2c_sim.vh"
echo "netlist: running tb/top on the netlist, cases $*, plusargs ${TB_PLUSARGS:-none}"
start=$(date +%s)
TB_SOURCES="rtl/common/slt_pkg.sv $build/slt_top_netlist.v tb/netlist/netlist_top.sv $models" \
TB_FLAGS="${nf_flags:+$nf_flags }-Itb/netlist -I$build -DNO_INCLUDES --output-split 20000 --output-split-cfuncs 2000" \
TB_BUILD=$build/tb TB_TIMEOUT=$limit \
  sh tb/top/run.sh "$@" | tee "$build/$label.log"
netlist_summary=$(tail -1 "$build/$label.log")
echo "netlist: netlist run took $(($(date +%s) - start)) s"

# Run the same cases on the RTL for the check count
echo "netlist: running tb/top on the RTL, cases $*"
start=$(date +%s)
TB_BUILD=$netlist_root/rtl TB_FLAGS=$nf_flags sh tb/top/run.sh "$@" > "$netlist_root/$label-rtl.log" 2>&1
rtl_summary=$(tail -1 "$netlist_root/$label-rtl.log")
echo "netlist: RTL run took $(($(date +%s) - start)) s"
echo "netlist: RTL $rtl_summary"
echo "netlist: netlist $netlist_summary"

# A fault switch must make both runs fail on their checks. A run that
# crashed or timed out has made no check, so it shows nothing.
if [ "$expect" = fail ]; then
  for summary in "$netlist_summary" "$rtl_summary"; do
    echo "$summary" | grep -q -E '^[1-9][0-9]* passed, [1-9][0-9]* failed$' \
      || fail "a run with ${TB_PLUSARGS:-no plusargs} gave '$summary', expected checks passed and failed"
  done
  echo "netlist: both runs failed with ${TB_PLUSARGS:-no plusargs}, as required"
  echo "1 passed, 0 failed"
  exit 0
fi

echo "$netlist_summary" | grep -q -E '^[0-9]+ passed, 0 failed$' || fail "the netlist run failed"
echo "$rtl_summary" | grep -q -E '^[0-9]+ passed, 0 failed$' || fail "the RTL run failed, see $netlist_root/$label-rtl.log"
[ "${netlist_summary%% passed*}" = "${rtl_summary%% passed*}" ] \
  || fail "the netlist made ${netlist_summary%% passed*} checks and the RTL ${rtl_summary%% passed*}"
echo "$netlist_summary"
