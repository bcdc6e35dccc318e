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

# Collect the sources. Only an RTL build names the registers that the
# output fault cases write.
defines=""
if [ -n "${TB_SOURCES:-}" ]; then
  sources=$TB_SOURCES
else
  sources="$(sh flow/sources.sh | grep -v /ooc/) $(ls sim/ecp5/*.sv sim/ecp5/*.v 2>/dev/null)"
  defines="-DTB_RTL_PATHS"
fi
sources="$sources tb/top/rgmii_host.sv tb/top/phy_model.sv tb/top/tb_top.sv"
for file in $sources; do
  [ -f "$file" ] || fail "missing source $file"
done

# Compile through ccache where it is installed. A planted fault changes one
# or two of the testbench's C++ files, so the copies that the planted-fault
# run builds take the rest from the cache.
if command -v ccache > /dev/null; then
  export OBJCACHE=ccache
  export CCACHE_DIR=${CCACHE_DIR:-$(pwd)/build/ccache}
  export CCACHE_BASEDIR=${CCACHE_BASEDIR:-$(pwd)}
  export CCACHE_NOHASHDIR=1
  export CCACHE_SLOPPINESS=pch_defines,time_macros,include_file_mtime,include_file_ctime
fi

# Clear the locale for the build. ccache hashes it, and Python sets LC_CTYPE
# for the processes it starts, so without this a copy built under
# tools/mutants.py misses every cache entry.
unset LANG LC_ALL LC_CTYPE LC_MESSAGES

# Build when a source is newer than the binary, one run at a time
until mkdir "$build/lock" 2> /dev/null; do sleep 5; done
trap 'rmdir "$build/lock" 2> /dev/null' EXIT
stale=1
if [ -x "$binary" ] && [ -f "$build/sources.txt" ] && [ "$(cat "$build/sources.txt")" = "$sources $defines ${TB_FLAGS:-}" ]; then
  stale=0
  for file in $sources tb/top/tb_paths.svh; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  echo "tb_top: building $binary"
  rm -f "$binary"
  verilator --cc --exe --main --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top $defines ${TB_FLAGS:-} -Itb/top -Irtl/match \
    --Mdir "$build/obj" -o tb_top $sources > "$build/build.log" 2>&1
  status=$?

  # Compile the forked coroutines of over 50,000 lines without optimization.
  # The check sequence inlines the frame functions at every call, and GCC
  # spends about seven minutes on that one function at -Os against half a
  # minute at -O0, while the smoke case runs only 15% longer. The precompiled
  # header is built at -Os, so these files read the plain header instead.
  if [ $status -eq 0 ]; then
    : > "$build/obj/unoptimized.mk"
    for file in $(awk '
        FNR == 1 { start = 0 }
        /^VlCoroutine .*__Vfork_.*\) \{$/ { start = FNR }
        /^}$/ { if (start && FNR - start > 50000) print FILENAME; start = 0 }
      ' $(ls "$build"/obj/Vtb_top*.cpp | grep -v __Slow) | sort -u); do
      object=$(basename "$file" .cpp).o
      echo "tb_top: compiling $object without optimization"
      printf '%s: private OPT_FAST = -O0\n%s: private VK_PCH_I_FAST = -include Vtb_top__pch.h\n' \
        "$object" "$object" >> "$build/obj/unoptimized.mk"
    done
    make -C "$build/obj" -f Vtb_top.mk -f unoptimized.mk -j "$(nproc)" >> "$build/build.log" 2>&1
    status=$?
  fi
  grep -E "^%(Error|Warning-(MULTIDRIVEN|WIDTH|LATCH|COMBDLY))" "$build/build.log" | head -20
  [ $status -eq 0 ] && [ -x "$binary" ] || fail "build failed, see $build/build.log"
  echo "$sources $defines ${TB_FLAGS:-}" > "$build/sources.txt"
fi
rmdir "$build/lock"
[ "${1:-}" = --build-only ] && exit 0

