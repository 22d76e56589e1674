#!/usr/bin/env bash
# ECO in rounds, each round in up to three attempts
#
# A round that routes cells writes 6_eco_N.odb, which the next round reads on
# its own extraction; a round that meets timing writes 6_eco.odb.
#
# The detailed router can stop on a pin that has no access point in one of
# its workers (DRT-1231), on a net that the round never dropped (r16, review
# row X21). The router is never called again in the session that stopped
# (review row X14), so the round runs again in a fresh session from the same
# input. eco.tcl appends the stopped pin's net to build/flow/eco_drop_N.txt
# and prints a line that starts with "eco: retry:"; the next attempt drops
# that net's wires as well. Any other failure stops the stage.
#
# Needs FLOW (the build folder) and OPENROAD (the command with its thread
# count).
set -eo pipefail
: "${FLOW:?FLOW is not set}"
: "${OPENROAD:?OPENROAD is not set}"
logs=$FLOW/logs
rounds=4
attempts=3
mkdir -p "$logs"
rm -f "$FLOW/6_eco.odb" "$FLOW"/6_eco_[0-9].odb "$FLOW"/eco_drop_[0-9].txt "$FLOW"/eco_swaps_[0-9].txt

for round in $(seq 1 $rounds); do
  if [ "$round" -eq 1 ]; then
    db=$FLOW/6_route.odb
    spef=$FLOW/6_eco_before.spef
    extract_log=$logs/6_eco_extract.log
    log=$logs/6_eco.log
  else
    previous=$((round - 1))
    db=$FLOW/6_eco_$previous.odb
    spef=$FLOW/6_eco_$previous.spef
    extract_log=$logs/6_eco_extract_$round.log
    log=$logs/6_eco_$round.log
  fi
  ECO_EXTRACT_DB=$db ECO_EXTRACT_SPEF=$spef $OPENROAD flow/eco_extract.tcl 2>&1 | tee "$extract_log"
  # The round's setup swaps are picked in a session of their own, since
  # the repair that picks them drops their nets' wires (review row X23)
  rm -f "$FLOW/eco_swaps_$round.txt"
  ECO_ROUND=$round ECO_PLAN=1 $OPENROAD flow/eco.tcl 2>&1 | tee "${log%.log}_plan.log"
  if [ ! -f "$FLOW/eco_swaps_$round.txt" ]; then
    echo "eco: round $round wrote no swap plan" >&2
    exit 1
  fi
  for attempt in $(seq 1 $attempts); do
    attempt_log=$log
    if [ "$attempt" -gt 1 ]; then
      attempt_log=${log%.log}_attempt_$attempt.log
    fi
    if ECO_ROUND=$round $OPENROAD flow/eco.tcl 2>&1 | tee "$attempt_log"; then
      break
    fi
    if ! grep -q '^eco: retry:' "$attempt_log"; then
      echo "eco: round $round stopped in attempt $attempt, see $attempt_log" >&2
      exit 1
    fi
    if [ "$attempt" -eq "$attempts" ]; then
      echo "eco: round $round lost a pin's access in each of $attempts attempts" >&2
      exit 1
    fi
    echo "eco: round $round runs again, dropping $(wc -l < "$FLOW/eco_drop_$round.txt") nets for lost access points"
  done
  if [ -f "$FLOW/6_eco.odb" ]; then
    exit 0
  fi
  if [ ! -f "$FLOW/6_eco_$round.odb" ]; then
    echo "eco: round $round wrote no database" >&2
    exit 1
  fi
done
echo "eco: no round met timing in $rounds rounds" >&2
exit 1
