#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

check model make model-test
check bench make bench
check xcheck make xcheck
check latency tests/run_latency.sh rtl
check eco-rounds tests/eco_rounds_test.sh
check swap-shapes tests/swap_shapes_test.sh
check flow make -j4 FLOW=build/ci PLACE_QUICK=1 ci-flow
check early make FLOW=build/ci early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
