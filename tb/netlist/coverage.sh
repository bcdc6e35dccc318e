#!/bin/sh
# Line coverage of the RTL by the top-level testbench
set -u
cd "$(dirname "$0")/../.."
. tb/netlist/folders.sh

build=$coverage_root
minimum=${COVERAGE_MINIMUM:-90}
seed=${SEED:-1}
mkdir -p "$build"

fail() {
  echo "coverage: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator verilator_coverage awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ $# -eq 0 ] && set -- smoke errors resets

# The per-case data file is named through TB_PLUSARGS, because the default
# coverage.dat would land in the repository root.
grep -q TB_PLUSARGS tb/top/run.sh || fail "tb/top/run.sh takes no TB_PLUSARGS"

# Build with line coverage and run every case
for case in "$@"; do
  data=$build/$case.dat
  rm -f "$data"
  echo "coverage: case $case"
  TB_FLAGS="--coverage-line${nf_flags:+ $nf_flags}" TB_BUILD=$build TB_PLUSARGS="+verilator+coverage+file+$data" SEED=$seed \
    sh tb/top/run.sh "$case" | tee "$build/$case.run.log" | sed 's/^/  /'
  summary=$(tail -1 "$build/$case.run.log")
  echo "$summary" | grep -q -E '^[0-9]+ passed, 0 failed$' || fail "case $case failed: $summary"
  [ -s "$data" ] || fail "case $case wrote no $data"
done

# Merge the cases and keep the line points of rtl/
data_files=""
for case in "$@"; do
  data_files="$data_files $build/$case.dat"
done
verilator_coverage --write "$build/merged.dat" $data_files > "$build/merge.log" 2>&1 \
  || fail "verilator_coverage could not merge, see $build/merge.log"
verilator_coverage --write-info "$build/merged.info" "$build/merged.dat" >> "$build/merge.log" 2>&1 \
  || fail "verilator_coverage could not write $build/merged.info"

# Count covered lines per file and in total
awk -v minimum="$minimum" '
  /^SF:/ {
    file = substr($0, 4)
    sub("^" ENVIRON["PWD"] "/", "", file)
    keep = file ~ /^rtl\//
    next
  }
  /^DA:/ && keep {
    split(substr($0, 4), field, ",")
    key = file ":" field[1]
    if (!(key in seen)) {
      seen[key] = 1
      lines[file]++
    }
    if (field[2] > 0 && !(key in hit)) {
      hit[key] = 1
      covered[file]++
    }
  }
  END {
    for (file in lines) {
      printf "%6.1f %% %5d of %5d  %s\n", 100 * covered[file] / lines[file], covered[file], lines[file], file
      total_lines += lines[file]
      total_covered += covered[file]
    }
    if (total_lines == 0) {
      print "no RTL lines in the coverage data" > "/dev/stderr"
      exit 2
    }
    percent = 100 * total_covered / total_lines
    printf "%6.1f %% %5d of %5d  total\n", percent, total_covered, total_lines
    exit (percent >= minimum) ? 0 : 1
  }
' "$build/merged.info" > "$build/lines.txt"
status=$?
[ $status -eq 2 ] && fail "no line of rtl/ in $build/merged.info"
sort -n "$build/lines.txt" | grep -v " total$"
grep " total$" "$build/lines.txt"

# Name the sources that hold no line point, such as a package or a file of
# instances only
for file in $(sh flow/sources.sh); do
  grep -q " $file\$" "$build/lines.txt" || echo "coverage: no line points in $file"
done
if [ $status -ne 0 ]; then
  echo "coverage: below the $minimum % minimum"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
