# Layout stages for the Makefile: floorplan, placement, clock trees, routing, GDS, hand-off views, checks, picture

.PHONY: cts route gds eco handoff floorplan-check floorplan-check-revb floorplan-check-faults floorplan-check-routed \
        floorplan-check-levels layout-picture congestion-map final-pictures

# Content stamps as in the Makefile, which may define them after this file
sum ?= $(patsubst %,$(BUILD)/sums/%.sha256,$(1))

LAYOUT_NETLIST ?= $(BUILD)/1_synth.v
LAYOUT_SDC ?= constraints/$(TOP)_func.sdc
LAYOUT_ENV = LEVEL=$(LEVEL) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports
LAYOUT_PICTURE := $(BUILD)/$(LEVEL)_place.png

# Global placement of the full netlist may take eight threads
PLACE_PNR = $(LAYPNR) -exit -no_init -no_splash -threads 8

# laypnr draws no pictures, so openroad renders the DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
FLOORPLAN_SCRIPTS := flow/config.tcl $(LEVEL_SETTINGS) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/config.tcl $(LEVEL_SETTINGS) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                 flow/reset_edits.tcl flow/reset_paths.tcl flow/report.tcl

# From the clock trees on, the scripts take laypnr's own options from this file
LAYOUT_OPTIONS := tools/layout_options.tcl
CTS_SCRIPTS := flow/config.tcl $(LEVEL_SETTINGS) flow/setup.tcl flow/cts.tcl flow/reset_edits.tcl flow/report.tcl \
               flow/clock_report.tcl $(LAYOUT_OPTIONS)
ROUTE_SCRIPTS := flow/config.tcl $(LEVEL_SETTINGS) flow/setup.tcl flow/route.tcl flow/reset_edits.tcl flow/reset_paths.tcl flow/report.tcl \
                 flow/clock_report.tcl $(LAYOUT_OPTIONS)

SHIFT_SDC := constraints/$(TOP)_shift.sdc
CTS_DEF := $(BUILD)/4_cts.def
ROUTED_DEF := $(BUILD)/5_route.def
FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_DB := $(BUILD)/6_final.odb
FINAL_SPEF := $(BUILD)/6_final.spef

# Clock trees and routing take eight threads, as placement does
LATE_PNR = $(PLACE_PNR)

# KLayout streams the GDS, from the Python that holds its module
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Floorplan, scan flops and power grid
$(FLOORPLAN_DEF): $(call sum,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_ENV) $(PNR) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan swap:" $(BUILD)/logs/2_floorplan.log

# Global placement, scan chains, repair and detailed placement
$(PLACED_DEF): $(call sum,$(FLOORPLAN_DEF) $(LAYOUT_SDC) $(PLACE_SCRIPTS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
ifeq ($(PLACE_SESSIONS),2)
	$(LAYOUT_ENV) PLACE_PART=global $(PLACE_PNR) -log $(BUILD)/logs/3_1_global.log flow/place.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/3_1_global.log; exit 1; }
	$(LAYOUT_ENV) PLACE_PART=rest $(PLACE_PNR) -log $(BUILD)/logs/3_place.log flow/place.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }
else
	$(LAYOUT_ENV) $(PLACE_PNR) -log $(BUILD)/logs/3_place.log flow/place.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }
endif
	@grep -h "^place:" $(BUILD)/logs/3_place.log
	@cat $(BUILD)/reports/3_place.rpt
	@grep -h "^Total \|GRT-9011" $(BUILD)/logs/3_place.log

# Clock trees, scan enable tree and repair at both corners
cts: $(CTS_DEF)

$(CTS_DEF): $(call sum,$(PLACED_DEF) $(LAYOUT_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_ENV) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) $(LATE_PNR) -log $(BUILD)/logs/4_cts.log flow/cts.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }
	CLOCK_DB=$(BUILD)/4_cts.odb CLOCK_REPORT=$(BUILD)/reports/4_cts_clocks.rpt SDC=$(LAYOUT_SDC) \
	    $(PNR) -log $(BUILD)/logs/4_cts_clocks.log flow/clock_report.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/4_cts_clocks.log; exit 1; }
	@cat $(BUILD)/reports/4_cts.rpt $(BUILD)/reports/4_cts_clocks.rpt

# A functional ECO level: the patch plan from both syntheses, then the ECO
# stage on the start level's routed database
ECO_OPTIONS := tools/eco_options.tcl
ECO_FUNCTION_OPTIONS := tools/eco_function_options.tcl

ifeq ($(ECO_LEVEL),)
# Global route, repair, detailed route, fill and the final netlist
route: $(FINAL_DEF)

$(ROUTED_DEF) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_DB) $(FINAL_SPEF) &: $(call sum,$(CTS_DEF) $(LAYOUT_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_ENV) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) $(LATE_PNR) -log $(BUILD)/logs/5_route.log flow/route.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/5_route.log; exit 1; }
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_REPORT=$(BUILD)/reports/6_final_clocks.rpt \
	    SDC=$(LAYOUT_SDC) $(PNR) -log $(BUILD)/logs/6_final_clocks.log flow/clock_report.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/6_final_clocks.log; exit 1; }
	@grep -h "GRT-9011\|^route:" $(BUILD)/logs/5_route.log
	@cat $(BUILD)/reports/6_final.rpt $(BUILD)/reports/6_final_clocks.rpt

