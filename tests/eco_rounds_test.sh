#!/usr/bin/env bash
# Test of flow/eco_rounds.sh with a stand-in for OpenROAD
#
# The stand-in plays eco_extract.tcl and eco.tcl by a script of outcomes, one
# a call of eco.tcl, so that the driver's decisions can be checked without a
# layout: a round run again after a lost access point, a failure that is not
# one, a loss in every attempt, and a round that writes no database.
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The stand-in: reads the next outcome from $FLOW/outcomes
cat > "$work/openroad" <<'EOF'
#!/usr/bin/env bash
script=$1
case "$script" in
  flow/eco_extract.tcl)
    echo "extract $ECO_EXTRACT_DB"
    exit 0 ;;
  flow/eco.tcl)
    if [ "${ECO_PLAN:-0}" = 1 ]; then
      echo "eco.tcl round $ECO_ROUND plan"
      if ! grep -qx noplan "$FLOW/outcomes"; then
        touch "$FLOW/eco_swaps_$ECO_ROUND.txt"
      fi
      exit 0
    fi
    outcome=$(head -n 1 "$FLOW/outcomes")
    sed -i 1d "$FLOW/outcomes"
    echo "eco.tcl round $ECO_ROUND outcome $outcome"
    case "$outcome" in
      routed) touch "$FLOW/6_eco_$ECO_ROUND.odb"; exit 0 ;;
      met) touch "$FLOW/6_eco.odb"; exit 0 ;;
      nothing) exit 0 ;;
      lost)
        echo "net_$ECO_ROUND" >> "$FLOW/eco_drop_$ECO_ROUND.txt"
        echo "eco: retry: u_a/SI lost its access point, net net_$ECO_ROUND is dropped in the next attempt"
        echo "Error: eco.tcl, 1 DRT-1231"
        exit 1 ;;
      other) echo "Error: eco.tcl, 1 DRT-0073"; exit 1 ;;
    esac
    exit 2 ;;
esac
exit 2
EOF
chmod +x "$work/openroad"

passed=0
failed=0

# One case: outcomes in order, the expected exit status and a file or text
case_run() {
  local name=$1 outcomes=$2 status=$3 expect=$4
  local flow=$work/$name
  mkdir -p "$flow"
  touch "$flow/6_route.odb" "$flow/eco_drop_1.txt"
  tr ' ' '\n' <<< "$outcomes" > "$flow/outcomes"
  FLOW=$flow OPENROAD="$work/openroad" flow/eco_rounds.sh > "$flow/out.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$expect" "$flow/out.txt" "$flow/logs"/* 2>/dev/null; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $got (expected $status), text '$expect'"
    cat "$flow/out.txt"
    failed=$((failed + 1))
  fi
}

# A lost access point in round 1: the second attempt drops the net and
# routes, and round 2 meets timing; a stale drop file is removed first
case_run retry "lost routed met" 0 "round 1 runs again, dropping 1 nets"
if [ -f "$work/retry/logs/6_eco_attempt_2.log" ] && [ -f "$work/retry/6_eco.odb" ] \
   && [ "$(cat "$work/retry/eco_drop_1.txt")" = "net_1" ]; then
  echo "PASS retry logs and drop file"
  passed=$((passed + 1))
else
  echo "FAIL retry logs and drop file"
  failed=$((failed + 1))
fi
# Round 1 meets timing at once
case_run met "met" 0 "outcome met"
# Any other failure stops the stage
case_run other "other" 1 "round 1 stopped in attempt 1"
# A lost access point in every attempt stops the stage
case_run always "lost lost lost" 1 "lost a pin's access in each of 3 attempts"
# A round that ends well but writes no database stops the stage
case_run nothing "nothing" 1 "round 1 wrote no database"
# Four routed rounds without meeting timing stop the stage
case_run rounds "routed routed routed routed" 1 "no round met timing"
# A fourth round follows three routed rounds
case_run fourth "routed routed routed met" 0 "eco.tcl round 4 outcome met"
# A plan session that writes no swap plan stops the stage before the round
case_run noplan "noplan" 1 "round 1 wrote no swap plan"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
