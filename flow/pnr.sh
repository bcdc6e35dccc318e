#!/bin/sh
# Place and route the whole design on the LFE5U-85F
set -u

grade=${GRADE:-8}
seed=${SEED:-1}
top=${TOP:-slt_top}
netlist=${NETLIST:-build/synth/$top.json}
out=${OUT:-build/pnr/grade$grade-seed$seed}
placer=${PLACER:-static}
router=${ROUTER:-router1}
threads=${THREADS:-1}
floorplan=${FLOORPLAN-flow/floorplan.py}
mkdir -p "$out"

# Apply the floorplan unless FLOORPLAN is set empty
pre_place=""
if [ -n "$floorplan" ]; then
  pre_place="--pre-place $floorplan"
fi

# Place and route, keeping the reports of a failing run
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --seed "$seed" \
  --placer "$placer" --router "$router" --threads "$threads" $pre_place --json "$netlist" --lpf constraints/$top.lpf \
  --textcfg "$out/$top.config" --write "$out/routed.json" \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1
status=$?
end=$(date +%s)
echo "$status $((end - start))" > "$out/exit_status"

# Summarize clocks and utilization
python3 tools/pnr_summary.py "$out" > "$out/summary.txt"
cat "$out/summary.txt"
python3 tools/placement_picture.py "$out/routed.json" "$out/placement.png"

# List every failing endpoint of every clock (the control clocks by their pins)
python3 tools/timing_census.py --routed "$out/routed.json" --report "$out/report.json" --sdf "$out/routed.sdf" \
  --clock '$glbnet$clk_proc' --clock '$glbnet$sclk_left' --clock '$glbnet$sclk_right' \
  --clock phy_clk125 --clock rgmii_rxc --clock osc_25mhz \
  --endpoints "$out/endpoints.tsv" > "$out/census.txt" || status=1
tail -n 3 "$out/census.txt"

# Check every clock crossing against its bound, and hold on every clock
python3 tools/crossing_check.py --routed "$out/routed.json" --report "$out/report.json" --sdf "$out/routed.sdf" \
  --list constraints/crossings.tsv --paths "$out/crossings.tsv" > "$out/crossings.txt" || status=1
tail -n 1 "$out/crossings.txt"
python3 tools/hold_check.py --routed "$out/routed.json" --report "$out/report.json" --sdf "$out/routed.sdf" \
  > "$out/hold.txt" || status=1
tail -n 1 "$out/hold.txt"
exit $status