else
ECO_START := build/$(ECO_START_$(LEVEL))
ECO_PLAN := $(BUILD)/eco_plan.tcl
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)
ECO_FUNCTION_SCRIPTS := flow/config.tcl $(LEVEL_SETTINGS) flow/setup.tcl flow/eco_function.tcl flow/eco_endpoints.tcl \
                        flow/report.tcl flow/clock_report.tcl $(LAYOUT_OPTIONS) $(ECO_FUNCTION_OPTIONS)

$(ECO_START)/6_final.def $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef build/$(TOP)/1_synth.v:
	@echo "$@ is missing: the ECO starts from the released level, which make builds first"; exit 1

$(ECO_PLAN): $(call sum,build/$(TOP)/1_synth.v $(ECO_NETLIST) $(ECO_START)/6_final.def flow/eco_patch.py)
	@mkdir -p $(BUILD)/reports
	python3 flow/eco_patch.py --released build/$(TOP)/1_synth.v --patched $(ECO_NETLIST) \
	    --components $(ECO_START)/6_final.def $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(EQ_LIBS)) \
	    $(foreach seed,$(ECO_SEEDS),--seed '$(seed)') --prefix $(ECO_PREFIX) --plan $@ \
	    > $(BUILD)/reports/eco_patch.txt || { cat $(BUILD)/reports/eco_patch.txt; exit 1; }
	@grep -v "^eco_patch: changed" $(BUILD)/reports/eco_patch.txt

route: $(FINAL_DEF)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_DB) $(FINAL_SPEF) &: \
        $(call sum,$(ECO_START)/6_final.odb $(ECO_START)/6_final.spef $(ECO_PLAN) $(LAYOUT_SDC) $(SHIFT_SDC) \
                   $(ECO_FUNCTION_SCRIPTS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_ENV) START_DB=$(ECO_START)/6_final.odb START_SPEF=$(ECO_START)/6_final.spef ECO_PLAN=$(ECO_PLAN) \
	    SHIFT_SDC=$(SHIFT_SDC) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) ECO_OPTIONS=$(ECO_FUNCTION_OPTIONS) \
	    $(LATE_PNR) -log $(BUILD)/logs/7_eco.log flow/eco_function.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/7_eco.log; exit 1; }
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_REPORT=$(BUILD)/reports/6_final_clocks.rpt \
	    SDC=$(LAYOUT_SDC) $(PNR) -log $(BUILD)/logs/6_final_clocks.log flow/clock_report.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/6_final_clocks.log; exit 1; }
	@grep -h "^eco:" $(BUILD)/logs/7_eco.log
	@cat $(BUILD)/reports/6_final.rpt $(BUILD)/reports/6_final_endpoints.rpt $(BUILD)/reports/6_final_clocks.rpt
endif

# GDS from the final DEF with the cells' layouts
gds: $(FINAL_GDS)

$(FINAL_GDS): $(call sum,$(FINAL_DEF) flow/stream_gds.py)
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(FINAL_DEF) $@ > $(BUILD)/logs/6_gds.log 2>&1 \
	    || { tail -5 $(BUILD)/logs/6_gds.log; exit 1; }
	@grep -h "^stream:" $(BUILD)/logs/6_gds.log

# Revision B: the ECO script on revision A's routed layout, and its GDS
REVB_BUILD := build/$(TOP)_revb
REVB_SDC := constraints/$(TOP)_revb_func.sdc
ECO_SCRIPTS := flow/config.tcl flow/levels/$(TOP).tcl flow/setup.tcl flow/eco.tcl flow/reset_edits.tcl flow/eco_paths.tcl \
               flow/report.tcl flow/clock_report.tcl $(LAYOUT_OPTIONS) $(ECO_OPTIONS)
REVB_FINAL_DEF := $(REVB_BUILD)/6_final.def
REVB_FINAL_GDS := $(REVB_BUILD)/6_final.gds
REVB_FINAL_DB := $(REVB_BUILD)/6_final.odb
REVB_FINAL_SPEF := $(REVB_BUILD)/6_final.spef
REVB_FINAL_NETLIST := $(REVB_BUILD)/6_final.v

eco: $(REVB_FINAL_DEF)

