#!/usr/bin/env bash
# Power ratio check
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "power check: FAIL, $*"
  exit 1
}

design=${1:-}
spef=${2:-}
work=${3:-build/scripts-dv/power}
limits=${POWER_LIMITS:-signoff/sxe.limits.toml}
parallel=${POWER_JOBS:-3}
if [ -z "$design" ]; then
  echo "usage: scripts/power_check.sh DATABASE.odb|NETLIST.v SPEF [WORK_FOLDER]"
  fail "no database or netlist named"
fi
[ -f "$design" ] || fail "$design does not exist"
[ -n "$spef" ] || fail "no SPEF named, and the figures need the extracted parasitics of the final layout"
[ -s "$spef" ] || fail "$spef does not exist or is empty"
[ -f "$limits" ] || fail "$limits does not exist"
mkdir -p "$work"
rm -f "$work"/*.result
models="models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeram7_256x34.sv"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
echo "power check: $design with parasitics from $spef, $parallel jobs at a time, results in $work"

# Check the parasitics and the macros' assumed power before the long steps
POWER_RUN=inputs POWER_DESIGN="$design" POWER_SPEF="$spef" POWER_SAIF= POWER_RESULT="$work/inputs.result" \
  POWER_SDC=constraints/sxe_func.sdc \
  openroad -no_init -no_splash -threads 1 -exit scripts/power_report.tcl > "$work/inputs.log" 2>&1 ||
  { grep '^power inputs' "$work/inputs.log"; fail "the inputs were refused, see $work/inputs.log"; }
grep '^power inputs' "$work/inputs.log"
python3 scripts/power_ratios.py "$work" --limits "$limits" --macros-only || fail "the macros' assumed power is incomplete"

# Write the netlist that is simulated and analysed
NETLIST_INPUT="$design" NETLIST_OUTPUT="$work/sxe_power.v" \
  openroad -no_init -no_splash -exit scripts/logic_netlist.tcl > "$work/netlist.log" 2>&1 ||
  fail "the netlist was not written, see $work/netlist.log"
tail -n 1 "$work/netlist.log"
python3 scripts/cell_models.py "$work/sxe_power.v" "$work/cells.v" --project-models $models ||
  fail "the cell models are incomplete"

# Build the bench around the gate-level netlist
echo "power check: building the gate-level bench in $work/obj (about 10 minutes)"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --trace-saif --trace-underscore --top-module sxe_power_top -Mdir "$work/obj" -o power_sim -j "$parallel" \
  --x-initial unique --output-split-cfuncs 1000 \
  "$work/cells.v" $models "$work/sxe_power.v" rtl/sxe_pkg.sv $bench tests/power/sxe_power_top.sv \
  > "$work/build.log" 2>&1 || fail "the bench did not build, see $work/build.log"
echo "power check: built in $((SECONDS - start)) s"

# Runs and their windows: two band periods from band 1 under load, and cycles
# 1,000 to 3,000 of the idle run, after the engine is configured
declare -A plusargs=(
  [workload]="+test=workload"
  [partial]="+test=partial"
  [half_valid]="+test=partial +half_valid=7"
  [idle]="+test=idle +from_cycle=1000 +to_cycle=3000"
)
runs="workload partial half_valid idle"

simulate() {
  local run=$1
  "$work/obj/power_sim" +verilator+seed+1 ${plusargs[$run]} +saif="$work/$run.saif" > "$work/$run.log" 2>&1
}

echo "power check: simulating $runs, $parallel at a time"
start=$SECONDS
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  echo "power check: run $run: ${plusargs[$run]}"
  simulate "$run" &
done
wait
echo "power check: simulated in $((SECONDS - start)) s"

# Cut each run's SAIF to its window
for run in $runs; do
  window=$(grep '^POWER WINDOW end' "$work/$run.log")
  opening=$(grep '^POWER WINDOW start' "$work/$run.log")
  grep -E '^(POWER WINDOW|half valid)' "$work/$run.log" | sed "s/^/power check: $run: /"
  [ -n "$window" ] && [ -n "$opening" ] || fail "run $run gave no complete window, see $work/$run.log"
  errors=$(echo "$window" | sed -E 's/.* errors ([0-9]+)$/\1/')
  [ "$errors" = "0" ] || fail "the bench found $errors errors in run $run, see $work/$run.log"
  start_ps=$(echo "$opening" | sed -E 's/.* time ([0-9.]+) ns$/\1/' | awk '{ printf "%d", $1 * 1000 + 0.5 }')
  python3 scripts/saif_window.py "$work/$run.saif" "$work/$run.window.saif" --scope sxe_power_top/bench/dut \
    --start-ps "$start_ps" || fail "the SAIF of run $run could not be windowed"
done

# Analyse each run at the typical corner
analyse() {
  local run=$1
  POWER_RUN=$run POWER_DESIGN="$design" POWER_SPEF="$spef" POWER_SAIF="$work/$run.window.saif" \
    POWER_RESULT="$work/$run.result" POWER_SDC=constraints/sxe_func.sdc \
    openroad -no_init -no_splash -threads 1 -exit scripts/power_report.tcl > "$work/$run.power.log" 2>&1
}

echo "power check: analysing the runs, $parallel at a time"
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  analyse "$run" &
done
wait
for run in $runs; do
  grep -E '^power ' "$work/$run.power.log" || echo "power check: no power report for $run, see $work/$run.power.log"
  [ -f "$work/$run.result" ] || fail "run $run has no power result, see $work/$run.power.log"
  window=$(grep '^POWER WINDOW end' "$work/$run.log")
  opening=$(grep '^POWER WINDOW start' "$work/$run.log")
  echo "window_first $(echo "$opening" | sed -E 's/.*start cycle ([0-9]+) .*/\1/')" >> "$work/$run.result"
  echo "window_last $(echo "$window" | sed -E 's/.*end cycle ([0-9]+) .*/\1/')" >> "$work/$run.result"
  echo "window_cycles $(echo "$window" | sed -E 's/.* cycles ([0-9]+) .*/\1/')" >> "$work/$run.result"
done

python3 scripts/power_ratios.py "$work" --limits "$limits" || fail "see $work"
echo "power check: PASS"
