BACKEND := $(BUILD)/backend
FINAL := $(BACKEND)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
KLAYOUT := klayout -b
KLAYOUT_KIT := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
BACKEND_TIMING := flow/settings.tcl flow/scenes.tcl flow/spef.tcl constraints/func.sdc constraints/shift.sdc

# laypnr's own options: a bound on clock skew, which its tree builder otherwise spends on timing, and extraction
# that goes on past the analog pad nets, which it takes for faults (RCX-0571, RCX-0577) where openroad's does not
export CTS_ARGS := -max_skew 0.15
export EXTRACT_ARGS := -allow_connection_faults

# the def reader takes lef paths from the def's own folder, so every path is absolute
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(abspath views/phy/pcie_phy.lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(abspath $(FINAL)/pcie_phy.gds)

.PHONY: cts route eco finish gds picture views power signoff-layout signoff-full spare-inventory-test

cts: $(BACKEND)/4_cts.odb
route: $(BACKEND)/5_2_route.odb
eco: $(BACKEND)/6_eco.odb
finish: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).odb
power: $(BACKEND)/power/sources.toml
gds: $(FINAL)/$(DESIGN).gds
picture: $(FINAL)/$(DESIGN).png $(FINAL)/$(DESIGN)_spares.png
views: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN)_spares.csv $(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN)_power.v $(FINAL)/$(DESIGN)_pads.csv \
  $(foreach mode,func shift,$(FINAL)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,slow typ fast,$(FINAL)/$(DESIGN)_$(corner).lib $(FINAL)/$(DESIGN)_$(corner).spef)

# one checkpoint per stage, each from the one before
$(BACKEND)/4_cts.odb: $(FLOW)/3_4_spares.odb $(call src,flow/cts.tcl $(BACKEND_TIMING))
	mkdir -p $(@D)
	$(LAYPNR) flow/cts.tcl > $(BACKEND)/4_cts.log 2>&1 || (tail -20 $(BACKEND)/4_cts.log; false)
$(BACKEND)/5_2_route.odb: $(BACKEND)/4_cts.odb $(call src,flow/route.tcl $(BACKEND_TIMING))
	$(LAYPNR) flow/route.tcl > $(BACKEND)/5_route.log 2>&1 || (tail -20 $(BACKEND)/5_route.log; false)
$(BACKEND)/6_eco.odb: $(BACKEND)/5_2_route.odb $(call src,flow/eco.tcl $(BACKEND_TIMING))
	$(LAYPNR) flow/eco.tcl > $(BACKEND)/6_eco.log 2>&1 || (tail -20 $(BACKEND)/6_eco.log; false)
	grep -A18 "^after eco:" $(BACKEND)/6_eco.log
$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN)_power.v &: $(BACKEND)/6_eco.odb $(call src,flow/finish.tcl flow/settings.tcl)
	$(LAYPNR) flow/finish.tcl > $(BACKEND)/7_finish.log 2>&1 || (tail -20 $(BACKEND)/7_finish.log; false)

# the layout for sign-off and openroad, read from the def with every view, since openroad cannot read the router's database
$(FINAL)/$(DESIGN).odb: $(FINAL)/$(DESIGN).def $(call src,flow/export.tcl)
	openroad -exit -no_init flow/export.tcl > $(BACKEND)/export.log 2>&1 || (tail -20 $(BACKEND)/export.log; false)

# a vectorless drop with the feeds at the core supply pads, and the feed points for sign-off
$(BACKEND)/power/sources.toml: $(BACKEND)/6_eco.odb $(call src,flow/power.tcl)
	$(LAYPNR) flow/power.tcl > $(BACKEND)/power.log 2>&1 || (tail -20 $(BACKEND)/power.log; false)
	grep "Percentage drop" $(BACKEND)/power.log

# gds: the black-box phy from its abstract, the merge, the seal ring and the fill, streamed anew after every edit
$(FINAL)/pcie_phy.gds: $(call src,views/phy/pcie_phy.lef flow/gds/abstract.py)
	mkdir -p $(@D)
	$(KLAYOUT) -r flow/gds/abstract.py -rd lef=views/phy/pcie_phy.lef -rd macro=pcie_phy -rd layer_map=$(LAYER_MAP) -rd output=$@
$(BACKEND)/gds/merged.gds: $(FINAL)/$(DESIGN).def $(FINAL)/pcie_phy.gds $(call src,flow/gds/merge.py)
	mkdir -p $(@D)
	$(KLAYOUT) -r flow/gds/merge.py -rd design=$(DESIGN) -rd def_file=$< -rd layer_map=$(LAYER_MAP) \
	  -rd "lefs=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd output=$@
$(BACKEND)/gds/sealed.gds: $(BACKEND)/gds/merged.gds $(call src,flow/gds/seal_ring.py)
	$(KLAYOUT_KIT) -r flow/gds/seal_ring.py -rd design=$(DESIGN) -rd input_gds=$< -rd output=$@
$(FINAL)/$(DESIGN).gds: $(BACKEND)/gds/sealed.gds $(call src,flow/gds/fill.py)
	$(KLAYOUT) -r flow/gds/fill.py -rd design=$(DESIGN) -rd input_gds=$< -rd output=$@ \
	  -rd black_boxes=pcie_phy -rd ring_margin=2.0 > $(BACKEND)/gds/fill.log 2>&1 || (tail -20 $(BACKEND)/gds/fill.log; false)
	grep density $(BACKEND)/gds/fill.log