ifeq ($(LEVEL),$(TOP))
$(REVB_FINAL_DEF) $(REVB_FINAL_NETLIST) $(REVB_FINAL_DB) $(REVB_FINAL_SPEF) &: \
        $(call sum,$(FINAL_DB) $(FINAL_SPEF) $(REVB_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS))
	@test "$(LEVEL)" = "$(TOP)" || { echo "revision B is an ECO on revision A's layout, not on $(LEVEL)'s"; exit 1; }
	@mkdir -p $(REVB_BUILD)/logs $(REVB_BUILD)/reports
	RESULTS_DIR=$(REVB_BUILD) REPORTS_DIR=$(REVB_BUILD)/reports START_DB=$(FINAL_DB) START_SPEF=$(FINAL_SPEF) \
	    SDC=$(REVB_SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) ECO_OPTIONS=$(ECO_OPTIONS) \
	    $(LATE_PNR) -log $(REVB_BUILD)/logs/7_eco.log flow/eco.tcl > /dev/null \
	    || { tail -20 $(REVB_BUILD)/logs/7_eco.log; exit 1; }
	CLOCK_DB=$(REVB_FINAL_DB) CLOCK_SPEF=$(REVB_FINAL_SPEF) CLOCK_REPORT=$(REVB_BUILD)/reports/6_final_clocks.rpt \
	    SDC=$(REVB_SDC) $(PNR) -log $(REVB_BUILD)/logs/6_final_clocks.log flow/clock_report.tcl > /dev/null \
	    || { tail -20 $(REVB_BUILD)/logs/6_final_clocks.log; exit 1; }
	@grep -h "^eco:" $(REVB_BUILD)/logs/7_eco.log
	@cat $(REVB_BUILD)/reports/6_final.rpt $(REVB_BUILD)/reports/6_final_clocks.rpt

$(REVB_FINAL_GDS): $(call sum,$(REVB_FINAL_DEF) flow/stream_gds.py)
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(REVB_FINAL_DEF) $@ > $(REVB_BUILD)/logs/6_gds.log 2>&1 \
	    || { tail -5 $(REVB_BUILD)/logs/6_gds.log; exit 1; }
	@grep -h "^stream:" $(REVB_BUILD)/logs/6_gds.log
endif

# Hand-off views for chip integration, of each revision from its routed
# layout, in its build folder's handoff/
HANDOFF_CORNERS := slow typical fast
SHIFT_CORNERS := slow typical fast
HANDOFF_SCRIPTS := flow/config.tcl flow/setup.tcl flow/handoff.tcl flow/reset_bounds.tcl

# $(1) build folder, $(2) functional SDC. The timing views come from each
# mode's SDC without the port driver, since the model would otherwise count
# the clock port's driver into every arc.
define handoff_views
$(1)/handoff/$(TOP).gds: $$(call sum,$(1)/6_final.gds)
	@mkdir -p $$(@D)
	cp $(1)/6_final.gds $$@

$(1)/handoff/$(TOP).v: $$(call sum,$(1)/6_final.v)
	@mkdir -p $$(@D)
	cp $(1)/6_final.v $$@

$(1)/handoff/$(TOP).spef: $$(call sum,$(1)/6_final.spef)
	@mkdir -p $$(@D)
	cp $(1)/6_final.spef $$@

$(1)/handoff/$(TOP).odb: $$(call sum,$(1)/6_final.odb)
	@mkdir -p $$(@D)
	cp $(1)/6_final.odb $$@

$(1)/handoff/$(TOP).def: $$(call sum,$(1)/6_final.def)
	@mkdir -p $$(@D)
	cp $(1)/6_final.def $$@

$(1)/handoff/$(notdir $(2)) $(1)/handoff/$(notdir $(SHIFT_SDC)): $(1)/handoff/%.sdc: $$(call sum,constraints/%.sdc)
	@mkdir -p $$(@D)
	cp constraints/$$*.sdc $$@

$(1)/$(TOP)_func_model.sdc: $$(call sum,$(2))
	sed '/^set_driving_cell /d' $(2) > $$@
	@! grep -q set_driving_cell $$@ || { echo "$$@ still sets a driving cell"; exit 1; }

$(1)/$(TOP)_shift_model.sdc: $$(call sum,$(SHIFT_SDC))
	sed '/^set_driving_cell /d' $(SHIFT_SDC) > $$@
	@! grep -q set_driving_cell $$@ || { echo "$$@ still sets a driving cell"; exit 1; }

$(1)/handoff/$(TOP).lef: $$(call sum,$(1)/6_final.odb $(2) $(HANDOFF_SCRIPTS))
	@mkdir -p $$(@D) $(1)/logs
	RESULTS_DIR=$(1) SDC=$(2) HANDOFF_VIEW=abstract HANDOFF_OUT=$$@ \
	    $$(PNR) -log $(1)/logs/7_handoff_abstract.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(1)/logs/7_handoff_abstract.log; exit 1; }
	@grep -h "^handoff:" $(1)/logs/7_handoff_abstract.log

# One session for each mode and corner. The functional models carry the
# reset bounds, which the same session computes.
$(foreach corner,$(SHIFT_CORNERS),$(1)/handoff/$(TOP)_shift_$(corner).lib): \
        $(1)/handoff/$(TOP)_shift_%.lib: $$(call sum,$(1)/6_final.odb $(1)/6_final.spef $(1)/$(TOP)_shift_model.sdc $(HANDOFF_SCRIPTS))
	@mkdir -p $$(@D) $(1)/logs
	RESULTS_DIR=$(1) SDC=$(1)/$(TOP)_shift_model.sdc HANDOFF_VIEW=shift HANDOFF_CORNER=$$* HANDOFF_OUT=$$@ \
	    HANDOFF_SPEF=$(1)/6_final.spef $$(PNR) -log $(1)/logs/7_handoff_shift_$$*.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(1)/logs/7_handoff_shift_$$*.log; exit 1; }
	@grep -h "^handoff:" $(1)/logs/7_handoff_shift_$$*.log

