# Top-level testbench runs: Poppy for our own runs, Verilator as sign-off builds it

SIM_DIR       ?= build/bench
SIM_THREADS   ?= 4
SIM_PERIOD_NS ?= 0.941
SIM_TESTS     ?= workload latency tunnels config backpressure errors buffer_full tx_reset rx_reset lanes
SIM_ENGINES   ?= 2 3 4
SIM_ARGS      ?=

ifndef SIM_RTL
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SIM_MODELS := $(wildcard tb/models/*.v)
SIM_BENCH  ?= tb/cso_model_pkg.sv tb/cso_tb.sv tb/cso_rtl_checks.sv
SIM_TOP_RTL ?= rtl/cso.sv
SIM_TOP     ?= cso_tb

POPPY_FLAGS := --timescale 1ns/1ps --build-threads $(SIM_THREADS) --threads 1 --top $(SIM_TOP)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module $(SIM_TOP) -j $(SIM_THREADS) \
	--x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT

# One run per entry of SIM_TESTS, each logged in the folder $(1), a line of
# verdict and figures each. An entry TEST:N runs the test at seed N instead
# of its own. The bench ends every run with BENCH PASS or BENCH FAIL.
define sim_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(SIM_TESTS); do \
	  test=$${run%%:*}; \
	  seed=$${run#$$test}; \
	  seed=$${seed#:}; \
	  log=$(1)/$$test$${seed:+_seed$$seed}.log; \
	  $(2) +test=$$test $${seed:++seed=$$seed} $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=1; \
	  fi; \
	  echo "$$run: $$verdict $$(grep -h '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')$$(grep -h -m1 -o 'BENCH FAIL.*' $$log | cut -c12-)"; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-verilator sim-engines

sim:
	$(call sim_runs,$(SIM_DIR)/poppy,poppy sim $(POPPY_FLAGS) --cache $(SIM_DIR)/poppy/cache $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH))

$(SIM_DIR)/verilator/obj/V$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator/obj $^ > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (grep '%Error' $(SIM_DIR)/verilator/build.log | head -20; exit 1)

sim-verilator: $(SIM_DIR)/verilator/obj/V$(SIM_TOP)
	$(call sim_runs,$(SIM_DIR)/verilator,$<)

# Neither simulator sets a parameter below the top, and the bench must not,
# so each value runs on a copy of the top whose default is changed
sim-engines:
	@failed=0; \
	for engines in $(SIM_ENGINES); do \
	  folder=$(SIM_DIR)/engines_$$engines; \
	  mkdir -p $$folder; \
	  sed 's/\(parameter int SUM_ENGINES *= *\)[0-9][0-9]*/\1'$$engines'/' $(SIM_TOP_RTL) > $$folder/cso.sv; \
	  grep -q "parameter int SUM_ENGINES *= *$$engines\b" $$folder/cso.sv || { echo "SUM_ENGINES not found in $(SIM_TOP_RTL)"; exit 1; }; \
	  echo "SUM_ENGINES $$engines"; \
	  started=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_DIR=$$folder \
	      SIM_RTL="$(filter-out $(SIM_TOP_RTL),$(SIM_RTL)) $$folder/cso.sv"; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=1; \
	  fi; \
	  echo "SUM_ENGINES $$engines: $$verdict ($$(( $$(date +%s) - started )) s)"; \
	done; \
	exit $$failed