# Check that every case has its vectors. The power-up case needs none.
[ $# -eq 0 ] && set -- smoke
for case in "$@"; do
  [ "$case" = power_up ] && continue
  for file in lanes.hex expect.txt control.txt forest.txt; do
    [ -f "$vectors_root/$case/$file" ] || fail "missing $vectors_root/$case/$file"
  done
done

# Run one case and write its passed and failed counts to its result file
run_case() {
  case=$1
  vectors=$vectors_root/$case
  log=$build/$case.seed$seed.log
  result=$build/$case.seed$seed.result
  echo "0 passed, 1 failed" > "$result"
  echo "tb_top: case $case, seed $seed"

  # Dump the spy for the host comparison in the listed cases and in every
  # case that plants an output fault
  dump=""
  spy_args=""
  for listed in ${TB_SPY_CASES:-smoke smoke_nf9 quality_spy}; do
    [ "$listed" = "$case" ] && dump=$build/$case.seed$seed.spy.json
  done
  grep -q -s -E '^at [0-9]+ (stuck_bit|late_word) ' "$vectors/control.txt" && dump=$build/$case.seed$seed.spy.json
  if [ -n "$dump" ]; then
    rm -f "$dump" "$dump.expected"
    spy_args="+spy_dump=$dump +spy_dump_events=${TB_SPY_EVENTS:-4}"
  fi

  # Control over UDP or in raw EtherType 0x88B5 frames, or whichever the board answers
  control_args=""
  [ -n "${TB_CONTROL:-}" ] && control_args=+$TB_CONTROL
  [ "$case" = power_up ] && control_args=+power_up

  timeout "$limit" "$binary" +vectors="$vectors" +verilator+seed+"$seed" +verilator+quiet $spy_args $control_args \
    ${TB_PLUSARGS:-} 2>&1 \
    | grep -v -E '^- .*: Verilog \$finish$' | tee "$log" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "tb_top: case $case ended without a summary (crash or ${limit} s time-out)"
    return
  fi
  echo "tb_top: case $case: $summary"
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}

  # Compare the dump with the model through the host tools
  if [ -n "$dump" ]; then
    python3 tb/top/spy_check.py "$dump" 2>&1 | tee "$build/$case.seed$seed.spy.log" \
      | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$case.seed$seed.spy.log" | tail -1)
    if [ -z "$summary" ]; then
      echo "tb_top: case $case: the spy check ended without a summary"
      echo "$passed passed, $((failed + 1)) failed" > "$result"
      return
    fi
    echo "tb_top: case $case spy comparison: $summary"
    passed=$((passed + ${summary%% passed*}))
    summary=${summary#*, }
    failed=$((failed + ${summary%% failed}))
  fi
  echo "$passed passed, $failed failed" > "$result"
}

# Print the output of the oldest running case once it ends
print_oldest() {
  oldest=${running%% *}
  running=${running#* }
  wait "${oldest#*:}"
  cat "$build/${oldest%%:*}.seed$seed.out"
}

# Run the cases one after another, or TB_JOBS of them side by side with the
# output of each printed whole when it ends
jobs=${TB_JOBS:-1}
running=""
count=0
for case in "$@"; do
  if [ "$jobs" -le 1 ]; then
    run_case "$case"
    continue
  fi
  [ "$count" -ge "$jobs" ] && print_oldest && count=$((count - 1))
  echo "tb_top: case $case started"
  run_case "$case" > "$build/$case.seed$seed.out" 2>&1 &
  running="$running$case:$! "
  count=$((count + 1))
done
while [ -n "$running" ]; do
  print_oldest
done

# Add up the results
total_passed=0
total_failed=0
for case in "$@"; do
  summary=$(cat "$build/$case.seed$seed.result")
  total_passed=$((total_passed + ${summary%% passed*}))
  failed=${summary#*, }
  total_failed=$((total_failed + ${failed%% failed}))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