$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(TOP)_$(corner).lib): \
        $(1)/handoff/$(TOP)_%.lib: $$(call sum,$(1)/6_final.odb $(1)/6_final.spef $(1)/$(TOP)_func_model.sdc $(HANDOFF_SCRIPTS))
	@mkdir -p $$(@D) $(1)/logs
	RESULTS_DIR=$(1) SDC=$(1)/$(TOP)_func_model.sdc HANDOFF_VIEW=func HANDOFF_CORNER=$$* HANDOFF_OUT=$$@ \
	    HANDOFF_SPEF=$(1)/6_final.spef $$(PNR) -log $(1)/logs/7_handoff_$$*.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(1)/logs/7_handoff_$$*.log; exit 1; }
	@grep -h "^handoff:" $(1)/logs/7_handoff_$$*.log
endef

handoff_files = $(addprefix $(1)/handoff/$(TOP),.gds .v .spef .odb .def .lef \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                    $(foreach corner,$(SHIFT_CORNERS),_shift_$(corner).lib)) \
                $(1)/handoff/$(notdir $(2)) $(1)/handoff/$(notdir $(SHIFT_SDC))

$(eval $(call handoff_views,$(BUILD),$(LAYOUT_SDC)))
$(eval $(call handoff_views,$(REVB_BUILD),$(REVB_SDC)))

# Revision A's make builds revision B's views too, which carry the ECO's
# instance-change count, and then the compact derivative's
HANDOFF_VIEWS := $(call handoff_files,$(BUILD),$(LAYOUT_SDC))
ifeq ($(LEVEL),$(TOP))
HANDOFF_VIEWS += $(call handoff_files,$(REVB_BUILD),$(REVB_SDC)) $(REVB_BUILD)/handoff/eco_changes.txt
endif

ifneq ($(ECO_LEVEL),)
HANDOFF_VIEWS += $(BUILD)/handoff/eco_changes.txt

$(BUILD)/handoff/eco_changes.txt: $(BUILD)/eco_changes.txt
	@mkdir -p $(@D)
	cp $< $@
endif

# A level with spares hands over their list, and the decap count by cell
ifneq ($(SPARES),)
HANDOFF_VIEWS += $(BUILD)/handoff/spare_cells.txt $(BUILD)/handoff/decap_cells.txt

$(BUILD)/handoff/spare_cells.txt: $(FINAL_DEF)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -s spare-check CHECK_LAYOUT_DEF=$(FINAL_DEF) SPARE_LIST=$@

$(BUILD)/handoff/decap_cells.txt: $(FINAL_DEF)
	@mkdir -p $(@D)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	      inside && $$1 == "-" && $$3 ~ /^DECAP/ { count[$$3]++; total++ } \
	      END { if (!total) { print "no decap cells in $<" > "/dev/stderr"; exit 1 } \
	            for (cell in count) print cell, count[cell]; print "total", total }' $< | sort > $@
endif

handoff: $(HANDOFF_VIEWS)
ifeq ($(LEVEL),$(TOP))
	@for level in $(TOP)_compact $(ECO_LEVELS) $(REVC) $(REVC1); do $(MAKE) --no-print-directory LEVEL=$$level handoff || exit 1; done
endif

$(REVB_BUILD)/handoff/eco_changes.txt: $(REVB_BUILD)/eco_changes.txt
	@mkdir -p $(@D)
	cp $< $@

# Read-back of the views: each LEF against its routed database, and each
# model against the flow's timing of the same layout at the same corner,
# both in sessions of their own. Model and flow may differ by 1 ps at most.
.PHONY: handoff-check handoff-check-faults

HANDOFF_TOLERANCE := 1.0
HANDOFF_CHECK := tests/check_handoff.tcl
HANDOFF_CHECK_FLOW := $(HANDOFF_CHECK) flow/config.tcl flow/setup.tcl

# $(1) build folder
define handoff_figures
$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff-check/flow_func_$(corner).txt): \
        $(1)/handoff-check/flow_func_%.txt: $$(call sum,$(1)/6_final.odb $(1)/6_final.spef $(1)/$(TOP)_func_model.sdc $(HANDOFF_CHECK_FLOW))
	@mkdir -p $$(@D)
	@CHECK_STEP=flow CHECK_MODE=func CHECK_CORNER=$$* CHECK_DB=$(1)/6_final.odb CHECK_SPEF=$(1)/6_final.spef \
	    SDC=$(1)/$(TOP)_func_model.sdc CHECK_FIGURES=$$@ $$(PNR) -log $$(basename $$@).log $(HANDOFF_CHECK) > /dev/null \
	    || { tail -20 $$(basename $$@).log; exit 1; }

