#!/usr/bin/env bash
# Scan shift check
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "scan check: FAIL, $*"
  exit 1
}

input=${1:-}
work=${2:-build/scripts-dv/scan}
if [ -z "$input" ]; then
  echo "usage: scripts/scan_check.sh DATABASE.odb|NETLIST.v [WORK_FOLDER]"
  fail "no database or netlist named"
fi
[ -f "$input" ] || fail "$input does not exist"
mkdir -p "$work"
models="models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeram7_256x34.sv"

# Write the netlist that is traced and simulated
echo "scan check: writing the logic netlist of $input"
NETLIST_INPUT="$input" NETLIST_OUTPUT="$work/sxe_scan.v" \
  openroad -no_init -no_splash -exit scripts/logic_netlist.tcl > "$work/netlist.log" 2>&1 ||
  fail "the netlist was not written, see $work/netlist.log"
tail -n 1 "$work/netlist.log"

python3 scripts/cell_models.py "$work/sxe_scan.v" "$work/cells.v" --project-models $models ||
  fail "the cell models are incomplete"

# Trace the chains in the netlist
python3 scripts/scan_chains.py trace "$work/sxe_scan.v" --models "$work/cells.v" $models --out "$work/chains.tsv" |
  tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}

# Shift a pattern through every chain
echo "scan check: building the shift simulation in $work/obj"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --top-module sxe_scan_tb -Mdir "$work/obj" -o scan_sim -j 3 --x-initial unique --output-split-cfuncs 1000 \
  "$work/cells.v" $models "$work/sxe_scan.v" tests/scan/sxe_scan_tb.sv > "$work/build.log" 2>&1 ||
  fail "the shift simulation did not build, see $work/build.log"
echo "scan check: built in $((SECONDS - start)) s"
"$work/obj/scan_sim" +verilator+seed+1 > "$work/shift.log" 2>&1
sim_status=$?
grep -v '^- ' "$work/shift.log"
[ $sim_status -eq 0 ] || fail "the shift simulation stopped with status $sim_status"

python3 scripts/scan_chains.py compare "$work/chains.tsv" "$work/shift.log"
compare_status=$?

if [ "$trace_status" -ne 0 ] || [ "$compare_status" -ne 0 ]; then
  fail "see $work/trace.log and $work/shift.log"
fi
echo "scan check: PASS"
