#!/usr/bin/env bash
# Build and run the Batken-RUDP testbench
set -u

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/bench}
# Runs as design.json gives them, or those named on the command line
declare -A ARGS=()
RUNS=()
while read -r name args; do
  RUNS+=("$name")
  ARGS[$name]=$args
done < <(python3 -c 'import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split()[0].removeprefix("+test="), entry)')
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "run_bench: no runs read from design.json"
  exit 1
fi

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
  read -r -a args <<< "${ARGS[$run]:-+test=$run}"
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
