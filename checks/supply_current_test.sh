#!/bin/bash
# usage: checks/supply_current_test.sh IR_FOLDER DEF TECH_LEF FOLDER [--lef LEF ...]
# runs the supply current check on the run as it is, then on spoiled copies of its inputs, and expects it to fail
# on each: one wire segment carrying 1 mA, a line cut off, a missing file and the most loaded stripe narrowed
set -uo pipefail
ir=$1
def=$2
tech=$3
work=$4
shift 4
rm -rf "$work"
mkdir -p "$work"
missed=0

check() {
  local folder=$1 layout=$2 name=$3
  shift 3
  python3 checks/supply_current.py "$folder" "$layout" "$tech" "$work/$name" 1.25 "$@" > "$work/$name.log" 2>&1
}

# an ir folder that links to the run's files but one, which the caller writes or leaves out
spoil() {
  local name=$1 replaced=$2
  mkdir -p "$work/$name/ir"
  for file in VDD.tcl VSS.tcl VDD.current.csv VSS.current.csv; do
    [ "$file" = "$replaced" ] || ln -s "$(realpath "$ir/$file")" "$work/$name/ir/$file"
  done
}

# the run as it is
check "$ir" "$def" good "$@"
if [ $? -ne 0 ] || ! grep -q "^supply current check: passed" "$work/good.log"; then
  echo "supply current check test: the check did not pass on the run as it is"
  tail -3 "$work/good.log"
  exit 1
fi

# one metal1 segment of VDD carrying 1 mA, 1.25 mA at the margin, against 0.44 mA for a 0.44 um rail
spoil raised VDD.current.csv
awk -F, 'NR > 1 && !done && $1 == "Metal1" && $4 == "Metal1" { $7 = "1.000e-03"; done = 1 } { print }' OFS=, \
  "$ir/VDD.current.csv" > "$work/raised/ir/VDD.current.csv"
check "$work/raised/ir" "$def" raised "$@"
if [ $? -eq 0 ] || ! grep -q "^FAIL: VDD Metal1 1.2500 mA" "$work/raised.log"; then
  echo "supply current check test: the check missed the raised current"
  missed=1
fi

# the current file of VDD cut off inside a line
spoil cut VDD.current.csv
{ head -n 200000 "$ir/VDD.current.csv"; sed -n 200001p "$ir/VDD.current.csv" | cut -c1-24 | tr -d '\n'; } \
  > "$work/cut/ir/VDD.current.csv"
check "$work/cut/ir" "$def" cut "$@"
if [ $? -eq 0 ] || ! grep -q "line 200001 does not parse" "$work/cut.log"; then
  echo "supply current check test: the check missed the cut-off line"
  missed=1
fi

# no current file for VSS
spoil missing VSS.current.csv
check "$work/missing/ir" "$def" missing "$@"
if [ $? -eq 0 ] || ! grep -q "VSS.current.csv is missing or empty" "$work/missing.log"; then
  echo "supply current check test: the check missed the missing file"
  missed=1
fi

# the topmetal2 stripe under the most loaded topmetal2 segment of VDD narrowed to 0.02 um, where the kit's
# 16 mA/um allows 0.32 mA
read -r x0 y0 x1 y1 < <(grep "^WORST VDD TopMetal2 " "$work/good.log" | sed 's/.* at (//; s/[(),-]/ /g' |
  awk '{ printf "%d %d %d %d\n", $1 * 1000 + 0.5, $2 * 1000 + 0.5, $3 * 1000 + 0.5, $4 * 1000 + 0.5 }')
awk -v x0="$x0" -v y0="$y0" -v x1="$x1" -v y1="$y1" '
  /^SPECIALNETS/ { special = 1 }
  /^END SPECIALNETS/ { special = 0 }
  special && /^    - / { net = $2 }
  special && net == "VDD" && !done {
    for (i = 2; i <= NF; i++) {
      if (($(i - 1) == "NEW" || $(i - 1) == "ROUTED") && $i == "TopMetal2") {
        for (j = i + 2; j <= NF && $j != "("; j++) {}
        if ($(j + 4) != "(") continue
        ax = $(j + 1); ay = $(j + 2); bx = $(j + 5); by = $(j + 6)
        if (bx == "*") bx = ax
        if (by == "*") by = ay
        lowx = ax < bx ? ax : bx; highx = ax < bx ? bx : ax
        lowy = ay < by ? ay : by; highy = ay < by ? by : ay
        if ((ay == by && ay == y0 && y0 == y1 && lowx <= x0 && x1 <= highx) ||
            (ax == bx && ax == x0 && x0 == x1 && lowy <= y0 && y1 <= highy)) {
          $(i + 1) = 20
          done = 1
          print "narrowed: " $0 > "/dev/stderr"
        }
      }
    }
  }
  { print }
' "$def" > "$work/narrowed.def" 2> "$work/narrowed.txt"
if ! grep -q "^narrowed" "$work/narrowed.txt"; then
  echo "supply current check test: no stripe of VDD under ($x0, $y0)-($x1, $y1) to narrow"
  missed=1
else
  check "$ir" "$work/narrowed.def" narrowed "$@"
  if [ $? -eq 0 ] || ! grep -q "^FAIL: VDD TopMetal2 .* in 0.020 um" "$work/narrowed.log"; then
    echo "supply current check test: the check missed the narrowed stripe"
    missed=1
  fi
fi

for name in raised cut missing narrowed; do
  echo "$name: $(grep -m1 "^supply current check" "$work/$name.log" 2> /dev/null)"
done
if [ $missed -ne 0 ]; then
  echo "supply current check test: failed"
  exit 1
fi
echo "supply current check test: the check failed on the raised current, the cut-off line, the missing file and" \
  "the narrowed stripe, as it must"
