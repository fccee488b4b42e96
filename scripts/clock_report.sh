#!/bin/bash
out=${CHECKS_OUT:-build/checks/clocks}
corners=${CLOCK_CORNERS:-slow typical fast}
modes=${CLOCK_MODES:-func shift}
threads=${CHECK_THREADS:-3}
export CHECKS_OUT=$out
mkdir -p "$out"
rm -f "$out"/*.table "$out"/*.status "$out"/*.log "$out/report.txt"

if [ -z "$CLOCK_DB" ] || [ ! -f "$CLOCK_DB" ]; then
  echo "database '$CLOCK_DB' is missing"
  echo "CLOCK CHECK FAILED"
  exit 1
fi
export CLOCK_DB

for setting in ${CLOCK_LIMITS//,/ }; do
  case ${setting%%=*} in
    rx_lane_spread|rx_spread|rx_insertion|tx_skew|tx_insertion|core_skew|core_insertion|slvt_share) ;;
    *) echo "CLOCK_LIMITS entry '$setting' names no target"; echo "CLOCK CHECK FAILED"; exit 1 ;;
  esac
  if ! [[ ${setting#*=} =~ ^[0-9]+(\.[0-9]*)?$ ]]; then
    echo "CLOCK_LIMITS entry '$setting' is not NAME=VALUE"
    echo "CLOCK CHECK FAILED"
    exit 1
  fi
done

# one single-threaded session for each mode and corner, and one for the cells
sessions=(cells)
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode.$corner")
  done
done

run() {
  local start=$SECONDS
  if [ "$1" = cells ]; then
    timeout 600 openroad -no_init -exit -threads 1 scripts/cell_report.tcl > "$out/cells.log" 2>&1
  else
    CLOCK_MODE=${1%.*} CLOCK_CORNER=${1#*.} \
      timeout 1800 openroad -no_init -exit -threads 1 scripts/clock_report.tcl > "$out/$1.log" 2>&1
  fi
  echo $? > "$out/$1.status"
  echo "$1: $((SECONDS - start)) s" >> "$out/$1.log"
}

start=$SECONDS
running=0
for session in "${sessions[@]}"; do
  run "$session" &
  running=$((running + 1))
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# one table, with a failing row for every session that ended without its verdict
failed=0
{
  printf "%-40s %-8s %-6s %10s %10s  %s\n" item corner mode figure limit result
  for session in "${sessions[@]}"; do
    status=$(cat "$out/$session.status" 2>/dev/null || echo missing)
    verdict=$([ "$session" = cells ] && echo "CELL REPORT PASSED" || echo "CLOCK REPORT PASSED")
    cat "$out/$session.table" 2>/dev/null
    if [ "$status" != 0 ] || ! grep -q "^$verdict" "$out/$session.log"; then
      failed=1
      if ! grep -q FAIL "$out/$session.table" 2>/dev/null; then
        printf "%-40s %-8s %-6s %10s %10s  %s\n" "session $session" - - - - "FAIL (exit $status, see $out/$session.log)"
      fi
    fi
  done
  echo "${#sessions[@]} sessions on $threads threads in $((SECONDS - start)) s"
  if [ $failed -ne 0 ]; then
    echo "CLOCK CHECK FAILED"
  else
    echo "CLOCK CHECK PASSED"
  fi
} > "$out/report.txt"
cat "$out/report.txt"
exit $failed
