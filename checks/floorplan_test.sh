#!/bin/bash
good=$1
bad=$(mktemp --suffix .def)
log=$(mktemp)
trap 'rm -f $bad $log' EXIT

# a turned macro, the cells cut from their supply and a chain cut short
awk '
  /^ *- u_core\.u_rc_ram\.u_mem / { sub(/ FS /, " N ") }
  /^SPECIALNETS/ { special = 1 }
  special { sub(/\( \* VDD \)/, "") }
  /^NETS/ { nets = 1 }
  nets && !chain && /SCD \)/ { sub(/\( [^ ]* SCD \)/, ""); chain = 1 }
  { print }
' "$good" > "$bad"

checks/floorplan.sh "$bad" > "$log" 2>&1
status=$?
missing=0
for fault in "u_rc_ram is turned" "not on a supply net" "scan chains differ|scan flops are on no chain"; do
  if ! grep -Eq "FAIL: .*($fault)" "$log"; then
    echo "floorplan check missed: $fault"
    missing=1
  fi
done
grep "^FAIL" "$log" | head -5
if [ $status -eq 0 ] || [ $missing -ne 0 ]; then
  echo "floorplan check test: failed"
  exit 1
fi
echo "floorplan check test: the check failed on each spoiled part, as it must"
