#!/bin/sh
# Top-level testbench run
set -u
cd "$(dirname "$0")/../.."

build=${TB_BUILD:-build/tb_top}
binary=$build/obj/tb_top
vectors_root=${TB_VECTORS:-build/vectors}
seed=${SEED:-1}
limit=${TB_TIMEOUT:-3600}
mkdir -p "$build"

fail() {
  echo "tb_top: $1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"

# Collect the sources
if [ -n "${TB_SOURCES:-}" ]; then
  sources=$TB_SOURCES
else
  sources="$(sh flow/sources.sh | grep -v /ooc/) $(ls sim/ecp5/*.sv sim/ecp5/*.v 2>/dev/null)"
fi
sources="$sources tb/top/rgmii_host.sv tb/top/tb_top.sv"
for file in $sources; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build when a source is newer than the binary, one run at a time
until mkdir "$build/lock" 2> /dev/null; do sleep 5; done
trap 'rmdir "$build/lock" 2> /dev/null' EXIT
stale=1
if [ -x "$binary" ] && [ -f "$build/sources.txt" ] && [ "$(cat "$build/sources.txt")" = "$sources ${TB_FLAGS:-}" ]; then
  stale=0
  for file in $sources tb/top/tb_paths.svh; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  echo "tb_top: building $binary"
  rm -f "$binary"
  verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top ${TB_FLAGS:-} -Itb/top -Irtl/match \
    --Mdir "$build/obj" -o tb_top $sources > "$build/build.log" 2>&1
  status=$?
  grep -E "^%(Error|Warning-(MULTIDRIVEN|WIDTH|LATCH|COMBDLY))" "$build/build.log" | head -20
  [ $status -eq 0 ] && [ -x "$binary" ] || fail "build failed, see $build/build.log"
  echo "$sources ${TB_FLAGS:-}" > "$build/sources.txt"
fi
rmdir "$build/lock"

# Run every case
total_passed=0
total_failed=0
[ $# -eq 0 ] && set -- smoke
for case in "$@"; do
  vectors=$vectors_root/$case
  log=$build/$case.seed$seed.log
  for file in lanes.hex expect.txt control.txt forest.txt; do
    [ -f "$vectors/$file" ] || fail "missing $vectors/$file"
  done
  echo "tb_top: case $case, seed $seed"
  timeout "$limit" "$binary" +vectors="$vectors" +verilator+seed+"$seed" +verilator+quiet ${TB_PLUSARGS:-} 2>&1 \
    | grep -v -E '^- .*: Verilog \$finish$' | tee "$log" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "tb_top: case $case ended without a summary (crash or ${limit} s time-out)"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "tb_top: case $case: $summary"
  total_passed=$((total_passed + ${summary%% passed*}))
  failed=${summary#*, }
  total_failed=$((total_failed + ${failed%% failed}))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
