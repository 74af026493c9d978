#!/bin/bash
# usage: checks/scan_shift.sh NETLIST FOLDER
set -euo pipefail
netlist=$1
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

if [ ! -s "$netlist" ]; then
  echo "SCAN FAIL no netlist at $netlist"
  exit 1
fi

# cell models from the typical liberty, which gives the clock gate no function, so it has a model of its own here
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# every scan flop, stitched or not, since the chains must hold them all, but for the spares whose scan enable is
# still on their group's tie net
read -r flops spares < <(python3 - "$netlist" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
flops = 0
spares = 0
for name, pins in re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
    enable = re.search(r"\.SCE\(([^)]*)\)", pins)
    if name.startswith("spare_") and enable and enable.group(1).strip().startswith("spare_"):
        spares += 1
    else:
        flops += 1
print(flops, spares)
EOF
)
if [ -z "$flops" ] || [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL $netlist has no scan flops"
  exit 1
fi
echo "SCAN spare flops: $spares, held on their tie nets and in no chain"

iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  checks/scan_shift/scan_shift_tb.sv \
  checks/scan_shift/sg13g2_slgcp_1.v \
  "$work/cells.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  rtl/pcie_phy.sv \
  "$netlist"

timeout 1200 vvp -n "$work/scan_shift.vvp" +flops="$flops" > "$work/scan_shift.log" 2>&1 || true
grep -E "^(chain|SCAN)" "$work/scan_shift.log" || true
if grep -q "^SCAN PASS" "$work/scan_shift.log" && ! grep -q "SCAN FAIL" "$work/scan_shift.log"; then
  exit 0
fi
echo "scan shift: failed, see $work/scan_shift.log"
exit 1
