# cso build: make synth, make check, make signoff

TOP := cso
# The level that the layout targets build: cso (revision A) or cso_compact
LEVEL ?= $(TOP)
LEVELS := $(TOP) $(TOP)_compact
BUILD := build/$(LEVEL)
export LEVEL
# The RTL's default, so that netlist, bench and equivalence agree unless make says otherwise
SUM_ENGINES ?= $(shell sed -n 's/.*parameter int SUM_ENGINES = \([0-9]\).*/\1/p' rtl/cso.sv)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOORPLAN_DEF := $(BUILD)/2_floorplan.def
PLACED_DEF := $(BUILD)/3_place.def
FINAL_DEF := $(BUILD)/6_final.def
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: synth floorplan place ci-flow equivalence early early-revb signoff own-checks-revb eco-changes eco-changes-faults \
        rtl-checks-faults release check-compact signoff-level release-level \
        check design-check tools-present FORCE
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
	@$(SYNTH_SUMMARY)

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
                                  signoff/$(LEVEL).toml signoff/$(LEVEL).limits.toml signoff/pending)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(@D)
	touch $@

# Revision B's constraints on the placed layout that its ECO starts from
early-revb: $(BUILD)/signoff-early-revb/pass

$(BUILD)/signoff-early-revb/pass: $(call sum,$(PLACED_DEF) $(REVB_SDC) constraints/$(TOP)_shift.sdc \
                                       signoff/$(TOP)_revb.toml signoff/$(TOP)_revb.limits.toml signoff/pending)
	$(SIGNOFF_RUN_REVB) --early $(PLACED_DEF) --out $(@D)
	touch $@

# Sources, bench, coverage and mutants
design-check:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-design

# What CI runs on every landing
check: tools-present design-check ci-flow equivalence early early-revb floorplan-check floorplan-check-faults \
       own-checks own-checks-faults eco-changes-faults check-compact

# The compact derivative through placement: its placed checks, equivalence,
# early sign-off and floorplan check, and each level's floorplan check on
# the other's layout, which must fail
COMPACT := $(TOP)_compact
COMPACT_MAKE = $(MAKE) --no-print-directory LEVEL=$(COMPACT) OWN_DIR=build/own-checks-compact

check-compact: $(PLACED_DEF)
	$(COMPACT_MAKE) ci-flow equivalence early floorplan-check floorplan-check-levels

# The RTL checks of the bench, each on a copy of the RTL patched to break
# the condition that it holds; they must all fail. Outside CI, about ten
# minutes.
rtl-checks-faults:
	@sh tests/cases/rtl_check_faults.sh

# Full sign-off of both revisions, from their routed layouts, with their
# figures added to runs/signoff.csv. Our own checks run even when the command
# fails, so that every run records their figures.
REVB_OWN = OWN_DIR=build/own-checks-revb CHECK_DEF_DIR=$(REVB_BUILD) CHECK_LAYOUT_DEF=$(REVB_FINAL_DEF) \
           FOURSTATE_GATES=6_final

signoff: $(FINAL_DEF) $(FINAL_GDS) $(REVB_FINAL_DEF) $(REVB_FINAL_GDS)
	status=0; \
	$(SIGNOFF_RUN) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory own-checks-faults CHECK_LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	$(SIGNOFF_RUN_REVB) --record || status=1; \
	$(MAKE) --no-print-directory own-checks-revb || status=1; \
	$(COMPACT_MAKE) signoff-level || status=1; \
	exit $$status

# One level alone: the whole sign-off with its record, and our own checks on
# its routed netlist, with utilization and aspect judged on its placed layout
signoff-level: $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	$(SIGNOFF_RUN) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT_DEF=$(FINAL_DEF) FOURSTATE_GATES="1_synth 6_final" || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory floorplan-check-routed || status=1; \
	exit $$status

# The release bars on both levels, once make signoff has recorded their
# figures in runs/signoff.csv
release: $(FINAL_DEF) $(FINAL_GDS) $(REVB_FINAL_DEF) $(REVB_FINAL_GDS)
	status=0; \
	$(SIGNOFF_RUN) --release --out build/signoff-release/$(TOP) || status=1; \
	$(SIGNOFF_RUN_REVB) --release --out build/signoff-release/$(TOP)_revb || status=1; \
	$(COMPACT_MAKE) release-level || status=1; \
	exit $$status

release-level: $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF_RUN) --release --out build/signoff-release/$(LEVEL)

# Revision B's own checks: scan shift, four-state and SLVT share on its routed
# netlist, its pin sides, and the instances that the ECO changed
own-checks-revb: $(REVB_FINAL_DEF)
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(REVB_OWN) || status=1; \
	$(MAKE) --no-print-directory floorplan-check-revb || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	exit $$status

# Instances that the ECO added, removed, resized or moved, against revision
# A's total; the count goes with revision B's hand-off views
ECO_LIMIT_PCT := 3
ECO_CHANGES := $(REVB_BUILD)/eco_changes.txt

eco-changes: $(ECO_CHANGES)

$(ECO_CHANGES): tests/eco_changes.py $(FINAL_DEF) $(REVB_FINAL_DEF)
	@python3 tests/eco_changes.py --before $(FINAL_DEF) --after $(REVB_FINAL_DEF) --limit-pct $(ECO_LIMIT_PCT) --out $@

# The count on hand-made layouts: the good pairs must pass, and every bad
# input must fail, a change of exactly the limit and a moved tap among them
ECO_CASES := tests/cases/eco_changes
ECO_GOOD_CASES := $(ECO_CASES)_before.def:3 $(ECO_CASES)_under.def:3
ECO_BAD_CASES := $(ECO_CASES)_over.def:3 $(ECO_CASES)_over.def:20 $(ECO_CASES)_over.def:50 $(ECO_CASES)_garbled.def:3 \
                 $(ECO_CASES)_miscount.def:3 $(ECO_CASES)_unterminated.def:3 $(ECO_CASES)_cut.def:3 \
                 $(ECO_CASES)_no_components.def:3 tests/cases:3

eco-changes-faults: tests/eco_changes.py $(wildcard $(ECO_CASES)_*.def)
	@mkdir -p $(BUILD)/eco-faults
	@log=$(BUILD)/eco-faults/eco_changes.log; \
	for case in $(ECO_GOOD_CASES); do \
	    python3 tests/eco_changes.py --before $(ECO_CASES)_before.def --after $${case%:*} \
	        --limit-pct $${case##*:} > $$log \
	        || { cat $$log; echo "eco_changes_faults: FAIL $$case did not pass"; exit 1; }; \
	done; \
	for case in $(ECO_BAD_CASES); do \
	    if python3 tests/eco_changes.py --before $(ECO_CASES)_before.def --after $${case%:*} \
	        --limit-pct $${case##*:} > $$log; then \
	        cat $$log; echo "eco_changes_faults: FAIL $$case passed"; exit 1; \
	    fi; \
	    echo "$$case: $$(head -1 $$log)"; \
	done; \
	echo "eco_changes_faults: PASS $(words $(ECO_GOOD_CASES)) good pairs pass, $(words $(ECO_BAD_CASES)) bad inputs fail"
