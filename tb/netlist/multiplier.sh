#!/bin/sh
# MULT18X18D model test in Icarus and Verilator
set -u
cd "$(dirname "$0")/../.."

build=build/netlist/multiplier
latency=${LATENCY:-2}
seed=${SEED:-1}
sources="sim/ecp5/MULT18X18D.sv rtl/match/dsp_multiplier.sv tb/netlist/tb_multiplier.sv"
mkdir -p "$build"

fail() {
  echo "multiplier: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $sources; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build both simulations, with the wrapper's cell branch
echo "multiplier: building with Icarus and Verilator, latency $latency"
iverilog -g2012 -DSYNTHESIS -Ptb_multiplier.LATENCY="$latency" -s tb_multiplier \
  -o "$build/icarus.vvp" $sources > "$build/icarus_build.log" 2>&1 \
  || { cat "$build/icarus_build.log"; fail "Icarus build failed"; }
verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
  -DSYNTHESIS -GLATENCY="$latency" --top-module tb_multiplier --Mdir "$build/verilator" \
  -o tb_multiplier $sources > "$build/verilator_build.log" 2>&1 \
  || { tail -20 "$build/verilator_build.log"; fail "Verilator build failed"; }

# Run both and add up the summaries
total_passed=0
total_failed=0
for simulator in icarus verilator; do
  log=$build/$simulator.log
  if [ $simulator = icarus ]; then
    timeout 300 vvp -n "$build/icarus.vvp" +seed="$seed" > "$log" 2>&1
  else
    timeout 300 "$build/verilator/tb_multiplier" +seed="$seed" +verilator+quiet > "$log" 2>&1
  fi
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$|\$finish' "$log" | sed "s/^/$simulator: /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "multiplier: $simulator ended without a summary (crash or time-out)"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "multiplier: $simulator: $summary"
  total_passed=$((total_passed + ${summary%% passed*}))
  failed=${summary#*, }
  total_failed=$((total_failed + ${failed%% failed}))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
