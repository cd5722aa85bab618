# SCAN SHIFT SIMULATION
SCAN_BUILD := build/scan
PDK_ROOT ?= /opt/pdk
SCAN_REPORT = $(BUILD)/3_place_chains.rpt
SCAN_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,1024x16 1024x32 1024x64 512x16 512x32,$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SCAN_CELLS := $(SCAN_BUILD)/cells.v
# Empty writes the netlist from the layout database; a path simulates that netlist instead.
SCAN_NETLIST ?=
# Empty takes the latest stage's database; a path takes that one.
SCAN_DB ?=
SCAN_THREADS ?= 4
# The testbench instantiates the design's own top and sizes its scan ports by the chains of the report.
SCAN_TOP ?= $(DESIGN_TOP)
SCAN_CHAINS ?= $(shell awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ { count++ } END { print count + 0 }' $(SCAN_REPORT) 2>/dev/null)

.PHONY: scan-sim scan-netlist

# CELL MODELS
# Standard cells are modelled from their Liberty functions, which leave out the clock gate, so its own model is
# added at the run. The SRAMs take the kit's functional models.
$(SCAN_CELLS): $(SCAN_CELL_LIB)
	@mkdir -p $(SCAN_BUILD)
	$(SYNTHESIS) models --lib $(SCAN_CELL_LIB) -o $@ > $(SCAN_BUILD)/cells.log 2>&1 \
	  || { rm -f $@; cat $(SCAN_BUILD)/cells.log; exit 1; }

# NETLIST
# The latest stage's database is taken only where every stage before it is older, because a clock tree or
# route built on an earlier placement carries other chains than the report.
scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	@rm -f $(SCAN_BUILD)/gcr_scan.v
	@database=$(or $(SCAN_DB),$(BUILD)/3_place.odb); \
	test -f $$database || { echo "scan-sim: no database $$database" >&2; exit 1; }; \
	for stage in $(if $(SCAN_DB),,4_cts 5_2_route 6_final); do \
	  [ $(BUILD)/$$stage.odb -nt $$database ] || break; \
	  database=$(BUILD)/$$stage.odb; \
	done; \
	echo "scan-sim: netlist from $$database"; \
	GCR_NETLIST_DB=$$database GCR_NETLIST=$(SCAN_BUILD)/gcr_scan.v $(LAYOUT) -exit flow/write_netlist.tcl \
	  > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }

# SHIFT RUN
# The chain lengths of the report are handed to the testbench, which fails on a missing or extra one. A chain
# count that differs from the netlist's scan ports fails where the ports are connected.
scan-sim: $(SCAN_CELLS) $(if $(SCAN_NETLIST),,scan-netlist)
	@test -f $(SCAN_REPORT) || { echo "scan-sim: no chain report $(SCAN_REPORT)" >&2; exit 1; }
	@test -n "$(SCAN_TOP)" && [ "$(SCAN_CHAINS)" -gt 0 ] 2>/dev/null \
	  || { echo "scan-sim: no top ($(SCAN_TOP)) or no chains ($(SCAN_CHAINS))" >&2; exit 1; }
	@echo "scan-sim: top $(SCAN_TOP), $(SCAN_CHAINS) chains, report $(SCAN_REPORT)"
	@lengths=$$(awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ { printf "+length%d=%d ", $$1, $$2 }' $(SCAN_REPORT)); \
	start=$$(date +%s); \
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads $(SCAN_THREADS) --cache $(SCAN_BUILD)/cache --top gcr_scan_tb \
	  -DSCAN_TOP=$(SCAN_TOP) -DSCAN_CHAINS=$(SCAN_CHAINS) \
	  $(SCAN_CELLS) $(CLOCK_GATE_MODEL) $(SCAN_SRAM_MODELS) $(or $(SCAN_NETLIST),$(SCAN_BUILD)/gcr_scan.v) tests/scan/gcr_scan_tb.sv \
	  $$lengths > $(SCAN_BUILD)/scan_sim.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|cells|fault|SCAN)' $(SCAN_BUILD)/scan_sim.log; \
	echo "scan-sim: $$(( $$(date +%s) - start )) s, log $(SCAN_BUILD)/scan_sim.log"; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_sim.log; then true; \
	else grep -vE '^(chain|cells|fault|SCAN)' $(SCAN_BUILD)/scan_sim.log | tail -5 >&2; echo "scan-sim: FAIL" >&2; false; fi
