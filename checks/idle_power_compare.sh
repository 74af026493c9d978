#!/bin/bash
# usage: checks/idle_power_compare.sh FOLDER
set -uo pipefail
work=$1
limit_pct=15
least_annotated_pct=90

figure() {
  awk -v name="$2" '$1 == "POWER" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}
window() {
  awk '$1 == "ACTIVITY" && $2 == "from" { from = $3 } $1 == "ACTIVITY" && $2 == "to" { to = $3 }
    END { if (from == "" || to == "") exit 1; printf "%.1f", (to - from) / 1e6 }' "$1"
}

failed=0
printf "%-10s %10s %18s %14s\n" run window_us standard_cells_mw annotated_pct
for run in idle workload; do
  power=$(figure "$work/$run.power.log" standard_cells_mw) || { echo "POWER FAIL no standard-cell power for the $run run"; exit 1; }
  annotated=$(figure "$work/$run.power.log" annotated_pct) || { echo "POWER FAIL no activity annotation for the $run run"; exit 1; }
  span=$(window "$work/$run.log") || { echo "POWER FAIL no activity window in the $run run"; exit 1; }
  printf "%-10s %10s %18s %14s\n" $run "$span" "$power" "$annotated"
  declare "${run}_mw=$power"
  if awk -v value="$annotated" -v least="$least_annotated_pct" 'BEGIN { exit !(value < least) }'; then
    echo "POWER FAIL the $run activity reaches only $annotated% of the pins (at least $least_annotated_pct% needed)"
    failed=1
  fi
done

ratio=$(awk -v idle="$idle_mw" -v full="$workload_mw" 'BEGIN { if (full <= 0) exit 1; printf "%.1f", 100 * idle / full }') || {
  echo "POWER FAIL no full-load power to compare with"
  exit 1
}
echo "idle over workload: $ratio% (at most $limit_pct%)"
if awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio > limit) }'; then
  echo "POWER FAIL idle standard-cell power is $ratio% of full load"
  failed=1
fi
[ $failed -eq 0 ] && echo "POWER PASS"
exit $failed
