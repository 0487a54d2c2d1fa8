# Our own checks beside the sign-off command: scan shift, four-state runs, SLVT share, spare cells

.PHONY: own-checks own-checks-faults scan-shift scan-shift-faults fourstate fourstate-faults \
        slvt-share slvt-share-faults spare-check spare-check-faults

POPPY ?= poppy
OWN_DIR ?= build/own-checks

# The layout whose netlist the scan shift runs on; make signoff sets the routed one
CHECK_LAYOUT_DEF ?= $(PLACED_DEF)
CHECK_NETLIST := $(OWN_DIR)/$(notdir $(basename $(CHECK_LAYOUT_DEF))).v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

# Sources of the level: a functional ECO level takes the patched ones
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
OWN_RTL ?= $(RTL_FILES)
OWN_MODEL ?= tb/cso_model_pkg.sv

SLVT_LIMIT_PCT := 25

# Netlists for the four-state run, by name under build/own-checks
FOURSTATE_GATES ?= 1_synth 3_place

# Gate-level runs: the kit's RVT models where they lie, our own models of the
# LVT and SLVT cells from their Liberty functions, and the macro and clock
# gate models of the bench. The kit's models run without their timing.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
BENCH_MODELS := $(wildcard tb/models/*.v)
MODEL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))
POPPY_FLAGS_OWN := --timescale 1ns/1ps --build-threads $(THREADS) --threads 1 --seed 1
POPPY_GATES = $(POPPY) sim $(POPPY_FLAGS_OWN) -nospecify
POPPY_RTL = $(POPPY) sim $(POPPY_FLAGS_OWN)

# Layout netlist with the scan outputs kept, from the layout's own folder
CHECK_DEF_DIR ?= $(BUILD)

$(OWN_DIR)/%.v: $(CHECK_DEF_DIR)/%.def tests/scan_netlist.tcl flow/config.tcl
	@mkdir -p $(@D)
	@LAYOUT_DEF=$< NETLIST_OUT=$@ $(PNR) -log $(OWN_DIR)/$*_netlist.log tests/scan_netlist.tcl > /dev/null \
	    || { tail -5 $(OWN_DIR)/$*_netlist.log; exit 1; }

# Models of the cells that a netlist uses and the kit gives no model for
$(OWN_DIR)/%_cells.v: $(OWN_DIR)/%.v tests/cell_models.py $(BENCH_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@python3 tests/cell_models.py $(addprefix --liberty ,$(MODEL_LIBS)) --netlist $< \
	    $(addprefix --models ,$(KIT_CELL_MODELS) $(BENCH_MODELS)) -o $@ > /dev/null

$(OWN_DIR)/1_synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@

# Chain lengths from the stitching, as plusargs
$(OWN_DIR)/scan_lengths.txt: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(@D)
	@test -s $(SCAN_CHAINS) || { echo "no scan chains in $(SCAN_CHAINS)"; exit 1; }
	@awk 'NF != 3 { print "unreadable line " NR ": " $$0 > "/dev/stderr"; exit 1 } \
	      { count[$$1]++ } END { for (chain in count) printf "+length_%d=%d\n", chain, count[chain] }' \
	    $(SCAN_CHAINS) > $@

# $(1) netlist, $(2) log
scan_shift_run = $(POPPY_GATES) --top scan_shift_tb --cache $(OWN_DIR)/cache/scan_$(notdir $(1)) \
    $(1) $(basename $(CHECK_NETLIST))_cells.v $(BENCH_MODELS) $(KIT_CELL_MODELS) tests/scan_shift_tb.sv \
    $$(cat $(OWN_DIR)/scan_lengths.txt) > $(2) 2>&1

# The design's scan flops against the chain list. Spare flops are known by
# their spare_ names alone: the netlist's are skipped, and the list must name
# none. Sets count_fault and spares. $(1) netlist, $(2) chain list
scan_count = count_fault=""; \
    flops=$$(grep '^ *SDF' $(1) | grep -vc '^ *SDF[^ ]* spare_'); \
    spares=$$(grep -c '^ *SDF[^ ]* spare_' $(1)); \
    chained=$$(wc -l < $(2)); \
    listed=$$(awk '$$3 ~ /^spare_/ { print $$3 }' $(2) | head -3 | paste -sd' '); \
    if [ -n "$$listed" ]; then \
        count_fault="spare flops in the chain list, such as $$listed"; \
    elif [ "$$flops" != "$$chained" ]; then \
        count_fault="$$chained flops in chains, $$flops design scan flops in $$(basename $(1)) besides $$spares spares"; \
    fi

# Scan shift through every chain
scan-shift: $(CHECK_NETLIST) $(basename $(CHECK_NETLIST))_cells.v $(OWN_DIR)/scan_lengths.txt
	@started=$$(date +%s); \
	$(call scan_count,$(CHECK_NETLIST),$(SCAN_CHAINS)); \
	if [ -n "$$count_fault" ]; then \
	    echo "scan_shift: FAIL $$count_fault"; exit 1; \
	fi; \
	$(call scan_shift_run,$(CHECK_NETLIST),$(OWN_DIR)/scan_shift.log); status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(OWN_DIR)/scan_shift.log; then \
	    grep -v '0 wrong, 0 unknown' $(OWN_DIR)/scan_shift.log | tail -20; \
	    echo "scan_shift: FAIL see $(OWN_DIR)/scan_shift.log ($$seconds s)"; exit 1; \
	fi; \
	result=$$(sed -n 's/^SCAN SHIFT PASS: //p' $(OWN_DIR)/scan_shift.log); \
	lengths=$$(sed 's/.*=//' $(OWN_DIR)/scan_lengths.txt | sort -n | sed -n '1p;$$p' | paste -sd-); \
	echo "scan_shift: PASS $$result of lengths $$lengths, $$spares spare flops skipped, $(notdir $(CHECK_LAYOUT_DEF)) ($$seconds s)"

# The same check on copies with two links crossed between chains, one link
# open, and a design flop left off its chain and out of the list. A level
# with spares adds a spare flop stitched into a chain, and one named in the
# list. Each case gives the count of failing chains, or count where the flop
# count must stop it before the bench.
SCAN_FAULTS := crossed:2 broken:1 unchained:count $(if $(SPARES),spare_stitched:1 spare_listed:count)

scan-shift-faults: $(CHECK_NETLIST) $(basename $(CHECK_NETLIST))_cells.v $(OWN_DIR)/scan_lengths.txt
	@started=$$(date +%s); \
	mkdir -p $(OWN_DIR)/faults; \
	python3 tests/cases/scan_faults.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	    --crossed $(OWN_DIR)/faults/crossed.v --broken $(OWN_DIR)/faults/broken.v \
	    --unchained $(OWN_DIR)/faults/unchained.v --unchained-chains $(OWN_DIR)/faults/unchained_chains.txt \
	    $(if $(SPARES),--spare-stitched $(OWN_DIR)/faults/spare_stitched.v \
	        --spare-listed-chains $(OWN_DIR)/faults/spare_listed_chains.txt) || exit 1; \
	results=""; \
	for fault in $(SCAN_FAULTS); do \
	    name=$${fault%:*}; chains=$${fault#*:}; log=$(OWN_DIR)/faults/scan_$$name.log; \
	    netlist=$(OWN_DIR)/faults/$$name.v; list=$(OWN_DIR)/faults/$${name}_chains.txt; \
	    [ -f $$netlist ] || netlist=$(CHECK_NETLIST); \
	    [ -f $$list ] || list=$(SCAN_CHAINS); \
	    $(call scan_count,$$netlist,$$list); \
	    if [ "$$chains" = count ]; then \
	        if [ -z "$$count_fault" ]; then \
	            echo "scan_shift_faults: FAIL the flop count passed the $$name case"; exit 1; \
	        fi; \
	        echo "$$name: $$count_fault"; \
	        results="$$results $$name (count: $$count_fault),"; \
	        continue; \
	    fi; \
	    if [ -n "$$count_fault" ]; then \
	        echo "scan_shift_faults: FAIL the $$name case stopped at the flop count: $$count_fault"; exit 1; \
	    fi; \
	    if $(call scan_shift_run,$(OWN_DIR)/faults/$$name.v,$$log); then \
	        echo "scan_shift_faults: FAIL the bench passed the $$name netlist"; exit 1; \
	    fi; \
	    if ! grep -q "SCAN SHIFT FAIL: $$chains of 16 chains" $$log; then \
	        tail -5 $$log; echo "scan_shift_faults: FAIL $$name did not fail as expected"; exit 1; \
	    fi; \
	    grep '^chain [0-9]*: cycle\|FAIL' $$log | head -4; \
	    failing=$$(grep '^chain' $$log | grep -v '0 wrong, 0 unknown' | grep -v ': cycle' \
	        | sed 's/^chain \([0-9]*\): .*, \([0-9]*\) wrong, \([0-9]*\) unknown/chain \1 \2 wrong \3 unknown/' \
	        | paste -sd, | sed 's/,/, /g'); \
	    results="$$results $$name ($$failing),"; \
	done; \
	seconds=$$(( $$(date +%s) - started )); \
	echo "scan_shift_faults: PASS bench fails on$${results%,} ($$seconds s)"

# Four-state runs of the RTL and of netlists
fourstate_run = $(POPPY_RTL) --top fourstate_tb --cache $(OWN_DIR)/cache/fourstate_$(1) \
    $(2) $(BENCH_MODELS) $(OWN_MODEL) tests/fourstate_tb.sv > $(3) 2>&1
fourstate_gates_run = $(POPPY_GATES) --top fourstate_tb --cache $(OWN_DIR)/cache/fourstate_$(1) \
    $(2) $(BENCH_MODELS) $(KIT_CELL_MODELS) $(OWN_MODEL) tests/fourstate_tb.sv > $(3) 2>&1
fourstate_verdict = if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(1); then \
        unknown=$$(sed -n 's/^FIGURE fourstate_unknown_samples //p' $(1)); \
        cycles=$$(sed -n 's/^FOURSTATE PASS: \([0-9]* Tx and [0-9]* Rx cycles\).*/\1/p' $(1)); \
        results="$$results $(2) $$unknown unknown in $$cycles,"; \
    else \
        grep -v '^FIGURE' $(1) | tail -15; failed="$$failed $(2)"; \
    fi

FOURSTATE_NETLISTS := $(patsubst %,$(OWN_DIR)/%.v,$(FOURSTATE_GATES))

fourstate: $(OWN_RTL) $(FOURSTATE_NETLISTS) $(FOURSTATE_NETLISTS:.v=_cells.v)
	@started=$$(date +%s); results=""; failed=""; \
	$(call fourstate_run,rtl,$(OWN_RTL),$(OWN_DIR)/fourstate_rtl.log); status=$$?; \
	$(call fourstate_verdict,$(OWN_DIR)/fourstate_rtl.log,RTL); \
	for name in $(FOURSTATE_GATES); do \
	    $(call fourstate_gates_run,$$name,$(OWN_DIR)/$$name.v $(OWN_DIR)/$${name}_cells.v,$(OWN_DIR)/fourstate_$$name.log); \
	    status=$$?; \
	    $(call fourstate_verdict,$(OWN_DIR)/fourstate_$$name.log,$$name); \
	done; \
	seconds=$$(( $$(date +%s) - started )); \
	if [ -n "$$failed" ]; then \
	    echo "fourstate: FAIL$$failed ($$seconds s)"; exit 1; \
	fi; \
	echo "fourstate: PASS$${results%,} ($$seconds s)"

# The RTL with the drop counter's reset taken out, patched in a copy
FOURSTATE_FAULT_DIR := $(OWN_DIR)/faults/fourstate_rtl

fourstate-faults: $(RTL_FILES) tests/cases/fourstate_drop_count_reset.patch
	@started=$$(date +%s); \
	rm -rf $(FOURSTATE_FAULT_DIR); \
	mkdir -p $(FOURSTATE_FAULT_DIR); \
	cp --parents $(RTL_FILES) $(FOURSTATE_FAULT_DIR) || exit 1; \
	patch -s -p1 -d $(FOURSTATE_FAULT_DIR) < tests/cases/fourstate_drop_count_reset.patch || exit 1; \
	log=$(FOURSTATE_FAULT_DIR)/run.log; \
	if $(call fourstate_run,fault,$(addprefix $(FOURSTATE_FAULT_DIR)/,$(RTL_FILES)),$$log); then \
	    echo "fourstate_faults: FAIL the bench passed the RTL without the reset"; exit 1; \
	fi; \
	if ! grep -q '^tx_out_drop_count unknown' $$log; then \
	    tail -5 $$log; echo "fourstate_faults: FAIL the run did not fail on tx_out_drop_count"; exit 1; \
	fi; \
	grep -m 2 'tx_out_drop_count is' $$log; grep 'unknown in\|FOURSTATE FAIL' $$log; \
	seconds=$$(( $$(date +%s) - started )); \
	echo "fourstate_faults: PASS bench fails on the RTL without the drop counter reset," \
	    "$$(sed -n 's/^tx_out_drop_count unknown in //p' $$log) unknown ($$seconds s)"

# SLVT share of the synthesized and the layout netlists
slvt-share: $(SYNTH_NETLIST) $(CHECK_NETLIST)
	@started=$$(date +%s); \
	python3 tests/slvt_share.py --limit $(SLVT_LIMIT_PCT) $^ > $(OWN_DIR)/slvt_share.log; status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	cat $(OWN_DIR)/slvt_share.log; \
	figures=$$(sed -n 's/^[A-Z]* \([^:]*\/\)*\([^:/]*\): SLVT \([0-9.]*%\) of \([0-9]*\) cells.*/\2 \3 of \4 cells,/p' \
	    $(OWN_DIR)/slvt_share.log); \
	if [ $$status -ne 0 ] || [ $$(grep -c '^PASS' $(OWN_DIR)/slvt_share.log) -ne 2 ]; then \
	    echo "slvt_share: FAIL limit $(SLVT_LIMIT_PCT)% ($$seconds s)"; exit 1; \
	fi; \
	echo "slvt_share: PASS $$(echo $$figures | sed 's/,$$//'), limit $(SLVT_LIMIT_PCT)% ($$seconds s)"

slvt-share-faults: tests/cases/slvt_heavy.v tests/cases/slvt_garbled.v
	@mkdir -p $(OWN_DIR)/faults
	@results=""; \
	for netlist in $^; do \
	    if python3 tests/slvt_share.py --limit $(SLVT_LIMIT_PCT) $$netlist > $(OWN_DIR)/faults/slvt.log; then \
	        cat $(OWN_DIR)/faults/slvt.log; echo "slvt_share_faults: FAIL $$netlist passed"; exit 1; \
	    fi; \
	    cat $(OWN_DIR)/faults/slvt.log; \
	    figure=$$(sed -n -e 's/^FAIL [^ ]*: \(SLVT [0-9.]*% of [0-9]* cells\).*/\1/p' \
	        -e 's/^FAIL [^ ]*: \(line [0-9]*: .*\)/\1/p' $(OWN_DIR)/faults/slvt.log); \
	    results="$$results $$(basename $$netlist) $$figure,"; \
	done; \
	echo "slvt_share_faults: PASS fails on$${results%,}"

# Spare cells against the level's settings: groups, lattice, reach and
# wiring, with the list of every spare for the hand-off views
SPARE_CHECK := tests/check_spares.tcl tests/layout_regions.tcl flow/config.tcl flow/levels/$(LEVEL).tcl
SPARE_LIST ?= $(OWN_DIR)/spare_cells.txt
# An ECO level names the spares it wired and the pins it tied
ECO_SPARE_LIST ?=

spare-check: $(CHECK_LAYOUT_DEF) $(SPARE_CHECK) $(ECO_SPARE_LIST)
	@mkdir -p $(OWN_DIR)
	@started=$$(date +%s); \
	CHECK_DEF=$(CHECK_LAYOUT_DEF) SPARE_LIST=$(SPARE_LIST) ECO_SPARES=$(ECO_SPARE_LIST) $(PNR) \
	    -log $(OWN_DIR)/check_spares.log tests/check_spares.tcl > /dev/null; status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	grep -h "^PASS\|^FAIL\|^spares_by_\|^check_spares:" $(OWN_DIR)/check_spares.log; \
	if [ $$status -ne 0 ] || ! grep -q "^check_spares: PASS" $(OWN_DIR)/check_spares.log; then \
	    echo "spare_check: FAIL see $(OWN_DIR)/check_spares.log ($$seconds s)"; exit 1; \
	fi; \
	echo "spare_check: PASS $$(sed -n 's/^check_spares: PASS //p' $(OWN_DIR)/check_spares.log)," \
	    "$(notdir $(CHECK_LAYOUT_DEF)) ($$seconds s)"

# The spare check on copies of the layout with every spare taken out, one
# group short of a gate, and a spare gate and flop wired wrongly; and the
# floorplan check on one with a spare flop stitched into chain 3 and a design
# flop on no chain
SPARE_FAULTS := removed:spare_regions incomplete:spare_groups wiring:spare_ties
SPARE_FAULT_DIR := $(OWN_DIR)/faults/spares

spare-check-faults: $(CHECK_LAYOUT_DEF) $(SPARE_CHECK) tests/cases/spare_faults.tcl tests/check_floorplan.tcl
	@mkdir -p $(SPARE_FAULT_DIR)
	@started=$$(date +%s); results=""; \
	for fault in $(SPARE_FAULTS) scan:scan_coverage; do \
	    name=$${fault%:*}; check=$${fault#*:}; \
	    SPARE_FAULT=$$name CHECK_DEF=$(CHECK_LAYOUT_DEF) SCAN_CHAINS=$(SCAN_CHAINS) CASE_DEF=$(SPARE_FAULT_DIR)/$$name.def \
	        $(PNR) -log $(SPARE_FAULT_DIR)/$${name}_case.log tests/cases/spare_faults.tcl > /dev/null \
	        || { tail -5 $(SPARE_FAULT_DIR)/$${name}_case.log; echo "spare_check_faults: FAIL no $$name case"; exit 1; }; \
	    log=$(SPARE_FAULT_DIR)/check_$$name.log; \
	    if [ $$name = scan ]; then \
	        CHECK_DEF=$(SPARE_FAULT_DIR)/$$name.def $(PNR) -log $$log tests/check_floorplan.tcl > /dev/null; \
	    else \
	        CHECK_DEF=$(SPARE_FAULT_DIR)/$$name.def SPARE_LIST=$(SPARE_FAULT_DIR)/$$name.txt $(PNR) -log $$log \
	            tests/check_spares.tcl > /dev/null; \
	    fi && { echo "spare_check_faults: FAIL the $$name layout passed"; exit 1; }; \
	    grep -h "^FAIL\|^check_spares:\|^check_floorplan:" $$log | sed "s/^/$$name: /"; \
	    grep -q "^FAIL $$check:" $$log || { echo "spare_check_faults: FAIL $$name gave no $$check failure"; exit 1; }; \
	    results="$$results $$name ($$(grep -c "^FAIL" $$log) failed),"; \
	done; \
	grep -q "^FAIL scan_chain_3: spare flop" $(SPARE_FAULT_DIR)/check_scan.log \
	    || { echo "spare_check_faults: FAIL the floorplan check did not find the spare flop on chain 3"; exit 1; }; \
	seconds=$$(( $$(date +%s) - started )); \
	echo "spare_check_faults: PASS fails on$${results%,} ($$seconds s)"

# The runner: one line per check, kept in build/own-checks for the run records.
# Every input is made here first, so that the checks' own runs of make find
# the layout built and can go side by side with the rest of a parallel build.
OWN_INPUTS = $(CHECK_NETLIST) $(CHECK_NETLIST:.v=_cells.v) $(OWN_DIR)/scan_lengths.txt \
             $(FOURSTATE_NETLISTS) $(FOURSTATE_NETLISTS:.v=_cells.v) $(SYNTH_NETLIST) $(OWN_RTL)

# $(1) checks, $(2) summary file
own_checks_run = failed=0; \
    rm -f $(2); \
    for check in $(1); do \
        name=$$(echo $$check | tr - _); \
        $(MAKE) --no-print-directory -s $$check CHECK_LAYOUT_DEF=$(CHECK_LAYOUT_DEF) > $(OWN_DIR)/$$check.out 2>&1 \
            || failed=1; \
        grep -h "^$$name:" $(OWN_DIR)/$$check.out >> $(2) \
            || { tail -5 $(OWN_DIR)/$$check.out; echo "$$name: FAIL did not finish" >> $(2); }; \
    done; \
    cat $(2); \
    exit $$failed

# A level whose settings make spare cells sets SPARES := 1, which adds the
# spare check and the scan cases with spares
OWN_CHECKS := scan-shift fourstate slvt-share $(if $(SPARES),spare-check)
OWN_CHECKS_FAULTS := scan-shift-faults fourstate-faults slvt-share-faults $(if $(SPARES),spare-check-faults)

own-checks: $(OWN_INPUTS)
	@$(call own_checks_run,$(OWN_CHECKS),$(OWN_DIR)/summary.txt)

own-checks-faults: $(OWN_INPUTS)
	@$(call own_checks_run,$(OWN_CHECKS_FAULTS),$(OWN_DIR)/summary_faults.txt)
