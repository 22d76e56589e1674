#!/usr/bin/env bash
# Runs tests/swap_shapes_test.tcl: passes only on its closing PASS line
set -uo pipefail
cd "$(dirname "$0")/.."
log=$(mktemp)
trap 'rm -f "$log"' EXIT
timeout 600 openroad -exit -no_init -threads 1 tests/swap_shapes_test.tcl > "$log" 2>&1
rc=$?
grep "swap-shapes\|rror" "$log"
if [ $rc -ne 0 ] || ! grep -qx "swap-shapes: PASS" "$log"; then
  echo "swap-shapes: FAIL (openroad exit $rc)"
  exit 1
fi
