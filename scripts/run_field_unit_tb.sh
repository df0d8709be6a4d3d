#!/bin/bash
# Field unit testbench at every lane count

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
work=build/field_unit_tb
mkdir -p $work

# Build one binary per lane count from an edited copy of the package
build() {
  local lanes=$1
  local dir=$work/lanes_$lanes
  mkdir -p $dir
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" rtl/sxe_pkg.sv > $dir/sxe_pkg.sv
  if ! grep -q "LANES = $lanes;" $dir/sxe_pkg.sv; then
    echo "LANES $lanes: could not set LANES in the package copy"
    return 1
  fi
  verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module field_unit_tb -Mdir $dir/obj -o field_unit_tb \
    $dir/sxe_pkg.sv rtl/sxe_clock_gate.sv rtl/sxe_field_*.sv models/ICGx1_ASAP7_75t_R.sv \
    tb/field_unit_tb.sv > $dir/build.log 2>&1
}

echo "building LANES 3 to 6 in $work"
pids=()
for lanes in 3 4 5 6; do
  build $lanes &
  pids+=($!)
done
failed=0
for i in 0 1 2 3; do
  lanes=$((i + 3))
  if ! wait ${pids[$i]}; then
    echo "LANES $lanes: build failed, see $work/lanes_$lanes/build.log"
    failed=1
  fi
done

# Run each binary and keep its log
for lanes in 3 4 5 6; do
  dir=$work/lanes_$lanes
  if [ ! -x $dir/obj/field_unit_tb ]; then
    failed=1
    continue
  fi
  echo "running LANES $lanes"
  $dir/obj/field_unit_tb "$@" > $dir/run.log 2>&1
  grep -v '^- ' $dir/run.log | grep -E '^(cycle|ERROR|BENCH)' | head -30
  last=$(grep -v '^- ' $dir/run.log | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $dir/run.log; then
    echo "LANES $lanes: FAIL"
    failed=1
  else
    echo "LANES $lanes: pass"
  fi
done

if [ $failed -ne 0 ]; then
  echo "field unit bench FAILED"
  exit 1
fi
echo "field unit bench passed at LANES 3, 4, 5 and 6"
