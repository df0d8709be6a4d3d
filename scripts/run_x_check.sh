#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_root="${1:-.}"
out=build/x_reset
mkdir -p "$out"

# Compile the design's files with the project's macro and clock-gate models
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root")
echo "x check: compiling $(echo $files | wc -w) RTL files from $rtl_root"
iverilog -g2012 -o "$out/sim" -s sxe_x_tb $files models/*.sv tests/x_reset/sxe_x_tb.sv 2> "$out/compile.log" || {
  cat "$out/compile.log"
  echo "x check: FAIL, the bench did not compile"
  exit 1
}

# Run and demand the closing verdict
vvp -n "$out/sim" | tee "$out/run.log"
grep -qx "x check: PASS" "$out/run.log"
