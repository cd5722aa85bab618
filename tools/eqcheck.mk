# EQUIVALENCE
EQCHECK := eqcheck
EQ_BUILD := build/eqcheck
EQ_THREADS := 4
# The wall budget only stops a search that has lost its way; a proof that ends within it says the same as one
# that ends sooner. An undecided proof still fails.
EQ_WALL_S := 3600

# The last database of the layout flow, whose netlist is proved.
EQUIVALENCE_DB ?= $(BUILD)/3_place.odb

EQ_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,1024x16 1024x32 1024x64 512x16 512x32,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
EQ_SCAN_OUTPUT := scan_out
EQ_COMMA := ,
EQ_SPACE := $(subst ,, )

.PHONY: equivalence equivalence-synth equivalence-layout
.SECONDEXPANSION:

equivalence: equivalence-synth equivalence-layout

$(EQ_BUILD):
	mkdir -p $@

# REFERENCE AND HINTS
# The checker refuses a path through a link and inputs in its working folder, so each proof runs in the real
# folder behind build/ and reads its inputs from in/ below it.
eq_run = $(EQ_BUILD)/$(1)

define eq_reference
	@rm -rf $(call eq_run,$(1))
	@mkdir -p $(call eq_run,$(1))/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(if $(LANES),-G LANES=$(LANES)) $(2) \
	  -o $(call eq_run,$(1))/in/ref.v --findings $(call eq_run,$(1))/in/ref.findings $(RTL_FILES) \
	  > $(call eq_run,$(1))/ref.log 2>&1 || { tail -20 $(call eq_run,$(1))/ref.log; exit 1; }
	cp -r $(BUILD)/stages $(call eq_run,$(1))/in/stages
endef

