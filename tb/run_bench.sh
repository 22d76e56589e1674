#!/usr/bin/env bash
# Build and run the Batken-RUDP testbench
set -u

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/bench}
RUNS=(workload latency ready mu bpsk_rep_abort overrun copies reset_core reset_axi reset_both axi corners)
# Second tests of a run (+then), as in design.json
declare -A THEN=([reset_core]=x7_start_reset [reset_axi]=x19_start_axi_reset
                 [reset_both]=x4_reset_matrix [corners]=x9_end_edge [overrun]=x20_flush_err)
PERIOD_NS=${PERIOD_NS:-0.8333}
SEED=${SEED:-}
JOBS=${JOBS:-8}
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# Check inputs
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SOURCES=(rtl/rudp_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rudp_pkg.sv ] || SOURCES+=("$file")
done
SOURCES+=(tb/models/fakeram7_256x256.sv "$CELLS" tb/rudp_tb.sv)
for file in "${SOURCES[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing $file"
    exit 1
  fi
done

# Build
mkdir -p "$BUILD"
echo "run_bench: building into $BUILD"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
    -Wno-SPECIFYIGN -Wno-COMBDLY --top rudp_tb -Mdir "$BUILD" -j "$JOBS" --output-split 20000 --output-split-cfuncs 2000 \
    "${SOURCES[@]}" >"$BUILD/build.log" 2>&1; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "run_bench: build failed, see $BUILD/build.log"
  exit 1
fi
printf "run_bench: built in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run
failed=0
total=0
printf "%-16s %-6s %8s\n" run result seconds
for run in "${RUNS[@]}"; do
  log="$BUILD/$run.log"
  args=(+test="$run")
  [ -n "${THEN[$run]:-}" ] && args+=(+then="${THEN[$run]}")
  [ -n "$SEED" ] && args+=(+seed="$SEED")
  start=$(date +%s.%N)
  "$BUILD/Vrudp_tb" "${args[@]}" +period_ns="$PERIOD_NS" >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # The last bench line decides; the simulator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-16s %-6s %8.2f\n" "$run" "$result" "$seconds"
  grep "^FIGURE\|^LATENCY" "$log" | sed 's/^/    /'
  [ "$result" = FAIL ] && grep -m 5 "^ERROR" "$log" | sed 's/^/    /'
done
printf "run_bench: %d of %d runs failed, %.1f s in all\n" "$failed" "${#RUNS[@]}" "$total"
[ $failed -eq 0 ]
