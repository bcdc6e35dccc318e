#!/bin/sh
# EHXPLLL model test
set -u
cd "$(dirname "$0")/../.."

build=build/netlist/pll
sources="sim/ecp5/EHXPLLL.sv tb/netlist/tb_pll.sv"
mkdir -p "$build"

fail() {
  echo "pll: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Build in Icarus, which the four-state netlist run uses, and in Verilator
echo "pll: building with Icarus and Verilator"
iverilog -g2012 -s tb_pll -o "$build/icarus.vvp" $sources > "$build/icarus_build.log" 2>&1 \
  || { cat "$build/icarus_build.log"; fail "Icarus build failed"; }
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pll --Mdir "$build/verilator" -o tb_pll $sources > "$build/verilator_build.log" 2>&1 \
  || { tail -20 "$build/verilator_build.log"; fail "Verilator build failed"; }

# Run both, each line prefixed with its simulator
passed=0
failed=0
for simulator in icarus verilator; do
  echo "pll: running $simulator"
  case $simulator in
    icarus) timeout 300 vvp -n "$build/icarus.vvp" > "$build/$simulator.log" 2>&1 ;;
    *) timeout 300 "$build/verilator/tb_pll" +verilator+quiet > "$build/$simulator.log" 2>&1 ;;
  esac
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$|\$finish' "$build/$simulator.log" | sed "s/^/$simulator: /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$simulator.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "pll: $simulator ended without a summary (crash or time-out)"
    failed=$((failed + 1))
    continue
  fi
  set -- $summary
  passed=$((passed + $1))
  failed=$((failed + $3))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
