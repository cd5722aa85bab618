# PATHS
PDK_ROOT ?= /opt/pdk
SRAM_MODEL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CLOCK_GATE_MODEL ?= tb/models/sg13g2_slgcp_1.v
SIM_RTL_DIR ?= rtl
SIM_BUILD ?= build/bench
SIM_THREADS ?= 4
SIM_STATES ?= 4
TEST ?= workload
SIM_CASES ?= tests/cases
# A revision's own design file names its RTL copy and its testbench.
SIM_DESIGN ?= design.json

# DESIGN AND RUNS, AS THE SIGN-OFF READS THEM
read_design = python3 -c 'import json; design = json.load(open("$(SIM_DESIGN)")); print($(1))'
SIM_DESIGN_FILES := $(shell $(call read_design," ".join(design["files"])))
SIM_TESTS := $(shell $(call read_design," ".join(p.split("=")[1] for p in design["bench"]["plusargs"])))
SIM_PERIOD := $(shell $(call read_design,design["clocks"][0]["period_ns"]))
SIM_BENCH := $(shell $(call read_design," ".join(design["bench"]["files"])))
SIM_RTL := $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(SIM_DESIGN_FILES))
SIM_MACROS := $(shell $(call read_design," ".join(design["macros"])))
SIM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(SIM_MACROS),$(SRAM_MODEL_DIR)/$(macro).v) $(CLOCK_GATE_MODEL)
SIM_SOURCES := -DFUNCTIONAL --timescale 1ns/1ps $(SIM_MODELS) $(SIM_RTL)

# TWO-STATE BUILD
# Registers start from drawn values, as in the sign-off's own build.
$(SIM_BUILD)/verilated/gcr_tb: $(SIM_BENCH) $(SIM_RTL) $(SIM_DESIGN)
	mkdir -p $(SIM_BUILD)
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module gcr_tb \
	  --Mdir $(SIM_BUILD)/verilated --build-jobs $(SIM_THREADS) -o gcr_tb \
	  $(SIM_SOURCES) $(SIM_BENCH) > $(SIM_BUILD)/verilate.log 2>&1 \
	  || { tail -n 40 $(SIM_BUILD)/verilate.log; exit 1; }

# RUNS
# The simulator's own closing lines are dropped before the verdict of a run is read.
ifeq ($(SIM_STATES),4)
run_bench = poppy sim $(SIM_SOURCES) $(SIM_BENCH) --top gcr_tb --cache $(SIM_BUILD)/cache \
  +cases=$(SIM_CASES) +test=$(1) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(1).log 2>&1
BENCH_PROGRAM :=
else
run_bench = $(SIM_BUILD)/verilated/gcr_tb +verilator+quiet +verilator+seed+1 +cases=$(SIM_CASES) +test=$(1) \
  +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(1).log 2>&1
BENCH_PROGRAM := $(SIM_BUILD)/verilated/gcr_tb
endif
bench_verdict = if [ "$$(grep -v '^- ' $(SIM_BUILD)/$(1).log | tail -n 1)" = "BENCH PASS" ]; then \
  echo "PASS $(1)"; else echo "FAIL $(1)"; grep -m 3 'ERROR' $(SIM_BUILD)/$(1).log; false; fi

.PHONY: bench bench-one xcheck

bench: $(BENCH_PROGRAM)
	@mkdir -p $(SIM_BUILD); failed=0; \
	$(foreach test,$(SIM_TESTS),$(call run_bench,$(test)); $(call bench_verdict,$(test)) || failed=1;) \
	exit $$failed

bench-one: $(BENCH_PROGRAM)
	@mkdir -p $(SIM_BUILD); $(call run_bench,$(TEST)); $(call bench_verdict,$(TEST))

# FOUR-STATE CHECK AFTER RESET
# A derivative names its own four-state testbench.
XCHECK_BENCH ?= tb/gcr_xcheck_tb.sv
xcheck:
	mkdir -p $(SIM_BUILD)
	@poppy sim $(SIM_SOURCES) $(XCHECK_BENCH) --top gcr_xcheck_tb > $(SIM_BUILD)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^(XCHECK|ERROR|NOTE)|checked after' $(SIM_BUILD)/xcheck.log | head -n 20; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck.log; then true; \
	else echo "XCHECK FAIL: see $(SIM_BUILD)/xcheck.log"; false; fi