$(foreach corner,$(SHIFT_CORNERS),$(1)/handoff-check/flow_shift_$(corner).txt): \
        $(1)/handoff-check/flow_shift_%.txt: $$(call sum,$(1)/6_final.odb $(1)/6_final.spef $(1)/$(TOP)_shift_model.sdc $(HANDOFF_CHECK_FLOW))
	@mkdir -p $$(@D)
	@CHECK_STEP=flow CHECK_MODE=shift CHECK_CORNER=$$* CHECK_DB=$(1)/6_final.odb CHECK_SPEF=$(1)/6_final.spef \
	    SDC=$(1)/$(TOP)_shift_model.sdc CHECK_FIGURES=$$@ $$(PNR) -log $$(basename $$@).log $(HANDOFF_CHECK) > /dev/null \
	    || { tail -20 $$(basename $$@).log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff-check/model_func_$(corner).txt): \
        $(1)/handoff-check/model_func_%.txt: $$(call sum,$(1)/handoff/$(TOP)_%.lib $(1)/handoff/$(TOP).lef \
                                             $(1)/handoff/$(TOP).v $(HANDOFF_CHECK)) $(1)/handoff-check/flow_func_%.txt
	@CHECK_STEP=model CHECK_MODE=func CHECK_LIB=$(1)/handoff/$(TOP)_$$*.lib CHECK_LEF=$(1)/handoff/$(TOP).lef \
	    CHECK_NETLIST=$(1)/handoff/$(TOP).v CHECK_FLOW_FIGURES=$(1)/handoff-check/flow_func_$$*.txt CHECK_FIGURES=$$@ \
	    $$(PNR) -log $$(basename $$@).log $(HANDOFF_CHECK) > /dev/null || { tail -20 $$(basename $$@).log; exit 1; }

$(foreach corner,$(SHIFT_CORNERS),$(1)/handoff-check/model_shift_$(corner).txt): \
        $(1)/handoff-check/model_shift_%.txt: $$(call sum,$(1)/handoff/$(TOP)_shift_%.lib $(1)/handoff/$(TOP).lef \
                                              $(1)/handoff/$(TOP).v $(HANDOFF_CHECK)) $(1)/handoff-check/flow_shift_%.txt
	@CHECK_STEP=model CHECK_MODE=shift CHECK_LIB=$(1)/handoff/$(TOP)_shift_$$*.lib CHECK_LEF=$(1)/handoff/$(TOP).lef \
	    CHECK_NETLIST=$(1)/handoff/$(TOP).v CHECK_FLOW_FIGURES=$(1)/handoff-check/flow_shift_$$*.txt CHECK_FIGURES=$$@ \
	    $$(PNR) -log $$(basename $$@).log $(HANDOFF_CHECK) > /dev/null || { tail -20 $$(basename $$@).log; exit 1; }
endef

$(eval $(call handoff_figures,$(BUILD)))
$(eval $(call handoff_figures,$(REVB_BUILD)))

handoff_check_figures = $(foreach side,flow model,$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff-check/$(side)_func_$(corner).txt) \
                            $(foreach corner,$(SHIFT_CORNERS),$(1)/handoff-check/$(side)_shift_$(corner).txt))

# $(1) build folder, $(2) revision. The abstract's result and both modes'
# tables are printed before the status is taken.
handoff_check_run = \
	CHECK_STEP=abstract CHECK_NAME="$(2)" CHECK_DB=$(1)/6_final.odb CHECK_LEF=$(1)/handoff/$(TOP).lef \
	    $(PNR) -log $(1)/handoff-check/abstract.log $(HANDOFF_CHECK) > /dev/null || status=1; \
	grep -h "^PASS\|^FAIL\|^check_handoff:" $(1)/handoff-check/abstract.log || status=1; \
	CHECK_STEP=compare CHECK_NAME="$(2)" CHECK_MODE=func CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	    CHECK_MODEL_DIR=$(1)/handoff-check CHECK_FLOW_DIR=$(1)/handoff-check CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    tclsh $(HANDOFF_CHECK) || status=1; \
	CHECK_STEP=compare CHECK_NAME="$(2)" CHECK_MODE=shift CHECK_CORNERS="$(SHIFT_CORNERS)" \
	    CHECK_MODEL_DIR=$(1)/handoff-check CHECK_FLOW_DIR=$(1)/handoff-check CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    tclsh $(HANDOFF_CHECK) || status=1;

ifeq ($(LEVEL),$(TOP))
handoff-check: $(HANDOFF_VIEWS) $(call handoff_check_figures,$(BUILD)) $(call handoff_check_figures,$(REVB_BUILD))
	@status=0; \
	$(call handoff_check_run,$(BUILD),Revision A) \
	$(call handoff_check_run,$(REVB_BUILD),Revision B) \
	for level in $(TOP)_compact $(ECO_LEVELS) $(REVC) $(REVC1); do \
	    $(MAKE) --no-print-directory LEVEL=$$level handoff-check || status=1; \
	done; \
	exit $$status
else
handoff-check: $(HANDOFF_VIEWS) $(call handoff_check_figures,$(BUILD))
	@status=0; \
	$(call handoff_check_run,$(BUILD),$(LEVEL)) \
	exit $$status
endif

