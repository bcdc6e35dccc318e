#!/bin/sh
# Power-up check from random start states
set -u
cd "$(dirname "$0")/../.."

seeds=${SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12}
jobs=${TB_JOBS:-4}
export TB_BUILD=${TB_BUILD:-build/tb_random_start}
export TB_FLAGS="--x-initial unique"
export TB_PLUSARGS="+verilator+rand+reset+2 +verilator+error+limit+100"
export TB_TIMEOUT=${TB_TIMEOUT:-600}
mkdir -p "$TB_BUILD"

# Build once before the seeds start
sh tb/top/run.sh --build-only || exit 1

# Print the output of each seed of a batch and count its verdict. The run
# goes on past the RTL's own assertions, up to 100 of them, so that the
# power-up checks are seen too, and every assertion fails the seed.
passed=0
failed=0
list=""
report() {
  for seed in "$@"; do
    sed "s/^/seed $seed: /" "$TB_BUILD/seed$seed.txt"
    errors=$(grep -c "%Error: .*Assertion failed" "$TB_BUILD/power_up.seed$seed.log" 2> /dev/null)
    [ "$errors" -gt 0 ] 2> /dev/null && echo "seed $seed: $errors RTL assertions failed"
    if [ "$(cat "$TB_BUILD/seed$seed.status" 2> /dev/null)" = 0 ] && [ "${errors:-1}" -eq 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      list="$list $seed"
    fi
  done
}

# Run the seeds, jobs of them side by side
batch=""
count=0
for seed in $seeds; do
  rm -f "$TB_BUILD/seed$seed.status"
  echo "random start: seed $seed started"
  (SEED=$seed sh tb/top/run.sh power_up > "$TB_BUILD/seed$seed.txt" 2>&1; echo $? > "$TB_BUILD/seed$seed.status") &
  batch="$batch $seed"
  count=$((count + 1))
  if [ "$count" -eq "$jobs" ]; then
    wait
    report $batch
    batch=""
    count=0
  fi
done
wait
report $batch

[ -n "$list" ] && echo "random start: failed on seeds$list"
echo "random start: $passed of $((passed + failed)) seeds passed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