# the pad list, which the repository keeps as views/siracusa_ppb_pads.csv and sign-off compares with this one
$(FINAL)/$(DESIGN)_pads.csv: $(FINAL)/$(DESIGN).odb $(call src,flow/pad_list.tcl)
	openroad -exit -no_init flow/pad_list.tcl > $(BACKEND)/pad_list.log 2>&1 || (tail -20 $(BACKEND)/pad_list.log; false)
$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def $(call src,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BACKEND)/picture.log 2>&1 || (tail -20 $(BACKEND)/picture.log; false)

# the spare inventory from the final layout, held to the spare stage's record, and the picture of the groups
SPARE_INVENTORY = python3 flow/spare_inventory.py $(1) $(FLOW)/spares_placed.csv $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  rtl/ppb_pkg.sv $(2)
$(FINAL)/$(DESIGN)_spares.csv: $(FINAL)/$(DESIGN).def $(FLOW)/3_4_spares.odb $(call src,flow/spare_inventory.py rtl/ppb_pkg.sv)
	$(call SPARE_INVENTORY,$<,$@.new) > $(BACKEND)/spare_inventory.log 2>&1 || (tail -20 $(BACKEND)/spare_inventory.log; false)
	mv $@.new $@
	grep -E "^(spare|revision)" $(BACKEND)/spare_inventory.log
$(FINAL)/$(DESIGN)_spares.png: $(FINAL)/$(DESIGN)_spares.csv $(call src,flow/gds/spares_picture.py)
	$(KLAYOUT) -r flow/gds/spares_picture.py -rd def_file=$(FINAL)/$(DESIGN).def -rd "lefs=$(GDS_LEFS)" -rd inventory=$< \
	  -rd output=$@ > $(BACKEND)/spares_picture.log 2>&1 || (tail -20 $(BACKEND)/spares_picture.log; false)

# the inventory must refuse a layout with one spare moved by a site and one with a spare input taken off its tie
spare-inventory-test: $(FINAL)/$(DESIGN)_spares.csv
	rm -rf $(BACKEND)/spare_inventory_test
	mkdir -p $(BACKEND)/spare_inventory_test
	awk '!done && /^ *- spare_.* FIXED \( /{$$(NF-4) += 480; done = 1} 1' $(FINAL)/$(DESIGN).def > $(BACKEND)/spare_inventory_test/moved.def
	! cmp -s $(FINAL)/$(DESIGN).def $(BACKEND)/spare_inventory_test/moved.def
	! $(call SPARE_INVENTORY,$(BACKEND)/spare_inventory_test/moved.def,$(BACKEND)/spare_inventory_test/moved.csv) \
	  > $(BACKEND)/spare_inventory_test/moved.log 2>&1
	grep -m1 "^FAIL .* moved from" $(BACKEND)/spare_inventory_test/moved.log
	sed '0,/( spare_\([a-z0-9_]*\)_nand2_a A )/s//( spare_\1_nand2_a B )/' $(FINAL)/$(DESIGN).def > $(BACKEND)/spare_inventory_test/untied.def
	! cmp -s $(FINAL)/$(DESIGN).def $(BACKEND)/spare_inventory_test/untied.def
	! $(call SPARE_INVENTORY,$(BACKEND)/spare_inventory_test/untied.def,$(BACKEND)/spare_inventory_test/untied.csv) \
	  > $(BACKEND)/spare_inventory_test/untied.log 2>&1
	grep -m1 "^FAIL .*nand2_a/A is on None" $(BACKEND)/spare_inventory_test/untied.log
	@echo "spare inventory test: the inventory failed on the moved and the untied spare, as it must"

# hand-off views: a timing model and parasitics for each corner, and from the slow session also the abstract and
# the constraints of both modes as read
SLOW_VIEWS := $(FINAL)/$(DESIGN)_slow.lib $(FINAL)/$(DESIGN)_slow.spef $(FINAL)/$(DESIGN).lef \
  $(FINAL)/$(DESIGN)_func.sdc $(FINAL)/$(DESIGN)_shift.sdc
$(SLOW_VIEWS) &: $(BACKEND)/6_eco.odb $(call src,flow/views.tcl $(BACKEND_TIMING))
	VIEW_CORNER=slow $(LAYPNR) flow/views.tcl > $(BACKEND)/views_slow.log 2>&1 || (tail -20 $(BACKEND)/views_slow.log; false)
$(FINAL)/$(DESIGN)_%.lib $(FINAL)/$(DESIGN)_%.spef: $(BACKEND)/6_eco.odb $(call src,flow/views.tcl $(BACKEND_TIMING))
	VIEW_CORNER=$* $(LAYPNR) flow/views.tcl > $(BACKEND)/views_$*.log 2>&1 || (tail -20 $(BACKEND)/views_$*.log; false)

# sign-off on the layout: timing and electrical between layouts, the whole run on a finished gds
signoff-layout: $(FINAL)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BACKEND)/signoff-layout
# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv, for a run whose figures are to stand
SIGNOFF_FLAGS ?=
signoff-full: $(FINAL)/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BACKEND)/signoff
