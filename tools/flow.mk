# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIGNOFF := signoff
PYTHON := python3

DESIGN := gcr
BUILD := build/$(DESIGN)
# Empty takes the RTL's own LANES.
LANES ?=
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LAYOUT_SETUP := flow/config.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(LAYOUT_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(LAYOUT_SETUP) flow/place.tcl flow/clone.tcl flow/scan_chains.tcl
CTS_SCRIPTS := $(LAYOUT_SETUP) flow/cts.tcl
GLOBAL_ROUTE_SCRIPTS := $(LAYOUT_SETUP) flow/global_route.tcl
ROUTE_SCRIPTS := $(LAYOUT_SETUP) flow/route.tcl
FINISH_SCRIPTS := $(LAYOUT_SETUP) flow/finish.tcl
VIEW_SCRIPTS := $(LAYOUT_SETUP) flow/views.tcl constraints/func.sdc
LAYOUT_RUN := GCR_RESULTS=$(BUILD) $(LAYOUT) -exit

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes, whatever their dates. The stamp file is rewritten
# only then, so make sees an unchanged date on it otherwise.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

.PHONY: FORCE
FORCE:

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$@,design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc,LANES=$(LANES))

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc $(FLOORPLAN_SCRIPTS))

$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD)/2_floorplan.odb $(PLACE_SCRIPTS))

$(BUILD)/stamps/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,$@,$(BUILD)/3_place.odb $(CTS_SCRIPTS))

$(BUILD)/stamps/global_route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$(BUILD)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS))

$(BUILD)/stamps/route: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$@,$(BUILD)/5_1_global_route.odb $(ROUTE_SCRIPTS))

$(BUILD)/stamps/finish: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$@,$(BUILD)/5_2_route.odb $(FINISH_SCRIPTS))

# Every run's log is also kept under the hash of its inputs.
define keep_log
	@mkdir -p $(BUILD)/logs
	@cp $(1) $(BUILD)/logs/$(notdir $(basename $(1))).$$(cut -c1-12 $(2)).log
endef

# SYNTHESIS
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(SYNTHESIS) tools/synth.tcl $(BUILD) $(or $(LANES),rtl) constraints/func.sdc $(RTL_FILES) > $(BUILD)/1_synth.log 2>&1 \
	  || { cp $(BUILD)/1_synth.log $(BUILD)/1_synth.failed.log; tail -20 $(BUILD)/1_synth.log; exit 1; }
	$(call keep_log,$(BUILD)/1_synth.log,$<)

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
	  || { cp $(BUILD)/2_floorplan.log $(BUILD)/2_floorplan.failed.log; tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	$(call keep_log,$(BUILD)/2_floorplan.log,$<)

# PLACEMENT, CLONING AND REPAIR
$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
	  || { cp $(BUILD)/3_place.log $(BUILD)/3_place.failed.log; tail -20 $(BUILD)/3_place.log; exit 1; }
	$(call keep_log,$(BUILD)/3_place.log,$<)

# Each layout stage after placement reads the last one's database and writes its own.
define layout_stage
	$(LAYOUT_RUN) $(1) > $(BUILD)/$(2).log 2>&1 \
	  || { cp $(BUILD)/$(2).log $(BUILD)/$(2).failed.log; tail -20 $(BUILD)/$(2).log; exit 1; }
	$(call keep_log,$(BUILD)/$(2).log,$(3))
endef

# CLOCK TREE AND REPAIR
$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call layout_stage,flow/cts.tcl,4_cts,$<)

# GLOBAL ROUTING
$(BUILD)/5_1_global_route.odb: $(BUILD)/stamps/global_route
	$(call layout_stage,flow/global_route.tcl,5_1_global_route,$<)

# DETAILED ROUTING
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route
	$(call layout_stage,flow/route.tcl,5_2_route,$<)

# FILL AND FINAL DATABASE
$(BUILD)/6_final.odb $(BUILD)/6_final.def: $(BUILD)/stamps/finish
	$(call layout_stage,flow/finish.tcl,6_final,$<)

# ECO ROUND
# Reads the final database, repairs or edits it and routes again; writes 6_eco.odb and .def beside it, and
# make $(BUILD)/6_eco.gds streams it.
eco-run: $(BUILD)/6_final.odb
	$(call layout_stage,flow/eco.tcl,6_eco,$(BUILD)/stamps/finish)

# HAND-OFF VIEWS
# One session for each corner, as a timing view written with several corners loaded takes the slow clock to
# output delays into the fast view.
VIEWS := $(BUILD)/views
$(VIEWS)/gcr.lef $(VIEWS)/gcr.v $(VIEWS)/gcr.sdc: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	GCR_VIEW=abstract $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

$(VIEWS)/gcr_%.lib $(VIEWS)/gcr_%.spef: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	GCR_VIEW=$* $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

# OWN CHECKS ON THE LAYOUT
# Each reads the final database, or the one that CHECK_DB names, and exits non-zero on a miss. A copy keeps
# make from rebuilding the layout under a sign-off run that reads it.
CHECK_DB ?= $(BUILD)/6_final.odb
check-insertion-run: $(CHECK_DB)
	@status=0; for corner in slow typical fast; do \
	  GCR_CHECK_DB=$(CHECK_DB) GCR_CORNER=$$corner $(LAYOUT_RUN) flow/report_insertion.tcl \
	    > $(BUILD)/insertion_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/insertion_$$corner.log || { echo "FAIL insertion $$corner: no verdict"; status=1; }; \
	done; exit $$status

check-stage-slack-run: $(CHECK_DB)
	GCR_CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) flow/report_stage_slack.tcl > $(BUILD)/stage_slack.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|stage)' $(BUILD)/stage_slack.log || { echo "FAIL stage slack: no verdict"; status=1; }; exit $$status

check-utilization-run: $(CHECK_DB)
	GCR_CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) flow/report_utilization.tcl > $(BUILD)/utilization.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/utilization.log || { echo "FAIL utilization: no verdict"; status=1; }; exit $$status

# CHECKS
$(BUILD)/early.log: $(BUILD)/3_place.odb signoff/gcr.toml FORCE
	$(SIGNOFF) run signoff/gcr.toml --early $(BUILD)/3_place.def > $@ 2>&1; status=$$?; tail -5 $@; exit $$status

# The frozen outline's utilization is judged on the floorplan, the rest on both databases.
check-floorplan-run: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	GCR_CHECK_DB=$(BUILD)/2_floorplan.odb GCR_CHECK_STAGE=floorplan $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|MISS|INFO|floorplan check)' $(BUILD)/check_floorplan.log; \
	  GCR_CHECK_DB=$(BUILD)/3_place.odb GCR_CHECK_STAGE=place $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(BUILD)/check_place.log 2>&1 || status=1; grep -E '^(PASS|MISS|INFO|floorplan check)' $(BUILD)/check_place.log; \
	  exit $$status
