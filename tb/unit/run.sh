#!/bin/sh
# Unit testbench run
set -u
cd "$(dirname "$0")/../.."

unit=${1:-}
seed=${SEED:-1}
limit=${UNIT_TIMEOUT:-300}

fail() {
  echo "unit: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Pick the sources and the runs of the unit, each run as BUILD:CYCLES_PER_EVENT
writer=tools/unit_vectors.py
plusargs=""
optimization=-O0
case $unit in
  matcher)
    sources=$(ls rtl/match/*.sv)
    runs="nf8:45 nf8:42 nf9:45"
    writer_options="--nf 8 --nf 9" ;;
  scorer)
    sources=$(ls rtl/score/*.sv)
    runs="nf8:45 nf9:42"
    writer_options="--nf 8 --nf 9" ;;
  ranker)
    sources="rtl/output/ranker.sv"
    runs="plain:45 plain:42"
    writer_options="" ;;
  assembler)
    sources="$(ls rtl/assembly/*.sv) sim/ecp5/DP16KD.sv"
    runs="ratio52:45 ratio73:42"
    writer_options="--events 300" ;;
  monitors)
    sources="rtl/monitor/lane_monitors.sv sim/ecp5/DP16KD.sv"
    runs="ratio52:45 ratio73:42"
    optimization=-O1
    writer="" ;;
  spy)
    sources="rtl/monitor/spy_buffers.sv rtl/monitor/spy_memory.sv sim/ecp5/DP16KD.sv"
    runs="ratio52:45 ratio73:42"
    writer="" ;;
  control)
    sources="$(ls rtl/control/*.sv) rtl/top/reset_synchronizer.sv sim/ecp5/DP16KD.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv"
    runs="plain:45"
    writer=tb/unit/control/control_frames.py
    writer_options="" ;;
  registers)
    sources="rtl/control/processing_registers.sv"
    runs="plain:45"
    writer="" ;;
  link)
    sources="sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/CLKDIVF.sv rtl/link/link_receiver.sv"
    runs="full:45"
    plusargs="+sweep=${LINK_SWEEP:-8}"
    optimization=-O1
    writer="" ;;
  *)
    fail "usage: tb/unit/run.sh matcher|scorer|ranker|assembler|monitors|spy|control|registers|link" ;;
esac
sources="rtl/common/slt_pkg.sv $sources tb/unit/$unit/tb_$unit.sv"
build=build/unit/$unit
mkdir -p "$build"

command -v verilator > /dev/null || fail "verilator is not installed"
for file in $sources tb/unit/common/unit_support.svh $writer; do
  [ -f "$file" ] || fail "missing source $file"
done

# Write the vectors, unless the testbench makes its own stimulus
if [ -n "$writer" ]; then
  command -v python3 > /dev/null || fail "python3 is not installed"
  echo "unit: writing $unit vectors, seed $seed"
  python3 "$writer" "$unit" --out "$build" --seed "$seed" $writer_options || fail "vector writer failed"
fi

# Build a configuration when a source is newer than its binary
build_configuration() {
  binary=$build/$1/tb_$unit
  if [ -x "$binary" ]; then
    stale=0
    for file in $sources tb/unit/common/unit_support.svh tb/unit/run.sh; do
      [ "$file" -nt "$binary" ] && stale=1
    done
    [ $stale -eq 0 ] && return 0
  fi
  case $1 in
    nf8) generics="-GNF=8" ;;
    nf9) generics="-GNF=9" ;;
    ratio52) generics="-GPROC_RATIO_NUM=5 -GPROC_RATIO_DEN=2" ;;
    ratio73) generics="-GPROC_RATIO_NUM=7 -GPROC_RATIO_DEN=3" ;;
    *) generics="" ;;
  esac
  # Compile without optimization, because the runs last seconds and the C++ build dominates.
  # The link unit simulates milliseconds of lane traffic and the monitors run
  # 65,534 events, so both take -O1.
  echo "unit: building $binary"
  rm -f "$binary"
  verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "tb_$unit" $generics \
    -MAKEFLAGS "OPT_FAST=$optimization OPT_SLOW=$optimization OPT_GLOBAL=$optimization" \
    -Itb/unit/common --Mdir "$build/$1" -o "tb_$unit" $sources > "$build/$1.log" 2>&1
  status=$?
  grep -E "^%(Error|Warning-(MULTIDRIVEN|WIDTH|LATCH|COMBDLY))" "$build/$1.log" | head -20
  [ $status -eq 0 ] && [ -x "$binary" ] || fail "build failed, see $build/$1.log"
}

# Run each configuration and add up the summaries. The simulator's own lines at
# $finish and $fatal are kept in the log and left off the console.
simulator_exit='- .*: Verilog \$finish|\[[0-9]+\] %Fatal: .*|%Error: .*: Verilog \$stop|Aborting\.\.\.'
total_passed=0
total_failed=0
for run in $runs; do
  configuration=${run%%:*}
  period=${run#*:}
  build_configuration "$configuration"
  case $configuration in
    nf8|nf9) vectors=$build/${unit}_$configuration.txt ;;
    *) vectors=$build/$unit.txt ;;
  esac
  log=$build/$configuration-$period.log
  echo "unit: $unit, $configuration, $period cycles per event"
  { timeout "$limit" "$build/$configuration/tb_$unit" +vectors="$vectors" +period="$period" $plusargs \
      +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet 2>&1; echo "exit $?"; } \
    | tee "$log" \
    | grep --line-buffered -v -E "^([0-9]+ passed, [0-9]+ failed|exit [0-9]+|$simulator_exit)\$"
  status=$(sed -n 's/^exit \([0-9]*\)$/\1/p' "$log" | tail -1)
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ] || [ -z "$status" ]; then
    echo "unit: $unit $configuration $period ended without a summary (status ${status:-none}, crash or time-out)"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "unit: $unit $configuration $period: $summary, status $status"
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  [ "$status" != 0 ] && [ "$failed" -eq 0 ] && failed=1
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
