# Tool command lines for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

# Every run takes at most four threads, since several people build on one machine
THREADS := 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# The SDCs source a Tcl file that the sign-off command installs beside itself
SIGNOFF_DIR := $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))..)

# Synthesis
SYNTH = SIGNOFF_DIR=$(SIGNOFF_DIR) $(GATESYN) tools/synth.tcl out $(BUILD) sum_engines $(SUM_ENGINES)
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
# The estimate line of the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040" $(BUILD)/logs/1_synth.log

# The patched sources of the functional ECO, synthesized once for both ECO levels
ECO_SYNTH = SIGNOFF_DIR=$(SIGNOFF_DIR) $(GATESYN) tools/synth.tcl out $(ECO_DIR) sum_engines $(SUM_ENGINES) design $(ECO_DESIGN)
ECO_SYNTH_SUMMARY = grep -h "FLOW-040" $(ECO_DIR)/logs/1_synth.log

# Revision C1's sources, with the second patch
C1_SYNTH = SIGNOFF_DIR=$(SIGNOFF_DIR) $(GATESYN) tools/synth.tcl out $(C1_DIR) sum_engines $(SUM_ENGINES) design $(C1_DESIGN)
C1_SYNTH_SUMMARY = grep -h "FLOW-040" $(C1_DIR)/logs/1_synth.log

# Layout, run by the rules of tools/layout.mk
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Placed checks read the layout's log for constraints that match nothing
UNMATCHED_CONSTRAINT := WARNING STA-[0-9]+\] .*(not found|does nothing)

# Equivalence of the placed netlist with the RTL
EQ_DIR := $(BUILD)/equivalence
EQ_INPUTS := tools/eqcheck/job.yaml tools/eqcheck/netlist.tcl
EQ_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
           $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
               AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
           $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
EQ_REFERENCE = $(GATESYN) ref --top $(TOP) -G SUM_ENGINES=$(SUM_ENGINES) --remove-port scan_out --all-boxes \
               $(addprefix --lib ,$(EQ_LIBS)) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL)
EQ_NETLIST = PLACED_DEF=$(EQ_DEF) EQ_NETLIST_OUT=$(EQ_DIR)/in/net.v $(PNR) tools/eqcheck/netlist.tcl
EQ_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' tools/eqcheck/job.yaml
EQ_RUN = cd -P $(EQ_DIR) && $(EQCHECK) --config job.yaml
comma := ,
space := $(subst x, ,x)

# Sign-off
SIGNOFF_RUN = $(SIGNOFF) run signoff/$(LEVEL).toml -j $(THREADS)
SIGNOFF_RUN_REVB = $(SIGNOFF) run signoff/$(TOP)_revb.toml -j $(THREADS)

# The tools that the build needs, checked before CI starts
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad z3 patch; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