# The same check on bad views that tests/cases/handoff_faults.tcl writes from
# revision A's: a LEF with one pin moved and a slow model with one arc moved.
# The slow model as the tool wrote it, before the reset bounds, must fail too.
HANDOFF_FAULTS := $(BUILD)/handoff-faults
HANDOFF_FAULT_FLOW := $(BUILD)/handoff-check/flow_func_slow.txt

# $(1) case, $(2) model, $(3) row that must fail
handoff_fault_run = \
	mkdir -p $(HANDOFF_FAULTS)/$(1); \
	CHECK_STEP=model CHECK_MODE=func CHECK_LIB=$(2) CHECK_LEF=$(BUILD)/handoff/$(TOP).lef \
	    CHECK_NETLIST=$(BUILD)/handoff/$(TOP).v CHECK_FLOW_FIGURES=$(HANDOFF_FAULT_FLOW) \
	    CHECK_FIGURES=$(HANDOFF_FAULTS)/$(1)/model_func_slow.txt \
	    $(PNR) -log $(HANDOFF_FAULTS)/$(1)/model_func_slow.log $(HANDOFF_CHECK) > /dev/null \
	    || { tail -20 $(HANDOFF_FAULTS)/$(1)/model_func_slow.log; exit 1; }; \
	! CHECK_STEP=compare CHECK_NAME="Revision A, $(1)" CHECK_MODE=func CHECK_CORNERS=slow \
	    CHECK_MODEL_DIR=$(HANDOFF_FAULTS)/$(1) CHECK_FLOW_DIR=$(dir $(HANDOFF_FAULT_FLOW)) \
	    CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) tclsh $(HANDOFF_CHECK) > $(HANDOFF_FAULTS)/$(1)/compare.log \
	    || { cat $(HANDOFF_FAULTS)/$(1)/compare.log; echo "handoff check passed the $(1) model"; exit 1; }; \
	grep -h "^FAIL" $(HANDOFF_FAULTS)/$(1)/compare.log; \
	grep -q "^FAIL $(3)" $(HANDOFF_FAULTS)/$(1)/compare.log || { echo "no failure of $(3) with the $(1) model"; exit 1; };

handoff-check-faults: $(call sum,$(BUILD)/handoff/$(TOP).lef $(BUILD)/handoff/$(TOP)_slow.lib $(BUILD)/6_final.odb \
                                 tests/cases/handoff_faults.tcl $(HANDOFF_CHECK)) $(HANDOFF_FAULT_FLOW)
	@mkdir -p $(HANDOFF_FAULTS)
	@CASE_LEF_IN=$(BUILD)/handoff/$(TOP).lef CASE_LEF_OUT=$(HANDOFF_FAULTS)/$(TOP)_pin_moved.lef \
	    CASE_LIB_IN=$(BUILD)/handoff/$(TOP)_slow.lib CASE_LIB_OUT=$(HANDOFF_FAULTS)/$(TOP)_slow_arc_moved.lib \
	    tclsh tests/cases/handoff_faults.tcl
	@! CHECK_STEP=abstract CHECK_NAME="Revision A, pin moved" CHECK_DB=$(BUILD)/6_final.odb \
	    CHECK_LEF=$(HANDOFF_FAULTS)/$(TOP)_pin_moved.lef $(PNR) -log $(HANDOFF_FAULTS)/abstract.log $(HANDOFF_CHECK) > /dev/null \
	    || { echo "handoff check passed a LEF with a pin moved"; exit 1; }
	@grep -h "^FAIL\|^check_handoff:" $(HANDOFF_FAULTS)/abstract.log
	@grep -q "^FAIL pin_shapes: .* such as tx_in_data\[5\]" $(HANDOFF_FAULTS)/abstract.log \
	    || { echo "no pin shape failure for tx_in_data[5]"; exit 1; }
	@$(call handoff_fault_run,arc_moved,$(HANDOFF_FAULTS)/$(TOP)_slow_arc_moved.lib,tx_clk to tx_out_valid)
	@$(call handoff_fault_run,unbounded,$(BUILD)/models/$(TOP)_slow.lib,tx_rst_n setup)
	@echo "handoff_check_faults: PASS the check fails on a moved pin, a moved arc and the models without the bound"

# Floorplan and scan targets on the placed layout
floorplan-check: $(call sum,$(PLACED_DEF) tests/check_floorplan.tcl flow/config.tcl $(LEVEL_SETTINGS))
	@mkdir -p $(BUILD)/logs
	@CHECK_DEF=$(PLACED_DEF) $(PNR) -log $(BUILD)/logs/check_floorplan.log tests/check_floorplan.tcl > /dev/null; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^check_floorplan:" $(BUILD)/logs/check_floorplan.log; exit $$status

# The same check on a copy with four faults: it must fail on each of them
FLOORPLAN_FAULTS := macro_orientation pins_tx_in pin_layers scan_chain_3
FAULTS_DEF := $(BUILD)/cases/floorplan_faults.def

