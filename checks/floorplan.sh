#!/bin/bash
set -o pipefail
log=$(mktemp)
trap 'rm -f $log' EXIT
CHECK_DEF=$1 openroad -no_init -exit checks/floorplan.tcl 2>&1 | tee $log
status=$?
# a constraint that matches nothing is only a warning to the timer
if grep -E "STA-(0341|0342|0343|0344|0345|0346|0347|1551|3441)|not found" $log; then
  echo "floorplan check: constraints name objects that do not exist"
  exit 1
fi
exit $status
