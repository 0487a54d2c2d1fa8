# cso build: make synth, make check, make signoff

TOP := cso
# The level that the layout targets build: cso (revision A) or cso_compact
LEVEL ?= $(TOP)
LEVELS := $(TOP) $(TOP)_compact
# Levels of the functional ECO, each on a released routed database
ECO_LEVELS := $(TOP)_reva1 $(TOP)_revb1
BUILD := build/$(LEVEL)
export LEVEL
ECO_LEVEL := $(filter $(LEVEL),$(ECO_LEVELS))
# The patched copies of rtl/ and tb/ and their synthesis, which both ECO
# levels take
ECO_DIR := build/eco
ECO_PATCH := eco/max_packet_9216.patch
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/1_synth.v

# Revision C1 takes two more patches on top of the first, in a copy of its
# own, and that copy's synthesis
REVC1 := $(TOP)_revc1
C1_DIR := build/eco_c1
C1_PATCH := eco/latency_after_drop.patch eco/drop_runs.patch
C1_SOURCES := $(C1_DIR)/src
C1_DESIGN := $(C1_DIR)/design.json
C1_NETLIST := $(C1_DIR)/1_synth.v

# Each ECO level's start level and constraints. The patch's plan looks for
# the change's edge in the fan-out of the segment count, whose values near
# the limit the random vectors favour.
ECO_START_$(TOP)_reva1 := $(TOP)
ECO_START_$(TOP)_revb1 := $(TOP)_revb
ECO_SDC_$(TOP)_reva1 := constraints/$(TOP)_func.sdc
ECO_SDC_$(TOP)_revb1 := constraints/$(TOP)_revb_func.sdc
ECO_SEEDS := u_ingress.open_segments[:1100:1250
ECO_PREFIX := eco_9216_
ifneq ($(ECO_LEVEL),)
LAYOUT_SDC := $(ECO_SDC_$(LEVEL))
# Both revisions keep revision A's scan chains
SCAN_CHAINS := build/$(TOP)/scan_chains.txt
SYNTH_NETLIST := build/eco/1_synth.v
OWN_RTL = $(ECO_RTL_FILES)
OWN_MODEL := build/eco/src/tb/cso_model_pkg.sv
OWN_DIR := build/own-checks-$(LEVEL)
endif
# Revision B1 keeps revision B's exits on the eastern third
FLOORPLAN_CHECK_ENV := $(if $(filter $(TOP)_revb1,$(LEVEL)),RX_OUT_THIRD=east)

# Revision C lays out the patched synthesis afresh, under revision B's
# functional constraints, with its own scan chains
REVC := $(TOP)_revc
ifeq ($(LEVEL),$(REVC))
LAYOUT_NETLIST := $(ECO_NETLIST)
LAYOUT_SDC := constraints/$(TOP)_revb_func.sdc
SYNTH_NETLIST := $(ECO_NETLIST)
OWN_RTL = $(ECO_RTL_FILES)
OWN_MODEL := build/eco/src/tb/cso_model_pkg.sv
OWN_DIR := build/own-checks-$(LEVEL)
SPARES := 1
# Global placement in a session of its own, as flow/place.tcl explains
PLACE_SESSIONS := 2
endif
# Revision C1 lays out the fixed synthesis afresh with revision C's
# settings and constraints
ifeq ($(LEVEL),$(REVC1))
LAYOUT_NETLIST := $(C1_NETLIST)
LAYOUT_SDC := constraints/$(TOP)_revb_func.sdc
SYNTH_NETLIST := $(C1_NETLIST)
OWN_RTL = $(C1_RTL_FILES)
OWN_MODEL := $(C1_SOURCES)/tb/cso_model_pkg.sv
OWN_DIR := build/own-checks-$(LEVEL)
SPARES := 1
PLACE_SESSIONS := 2
endif
# The RTL's default, so that netlist, bench and equivalence agree unless make says otherwise
SUM_ENGINES ?= $(shell sed -n 's/.*parameter int SUM_ENGINES = \([0-9]\).*/\1/p' rtl/cso.sv)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOORPLAN_DEF := $(BUILD)/2_floorplan.def
PLACED_DEF := $(BUILD)/3_place.def
FINAL_DEF := $(BUILD)/6_final.def
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: synth floorplan place ci-flow equivalence early early-revb early-eco eco-check signoff own-checks-revb eco-changes eco-changes-faults \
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

# The patched sources' stamps serve every level
eco_sum = $(patsubst %,build/eco/sums/%.sha256,$(1))

build/eco/sums/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

# Settings that are not files get a stamp of their own
$(sort $(BUILD)/synth.settings build/eco/synth.settings $(C1_DIR)/synth.settings): FORCE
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

# Functional ECO sources: one patch applied to copies of rtl/ and tb/, and
# their one synthesis, which both ECO levels take
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
TB_FILES := $(sort $(wildcard tb/*.sv tb/models/*.v))
ECO_TB_FILES := $(addprefix $(ECO_SOURCES)/,$(TB_FILES))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(call eco_sum,$(ECO_PATCH) eco/design.py design.json $(RTL_FILES) $(TB_FILES))
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	cd $(ECO_SOURCES) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	python3 eco/design.py design.json $(ECO_SOURCES) $@

$(ECO_RTL_FILES) $(ECO_TB_FILES): $(ECO_DESIGN) ;

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(call eco_sum,$(ECO_DESIGN) $(ECO_RTL_FILES) tools/synth.tcl constraints/$(TOP)_func.sdc) \
                $(ECO_DIR)/synth.settings
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_SYNTH) > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	cp constraints/$(TOP)_func.sdc $(ECO_DIR)/1_synth.sdc
	@$(ECO_SYNTH_SUMMARY)

# Revision C1's sources: the second patch on a copy of the first's
C1_RTL_FILES := $(addprefix $(C1_SOURCES)/,$(RTL_FILES))
C1_TB_FILES := $(addprefix $(C1_SOURCES)/,$(TB_FILES))

.PHONY: c1-sources c1-synth

c1-sources: $(C1_DESIGN)

$(C1_DESIGN): $(call eco_sum,$(ECO_DESIGN) $(ECO_RTL_FILES) $(ECO_TB_FILES) $(C1_PATCH) eco/design.py design.json)
	@rm -rf $(C1_SOURCES)
	@mkdir -p $(C1_SOURCES)
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(C1_SOURCES)/
	cd $(C1_SOURCES) && for patch in $(C1_PATCH); do \
	    patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	python3 eco/design.py design.json $(C1_SOURCES) $@

$(C1_RTL_FILES) $(C1_TB_FILES): $(C1_DESIGN) ;

c1-synth: $(C1_NETLIST)

$(C1_NETLIST): $(call eco_sum,$(C1_DESIGN) $(C1_RTL_FILES) tools/synth.tcl constraints/$(TOP)_func.sdc) \
               $(C1_DIR)/synth.settings
	@mkdir -p $(C1_DIR)/logs
	$(C1_SYNTH) > $(C1_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(C1_DIR)/logs/1_synth.log; exit 1; }
	cp constraints/$(TOP)_func.sdc $(C1_DIR)/1_synth.sdc
	@$(C1_SYNTH_SUMMARY)

# The patched bench on the patched RTL, every test and the new ones, the new
# ones again at seeds 1 to 3, and on the released RTL, where each run of a
# new test must fail at its first packet of 9,217 bytes, which comes out
# instead of being dropped
ECO_BENCH := $(addprefix $(ECO_SOURCES)/,tb/cso_model_pkg.sv tb/cso_tb.sv tb/cso_rtl_checks.sv)
ECO_NEW_TESTS := largest_packet largest_backpressure largest_tx_reset
ECO_NEW_RUNS := $(ECO_NEW_TESTS) $(foreach seed,1 2 3,$(addsuffix :$(seed),$(ECO_NEW_TESTS)))
ECO_TESTS := $(SIM_TESTS) $(ECO_NEW_RUNS)

.PHONY: eco-bench eco-bench-released eco-bench-faults eco-sim eco-sim-engines

eco-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(ECO_DIR)/bench SIM_RTL="$(ECO_RTL_FILES)" \
	    SIM_BENCH="$(ECO_BENCH)" SIM_TESTS="$(ECO_TESTS)"

eco-bench-released: $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)/bench-released
	@summary=$(ECO_DIR)/bench-released/summary.txt; \
	$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(ECO_DIR)/bench-released SIM_BENCH="$(ECO_BENCH)" \
	    SIM_TESTS="$(ECO_NEW_RUNS)" > $$summary 2>&1; \
	failed=0; \
	for run in $(ECO_NEW_RUNS); do \
	    if ! grep -q "^$$run: FAIL Tx out: packet [0-9]* of 9217 bytes came out" $$summary; then \
	        grep "^$$run:" $$summary || tail -5 $$summary; \
	        echo "eco_bench_released: FAIL $$run did not fail at a packet of 9,217 bytes"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed = 0 ] || exit 1; \
	grep "^[a-z_:0-9]*: FAIL" $$summary; \
	echo "eco_bench_released: PASS the released RTL fails at its first 9,217-byte packet in all $(words $(ECO_NEW_RUNS)) runs"

# The Tx reset cases on copies of the patched RTL with one reset taken out.
# Each must fail after its own cut at 1,152 segments, the one of a packet of
# 9,217 bytes with Tx out idle, or the one of a 9,600-byte packet with Tx
# out stopped in the middle of a packet.
ECO_BENCH_FAULTS := open_after_reset:9217 head_after_reset:9600
ECO_FAULT_DIR := $(ECO_DIR)/bench-faults

eco-bench-faults: $(ECO_DESIGN) $(foreach fault,$(ECO_BENCH_FAULTS),tests/cases/eco_bench_$(firstword $(subst :, ,$(fault))).patch)
	@failed=0; \
	for fault in $(ECO_BENCH_FAULTS); do \
	    name=$${fault%%:*}; \
	    cut="of $${fault#*:} bytes at 1152 segments"; \
	    copy=$(ECO_FAULT_DIR)/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r $(ECO_SOURCES)/rtl $$copy/ || exit 1; \
	    patch -s -p1 -d $$copy < tests/cases/eco_bench_$$name.patch || exit 1; \
	    $(MAKE) --no-print-directory sim-verilator SIM_DIR=$$copy SIM_RTL="$(addprefix $$copy/,$(RTL_FILES))" \
	        SIM_BENCH="$(ECO_BENCH)" SIM_TESTS=largest_tx_reset > $$copy/summary.txt 2>&1; \
	    log=$$copy/verilator/largest_tx_reset.log; \
	    last_cut=$$(grep "cut packet" $$log | tail -1); \
	    if ! grep -q "^BENCH FAIL" $$log; then \
	        tail -5 $$copy/summary.txt; echo "eco_bench_faults: FAIL the bench passed the RTL with $$name"; failed=1; \
	    elif ! echo "$$last_cut" | grep -q "$$cut"; then \
	        echo "$$last_cut"; echo "eco_bench_faults: FAIL $$name did not fail after its cut"; failed=1; \
	    else \
	        echo "$$name: $$last_cut, then $$(grep -m1 -o 'BENCH FAIL.*' $$log)"; \
	    fi; \
	done; \
	[ $$failed = 0 ] || exit 1; \
	echo "eco_bench_faults: PASS the bench fails on both, each after its own cut"

# The patched bench in the simulator at every SUM_ENGINES value
# The patched bench in the simulator at the RTL's own SUM_ENGINES, as CI runs it
eco-sim: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim SIM_RTL="$(ECO_RTL_FILES)" \
	    SIM_BENCH="$(ECO_BENCH)" SIM_TESTS="$(ECO_TESTS)"

eco-sim-engines: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim-engines SIM_DIR=$(ECO_DIR)/engines SIM_RTL="$(ECO_RTL_FILES)" \
	    SIM_TOP_RTL=$(ECO_SOURCES)/rtl/cso.sv SIM_BENCH="$(ECO_BENCH)" SIM_TESTS="$(ECO_TESTS)"

# Revision C1's seed runs: the functional ECO's three tests and the latency
# test at seeds 1 to 60 in both simulators, on the fixed sources, or on
# revision C's with C1_SEED_SOURCES=revc. Both take the fixed sources' bench.
C1_SEED_SOURCES ?= fixed
C1_SEED_RTL = $(if $(filter revc,$(C1_SEED_SOURCES)),$(ECO_RTL_FILES),$(C1_RTL_FILES))
C1_SEED_RUNS := $(foreach seed,$(shell seq 1 60),$(addsuffix :$(seed),$(ECO_NEW_TESTS) latency))
C1_SEED_DIR = $(C1_DIR)/seeds-$(C1_SEED_SOURCES)
C1_BENCH := $(addprefix $(C1_SOURCES)/,tb/cso_model_pkg.sv tb/cso_tb.sv tb/cso_rtl_checks.sv)

.PHONY: c1-seeds c1-seeds-sim c1-seeds-verilator

c1-seeds: $(C1_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 c1-seeds-sim c1-seeds-verilator || status=1; \
	for simulator in sim verilator; do \
	    summary=$(C1_SEED_DIR)/$$simulator.txt; \
	    echo "$$simulator: $$(grep -c ': pass' $$summary) of $(words $(C1_SEED_RUNS)) runs pass"; \
	    grep ': FAIL' $$summary | head -20; \
	done; \
	[ $$status = 0 ] && echo "c1_seeds: PASS $(C1_SEED_SOURCES) sources, $(words $(C1_SEED_RUNS)) runs in each simulator" \
	    || { echo "c1_seeds: FAIL $(C1_SEED_SOURCES) sources"; exit 1; }

c1-seeds-sim: $(C1_DESIGN)
	@mkdir -p $(C1_SEED_DIR)
	@$(MAKE) --no-print-directory sim SIM_DIR=$(C1_SEED_DIR)/sim SIM_RTL="$(C1_SEED_RTL)" SIM_BENCH="$(C1_BENCH)" \
	    SIM_TESTS="$(C1_SEED_RUNS)" SIM_THREADS=2 > $(C1_SEED_DIR)/sim.txt 2>&1

c1-seeds-verilator: $(C1_DESIGN)
	@mkdir -p $(C1_SEED_DIR)
	@$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(C1_SEED_DIR)/verilator SIM_RTL="$(C1_SEED_RTL)" \
	    SIM_BENCH="$(C1_BENCH)" SIM_TESTS="$(C1_SEED_RUNS)" SIM_THREADS=2 > $(C1_SEED_DIR)/verilator.txt 2>&1

# Revision C1's directed runs behind drops, in both simulators: runs of one
# to three drops queued while Tx out is held off, two runs with a packet of
# one or two beats between them, and a drop fourth or later from the head
# behind short packets. On the sources without the drop queue
# (revision C's with the first fix alone), every run must fail on the
# latency rule.
C1_DIRECTED := drop_runs drop_behind_short
C1_BEFORE_SOURCES := $(C1_DIR)/before
C1_BEFORE_RTL := $(addprefix $(C1_BEFORE_SOURCES)/,$(RTL_FILES))
C1_LATENCY_MISS := FAIL Tx out: packet [0-9]* took [0-9]* cycles

.PHONY: c1-directed c1-directed-before

c1-directed: $(C1_DESIGN)
	@mkdir -p $(C1_DIR)/directed
	@status=0; \
	$(MAKE) --no-print-directory sim SIM_DIR=$(C1_DIR)/directed SIM_RTL="$(C1_RTL_FILES)" SIM_BENCH="$(C1_BENCH)" \
	    SIM_TESTS="$(C1_DIRECTED)" > $(C1_DIR)/directed/sim.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(C1_DIR)/directed SIM_RTL="$(C1_RTL_FILES)" \
	    SIM_BENCH="$(C1_BENCH)" SIM_TESTS="$(C1_DIRECTED)" > $(C1_DIR)/directed/verilator.txt 2>&1 || status=1; \
	for simulator in sim verilator; do sed -n "s/^\([a-z_]*: \(pass\|FAIL\)\)/$$simulator \1/p" \
	    $(C1_DIR)/directed/$$simulator.txt; done; \
	[ $$status = 0 ] && echo "c1_directed: PASS $(C1_DIRECTED) in both simulators" \
	    || { echo "c1_directed: FAIL"; exit 1; }

$(C1_BEFORE_RTL): $(call eco_sum,$(ECO_RTL_FILES) eco/latency_after_drop.patch)
	@rm -rf $(C1_BEFORE_SOURCES)
	@mkdir -p $(C1_BEFORE_SOURCES)
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(C1_BEFORE_SOURCES)/
	@cd $(C1_BEFORE_SOURCES) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/latency_after_drop.patch > /dev/null

c1-directed-before: $(C1_DESIGN) $(C1_BEFORE_RTL)
	@mkdir -p $(C1_DIR)/directed-before
	@$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(C1_DIR)/directed-before SIM_RTL="$(C1_BEFORE_RTL)" \
	    SIM_BENCH="$(C1_BENCH)" SIM_TESTS="$(C1_DIRECTED)" > $(C1_DIR)/directed-before/verilator.txt 2>&1; \
	status=0; \
	for test in $(C1_DIRECTED); do \
	    line=$$(grep -h "^$$test: " $(C1_DIR)/directed-before/verilator.txt); \
	    echo "$$line"; \
	    echo "$$line" | grep -q "$(C1_LATENCY_MISS)" || status=1; \
	done; \
	[ $$status = 0 ] && echo "c1_directed_before: PASS every run fails on the latency rule without the drop queue" \
	    || { echo "c1_directed_before: FAIL a run did not fail on the latency rule"; exit 1; }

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

# Equivalence of the placed netlist with the RTL, and of a functional ECO
# level's routed netlist with the patched RTL
ifeq ($(ECO_LEVEL),)
EQ_DEF = $(PLACED_DEF)
EQ_SYNTH := $(BUILD)
EQ_RTL = $(RTL_FILES)
else
EQ_DEF = $(FINAL_DEF)
EQ_SYNTH := $(ECO_DIR)
EQ_RTL = $(ECO_RTL_FILES)
endif

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(call sum,$(EQ_DEF) $(EQ_SYNTH)/1_synth.v $(EQ_RTL) $(EQ_INPUTS)) \
                $(EQ_SYNTH)/synth.settings
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "equivalence: reference, placed netlist and job in $(EQ_DIR)"
	@$(EQ_REFERENCE) > $(EQ_DIR)/reference.log 2>&1 || { tail -5 $(EQ_DIR)/reference.log; exit 1; }
	@$(EQ_NETLIST) > $(EQ_DIR)/netlist.log 2>&1 || { tail -5 $(EQ_DIR)/netlist.log; exit 1; }
	@cp -r $(EQ_SYNTH)/synth_stages $(EQ_DIR)/in/synth_stages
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

# The constraints of each level on the patched synthesis (both ECO levels
# and revision C) on revision A's placed layout
ECO_SDC_$(REVC) := constraints/$(TOP)_revb_func.sdc

define early_eco
$(BUILD)/signoff-early-$(1)/pass: $$(call sum,$$(PLACED_DEF) $$(ECO_SDC_$(1)) constraints/$$(TOP)_shift.sdc \
                                    signoff/$(1).toml signoff/$(1).limits.toml $$(wildcard signoff/$(1).frozen.toml) \
                                    signoff/pending) \
                                  $$(ECO_NETLIST)
	$$(SIGNOFF) run signoff/$(1).toml -j $$(THREADS) --early $$(PLACED_DEF) --out $$(@D)
	touch $$@
endef
$(foreach level,$(ECO_LEVELS) $(REVC),$(eval $(call early_eco,$(level))))

early-eco: $(foreach level,$(ECO_LEVELS) $(REVC),$(BUILD)/signoff-early-$(level)/pass)

# Revision C1's constraints and fixed synthesis on revision A's placed layout
$(BUILD)/signoff-early-$(REVC1)/pass: $(call sum,$(PLACED_DEF) constraints/$(TOP)_revb_func.sdc constraints/$(TOP)_shift.sdc \
                                      signoff/$(REVC1).toml signoff/$(REVC1).limits.toml signoff/pending) \
                                    $(C1_NETLIST)
	$(SIGNOFF) run signoff/$(REVC1).toml -j $(THREADS) --early $(PLACED_DEF) --out $(@D)
	touch $@

# The patched sources in CI: the patch applies, the patched bench passes on
# the patched RTL in the simulator, the patched RTL synthesizes, and revision
# C's constraints pass the early sign-off, and so do revision C1's with its
# fixed synthesis. A1's and B1's early runs would
# repeat revision A's and revision C's, with the same placed layout,
# constraints and budgets, so CI leaves them to make early-eco. The same
# bench in Verilator (make eco-bench) took eight minutes, most of it the
# build, and the sign-off runs of A1, B1 and revision C run it on the
# patched RTL and netlists.
eco-check: eco-sim $(BUILD)/signoff-early-$(REVC)/pass $(BUILD)/signoff-early-$(REVC1)/pass

# Sources, bench, coverage and mutants
design-check:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-design

# What CI runs on every landing
check: tools-present design-check ci-flow equivalence early early-revb floorplan-check floorplan-check-faults \
       own-checks own-checks-faults eco-changes-faults check-compact eco-check tcp-tunnels tcp-tunnels-fault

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

# Tunnels in an outer TCP packet, from their own bench at three seeds in
# both simulators. On a copy of the RTL whose outer TCP sum adds the inner
# UDP protocol instead of taking it off, the bench must fail on the outer
# TCP checksum in both.
TUNNEL_TOP := cso_tcp_tunnel_tb
TUNNEL_BENCH := tb/cso_model_pkg.sv tb/$(TUNNEL_TOP).sv
TUNNEL_RUNS := tcp_tunnels tcp_tunnels:2 tcp_tunnels:3
TUNNEL_DIR := build/tcp-tunnels
TUNNEL_FAULT := tests/cases/tcp_tunnel_protocol_term.patch
TUNNEL_FAULT_MISS := FAIL Tx out: packet [0-9]* (.*) byte [0-9]* in the outer TCP checksum

.PHONY: tcp-tunnels tcp-tunnels-fault

tcp-tunnels:
	@mkdir -p $(TUNNEL_DIR)
	@status=0; \
	$(MAKE) --no-print-directory sim SIM_DIR=$(TUNNEL_DIR) SIM_TOP=$(TUNNEL_TOP) SIM_BENCH="$(TUNNEL_BENCH)" \
	    SIM_TESTS="$(TUNNEL_RUNS)" > $(TUNNEL_DIR)/sim.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(TUNNEL_DIR) SIM_TOP=$(TUNNEL_TOP) SIM_BENCH="$(TUNNEL_BENCH)" \
	    SIM_TESTS="$(TUNNEL_RUNS)" > $(TUNNEL_DIR)/verilator.txt 2>&1 || status=1; \
	for simulator in sim verilator; do sed -n "s/^\(tcp_tunnels[:0-9]*: \(pass\|FAIL\)\)/$$simulator \1/p" \
	    $(TUNNEL_DIR)/$$simulator.txt; done; \
	[ $$status = 0 ] && echo "tcp_tunnels: PASS $(words $(TUNNEL_RUNS)) runs in both simulators" \
	    || { tail -3 $(TUNNEL_DIR)/*.txt; echo "tcp_tunnels: FAIL"; exit 1; }

tcp-tunnels-fault: $(TUNNEL_FAULT)
	@rm -rf $(TUNNEL_DIR)-fault
	@mkdir -p $(TUNNEL_DIR)-fault
	@cp -r rtl $(TUNNEL_DIR)-fault/
	@patch -s -p1 -d $(TUNNEL_DIR)-fault < $(TUNNEL_FAULT)
	@status=0; \
	$(MAKE) --no-print-directory sim SIM_DIR=$(TUNNEL_DIR)-fault SIM_TOP=$(TUNNEL_TOP) SIM_BENCH="$(TUNNEL_BENCH)" \
	    SIM_RTL="$(addprefix $(TUNNEL_DIR)-fault/,$(RTL_FILES))" SIM_TESTS=tcp_tunnels > $(TUNNEL_DIR)-fault/sim.txt 2>&1; \
	$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(TUNNEL_DIR)-fault SIM_TOP=$(TUNNEL_TOP) SIM_BENCH="$(TUNNEL_BENCH)" \
	    SIM_RTL="$(addprefix $(TUNNEL_DIR)-fault/,$(RTL_FILES))" SIM_TESTS=tcp_tunnels > $(TUNNEL_DIR)-fault/verilator.txt 2>&1; \
	for simulator in sim verilator; do \
	    line=$$(grep -h "^tcp_tunnels: " $(TUNNEL_DIR)-fault/$$simulator.txt); \
	    echo "$$simulator $${line:-tcp_tunnels: no verdict}"; \
	    echo "$$line" | grep -q "^tcp_tunnels: $(TUNNEL_FAULT_MISS)" || status=1; \
	done; \
	[ $$status = 0 ] && echo "tcp_tunnels_fault: PASS the bench fails on the outer TCP checksum in both simulators" \
	    || { echo "tcp_tunnels_fault: FAIL the bench did not fail on the outer TCP checksum"; exit 1; }

# Full sign-off of every level, from its routed layout, with its figures
# added to runs/signoff.csv. One layout is built at a time, in an order that
# starts the sign-off runs as early as the start levels allow, and the runs
# go in two lanes beside the builds, the fresh layouts first. Two runs and a
# build are what the machine's memory allows. A run records its verdict and
# exits with success, so that a failing level never holds back its lane; the
# summary fails at the end. Our own checks run even when the command fails.
REVB_OWN = OWN_DIR=build/own-checks-revb CHECK_DEF_DIR=$(REVB_BUILD) CHECK_LAYOUT_DEF=$(REVB_FINAL_DEF) \
           FOURSTATE_GATES=6_final
SIGNOFF_JOBS ?= 2
SIGNOFF_LEVELS := $(TOP) $(TOP)_revb $(REVC) $(TOP)_compact $(ECO_LEVELS) $(REVC1)
SIGNOFF_STATUS := build/signoff-status

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) $(addprefix release-run-,$(SIGNOFF_LEVELS)) \
        $(addprefix build-,$(SIGNOFF_LEVELS)) signoff-eco release-eco build-all

# Builds, one after the other
build-$(TOP): $(FINAL_DEF) $(FINAL_GDS)
build-$(TOP)_revb: $(REVB_FINAL_DEF) $(REVB_FINAL_GDS) | build-$(TOP)
build-$(REVC): | build-$(TOP)_revb
	$(MAKE) --no-print-directory LEVEL=$(REVC) gds
build-$(TOP)_compact: | build-$(REVC)
	$(COMPACT_MAKE) gds
build-$(TOP)_reva1: | build-$(TOP)_compact
	$(MAKE) --no-print-directory LEVEL=$(TOP)_reva1 gds
build-$(TOP)_revb1: | build-$(TOP)_reva1
	$(MAKE) --no-print-directory LEVEL=$(TOP)_revb1 gds
build-$(REVC1): | build-$(TOP)_revb1
	$(MAKE) --no-print-directory LEVEL=$(REVC1) gds
build-all: $(addprefix build-,$(SIGNOFF_LEVELS))

# Two lanes of runs, each run after its own level's build and after the run
# ahead of it in its lane. Revisions C and C1 take the longest, so they
# share a lane with revision A alone, and A1 goes to the other lane.
$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff-run-$(level): build-$(level)))
signoff-run-$(REVC): | signoff-run-$(TOP)
signoff-run-$(REVC1): | signoff-run-$(REVC)
signoff-run-$(TOP)_compact: | signoff-run-$(TOP)_revb
signoff-run-$(TOP)_revb1: | signoff-run-$(TOP)_compact
signoff-run-$(TOP)_reva1: | signoff-run-$(TOP)_revb1

# The patched sources and their synthesis are made once here, before the
# levels' runs start side by side and read them.
signoff: $(ECO_NETLIST) $(C1_NETLIST)
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j $(shell expr $(SIGNOFF_JOBS) + 1) $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
	@cat $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_LEVELS))
	@! grep -q FAIL $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_LEVELS))

# The two ECO levels alone, once both revisions are built
signoff-eco: $(FINAL_DEF) $(FINAL_GDS) $(REVB_FINAL_DEF) $(REVB_FINAL_GDS) $(ECO_NETLIST)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(ECO_LEVELS))
	@cat $(addprefix $(SIGNOFF_STATUS)/,$(ECO_LEVELS))
	@! grep -q FAIL $(addprefix $(SIGNOFF_STATUS)/,$(ECO_LEVELS))

# $(1) level, $(2) commands
signoff_verdict = started=$$(date +%s); status=0; $(2); \
    verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
    mkdir -p $(SIGNOFF_STATUS); \
    echo "$(1): $$verdict ($$(( ($$(date +%s) - started) / 60 )) min)" > $(SIGNOFF_STATUS)/$(1)

signoff-run-$(TOP):
	@$(call signoff_verdict,$(TOP), \
	$(SIGNOFF_RUN) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory own-checks-faults CHECK_LAYOUT_DEF=$(FINAL_DEF) || status=1)

signoff-run-$(TOP)_revb:
	@$(call signoff_verdict,$(TOP)_revb, \
	$(SIGNOFF_RUN_REVB) --record || status=1; \
	$(MAKE) --no-print-directory own-checks-revb || status=1)

signoff-run-$(TOP)_compact:
	@$(call signoff_verdict,$(TOP)_compact,$(COMPACT_MAKE) signoff-level || status=1)

$(addprefix signoff-run-,$(REVC) $(ECO_LEVELS) $(REVC1)): signoff-run-%:
	@$(call signoff_verdict,$*,$(MAKE) --no-print-directory LEVEL=$* signoff-level || status=1)

# One level alone: the whole sign-off with its record, and our own checks on
# its routed netlist, with utilization and aspect judged on its placed layout.
# An ECO level has no placed layout of its own, and adds its change list and
# the check of its [frozen] table.
ifeq ($(ECO_LEVEL),)
LEVEL_CHECKS := floorplan-check floorplan-check-routed
else
LEVEL_CHECKS := floorplan-check-routed eco-changes frozen-except
endif

# Revision C1's [frozen] table compares it with revision C's routed layout
FROZEN_START := $(if $(filter $(REVC1),$(LEVEL)),$(MAKE) --no-print-directory LEVEL=$(REVC) gds,:)

signoff-level: $(FINAL_DEF) $(FINAL_GDS)
	$(FROZEN_START)
	status=0; \
	$(SIGNOFF_RUN) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT_DEF=$(FINAL_DEF) FOURSTATE_GATES="1_synth 6_final" || status=1; \
	for check in $(LEVEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The release bars on every level, once make signoff has recorded their
# figures in runs/signoff.csv
release: $(ECO_NETLIST) $(C1_NETLIST)
	$(MAKE) --no-print-directory build-all
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix release-run-,$(SIGNOFF_LEVELS))

# The release bars on the two ECO levels alone
release-eco: $(FINAL_DEF) $(FINAL_GDS) $(REVB_FINAL_DEF) $(REVB_FINAL_GDS) $(ECO_NETLIST)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix release-run-,$(ECO_LEVELS))

release-run-$(TOP):
	$(SIGNOFF_RUN) --release --out build/signoff-release/$(TOP)

release-run-$(TOP)_revb:
	$(SIGNOFF_RUN_REVB) --release --out build/signoff-release/$(TOP)_revb

$(addprefix release-run-,$(TOP)_compact $(REVC) $(ECO_LEVELS) $(REVC1)): release-run-%:
	$(MAKE) --no-print-directory LEVEL=$* release-level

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

# Instances that an ECO added, removed, resized or moved, against its start
# layout's total: revision B's timing ECO from revision A's make, and a
# functional ECO level's, with every instance named, from its own. The count
# goes with the level's hand-off views.
ECO_LIMIT_PCT := 3
ifeq ($(ECO_LEVEL),)
ECO_CHANGES := $(REVB_BUILD)/eco_changes.txt
ECO_BEFORE := $(FINAL_DEF)
ECO_AFTER := $(REVB_FINAL_DEF)
ECO_LIST :=
else
ECO_CHANGES := $(BUILD)/eco_changes.txt
ECO_BEFORE := build/$(ECO_START_$(LEVEL))/6_final.def
ECO_AFTER := $(FINAL_DEF)
ECO_LIST := --list
endif

.PHONY: frozen-except

eco-changes: $(ECO_CHANGES)

$(ECO_CHANGES): tests/eco_changes.py $(ECO_BEFORE) $(ECO_AFTER)
	@python3 tests/eco_changes.py --before $(ECO_BEFORE) --after $(ECO_AFTER) --limit-pct $(ECO_LIMIT_PCT) $(ECO_LIST) \
	    --out $@ | head -2

# The ECO level's [frozen] table as the change list gives it, against the
# committed one
frozen-except: $(ECO_CHANGES) signoff/frozen_except.py
	@python3 signoff/frozen_except.py --changes $(ECO_CHANGES) --start $(ECO_BEFORE) --level $(LEVEL) \
	    --out $(BUILD)/frozen.toml
	@cmp -s $(BUILD)/frozen.toml signoff/$(LEVEL).frozen.toml || { diff signoff/$(LEVEL).frozen.toml $(BUILD)/frozen.toml \
	    | head -20; echo "frozen_except: FAIL signoff/$(LEVEL).frozen.toml is not the change list's table"; exit 1; }
	@echo "frozen_except: PASS signoff/$(LEVEL).frozen.toml names $$(grep -c '^  \"' $(BUILD)/frozen.toml) start cells"

# The count on hand-made layouts: the good pairs must pass, every decap
# moved among them, and every bad input must fail, a change of exactly the
# limit, a moved tap and decaps swapped for logic among them
ECO_CASES := tests/cases/eco_changes
ECO_GOOD_CASES := $(ECO_CASES)_before.def:3 $(ECO_CASES)_under.def:3 $(ECO_CASES)_decap_moved.def:3
ECO_BAD_CASES := $(ECO_CASES)_decap_swapped.def:3 $(ECO_CASES)_over.def:3 $(ECO_CASES)_over.def:20 $(ECO_CASES)_over.def:50 $(ECO_CASES)_garbled.def:3 \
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
