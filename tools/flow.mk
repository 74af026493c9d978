FLOW := $(BUILD)/flow
DESIGN := siracusa_ppb
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_SCRIPTS := flow/settings.tcl
LAYPNR := laypnr -exit
PHY_VIEWS := $(wildcard views/phy/*)
comma := ,
space := $(subst ,, )

.PHONY: synth floorplan global-place place spares floorplan-check floorplan-check-test equiv signoff-early

synth: $(FLOW)/synth/$(DESIGN).v
floorplan: $(FLOW)/2_5_pdn.odb
global-place: $(FLOW)/3_2_scan_stitch.def
place: $(FLOW)/3_3_place_dp.def
spares: $(FLOW)/3_4_spares.odb

# the i/o library without the analog pad's arc from its pad to itself, which stops gatesyn's mapping
$(FLOW)/lib/sg13g2_io_slow.lib: $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call src,tools/io_lib.awk)
	mkdir -p $(@D)
	awk -f tools/io_lib.awk $< > $@

$(FLOW)/synth/$(DESIGN).v: $(FLOW)/lib/sg13g2_io_slow.lib $(call src,$(RTL) design.json tools/synth.tcl constraints/func.sdc $(PHY_VIEWS))
	rm -rf $(FLOW)/synth.new
	mkdir -p $(FLOW)/synth.new
	gatesyn tools/synth.tcl $(FLOW)/synth.new $(FLOW)/lib/sg13g2_io_slow.lib $(RTL) > $(FLOW)/synth.new/synth.log 2>&1 || (tail -20 $(FLOW)/synth.new/synth.log; false)
	rm -rf $(@D)
	mv $(FLOW)/synth.new $(@D)
	grep -h "FLOW-040" $(@D)/synth.log

# one checkpoint per stage; a stage reruns when its script or the one before it changes
$(FLOW)/2_1_floorplan.odb: $(FLOW)/synth/$(DESIGN).v $(call src,flow/floorplan.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(PHY_VIEWS))
	$(LAYPNR) flow/floorplan.tcl > $(FLOW)/2_1_floorplan.log 2>&1 || (tail -20 $(FLOW)/2_1_floorplan.log; false)
$(FLOW)/2_2_pads.odb: $(FLOW)/2_1_floorplan.odb $(call src,flow/pads.tcl $(FLOW_SCRIPTS))
	$(LAYPNR) flow/pads.tcl > $(FLOW)/2_2_pads.log 2>&1 || (tail -20 $(FLOW)/2_2_pads.log; false)
$(FLOW)/2_3_macros.odb: $(FLOW)/2_2_pads.odb $(call src,flow/macros.tcl $(FLOW_SCRIPTS))
	$(LAYPNR) flow/macros.tcl > $(FLOW)/2_3_macros.log 2>&1 || (tail -20 $(FLOW)/2_3_macros.log; false)
$(FLOW)/2_4_scan.odb: $(FLOW)/2_3_macros.odb $(call src,flow/scan_swap.tcl $(FLOW_SCRIPTS))
	$(LAYPNR) flow/scan_swap.tcl > $(FLOW)/2_4_scan.log 2>&1 || (tail -20 $(FLOW)/2_4_scan.log; false)
$(FLOW)/2_5_pdn.odb: $(FLOW)/2_4_scan.odb $(call src,flow/pdn.tcl $(FLOW_SCRIPTS))
	$(LAYPNR) flow/pdn.tcl > $(FLOW)/2_5_pdn.log 2>&1 || (tail -20 $(FLOW)/2_5_pdn.log; false)
$(FLOW)/3_1_place_gp.odb: $(FLOW)/2_5_pdn.odb $(call src,flow/place.tcl $(FLOW_SCRIPTS) constraints/func.sdc)
	$(LAYPNR) flow/place.tcl > $(FLOW)/3_1_place_gp.log 2>&1 || (tail -20 $(FLOW)/3_1_place_gp.log; false)
$(FLOW)/3_2_scan_stitch.def: $(FLOW)/3_1_place_gp.odb $(call src,flow/scan_stitch.tcl $(FLOW_SCRIPTS) constraints/func.sdc)
	$(LAYPNR) flow/scan_stitch.tcl > $(FLOW)/3_2_scan_stitch.log 2>&1 || (tail -20 $(FLOW)/3_2_scan_stitch.log; false)
$(FLOW)/3_3_place_dp.def: $(FLOW)/3_2_scan_stitch.def $(call src,flow/detail.tcl $(FLOW_SCRIPTS) constraints/func.sdc)
	$(LAYPNR) flow/detail.tcl > $(FLOW)/3_3_place_dp.log 2>&1 || (tail -20 $(FLOW)/3_3_place_dp.log; false)
	grep -E "worst setup slack|^(pclk|pci_clk) " $(FLOW)/3_3_place_dp.log

# spare cell groups and the revision id's tie pairs, fixed in free sites before the clock tree
$(FLOW)/3_4_spares.odb: $(FLOW)/3_3_place_dp.def $(call src,flow/spares.tcl $(FLOW_SCRIPTS))
	$(LAYPNR) flow/spares.tcl > $(FLOW)/3_4_spares.log 2>&1 || (tail -20 $(FLOW)/3_4_spares.log; false)
	grep -E "^spare groups" $(FLOW)/3_4_spares.log | tail -1

# floorplan and scan targets on the placed design, and the same check seen to fail on a spoiled copy
floorplan-check: $(FLOW)/3_3_place_dp.def $(call src,checks/floorplan.sh checks/floorplan.tcl checks/floorplan_core.tcl)
	checks/floorplan.sh $< > $(FLOW)/floorplan_check.log 2>&1 || (grep -E "^FAIL|floorplan check" $(FLOW)/floorplan_check.log; false)
	grep -E "^(utilization|scan chains)|floorplan (check|core)" $(FLOW)/floorplan_check.log
floorplan-check-test: $(FLOW)/3_3_place_dp.def
	checks/floorplan_test.sh $<

signoff-early: $(FLOW)/3_3_place_dp.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(FLOW)/early

# the stitched netlist against the rtl with scan held off; pads and the phy are boxes with the port lists of
# tools/equiv_boxes.v but for the input pads, and eqcheck refuses links and inputs in its own folder
EQUIV := $(FLOW)/equiv
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BOXES := $(shell sed -n 's/^module \([a-zA-Z0-9_]*\).*/\1/p' tools/equiv_boxes.v)
equiv: $(FLOW)/3_2_scan_stitch.def $(FLOW)/synth/$(DESIGN).v $(call src,tools/equiv_boxes.v tools/equiv_pads.v tools/equiv.yaml)
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) -o $(EQUIV)/in/ref.v \
	  tools/equiv_boxes.v tools/equiv_pads.v $(filter-out rtl/pcie_phy.sv,$(RTL)) > $(EQUIV)/ref.log 2>&1 || (tail -20 $(EQUIV)/ref.log; false)
	cp $(FLOW)/3_2_scan_stitch.v $(EQUIV)/in/net.v
	cp tools/equiv_pads.v $(EQUIV)/in/pads.v
	cp -r $(FLOW)/synth/stages $(EQUIV)/in/stages
	sed "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|" tools/equiv.yaml > $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -15 equiv.log; exit $$status
