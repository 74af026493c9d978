#!/bin/bash
# usage: checks/scan_shift_test.sh NETLIST FOLDER
# spoils a copy of the netlist two ways and expects the scan shift check to name each fault
set -uo pipefail
netlist=$1
work=$2
mkdir -p "$work"
missed=0

# an open scan input stops one chain, and a flop taken out of a chain makes it short
declare -A expected=(
  [cut]="SCAN FAIL chain [0-7]: the pattern"
  [bypass]="SCAN FAIL (chains differ|the chains hold)"
)
for spoil in cut bypass; do
  python3 checks/scan_shift_spoil.py $spoil "$netlist" "$work/$spoil.v" || { missed=1; continue; }
  checks/scan_shift.sh "$work/$spoil.v" "$work/$spoil" > "$work/$spoil.log" 2>&1 &
done
wait

for spoil in cut bypass; do
  if grep -q "^SCAN PASS" "$work/$spoil.log" || ! grep -Eq "${expected[$spoil]}" "$work/$spoil.log"; then
    echo "scan shift check missed the $spoil netlist"
    missed=1
  else
    grep -E "${expected[$spoil]}" "$work/$spoil.log" | head -2
  fi
done
if [ $missed -ne 0 ]; then
  echo "scan shift check test: failed"
  exit 1
fi
echo "scan shift check test: the check failed on each spoiled netlist, as it must"
