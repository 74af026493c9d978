CHECKS := $(BUILD)/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_RTL := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/pcie_phy.sv'))")

# The routed layout where there is one, the placed one before that. The checks take the databases as they are and
# never start the flow, so a missing one fails the check.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/backend/final/siracusa_ppb.v) $(BUILD)/flow/3_3_place_dp.v)
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/backend/final/siracusa_ppb.def) $(BUILD)/flow/3_3_place_dp.def)
CLOCK_DATABASE ?= $(BUILD)/backend/4_cts.odb
TOP_LAYER_DATABASE ?= $(BUILD)/backend/final/$(DESIGN).def

.PHONY: checks checks-test scan-check scan-check-test xprop-check xprop-check-test idle-power idle-power-test \
  clock-report clock-report-test top-layer top-layer-placed top-layer-test tx-l0s-code tx-l0s-code-test \
  supply-current supply-current-test spef-nets spef-nets-test sram-duty

# supply-current reads the currents of a finished sign-off run, so make signoff runs it after the others
CHECKS_BESIDE_SIGNOFF := scan-check xprop-check idle-power clock-report top-layer tx-l0s-code spef-nets
checks: $(CHECKS_BESIDE_SIGNOFF) supply-current
checks-test: scan-check-test xprop-check-test idle-power-test clock-report-test top-layer-test tx-l0s-code-test \
  supply-current-test spare-inventory-test spef-nets-test

# scan shift through every chain of the netlist
scan-check:
	checks/scan_shift.sh $(CHECK_NETLIST) $(CHECKS)/scan_shift
scan-check-test:
	checks/scan_shift_test.sh $(CHECK_NETLIST) $(CHECKS)/scan_shift_test

# four-state simulation of the rtl from reset, with the kit's cell models, the phy model and the link partner
XPROP_SIM := timeout 900 poppy sim --top xprop_tb -nospecify -DFUNCTIONAL --timescale 1ns/1ps
XPROP_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
XPROP_BENCH := tb/phy_bench_pkg.sv tb/lp_pkg.sv tb/pcie_phy_model.sv tb/link_partner.sv checks/xprop/xprop_tb.sv

xprop-check:
	mkdir -p $(CHECKS)/xprop
	$(XPROP_SIM) $(XPROP_MODELS) $(CHECK_RTL) $(XPROP_BENCH) > $(CHECKS)/xprop/xprop.log 2>&1; status=$$?; \
	grep -E "^(XPROP|link up)" $(CHECKS)/xprop/xprop.log; \
	[ $$status -eq 0 ] && grep -q "^XPROP PASS" $(CHECKS)/xprop/xprop.log && ! grep -q "XPROP FAIL" $(CHECKS)/xprop/xprop.log

# the same on a copy of the rtl whose arbiter grant register has lost its reset, which must leave GNT# unknown
xprop-check-test:
	rm -rf $(CHECKS)/xprop_test
	mkdir -p $(CHECKS)/xprop_test/rtl
	cp $(CHECK_RTL) $(CHECKS)/xprop_test/rtl/
	sed -i "/^ *grant <= '0;/d" $(CHECKS)/xprop_test/rtl/pci_arbiter.sv
	! cmp -s rtl/pci_arbiter.sv $(CHECKS)/xprop_test/rtl/pci_arbiter.sv
	$(XPROP_SIM) $(XPROP_MODELS) $(addprefix $(CHECKS)/xprop_test/,$(CHECK_RTL)) $(XPROP_BENCH) \
	  > $(CHECKS)/xprop_test/xprop.log 2>&1; \
	grep -E "^XPROP" $(CHECKS)/xprop_test/xprop.log | sed -n '1p;$$p'; \
	if grep -q "^XPROP PASS" $(CHECKS)/xprop_test/xprop.log || ! grep -q "^XPROP FAIL pci_gnt_n" $(CHECKS)/xprop_test/xprop.log; then \
	  echo "xprop check test: failed"; false; \
	else \
	  echo "xprop check test: the check failed on the spoiled rtl, as it must"; \
	fi

# idle against full-load standard-cell power, with activity from the bench on the netlist
idle-power:
	checks/idle_power.sh $(CHECK_NETLIST) $(CHECK_DEF) $(CHECKS)/idle_power
# share of the clock edges with each SRAM port enabled, in the power virus's run of idle-power
sram-duty:
	python3 checks/sram_duty.py $(CHECKS)/idle_power/power_virus.saif $(CHECK_NETLIST) $(CHECKS)/idle_power/power_virus.log
idle-power-test:
	checks/idle_power_test.sh $(CHECK_DEF) $(CHECKS)/idle_power $(CHECKS)/idle_power_test $(CHECK_NETLIST)