floorplan-check-faults: $(call sum,$(PLACED_DEF) tests/check_floorplan.tcl tests/cases/floorplan_faults.tcl)
	@mkdir -p $(BUILD)/logs $(BUILD)/cases
	@CHECK_DEF=$(PLACED_DEF) CASE_DEF=$(FAULTS_DEF) $(PNR) -log $(BUILD)/logs/floorplan_faults.log \
	    tests/cases/floorplan_faults.tcl > /dev/null
	@! CHECK_DEF=$(FAULTS_DEF) $(PNR) -log $(BUILD)/logs/check_floorplan_faults.log tests/check_floorplan.tcl > /dev/null \
	    || { echo "floorplan check passed a layout with faults"; exit 1; }
	@grep -h "^FAIL\|^check_floorplan:" $(BUILD)/logs/check_floorplan_faults.log
	@for name in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$name:" $(BUILD)/logs/check_floorplan_faults.log || { echo "fault $$name not found"; exit 1; }; \
	done
	@! CHECK_DEF=$(PLACED_DEF) RX_OUT_THIRD=east $(PNR) -log $(BUILD)/logs/check_floorplan_east.log \
	    tests/check_floorplan.tcl > /dev/null || { echo "revision B's pin sides passed revision A's layout"; exit 1; }
	@grep -h "^FAIL pins_rx_out:" $(BUILD)/logs/check_floorplan_east.log

# Revision B's pin sides on its routed layout
floorplan-check-revb: $(call sum,$(REVB_FINAL_DEF) tests/check_floorplan.tcl flow/config.tcl)
	@mkdir -p $(REVB_BUILD)/logs
	@CHECK_DEF=$(REVB_FINAL_DEF) RX_OUT_THIRD=east CHECK_ROUTED=1 $(PNR) -log $(REVB_BUILD)/logs/check_floorplan.log \
	    tests/check_floorplan.tcl > /dev/null; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^SKIP\|^check_floorplan:" $(REVB_BUILD)/logs/check_floorplan.log; exit $$status

