.DEFAULT_GOAL := lane-trials

TRIALS := build/lane-trials
TRIAL_DIR := power/trials/lane
TRIAL_NAMES := merged select single tapside singletap
TRIAL_THREADS := 4
# The layout scripts set their own thread count, so each placement is held to four cores instead.
TRIAL_CORES ?= 0-3
TRIAL_RUNS := rev2 $(TRIAL_NAMES)
RTL_NAMES := $(notdir $(wildcard rtl/*.sv))

# Stage list of the stage report for each run.
pipeline_rev2 := two_stage
pipeline_merged := one_stage
pipeline_select := no_operand
pipeline_single := single_stage
pipeline_tapside := one_stage
pipeline_singletap := single_stage

.PHONY: lane-trials lane-trials-sources lane-trials-synth lane-trials-stages lane-trials-bench lane-trials-bench-all
.PHONY: lane-trials-placed lane-trials-power lane-trials-split lane-trials-mutants
.PRECIOUS: $(TRIALS)/%/synth/1_synth.v $(TRIALS)/%/layout/3_place.odb $(TRIALS)/%/layout/6_final.def

lane-trials: lane-trials-synth lane-trials-stages lane-trials-bench

# REVISION 2 COPY
# Revision 2's RTL and testbench as make rev2-sources builds them, in the scratch folder, so that build/rev2
# is never written.
$(TRIALS)/rev2/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch)
	@mkdir -p $(dir $@)
	@if [ -f eco/$*.patch ]; then patch -s --fuzz=0 -o - $< eco/$*.patch > $@ || { rm -f $@; exit 1; }; \
	  else cp $< $@; fi

$(TRIALS)/rev2/tb/gcr_tb.sv: tb/gcr_tb.sv eco/gcr_tb.patch
	@mkdir -p $(dir $@)
	patch -s --fuzz=0 -o - $< eco/gcr_tb.patch > $@ || { rm -f $@; exit 1; }

# TRIAL COPIES
# Each trial is revision 2's RTL with the trial's patches applied exactly. The tapside trial's patches became
# gcr_lp's lane pipeline and stand in gcr_lp/lane.
patches_merged := $(TRIAL_DIR)/merged
patches_select := $(TRIAL_DIR)/select
patches_single := $(TRIAL_DIR)/single
patches_tapside := gcr_lp/lane
patches_singletap := $(TRIAL_DIR)/singletap

define trial_rtl
$(TRIALS)/$(1)/rtl/%.sv: $(TRIALS)/rev2/rtl/%.sv $$$$(wildcard $(patches_$(1))/$$$$*.patch)
	@mkdir -p $$(dir $$@)
	@if [ -f $(patches_$(1))/$$*.patch ]; then \
	  patch -s --fuzz=0 --reject-file=- -o - $$< $(patches_$(1))/$$*.patch > $$@ || { rm -f $$@; exit 1; }; \
	  else cp $$< $$@; fi
endef
$(foreach trial,$(TRIAL_NAMES),$(eval $(call trial_rtl,$(trial))))

# DESIGN FILES
# Revision 2's design file with the run's RTL copy and the scratch testbench.
$(TRIALS)/%/design.json: eco/design.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json; design = json.load(open("$<")); \
	  design["files"] = [f.replace("build/rev2/", "$(TRIALS)/$*/") for f in design["files"]]; \
	  design["bench"]["files"] = ["$(TRIALS)/rev2/tb/gcr_tb.sv"]; \
	  json.dump(design, open("$@", "w"), indent=2)'

lane-trials-sources: $(foreach run,$(TRIAL_RUNS),$(TRIALS)/$(run)/design.json \
  $(addprefix $(TRIALS)/$(run)/rtl/,$(RTL_NAMES))) $(TRIALS)/rev2/tb/gcr_tb.sv

# SYNTHESIS
# The project's synthesis script at a fixed thread count of its own; the count changes no netlist. The copy
# must differ from the script in that one line.
$(TRIALS)/synth.tcl: tools/synth.tcl
	@mkdir -p $(dir $@)
	sed -E '/thread/s/[0-9]+$$/$(TRIAL_THREADS)/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "FAIL: thread count not set in $@"; rm -f $@; exit 1; }

$(TRIALS)/%/synth/1_synth.v: $(TRIALS)/synth.tcl $(TRIALS)/%/design.json $(addprefix $(TRIALS)/%/rtl/,$(RTL_NAMES))
	@mkdir -p $(dir $@)
	$(SYNTHESIS) $< $(dir $@) rtl constraints/func.sdc gcr \
	  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' \
	    | sed 's|build/rev2/|$(TRIALS)/$*/|g') \
	  > $(dir $@)1_synth.log 2>&1 || { tail -20 $(dir $@)1_synth.log; exit 1; }

lane-trials-synth: $(foreach run,$(TRIAL_RUNS),$(TRIALS)/$(run)/synth/1_synth.v)

# STAGE SLACK
# Ideal clocks and no wires, at the slow corner with the constraints' uncertainty and derate.
$(TRIALS)/%/stage_slack.log: $(TRIALS)/%/synth/1_synth.v $(TRIAL_DIR)/stage_slack.tcl
	TRIAL_SYNTH=$(TRIALS)/$*/synth TRIAL_PIPELINE=$(pipeline_$*) sta -no_init -exit $(TRIAL_DIR)/stage_slack.tcl \
	  > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(stage|spread)' $@

lane-trials-stages: $(foreach run,$(TRIAL_RUNS),$(TRIALS)/$(run)/stage_slack.log)

# PLACEMENT
# The flow's floorplan and placement scripts on the scratch netlist, run directly so that make never
# synthesizes again with its own thread count. The stage slack is then read with the flow's wire estimate.
$(TRIALS)/%/layout/3_place.odb: $(TRIALS)/%/synth/1_synth.v
	@mkdir -p $(dir $@)
	cp $(TRIALS)/$*/synth/1_synth.v $(TRIALS)/$*/synth/1_synth.sdc $(TRIALS)/$*/synth/1_synth.registers.tsv $(dir $@)
	GCR_DESIGN=gcr GCR_RESULTS=$(dir $@) taskset -c $(TRIAL_CORES) $(LAYOUT) -exit flow/floorplan.tcl \
	  > $(dir $@)2_floorplan.log 2>&1 || { tail -20 $(dir $@)2_floorplan.log; exit 1; }
	GCR_DESIGN=gcr GCR_RESULTS=$(dir $@) taskset -c $(TRIAL_CORES) $(LAYOUT) -exit flow/place.tcl \
	  > $(dir $@)3_place.log 2>&1 || { tail -20 $(dir $@)3_place.log; exit 1; }

$(TRIALS)/%/stage_slack_placed.log: $(TRIALS)/%/layout/3_place.odb $(TRIAL_DIR)/stage_slack.tcl
	TRIAL_DB=$< TRIAL_SYNTH=$(TRIALS)/$*/layout TRIAL_PIPELINE=$(pipeline_$*) taskset -c $(TRIAL_CORES) \
	  $(LAYOUT) -exit $(TRIAL_DIR)/stage_slack.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(stage|spread)' $@

# The rest of the flow to a final database, for the power check on the trial's own layout.
TRIAL_STAGES := flow/cts.tcl:4_cts flow/global_route.tcl:5_1_global_route flow/route.tcl:5_2_route \
  flow/finish.tcl:6_1_finish flow/eco.tcl:6_final
$(TRIALS)/%/layout/6_final.def: $(TRIALS)/%/layout/3_place.odb
	@for stage in $(TRIAL_STAGES); do \
	  GCR_DESIGN=gcr GCR_RESULTS=$(dir $@) taskset -c $(TRIAL_CORES) $(LAYOUT) -exit $${stage%%:*} \
	    > $(dir $@)$${stage##*:}.log 2>&1 || { tail -20 $(dir $@)$${stage##*:}.log; exit 1; }; \
	done

# Stage slack on the final database with ideal clocks, and the project's insertion report at each corner.
$(TRIALS)/%/stage_slack_final.log: $(TRIALS)/%/layout/6_final.def $(TRIAL_DIR)/stage_slack.tcl
	TRIAL_DB=$(TRIALS)/$*/layout/6_final.odb TRIAL_SYNTH=$(TRIALS)/$*/layout TRIAL_PIPELINE=$(pipeline_$*) \
	  taskset -c $(TRIAL_CORES) $(LAYOUT) -exit $(TRIAL_DIR)/stage_slack.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(stage|spread)' $@

$(TRIALS)/%/insertion.log: $(TRIALS)/%/layout/6_final.def
	@for corner in slow typical fast; do \
	  GCR_CHECK_DB=$(TRIALS)/$*/layout/6_final.odb GCR_CORNER=$$corner GCR_DESIGN=gcr GCR_RESULTS=$(TRIALS)/$*/layout \
	    taskset -c $(TRIAL_CORES) $(LAYOUT) -exit flow/report_insertion.tcl > $(TRIALS)/$*/layout/insertion_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(TRIALS)/$*/layout/insertion_$$corner.log || echo "FAIL insertion $$corner: no verdict"; \
	done > $@
	@cat $@; ! grep -q '^FAIL' $@

lane-trials-placed: $(TRIALS)/rev2/stage_slack_placed.log $(TRIALS)/merged/stage_slack_placed.log \
  $(TRIALS)/tapside/stage_slack_placed.log

# POWER BY WINDOW
# The sign-off's power check on a trial's own layout, over the workload's windows of revision 2 (zero taps,
# adapted, filtering only), each in its own output folder.
TRIAL_WINDOWS := zero:0.000:4596080.620 adapted:4596080.620: filtering:8072803.180:8186590.060
TRIAL_POWER_RUNS ?= rev2 tapside

define trial_window
$(TRIALS)/%/power-$(1).toml: $(TRIAL_DIR)/lane.mk
	@mkdir -p $$(dir $$@)
	@{ echo 'include = ["signoff/gcr.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_power.toml"]'; \
	  echo 'name = "lane-$$*-$(1)"'; echo 'design = "$(TRIALS)/$$*/design.json"'; echo 'patience = 3'; \
	  echo '[files]'; echo 'synth = "$(TRIALS)/$$*/synth/1_synth.v"'; echo 'def = "$(TRIALS)/$$*/layout/6_final.def"'; \
	  echo '[power]'; echo 'from_ns = $(2)'; $(if $(3),echo 'to_ns = $(3)';) } > $$@

$(TRIALS)/%/power-$(1)/report.json: $(TRIALS)/%/power-$(1).toml $(TRIALS)/%/layout/6_final.def
	$(SIGNOFF) run $$< --only power -j 3 --out $$(dir $$@) > $$(@D).log 2>&1 \
	  || { tail -20 $$(@D).log; exit 1; }
	@grep -E '^figures' $$(@D).log
endef
$(foreach window,$(TRIAL_WINDOWS),$(eval $(call trial_window,$(word 1,$(subst :, ,$(window))),$(word 2,$(subst :, ,$(window))),$(word 3,$(subst :, ,$(window))))))

lane-trials-power: $(foreach run,$(TRIAL_POWER_RUNS),$(foreach window,$(TRIAL_WINDOWS), \
  $(TRIALS)/$(run)/power-$(firstword $(subst :, ,$(window)))/report.json))

# SPLIT BY LANE REGISTER GROUP
# The lane registers, multiplier and select logic summed from each power run: revision 2's released layout
# over the windows of build/phases, and the trials' own layouts.
PHASES := build/phases
$(TRIALS)/split-rev2-%.txt: $(PHASES)/rev2-%/power/instances.tsv $(TRIAL_DIR)/lane_power.py
	$(PYTHON) $(TRIAL_DIR)/lane_power.py --netlist $(PHASES)/rev2-$*/layout/final.v --instances $< \
	  --activity $(PHASES)/rev2-$*/activity/activity.tcl > $@ || { rm -f $@; exit 1; }

$(TRIALS)/%/split.txt: $(TRIALS)/%/report.json $(TRIAL_DIR)/lane_power.py
	$(PYTHON) $(TRIAL_DIR)/lane_power.py --netlist $(TRIALS)/$*/layout/final.v --instances $(TRIALS)/$*/power/instances.tsv \
	  --activity $(TRIALS)/$*/activity/activity.tcl > $@ || { rm -f $@; exit 1; }

lane-trials-split: $(foreach window,zero adapted filtering whole,$(TRIALS)/split-rev2-$(window).txt) \
  $(foreach run,$(TRIAL_POWER_RUNS),$(foreach window,$(TRIAL_WINDOWS), \
    $(TRIALS)/$(run)/power-$(firstword $(subst :, ,$(window)))/split.txt))

# MUTANTS
# The sign-off's mutant draw on a trial's RTL with the locked testbench.
$(TRIALS)/%/mutants.toml: $(TRIAL_DIR)/lane.mk
	@mkdir -p $(dir $@)
	@{ echo 'include = ["signoff/gcr.limits.toml", "signoff/gcr_common.toml"]'; echo 'name = "lane-$*"'; \
	  echo 'design = "$(TRIALS)/$*/design.json"'; echo 'patience = 3'; } > $@

$(TRIALS)/%/mutants/report.json: $(TRIALS)/%/mutants.toml $(TRIALS)/%/bench/workload.log
	$(SIGNOFF) run $< --only mutants -j 4 --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@grep -E 'mutants|survivor' $(@D).log

lane-trials-mutants: $(TRIALS)/merged/mutants/report.json

# WORKLOAD
# The locked testbench's workload run on each trial, two-state as in the sign-off's own build.
$(TRIALS)/%/bench/workload.log: $(TRIALS)/%/design.json $(addprefix $(TRIALS)/%/rtl/,$(RTL_NAMES)) \
  $(TRIALS)/rev2/tb/gcr_tb.sv
	$(MAKE) --no-print-directory -f Makefile bench-one SIM_DESIGN=$< SIM_BUILD=$(TRIALS)/$*/bench SIM_STATES=2 \
	  TEST=workload

lane-trials-bench: $(foreach trial,$(TRIAL_NAMES),$(TRIALS)/$(trial)/bench/workload.log)

# Every run of the design file on each trial.
$(TRIALS)/%/bench/runs.log: $(TRIALS)/%/bench/workload.log
	$(MAKE) --no-print-directory -f Makefile bench SIM_DESIGN=$(TRIALS)/$*/design.json SIM_BUILD=$(TRIALS)/$*/bench \
	  SIM_STATES=2 > $@.part 2>&1; status=$$?; mv $@.part $@; grep -E '^(PASS|FAIL) ' $@; exit $$status

lane-trials-bench-all: $(foreach trial,$(TRIAL_NAMES),$(TRIALS)/$(trial)/bench/runs.log)
