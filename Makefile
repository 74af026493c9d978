SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/siracusa_ppb.toml
MODEL_OUT := $(BUILD)/model

.PHONY: all model lint bench ci signoff handoff handoff-test phy-views ir-maps

# every result from the committed files: the hand-off folder of the routed chip
all: handoff

# protocol models (outside CI)
model: $(MODEL_OUT)/ordering.pass $(MODEL_OUT)/queue.pass $(MODEL_OUT)/link_pm.pass

$(MODEL_OUT)/%.pass: murphi/%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads 4 --deadlock-detection stuck --output $(MODEL_OUT)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout 300 $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/$*.log
	touch $@

lint:
	bash checks/lint.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# the test command of continuous integration
ci:
	bash checks/ci.sh function flow equivalence early floorplan

# the whole sign-off of the chip from a clean checkout, with the project's own checks beside it
signoff: handoff finish phy-views
	$(MAKE) -j3 signoff-full $(CHECKS_BESIDE_SIGNOFF)
	$(MAKE) supply-current

# drop maps of the core supplies in doc/, from the ir folder of a sign-off run
IR_RUN ?= $(BUILD)/backend/signoff
ir-maps:
	python3 flow/ir_map.py $(IR_RUN) $(SIGNOFF_CONFIG) doc

# A stage reruns when the content of a source changes, not its date. Each source has a stamp that is rewritten only
# when the source's hash changes, and this is done while make reads the rules, so that make -n lists only the stages
# that a real run would redo. A source that cannot be read loses its stamp, and make stops for want of it.
STAMPS := $(BUILD)/stamps
stamp = $(shell mkdir -p $(dir $(STAMPS)/$(1)); \
  if sha256sum $(1) > $(STAMPS)/$(1).new; then \
    cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256 && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
  else \
    rm -f $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
  fi)
src = $(foreach file,$(1),$(if $(stamped_$(file)),,$(eval stamped_$(file) := 1)$(call stamp,$(file)))$(STAMPS)/$(file).sha256)

include tools/flow.mk
include tools/backend.mk
include tools/checks.mk

# The hand-off folder, made anew from the final views on every call, with a manifest of sizes and checksums that names
# the run and the commit. RUN names the run in the manifest.
RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF := $(BUILD)/handoff
HANDOFF_CHIP := $(DESIGN).gds $(DESIGN).def $(DESIGN).v $(DESIGN)_power.v $(DESIGN).lef $(DESIGN)_pads.csv $(DESIGN)_spares.csv \
  $(foreach mode,func shift,$(DESIGN)_$(mode).sdc) $(foreach corner,slow typ fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)
HANDOFF_PHY := pcie_phy.lef $(notdir $(wildcard views/phy/*.lib))
HANDOFF_FILES := $(HANDOFF_CHIP) $(addprefix phy/,$(HANDOFF_PHY)) phy/pcie_phy_stand_in.gds

handoff: $(addprefix $(FINAL)/,$(HANDOFF_CHIP)) $(addprefix views/phy/,$(HANDOFF_PHY)) $(FINAL)/pcie_phy.gds
	rm -rf $(HANDOFF).new
	mkdir -p $(HANDOFF).new/phy
	cp $(addprefix $(FINAL)/,$(HANDOFF_CHIP)) $(HANDOFF).new/
	cp $(addprefix views/phy/,$(HANDOFF_PHY)) $(HANDOFF).new/phy/
	cp $(FINAL)/pcie_phy.gds $(HANDOFF).new/phy/pcie_phy_stand_in.gds
	flow/manifest.sh $(HANDOFF).new $(RUN) $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)

# the manifest must refuse a folder with a view missing and one with a view emptied; the copies are links, so a
# view is removed before it is replaced
handoff-test: handoff
	rm -rf $(BUILD)/handoff_test
	mkdir -p $(BUILD)/handoff_test
	cp -rl $(HANDOFF) $(BUILD)/handoff_test/missing
	rm $(BUILD)/handoff_test/missing/$(DESIGN)_shift.sdc
	! flow/manifest.sh $(BUILD)/handoff_test/missing $(RUN) $(HANDOFF_FILES)
	cp -rl $(HANDOFF) $(BUILD)/handoff_test/empty
	rm $(BUILD)/handoff_test/empty/phy/pcie_phy.lef
	touch $(BUILD)/handoff_test/empty/phy/pcie_phy.lef
	! flow/manifest.sh $(BUILD)/handoff_test/empty $(RUN) $(HANDOFF_FILES)
	@echo "handoff test: the manifest failed on the missing and the empty view, as it must"

# the phy's views made anew by their generator, which sign-off compares with the committed ones; the generator
# writes beside itself, so a copy of it runs in the build folder
PHY_REBUILT := $(BUILD)/phy_views
phy-views: $(PHY_REBUILT)/pcie_phy.lef
$(PHY_REBUILT)/pcie_phy.lef: $(call src,views/phy/make_views.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp views/phy/make_views.py $(@D)/
	python3 $(@D)/make_views.py
