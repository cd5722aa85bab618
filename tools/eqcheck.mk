# EQUIVALENCE
EQCHECK := eqcheck
EQ_BUILD := build/eqcheck
EQ_THREADS := 4
EQ_WALL_S := 1800

# The last database of the layout flow, from which its netlist is written.
EQ_LAYOUT_DB ?= $(BUILD)/3_place.odb

EQ_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIBS := $(foreach size,1024x16 1024x32 1024x64 512x16 512x32,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
EQ_LIBS := $(EQ_CELL_LIB) $(EQ_SRAM_LIBS)
EQ_SCAN_OUTPUT := scan_out

.PHONY: eqcheck eqcheck-synth eqcheck-layout

eqcheck: eqcheck-synth eqcheck-layout

# REFERENCE, HINTS AND JOB
# The checker refuses a path through a link and inputs in its working folder, so each proof runs in the real
# folder behind build/ with its inputs in in/ below it.
eq_run = $(EQ_BUILD)/$(1)

define eq_reference
	@rm -rf $(call eq_run,$(1))
	@mkdir -p $(call eq_run,$(1))/in
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(if $(LANES),-G LANES=$(LANES)) $(2) \
	  -o $(call eq_run,$(1))/in/ref.v --findings $(call eq_run,$(1))/in/ref.findings $(RTL_FILES) \
	  > $(call eq_run,$(1))/ref.log 2>&1 || { tail -20 $(call eq_run,$(1))/ref.log; exit 1; }
	cp -r $(BUILD)/stages $(call eq_run,$(1))/in/stages
endef

# The scan outputs leave the port list and stay as wires, because the tie cell behind them also feeds logic.
define eq_drop_scan_output
	sed -e '1,/);/{s/, *$(EQ_SCAN_OUTPUT)\b//;/^ *$(EQ_SCAN_OUTPUT),$$/d}' \
	  -e 's/^\( *\)output\( *\[[0-9]*:[0-9]*\]\)\{0,1\} *$(EQ_SCAN_OUTPUT);/\1wire\2 $(EQ_SCAN_OUTPUT);/' $(1) > $(2)
	@if grep -q -E '^ *output\b.*\b$(EQ_SCAN_OUTPUT)\b' $(2) || sed -n '1,/);/p' $(2) | grep -q '\b$(EQ_SCAN_OUTPUT)\b'; then \
	  echo "eqcheck: $(EQ_SCAN_OUTPUT) is still a port of $(2)"; exit 1; fi
endef

# Job keys: the claim, then the budget. Keys that weaken the claim are passed in $(2).
define eq_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  $(foreach line,$(2),echo "$(subst ~, ,$(line))";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(call eq_run,$(1))/job.yaml
endef

# Only exit 0 is a pass. An undecided proof (exit 2) fails as a difference does, with its open points.
define eq_prove
	@cd $$(readlink -f $(call eq_run,$(1))) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h -o 'Verdict: .*' eqcheck.out | cut -c1-600 || echo "eqcheck $(1): no verdict"; \
	  if [ $$status -ne 0 ]; then grep -h -o 'diagnosis: .*' eqcheck.out | cut -c1-400; \
	    $(PYTHON) -c 'import json; print("open:", json.load(open("report.json")).get("hints", ""))' 2>/dev/null | cut -c1-600; \
	    echo "eqcheck $(1): FAIL, exit $$status"; exit 1; fi; \
	  echo "eqcheck $(1): PASS"; }
endef

comma := ,

# SYNTHESIZED NETLIST
eqcheck-synth: $(BUILD)/1_synth.v
	$(call eq_reference,synth)
	cp $(BUILD)/1_synth.v $(call eq_run,synth)/in/net.v
	$(call eq_job,synth)
	$(call eq_prove,synth)

# LAYOUT NETLIST
# Scan is compared in functional mode. Copies of the broadcast registers power up unlike their originals, so
# this proof starts from both resets.
EQ_LAYOUT_KEYS := constants:~{scan_en:~0,~test_mode:~0} reset:~{rst_n:~0,~hresetn:~0} reset_cycles:~4

eqcheck-layout: $(EQ_LAYOUT_DB) $(BUILD)/1_synth.v
	$(call eq_reference,layout,--remove-port $(EQ_SCAN_OUTPUT))
	@printf 'read_db %s\nwrite_verilog %s\n' $(EQ_LAYOUT_DB) $(call eq_run,layout)/layout.v > $(call eq_run,layout)/write_netlist.tcl
	$(LAYOUT) -exit $(call eq_run,layout)/write_netlist.tcl > $(call eq_run,layout)/write_netlist.log 2>&1 \
	  || { tail -20 $(call eq_run,layout)/write_netlist.log; exit 1; }
	$(call eq_drop_scan_output,$(call eq_run,layout)/layout.v,$(call eq_run,layout)/in/net.v)
	$(call eq_drop_scan_output,$(BUILD)/1_synth.v,$(call eq_run,layout)/in/stages/synth.v)
	@sed -i -e 's/^guide .*/& synth/' -e '/^guide /i middle synth synth.v $(DESIGN)' $(call eq_run,layout)/in/stages/hints.lec
	$(call eq_job,layout,$(EQ_LAYOUT_KEYS))
	$(call eq_prove,layout)