# JOB
# Keys that narrow the claim come in as $(2), with ~ for a blank.
define eq_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  $(foreach key,$(2),echo "$(subst ~, ,$(key))";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(call eq_run,$(1))/job.yaml
endef

# PROOF
# Only exit 0 passes. A proof left undecided (exit 2) fails like a difference, and both print their points.
define eq_prove
	@cd $$(readlink -f $(call eq_run,$(1))) && { \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -o 'Verdict: .*' eqcheck.out || echo "no verdict from $(EQCHECK), exit $$status"; \
	  if [ $$status -ne 0 ]; then \
	    grep -o 'diagnosis: .*' eqcheck.out | cut -c1-400; \
	    $(PYTHON) -c 'import json; report = json.load(open("report.json")); print("hints:", report.get("hints")); \
	      print(*("difference: %s" % item for item in report["comparison"]["differences"]), sep="\n")' \
	      2>/dev/null | cut -c1-600; \
	    echo "equivalence $(1): FAIL, exit $$status, see $(call eq_run,$(1))/eqcheck.out"; exit 1; \
	  fi; \
	  echo "equivalence $(1): PASS"; }
endef

# SYNTHESIZED NETLIST
equivalence-synth: $$(BUILD)/1_synth.v
	$(call eq_reference,synth)
	cp $(BUILD)/1_synth.v $(call eq_run,synth)/in/net.v
	$(call eq_job,synth)
	$(call eq_prove,synth)

# LAYOUT NETLISTS
# The flow copies a register that drives many loads as NAME_cloneN. The synthesis hints know none of these
# copies, so the layout netlist is also written with each copy folded back into its original, and the hints
# lead from the RTL to that netlist, then to the real one, where each copy equals its original.
define EQ_NETLIST_TCL
read_db $$::env(EQ_DB)
set run $$::env(EQ_RUN)
write_verilog $$run/layout.v

# The reset tree and the spares are held as built in the database, which would stop the folding here.
set block [ord::get_db_block]
foreach net [$$block getNets] {
  $$net setDoNotTouch 0
}
foreach inst [$$block getInsts] {
  $$inst setDoNotTouch 0
}
set index 0
set words [open $$run/copies.lec w]
foreach inst [$$block getInsts] {
  if {![regexp {^(.*)_clone[0-9]+$$} [$$inst getName] -> original_name]} {
    continue
  }
  set original [$$block findInst $$original_name]
  if {$$original eq "NULL"} {
    continue
  }
  set copy [string map {\\ {}} [$$inst getName]]
  set name [string map {\\ {}} $$original_name]
  puts $$words "word c$$index = cloned:@q:$$copy"
  puts $$words "word o$$index = cloned:@q:$$name"
  puts $$words "word p$$index = folded:@q:$$name"
  puts $$words "map c$$index = p$$index"
  puts $$words "map o$$index = p$$index"
  puts $$words "inv c$$index == o$$index"
  incr index

  set copy_net [[$$inst findITerm Q] getNet]
  set original_net [[$$original findITerm Q] getNet]
  foreach iterm [$$copy_net getITerms] {
    if {[$$iterm getInst] ne $$inst} {
      $$iterm disconnect
      $$iterm connect $$original_net
    }
  }
  odb::dbInst_destroy $$inst
  odb::dbNet_destroy $$copy_net
}
close $$words
puts "register copies folded: $$index"
write_verilog $$run/folded.v
endef

# The scan outputs leave the port list of a copy and stay as wires, since the tie cell behind them also feeds
# logic.
define eq_drop_scan_output
	sed -e '1,/);/{s/, *$(EQ_SCAN_OUTPUT)\b//;/^ *$(EQ_SCAN_OUTPUT),$$/d}' \
	  -e 's/^\( *\)output\( *\[[0-9]*:[0-9]*\]\)\{0,1\} *$(EQ_SCAN_OUTPUT);/\1wire\2 $(EQ_SCAN_OUTPUT);/' $(1) > $(2)
	@if sed -n '1,/);/p' $(2) | grep -q '\b$(EQ_SCAN_OUTPUT)\b' || grep -q '^ *output.*\b$(EQ_SCAN_OUTPUT);' $(2); then \
	  echo "$(EQ_SCAN_OUTPUT) is still a port of $(2)"; exit 1; fi
endef

# LAYOUT NETLIST
# Scan is compared in functional mode. A register copy may power up unlike its original, so a netlist with
# copies is proved from both resets.
EQ_LAYOUT_KEYS := constants:~{scan_en:~0,~test_mode:~0}
EQ_COPY_KEYS := reset:~{rst_n:~0,~hresetn:~0} reset_cycles:~4

equivalence-layout: $$(EQUIVALENCE_DB) $$(BUILD)/1_synth.v | $(EQ_BUILD)
	$(file > $(EQ_BUILD)/layout_netlists.tcl,$(EQ_NETLIST_TCL))
	$(call eq_reference,layout,--remove-port $(EQ_SCAN_OUTPUT))
	EQ_DB=$(EQUIVALENCE_DB) EQ_RUN=$(call eq_run,layout) $(LAYOUT) -exit $(EQ_BUILD)/layout_netlists.tcl \
	  > $(call eq_run,layout)/netlists.log 2>&1 || { tail -20 $(call eq_run,layout)/netlists.log; exit 1; }
	@grep '^register copies folded' $(call eq_run,layout)/netlists.log
	$(call eq_drop_scan_output,$(call eq_run,layout)/layout.v,$(call eq_run,layout)/in/net.v)
	@if [ -s $(call eq_run,layout)/copies.lec ]; then \
	  hints=$(call eq_run,layout)/in/stages/hints.lec; \
	  cp $(call eq_run,layout)/in/net.v $(call eq_run,layout)/in/stages/cloned.v; \
	  mv $$hints $$hints.synthesis; \
	  { grep -v '^guide ' $$hints.synthesis; \
	    echo "middle folded folded.v $(DESIGN_TOP)"; \
	    echo "middle cloned cloned.v $(DESIGN_TOP)"; \
	    echo "chain folded cloned"; \
	    echo "link A folded"; \
	    grep '^guide ' $$hints.synthesis; \
	    echo "link folded cloned"; \
	    grep -e '^word' -e '^map' $(call eq_run,layout)/copies.lec; \
	    echo "link cloned B"; \
	    grep -e '^word [co]' -e '^inv' $(call eq_run,layout)/copies.lec; \
	  } > $$hints; \
	fi
	$(call eq_drop_scan_output,$(call eq_run,layout)/folded.v,$(call eq_run,layout)/in/stages/folded.v)
	$(call eq_job,layout,$(EQ_LAYOUT_KEYS))
	@if [ -s $(call eq_run,layout)/copies.lec ]; then \
	  $(foreach key,$(EQ_COPY_KEYS),echo "$(subst ~, ,$(key))";) \
	true; fi >> $(call eq_run,layout)/job.yaml
	$(call eq_prove,layout)
