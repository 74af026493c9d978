#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/design.json}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mapfile -t files < <(python3 -c 'import json,sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' "$design")

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

for f in "${files[@]}" "${models[@]}"; do
  [[ -f $f || -f $root/$f ]] || { echo "lint: missing file $f"; exit 1; }
done

# The PDK's Verilog declares the input pad's pin inout where its Liberty has an input, joins the analog pad's two pins
# both ways, and lists the pads' supply pins, which the Liberty keeps as supply pins and the ring joins by abutment.
# The PHY stub has ports only, and Verilator counts a reset in an assertion's disable clause as a synchronous use.
cat > "$work/waivers.vlt" <<VLT
\`verilator_config
lint_off -file "$kit/*"
lint_off -rule MULTIDRIVEN -file "$kit/*"
lint_off -rule UNOPTFLAT -file "$kit/*"
lint_off -rule UNOPTFLAT -file "*rtl/siracusa_ppb.sv"
lint_off -rule ASSIGNIN -file "*rtl/pad_in.sv"
lint_off -rule PINMISSING -file "*rtl/pad_*.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/ppb_core.sv" -match "*perst_n*"
lint_off -rule UNDRIVEN -file "*rtl/pcie_phy.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pcie_phy.sv"
VLT

cd "$root"
set +e
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timing --timescale 1ns/1ps --top-module "$top" \
  "$work/waivers.vlt" "${files[@]}" "${models[@]}" > "$work/lint.log" 2>&1
status=$?
set -e

cat "$work/lint.log"
errors=$(grep -c '^%Error' "$work/lint.log" || true)
warnings=$(grep -c '^%Warning' "$work/lint.log" || true)
echo "lint: $top, ${#files[@]} files, $errors errors, $warnings warnings"
if [[ $status -ne 0 || $errors -ne 0 ]]; then
  echo "lint: FAIL"
  exit 1
fi
echo "lint: PASS"
