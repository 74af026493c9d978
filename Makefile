SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/siracusa_ppb.toml
MODEL_OUT := $(BUILD)/model

.PHONY: all model lint bench ci signoff

# every result from the committed files: the hand-off views of the routed chip
all: views

# protocol models (outside CI)
model: $(MODEL_OUT)/ordering.pass $(MODEL_OUT)/queue.pass

$(MODEL_OUT)/%.pass: murphi/%.m
	mkdir -p $(MODEL_OUT)
	rumur --deadlock-detection stuck --output $(MODEL_OUT)/$*.c $<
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
signoff: views finish
	$(MAKE) -j3 signoff-full checks

# a stage reruns when the content of a source changes, not its date: each source has a stamp that is rewritten only
# when the source's hash changes
STAMPS := $(BUILD)/stamps
src = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

include tools/flow.mk
include tools/backend.mk
include tools/checks.mk
