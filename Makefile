# cso build: make synth, make check, make signoff

TOP := cso
BUILD := build/$(TOP)
# The RTL's default, so that netlist, bench and equivalence agree unless make says otherwise
SUM_ENGINES ?= $(shell sed -n 's/.*parameter int SUM_ENGINES = \([0-9]\).*/\1/p' rtl/cso.sv)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOORPLAN_DEF := $(BUILD)/2_floorplan.def
PLACED_DEF := $(BUILD)/3_place.def
FINAL_DEF := $(BUILD)/6_final.def
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: synth floorplan place ci-flow equivalence early signoff check design-check tools-present FORCE
.DELETE_ON_ERROR:

# Content stamps: a stage reruns when the sum of an input changes, whatever its date
sum = $(patsubst %,$(BUILD)/sums/%.sha256,$(1))

$(BUILD)/sums/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

include tools/flow.mk
-include tools/layout.mk
include tools/checks.mk
include tools/sim.mk

# Settings that are not files get a stamp of their own
$(BUILD)/synth.settings: FORCE
	@mkdir -p $(@D)
	@echo "SUM_ENGINES=$(SUM_ENGINES) $(SYNTH_VERSION)" | cmp -s - $@ 2>/dev/null || \
	    echo "SUM_ENGINES=$(SUM_ENGINES) $(SYNTH_VERSION)" > $@

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(call sum,design.json $(RTL_FILES) tools/synth.tcl constraints/$(TOP)_func.sdc) $(BUILD)/synth.settings
	@mkdir -p $(BUILD)/logs
	$(SYNTH) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	cp constraints/$(TOP)_func.sdc $(BUILD)/1_synth.sdc
	@grep -h "FLOW-040" $(BUILD)/logs/1_synth.log

# Layout, from tools/layout.mk
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)

# The flow that CI runs, through global placement
ci-flow: $(BUILD)/ci-flow.pass

$(BUILD)/ci-flow.pass: $(call sum,$(PLACED_DEF) tests/check_placed.tcl constraints/$(TOP)_func.sdc)
	@mkdir -p $(BUILD)/logs
	@PLACED_DEF=$(PLACED_DEF) SDC=constraints/$(TOP)_func.sdc $(PNR) -log $(BUILD)/logs/check_placed.log \
	    tests/check_placed.tcl > /dev/null || { grep -h "^FAIL" $(BUILD)/logs/check_placed.log; exit 1; }
	@if grep -E "$(UNMATCHED_CONSTRAINT)" $(BUILD)/logs/check_placed.log; then \
	    echo "FAIL the constraints name objects that the placed layout lacks"; exit 1; fi
	@grep -h "^placed layout:" $(BUILD)/logs/check_placed.log
	@touch $@

# Equivalence of the placed netlist with the RTL
equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(call sum,$(PLACED_DEF) $(BUILD)/1_synth.v $(RTL_FILES) $(EQ_INPUTS)) \
                $(BUILD)/synth.settings
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "equivalence: reference, placed netlist and job in $(EQ_DIR)"
	@$(EQ_REFERENCE) > $(EQ_DIR)/reference.log 2>&1 || { tail -5 $(EQ_DIR)/reference.log; exit 1; }
	@$(EQ_NETLIST) > $(EQ_DIR)/netlist.log 2>&1 || { tail -5 $(EQ_DIR)/netlist.log; exit 1; }
	@cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/synth_stages
	@$(EQ_JOB) > $(EQ_DIR)/job.yaml
	@($(EQ_RUN) > run.log 2>&1) || { tail -5 $(EQ_DIR)/run.log; exit 1; }
	@tail -1 $(EQ_DIR)/run.log
	@touch $@

# Constraints and taps on the placed layout
early: $(BUILD)/signoff-early/pass

$(BUILD)/signoff-early/pass: $(call sum,$(PLACED_DEF) constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc \
                                  signoff/$(TOP).toml signoff/$(TOP).limits.toml signoff/pending)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(@D)
	touch $@

# Sources, bench, coverage and mutants
design-check:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-design

# What CI runs on every landing
check: tools-present design-check ci-flow equivalence early floorplan-check own-checks own-checks-faults

# Full sign-off, from the routed layout, with its figures added to
# runs/signoff.csv. Our own checks run even when the command fails, so that
# every run records their figures.
signoff: $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	$(SIGNOFF_RUN) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory own-checks-faults CHECK_LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	exit $$status
