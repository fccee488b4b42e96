#!/bin/bash
# macro clock driver swaps (flow/eco_macro_clocks.tcl): one table session a corner side by side, then the swaps.
# argument: thread count of the apply session
set -euo pipefail
threads=$1
out=$FLOW_OUT
corners=(SS TT FF)
pids=()
for corner in "${corners[@]}"; do
  MACRO_STEP=table MACRO_CORNER=$corner openroad -no_init -exit -threads 1 flow/eco_macro_clocks.tcl \
    > "$out/logs/6_macro_clocks_$corner.log" 2>&1 &
  pids+=($!)
done
for index in 0 1 2; do
  corner=${corners[$index]}
  if ! wait "${pids[$index]}" || ! grep -q "^eco macro clocks table $corner" "$out/logs/6_macro_clocks_$corner.log"; then
    tail -30 "$out/logs/6_macro_clocks_$corner.log"
    exit 1
  fi
done
log=$out/logs/6_macro_clocks_apply.log
if ! MACRO_STEP=apply openroad -no_init -exit -threads "$threads" flow/eco_macro_clocks.tcl > "$log" 2>&1; then
  tail -30 "$log"
  exit 1
fi
grep '^eco macro clocks' "$log"
