#!/usr/bin/env bash
# every installed tool that the flow and the checks call
status=0
for tool in signoff verilator yosys openroad klayout gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