# insertion delay and skew of each tree, and the spread of the port registers, at each corner
define clock_report
rm -rf $(2) && mkdir -p $(2) && \
for corner in slow typical fast; do \
  CLOCK_DATABASE=$(1) CLOCK_CORNER=$$corner laypnr -exit checks/clock_report.tcl > $(2)/$$corner.log 2>&1 \
    || { grep -E "^Error" $(2)/$$corner.log; exit 1; }; \
  grep -E "^(CLOCK|PORT) " $(2)/$$corner.log >> $(2)/report.txt; \
done && \
cat $(2)/report.txt && \
test $$(grep -c "^CLOCK " $(2)/report.txt) -eq 6 && \
test $$(grep -c "^PORT " $(2)/report.txt) -ge 3
endef

clock-report:
	@$(call clock_report,$(CLOCK_DATABASE),$(CHECKS)/clock_report)

# the report must refuse the placed database, which has no tree yet, and a database that is not there
clock-report-test:
	rm -rf $(CHECKS)/clock_report_test
	mkdir -p $(CHECKS)/clock_report_test
	@! ( $(call clock_report,$(BUILD)/flow/3_3_place_dp.odb,$(CHECKS)/clock_report_test/placed) ) \
	  > $(CHECKS)/clock_report_test/placed.log 2>&1
	grep "holds no clock tree" $(CHECKS)/clock_report_test/placed.log
	@! ( $(call clock_report,$(CHECKS)/clock_report_test/missing.odb,$(CHECKS)/clock_report_test/missing) ) \
	  > $(CHECKS)/clock_report_test/missing.log 2>&1
	grep "^Error" $(CHECKS)/clock_report_test/missing.log
	@echo "clock report test: the report failed on the placed and the missing database, as it must"

# no signal wire, via or port above metal5 outside the pads, on the routed layout and, in the floorplan step of
# continuous integration, on the placed one, which has only the grid and the ports to show
define top_layer
mkdir -p $(dir $(3)) && \
CHECK_DATABASE=$(1) CHECK_STAGE=$(2) openroad -no_init -exit checks/top_layer.tcl > $(3) 2>&1; status=$$?; \
grep -E "^(FAIL|top layer check|signal wire)" $(3); \
[ $$status -eq 0 ] && grep -q "^top layer check: passed" $(3)
endef

top-layer:
	@$(call top_layer,$(TOP_LAYER_DATABASE),routed,$(CHECKS)/top_layer.log)
top-layer-placed:
	@$(call top_layer,$(FLOW)/3_3_place_dp.def,placed,$(CHECKS)/top_layer_placed.log)

# the same on a copy of the routed layout with one signal wire added on topmetal1, on a missing and on a truncated one
top-layer-test:
	checks/top_layer_test.sh $(TOP_LAYER_DATABASE) $(CHECKS)/top_layer_test

# the transmitter's L0s state never holds its unused code, proved by induction on pipe_mac alone
tx-l0s-code:
	checks/tx_l0s_code.sh rtl/pipe_mac.sv $(CHECKS)/tx_l0s_code
tx-l0s-code-test:
	checks/tx_l0s_code_test.sh $(CHECKS)/tx_l0s_code_test

# current density of the core supply grid at 1.25 times the power virus, from the ir folder of a sign-off run and
# the routed layout that it analysed, with an estimate of the most loaded clock nets
IR_RUN ?= $(BUILD)/backend/signoff
SUPPLY_TECH := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SUPPLY_LEFS := $(addprefix --lef ,$(filter-out $(SUPPLY_TECH),$(GDS_LEFS)))
SUPPLY_CLOCKS := --spef $(FINAL)/$(DESIGN)_slow.spef --sdc constraints/func.sdc \
  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  --liberty $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  --liberty $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  --liberty $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  --liberty views/phy/pcie_phy_fast_1p32V_m40C.lib

supply-current:
	python3 checks/supply_current.py $(IR_RUN)/ir $(CHECK_DEF) $(SUPPLY_TECH) $(CHECKS)/supply_current 1.25 \
	  $(SUPPLY_LEFS) $(SUPPLY_CLOCKS)

# the same on a raised current, a cut-off line, a missing file and a narrowed stripe, which must each fail
supply-current-test:
	checks/supply_current_test.sh $(IR_RUN)/ir $(CHECK_DEF) $(SUPPLY_TECH) $(CHECKS)/supply_current_test $(SUPPLY_LEFS)

# every pin of every net joined through its resistors in the hand-off SPEF of each corner
SPEF_VIEWS := $(foreach corner,slow typ fast,$(FINAL)/$(DESIGN)_$(corner).spef)
spef-nets:
	python3 checks/spef_nets.py $(SPEF_VIEWS)

# the same on a copy with one pin's resistor taken out, on a missing and on a truncated file, which must each fail
spef-nets-test:
	checks/spef_nets_test.sh $(FINAL)/$(DESIGN)_slow.spef $(CHECKS)/spef_nets_test