# The same targets on the level's routed layout
floorplan-check-routed: $(call sum,$(FINAL_DEF) tests/check_floorplan.tcl flow/config.tcl $(LEVEL_SETTINGS))
	@mkdir -p $(BUILD)/logs
	@$(FLOORPLAN_CHECK_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_ROUTED=1 $(PNR) -log $(BUILD)/logs/check_floorplan_routed.log \
	    tests/check_floorplan.tcl > /dev/null; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^SKIP\|^check_floorplan:" $(BUILD)/logs/check_floorplan_routed.log; exit $$status

# Each level's check must fail on the other level's placed layout
OTHER_LEVEL := $(firstword $(filter-out $(LEVEL),$(LEVELS)))
OTHER_PLACED_DEF := build/$(OTHER_LEVEL)/3_place.def

floorplan-check-levels: $(PLACED_DEF) tests/check_floorplan.tcl flow/config.tcl
	@$(MAKE) --no-print-directory LEVEL=$(OTHER_LEVEL) $(OTHER_PLACED_DEF) > /dev/null
	@mkdir -p $(BUILD)/logs
	@for pair in $(LEVEL):$(OTHER_PLACED_DEF) $(OTHER_LEVEL):$(PLACED_DEF); do \
	    log=$(BUILD)/logs/check_floorplan_$${pair%%:*}_on_other.log; \
	    if LEVEL=$${pair%%:*} CHECK_DEF=$${pair#*:} $(PNR) -log $$log tests/check_floorplan.tcl > /dev/null; then \
	        echo "floorplan check of $${pair%%:*} passed $${pair#*:}"; exit 1; \
	    fi; \
	    echo "$${pair%%:*} settings on $${pair#*:}:"; grep -h "^FAIL\|^check_floorplan:" $$log; \
	done

# Picture of the placed layout
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(call sum,$(PLACED_DEF) flow/picture.tcl)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# Congestion map of the placed layout. Its heat map needs the viewer
# running, offscreen.
CONGESTION_PICTURE := $(BUILD)/$(LEVEL)_congestion.png
CONGESTION_CSV := $(BUILD)/reports/3_place_congestion.csv

congestion-map: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(call sum,$(PLACED_DEF) flow/congestion_map.tcl flow/congestion_png.py)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	PICTURE_DEF=$(PLACED_DEF) CONGESTION_CSV=$(CONGESTION_CSV) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/congestion_map.tcl \
	    > $(BUILD)/logs/congestion_map.log 2>&1 || { tail -5 $(BUILD)/logs/congestion_map.log; exit 1; }
	python3 flow/congestion_png.py $(CONGESTION_CSV) $@ | tee $(BUILD)/reports/3_place_congestion.txt

# Both revisions' routed layouts, side by side in the records
FINAL_PICTURES := $(BUILD)/$(TOP)_final.png $(REVB_BUILD)/$(TOP)_revb_final.png

final-pictures: $(FINAL_PICTURES)

$(BUILD)/$(TOP)_final.png: $(call sum,$(FINAL_DEF) flow/picture.tcl)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=600 $(PICTURE) flow/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1

$(REVB_BUILD)/$(TOP)_revb_final.png: $(call sum,$(REVB_FINAL_DEF) flow/picture.tcl)
	PICTURE_DEF=$(REVB_FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=600 $(PICTURE) flow/picture.tcl > $(REVB_BUILD)/logs/picture.log 2>&1

# Cell area by region
.PHONY: regions

REGIONS_DEF ?= $(FINAL_DEF)

regions:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@REGIONS_DEF=$(REGIONS_DEF) REGIONS_REPORT=$(BUILD)/reports/regions.rpt $(PNR) -log $(BUILD)/logs/regions.log \
	    flow/region_area.tcl > /dev/null || { tail -20 $(BUILD)/logs/regions.log; exit 1; }
	@cat $(BUILD)/reports/regions.rpt

# Cells, hold cells, spares, decap and fill by region, at global route and
# as routed, from the layout that is there; it asks for no build
.PHONY: region-counts

region-counts:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@test -f $(BUILD)/5_1_global.odb -a -f $(FINAL_DEF) || { echo "region_counts: FAIL no routed layout in $(BUILD)"; exit 1; }
	@COUNTS_DB=$(BUILD)/5_1_global.odb COUNTS_REPORT=$(BUILD)/reports/region_counts_global.txt $(PNR) \
	    -log $(BUILD)/logs/region_counts_global.log flow/region_counts.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/region_counts_global.log; exit 1; }
	@COUNTS_DEF=$(FINAL_DEF) COUNTS_REPORT=$(BUILD)/reports/region_counts_final.txt $(PNR) \
	    -log $(BUILD)/logs/region_counts_final.log flow/region_counts.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/region_counts_final.log; exit 1; }
	@echo "At global route:"; cat $(BUILD)/reports/region_counts_global.txt
	@echo "As routed:"; cat $(BUILD)/reports/region_counts_final.txt

# Clock port transitions and worst slacks that a level was closed with, for
# the integration notes
.PHONY: closing-report

# $(1) build folder, $(2) functional SDC
define closing_report
$(1)/reports/closing.rpt: $$(call sum,$(1)/6_final.odb $(1)/6_final.spef $(2) flow/closing_report.tcl)
	@mkdir -p $$(@D) $(1)/logs
	@CHECK_DB=$(1)/6_final.odb CHECK_SPEF=$(1)/6_final.spef SDC=$(2) SHIFT_SDC=$(SHIFT_SDC) CLOSING_REPORT=$$@ \
	    $$(PNR) -log $(1)/logs/closing_report.log flow/closing_report.tcl > /dev/null \
	    || { tail -20 $(1)/logs/closing_report.log; exit 1; }
endef

$(eval $(call closing_report,$(BUILD),$(LAYOUT_SDC)))
CLOSING_REPORTS := $(BUILD)/reports/closing.rpt
ifeq ($(LEVEL),$(TOP))
$(eval $(call closing_report,$(REVB_BUILD),$(REVB_SDC)))
CLOSING_REPORTS += $(REVB_BUILD)/reports/closing.rpt
endif

closing-report: $(CLOSING_REPORTS)
	@for report in $^; do echo "$$report"; cat $$report; done

# Every change of a functional ECO level marked on the whole die, with an
# inset of the changed area. The rule names neither layout nor change list as
# a prerequisite, so that asking for a picture never starts a layout build,
# and it draws again on every call.
.PHONY: eco-picture

ECO_PICTURE := $(BUILD)/$(LEVEL)_eco.png

ECO_PICTURE_START = $(ECO_START_$(LEVEL))
ECO_PICTURE_LEFS = $(ECO_LEFS)
ECO_PICTURE_EXTRA :=

eco-picture:
	@test -n "$(ECO_LEVEL)" || { echo "eco_picture: FAIL LEVEL=$(LEVEL) is not one of $(ECO_LEVELS)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	$(KLAYOUT_PYTHON) flow/eco_picture.py --level $(LEVEL) --start $(ECO_PICTURE_START) --before $(ECO_BEFORE) \
	    --after $(ECO_AFTER) --changes $(ECO_CHANGES) $(addprefix --lef ,$(ECO_PICTURE_LEFS)) $(ECO_PICTURE_EXTRA) \
	    --out $(ECO_PICTURE) \
	    > $(BUILD)/logs/eco_picture.log 2>&1 || { cat $(BUILD)/logs/eco_picture.log; exit 1; }
	@cat $(BUILD)/logs/eco_picture.log

# Spare groups, Rx spare pairs and decap of a level with spares on the whole
# die. As with eco-picture, the final DEF is no prerequisite, so the rule
# draws from the layout that is there and fails when it is missing.
.PHONY: spare-picture

SPARE_PICTURE := $(BUILD)/$(LEVEL)_spares.png
SPARE_PICTURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                          asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)

spare-picture:
	@test -n "$(SPARES)" || { echo "spare_picture: FAIL LEVEL=$(LEVEL) has no spares, only $(REVC) and $(REVC1) have"; exit 1; }
	@mkdir -p $(BUILD)/logs
	$(KLAYOUT_PYTHON) flow/spare_picture.py --level $(LEVEL) --def $(FINAL_DEF) \
	    $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) --out $(SPARE_PICTURE) \
	    > $(BUILD)/logs/spare_picture.log 2>&1 || { cat $(BUILD)/logs/spare_picture.log; exit 1; }
	@cat $(BUILD)/logs/spare_picture.log
