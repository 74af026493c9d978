#!/bin/bash
good=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# the resistor to the last pin of the first net of three or more pins taken out
awk '
  /^\*D_NET/ { net = $2; pins = 0; last = "" }
  /^\*CONN/ { conn = 1 }
  conn && /^\*(I|P) / { pins++; last = $2 }
  /^\*(CAP|RES|END)/ { conn = 0 }
  !done && pins >= 3 && /^\*RES/ { res = 1 }
  res && NF == 4 && ($2 == last || $3 == last) {
    print net > "/dev/stderr"
    done = 1
    res = 0
    next
  }
  /^\*END/ { res = 0 }
  { print }
' "$good" > "$work/spoiled.spef" 2> "$work/net.txt"
if [ ! -s "$work/net.txt" ]; then
  echo "spef nets test: $good holds no net to spoil"
  exit 1
fi
python3 checks/spef_nets.py "$work/spoiled.spef" > "$work/spoiled.log" 2>&1
spoiled=$?
python3 checks/spef_nets.py "$work/missing.spef" > "$work/missing.log" 2>&1
missing=$?
head -c $(($(stat -c %s "$good") / 2)) "$good" > "$work/truncated.spef"
python3 checks/spef_nets.py "$work/truncated.spef" > "$work/truncated.log" 2>&1
truncated=$?
grep -h "^FAIL" "$work/spoiled.log" "$work/missing.log" "$work/truncated.log"

if [ $spoiled -eq 0 ] || ! grep -q "apart from the other" "$work/spoiled.log"; then
  echo "spef nets test: the check missed the pin cut off in net $(cat "$work/net.txt")"
  exit 1
fi
if [ $missing -eq 0 ]; then
  echo "spef nets test: the check passed a missing file"
  exit 1
fi
if [ $truncated -eq 0 ]; then
  echo "spef nets test: the check passed a truncated file"
  exit 1
fi
echo "spef nets test: passed"
