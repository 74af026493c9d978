#!/bin/bash
# usage: checks/idle_power.sh NETLIST DEF FOLDER
set -euo pipefail
netlist=$1
def=$2
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

for input in "$netlist" "$def"; do
  if [ ! -s "$input" ]; then
    echo "POWER FAIL no file at $input"
    exit 1
  fi
done

# bench on the netlist, built again only when a source is newer than the simulator
bench="rtl/ppb_pkg.sv tb/phy_bench_pkg.sv tb/lp_pkg.sv tb/pci_bench_pkg.sv model/ppb_model.sv tb/pcie_phy_model.sv
  tb/link_partner.sv tb/pci_bus_master.sv tb/pci_memory_target.sv tb/pci_io_device.sv tb/pci_monitor.sv
  tb/siracusa_ppb_tb.sv checks/idle_power_trace.sv checks/idle_power_close.cpp"
models="checks/scan_shift/sg13g2_slgcp_1.v $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
simulator=$work/obj/bench
if [ ! -x "$simulator" ] || [ -n "$(find "$netlist" $bench $models -newer "$simulator")" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
  rm -rf "$work/obj"

  # The bench's sequence compiles into one function of 300,000 lines, which takes the C++ compiler an hour with
  # optimisation, so the model is built without it. Input pads have an inout pin in the kit's models, which the
  # netlist ties to an input port.
  verilator --binary --timing --timescale 1ns/1ps -j 4 --trace-saif --trace-underscore \
    --output-split 3000 --output-split-cfuncs 300 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ASSIGNIN -DFUNCTIONAL \
    --x-initial unique --x-assign unique -O1 --Mdir "$work/obj" --top-module idle_power_trace -o bench \
    "$work/cells.v" $models "$netlist" $bench > "$work/build.log" 2>&1 || {
    grep -A3 "%Error" "$work/build.log" | head -20
    echo "POWER FAIL the bench does not build on $netlist"
    exit 1
  }
fi

# Idle (with ASPM L0s and L1), idle with L0s alone, idle in L0 and the power virus take their activity from link up to
# the end of the run, the workload from its full-load window. idle_l1 is the idle run again with its activity taken
# only once the link rests in L1, for the registers that still run there. A run that fails still gives its power, so
# the figures can be seen, but the check fails.
runs="idle idle_l1 idle_l0s idle_l0 workload power_virus"
scope=idle_power_trace/bench/dut
for run in $runs; do
  rm -f "$work/$run.saif" "$work/$run.window.saif"
  arguments="+test=$run"
  if [ $run = idle_l1 ]; then
    arguments="+test=idle +window=l1"
  fi
  # Every register starts at one. A flop's asynchronous reset acts here only on its falling edge, and a random start
  # can leave a reset synchronizer's output low already, so the registers behind it never see their reset.
  timeout 3600 "$simulator" $arguments +activity="$work/$run.saif" +verilator+rand+reset+1 > "$work/$run.log" 2>&1 &
done
wait

failed=0
for run in $runs; do
  if ! grep -q "^BENCH PASS" "$work/$run.log" || grep -Eq "BENCH FAIL|^%Error" "$work/$run.log"; then
    grep -E "BENCH FAIL|^%Error" "$work/$run.log" | head -5
    echo "POWER FAIL the $run run does not pass on the netlist"
    failed=1
  fi
  start=$(awk '$1 == "ACTIVITY" && $2 == "from" { print $3 }' "$work/$run.log")
  end=$(awk '$1 == "ACTIVITY" && $2 == "to" { print $3 }' "$work/$run.log")
  if [ ! -s "$work/$run.saif" ] || [ $(wc -w <<< "$start") -ne 1 ] || [ $(wc -w <<< "$end") -ne 1 ]; then
    echo "POWER FAIL the $run run wrote no activity window"
    exit 1
  fi
  python3 checks/idle_power_activity.py "$work/$run.saif" "$netlist" $scope "$start" "$end" "$work/$run.window.saif" || {
    echo "POWER FAIL the $run activity does not cover its window"
    exit 1
  }
done

# standard-cell power of each run
declare -A analysis
for run in $runs; do
  POWER_DEF=$def POWER_ACTIVITY=$work/$run.window.saif POWER_SCOPE=$scope \
    timeout 1800 openroad -no_init -threads 1 -exit checks/idle_power.tcl > "$work/$run.power.log" 2>&1 &
  analysis[$run]=$!
done
for run in $runs; do
  wait ${analysis[$run]} || {
    grep -E "Error|ERROR" "$work/$run.power.log" | head -5
    echo "POWER FAIL no power report for the $run run"
    exit 1
  }
done
# registers and clock cells that still run in L1
python3 checks/idle_power_clocked.py "$work/idle_l1.window.saif" "$netlist" > "$work/idle_l1.clocked" || {
  echo "POWER FAIL the registers that run in L1 cannot be listed"
  exit 1
}
checks/idle_power_compare.sh "$work" || failed=1
exit $failed
