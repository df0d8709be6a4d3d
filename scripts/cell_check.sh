#!/usr/bin/env bash
# Cell share check
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: scripts/cell_check.sh DATABASE.odb"
  echo "cell check: FAIL, no database named"
  exit 1
fi
if [ ! -f "$1" ]; then
  echo "cell check: FAIL, $1 does not exist"
  exit 1
fi

CELL_CHECK_DB="$1" openroad -no_init -no_splash -exit scripts/cell_check.tcl
