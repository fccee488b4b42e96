#!/bin/bash
# tx lane swaps in rounds (flow/eco_lanes.tcl). each round reads its database one corner to a session, three sessions
# side by side, and writes the next database from what it read. a later round reads the swaps of the one before as
# they are, with every tap's load, so the database kept is the one whose own reading is best, and the last round's
# new database, which no round has read, is dropped. argument: thread count of the apply sessions
set -euo pipefail
threads=$1
out=$FLOW_OUT
rounds=3
cp "$out/6_swap.odb" "$out/6_lanes_0.odb"
best_round=
best_score=
for ((round = 0; round < rounds; round++)); do
  pids=()
  for corner in SS TT FF; do
    LANE_STEP=table LANE_ROUND=$round LANE_CORNER=$corner LANE_IN=6_lanes_$round.odb \
      openroad -no_init -exit -threads 1 flow/eco_lanes.tcl > "$out/logs/6_lanes_${round}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for index in 0 1 2; do
    corner=$(echo SS TT FF | cut -d' ' -f$((index + 1)))
    if ! wait "${pids[$index]}" || ! grep -q "^eco lanes table $round $corner" "$out/logs/6_lanes_${round}_$corner.log"; then
      tail -30 "$out/logs/6_lanes_${round}_$corner.log"
      exit 1
    fi
  done
  log=$out/logs/6_lanes_$round.log
  if ! LANE_STEP=apply LANE_ROUND=$round LANE_IN=6_lanes_$round.odb LANE_OUT=6_lanes_$((round + 1)).odb \
      openroad -no_init -exit -threads "$threads" flow/eco_lanes.tcl > "$log" 2>&1; then
    tail -30 "$log"
    exit 1
  fi
  grep '^eco lanes' "$log"
  score=$(sed -n "s/^eco lanes round $round: .* over its allowance before and .*/&/p" "$log" \
    | sed -E 's/.*worst lane item (-?[0-9.]+) ps over its allowance before.*/\1/')
  if [[ ! $score =~ ^-?[0-9]+\.[0-9]+$ ]]; then
    echo "eco lanes: no score in $log"
    exit 1
  fi
  if [[ -z $best_round ]] || awk -v a="$score" -v b="$best_score" 'BEGIN { exit !(a > b + 0.05) }'; then
    best_round=$round
    best_score=$score
  fi
done
cp "$out/6_lanes_$best_round.odb" "$out/6_lanes.odb"
echo "eco lanes: kept round $best_round's database, worst lane item $best_score ps over its allowance as read"
