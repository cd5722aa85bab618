# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIGNOFF := signoff
PYTHON := python3

DESIGN := gcr
BUILD := build/$(DESIGN)
# Empty takes the RTL's own LANES.
LANES ?=
# A revision's own design file names its RTL copy. A derivative keeps its design file in a folder named after
# it, and its own layout scripts under flow/ in a folder of the same name.
DESIGN_JSON ?= $(firstword $(wildcard $(DESIGN)/design.json) design.json)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

block_script = $(firstword $(wildcard flow/$(DESIGN)/$(1)) flow/$(1))
FLOORPLAN_SCRIPT := $(call block_script,floorplan.tcl)
CTS_SCRIPT := $(call block_script,cts.tcl)
ECO_SCRIPT := $(call block_script,eco.tcl)

LAYOUT_SETUP := flow/config.tcl flow/setup.tcl $(wildcard flow/$(DESIGN)/config.tcl)
FLOORPLAN_SCRIPTS := $(LAYOUT_SETUP) $(FLOORPLAN_SCRIPT) flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(LAYOUT_SETUP) flow/place.tcl flow/lane_groups.tcl flow/clone.tcl flow/spares.tcl flow/scan_chains.tcl \
  flow/reset_tree.tcl $(if $(filter gcr_fast,$(DESIGN)),flow/read_registers.tcl)
CTS_SCRIPTS := $(LAYOUT_SETUP) $(CTS_SCRIPT) $(if $(filter gcr_fast,$(DESIGN)),flow/sram_clock_lead.tcl)
GLOBAL_ROUTE_SCRIPTS := $(LAYOUT_SETUP) flow/global_route.tcl
ROUTE_SCRIPTS := $(LAYOUT_SETUP) flow/route.tcl
FINISH_SCRIPTS := $(LAYOUT_SETUP) flow/finish.tcl
ECO_SCRIPTS := $(LAYOUT_SETUP) $(ECO_SCRIPT)
# A speed grade keeps its own constraints in constraints/<design>.
CONSTRAINTS := $(firstword $(wildcard constraints/$(DESIGN)) constraints)
VIEW_SCRIPTS := $(LAYOUT_SETUP) flow/views.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc
# Every layout run takes the level's own settings (GCR_DESIGN), its constraints and a results folder:
# $(call layout_run,FOLDER). LAYOUT_RUN writes to the level's build folder.
layout_run = GCR_DESIGN=$(DESIGN) GCR_RESULTS=$(1) GCR_CONSTRAINTS=$(CONSTRAINTS) $(LAYOUT) -exit
LAYOUT_RUN := $(call layout_run,$(BUILD))

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes, whatever their dates. The stamp file is rewritten
# only then, so make sees an unchanged date on it otherwise.
# The scratch file carries the shell's process number, so that two makes that check one stamp at the same time
# (a background step of CI beside the foreground) do not take each other's file.
define stamp
	@mkdir -p $(dir $(1))
	@tmp=$(1).new.$$$$; { sha256sum $(2); echo "$(3)"; } | sha256sum > $$tmp; \
	  cmp -s $$tmp $(1) || mv $$tmp $(1); rm -f $$tmp
endef

.PHONY: FORCE
FORCE:

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$@,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)/func.sdc,LANES=$(LANES))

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

$(BUILD)/stamps/eco: $(BUILD)/6_1_finish.odb FORCE
	$(call stamp,$@,$(BUILD)/6_1_finish.odb $(ECO_SCRIPTS))

# Every run's log is also kept under the hash of its inputs.
define keep_log
	@mkdir -p $(BUILD)/logs
	@cp $(1) $(BUILD)/logs/$(notdir $(basename $(1))).$$(cut -c1-12 $(2)).log
endef

# SYNTHESIS
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(SYNTHESIS) tools/synth.tcl $(BUILD) $(or $(LANES),rtl) $(CONSTRAINTS)/func.sdc $(DESIGN_TOP) $(RTL_FILES) > $(BUILD)/1_synth.log 2>&1 \
	  || { cp $(BUILD)/1_synth.log $(BUILD)/1_synth.failed.log; tail -20 $(BUILD)/1_synth.log; exit 1; }
	$(call keep_log,$(BUILD)/1_synth.log,$<)

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(LAYOUT_RUN) $(FLOORPLAN_SCRIPT) > $(BUILD)/2_floorplan.log 2>&1 \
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
	$(call layout_stage,$(CTS_SCRIPT),4_cts,$<)

# GLOBAL ROUTING
$(BUILD)/5_1_global_route.odb: $(BUILD)/stamps/global_route
	$(call layout_stage,flow/global_route.tcl,5_1_global_route,$<)

# DETAILED ROUTING
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route
	$(call layout_stage,flow/route.tcl,5_2_route,$<)

# CHECKS AND EXTRACTION ON THE ROUTED DATABASE
$(BUILD)/6_1_finish.odb: $(BUILD)/stamps/finish
	$(call layout_stage,flow/finish.tcl,6_1_finish,$<)

# ECO ROUND AND FINAL DATABASE
# Repairs what the extracted wires still miss and routes the touched nets again; a clean database passes
# through unchanged.
$(BUILD)/6_final.odb $(BUILD)/6_final.def: $(BUILD)/stamps/eco
	$(call layout_stage,$(ECO_SCRIPT),6_final,$<)

# HAND-OFF VIEWS
# One session for each corner, as a timing view written with several corners loaded takes the slow clock to
# output delays into the fast view. Views take the top module's name: gcr.sdc holds the functional mode and
# gcr_shift.sdc scan shift, both resolved with the slow corner's SPEF.
VIEWS := $(BUILD)/views
VIEW_CELL := $(DESIGN_TOP)
$(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v $(VIEWS)/$(VIEW_CELL).sdc $(VIEWS)/$(VIEW_CELL)_shift.sdc &: $(BUILD)/6_final.odb $(VIEWS)/$(VIEW_CELL)_slow.spef $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	GCR_VIEW=abstract $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

$(VIEWS)/$(VIEW_CELL)_%.lib $(VIEWS)/$(VIEW_CELL)_%.spef: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	GCR_VIEW=$* $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

# CHECKED ABSTRACT
# make views builds every view and checks the abstract.
views: $(VIEWS)/check_abstract.log $(VIEWS)/$(VIEW_CELL)_slow.lib $(VIEWS)/$(VIEW_CELL)_fast.lib $(VIEWS)/$(VIEW_CELL)_typical.lib \
  $(VIEWS)/$(VIEW_CELL)_shift.sdc $(VIEWS)/$(VIEW_CELL).gds

$(VIEWS)/$(VIEW_CELL).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEWS)/check_abstract.log: $(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v flow/check_abstract.tcl
	GCR_DESIGN=$(DESIGN) GCR_RESULTS=$(BUILD) tclsh flow/check_abstract.tcl $(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v > $@.new 2>&1 \
	  || { grep -v '^PASS' $@.new; exit 1; }
	mv $@.new $@

# COMMITTED VIEWS
# The abstract and the slow and fast timing views are kept in views/, where the sign-off holds them equal to the
# ones that make views builds. They are copied there only by hand, with make update-views, after a change of
# the layout; make views never writes them.
COMMITTED_VIEWS ?= views
.PHONY: update-views
update-views: views
	@mkdir -p $(COMMITTED_VIEWS)
	@for view in $(VIEW_CELL).lef $(VIEW_CELL)_slow.lib $(VIEW_CELL)_fast.lib; do \
	  head -1 $(VIEWS)/$$view | grep -q 'Written by make views' || { echo "$$view: its first line does not name make views"; exit 1; }; \
	  cp $(VIEWS)/$$view $(COMMITTED_VIEWS)/$$view; done

# CHIP SUPPLY POINTS
# Prints the [power] sources of signoff/gcr.toml: where the chip's TopMetal2 straps land on the block's TopMetal1
# straps in the final database.
.PHONY: power-sources
power-sources: $(BUILD)/6_final.odb
	@$(LAYOUT_RUN) flow/power_sources.tcl 2>&1 | sed -n '/^# V\|^sources\|^  \[\|^\]/p'

# CHECK OF THE VIEWS
# The abstract's pins and layers, then the port arcs of the slow and fast timing views against the block's own
# timing of the same paths, with the views' parasitics and constraints.
.PHONY: check-views
check-views: $(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v $(VIEWS)/$(VIEW_CELL)_slow.lib $(VIEWS)/$(VIEW_CELL)_fast.lib
	@status=0; \
	GCR_DESIGN=$(DESIGN) GCR_RESULTS=$(BUILD) tclsh flow/check_abstract.tcl $(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v > $(VIEWS)/check_abstract.log 2>&1 || status=1; \
	grep -E '^FAIL|all passed' $(VIEWS)/check_abstract.log || { echo "FAIL abstract: no verdict"; status=1; }; \
	for corner in slow fast; do \
	  GCR_VIEW=$$corner GCR_SIDE=block $(LAYOUT_RUN) flow/compare_views.tcl > $(VIEWS)/compare_block_$$corner.log 2>&1 \
	    || { echo "FAIL views/$$corner: the block's timing did not run"; tail -5 $(VIEWS)/compare_block_$$corner.log; status=1; continue; }; \
	  GCR_VIEW=$$corner GCR_SIDE=model $(LAYOUT_RUN) flow/compare_views.tcl > $(VIEWS)/compare_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(VIEWS)/compare_$$corner.log || { echo "FAIL views/$$corner: no verdict"; status=1; }; \
	done; exit $$status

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

# SIGNOFF_SPEF names the slow corner's SPEF of a sign-off run on this database, which the stage slack then
# reads; else the wires are extracted.
check-stage-slack-run: $(CHECK_DB)
	GCR_CHECK_DB=$(CHECK_DB) $(if $(SIGNOFF_SPEF),GCR_SPEF=$(SIGNOFF_SPEF)) $(LAYOUT_RUN) flow/report_stage_slack.tcl > $(BUILD)/stage_slack.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|stage)' $(BUILD)/stage_slack.log || { echo "FAIL stage slack: no verdict"; status=1; }; exit $$status

# HAND-OFF REPORTS
# The broadcast registers and their copies on the final database, and the lane groups' extent.
# The copies on the final database, then what they gained at placement against a placement without them.
report-clones: $(CHECK_DB) clones-before
	GCR_CHECK_DB=$(CHECK_DB) $(if $(SIGNOFF_SPEF),GCR_SPEF=$(SIGNOFF_SPEF)) $(LAYOUT_RUN) flow/report_clones.tcl \
	  > $(BUILD)/clones.log 2>&1; status=$$?; sed -n '/^register /,/^registers /p' $(BUILD)/clones.log > $(BUILD)/6_final_clones.rpt; \
	  cat $(BUILD)/6_final_clones.rpt; grep -q '^registers ' $(BUILD)/6_final_clones.rpt || { echo "FAIL clones: no report"; status=1; }; \
	  echo "copies against single registers, worst slack after the placement's repair:"; cat $(BUILD)/3_place_clones_gain.rpt; \
	  exit $$status

# Spare cells by type and region, with the largest distance from a row to the nearest of each type. Fails on a
# spare input that is floating or not tied, a cluster short of a type, or a type beyond the reach that the
# configuration states.
report-spares: $(CHECK_DB)
	@GCR_CHECK_DB=$(CHECK_DB) GCR_SPARE_DATA=$(BUILD)/spares.txt $(LAYOUT_RUN) flow/report_spares.tcl > $(BUILD)/spares.log 2>&1 \
	  || { tail -5 $(BUILD)/spares.log; echo "FAIL spares: the database was not read"; exit 1; }
	@$(PYTHON) flow/report_spares.py $(BUILD)/spares.txt $$(sed -n 's/^set spare_reach //p' flow/config.tcl) \
	  > $(BUILD)/6_final_spares.rpt; status=$$?; cat $(BUILD)/6_final_spares.rpt; exit $$status

# The spare report must fail on a database with a floating spare input and a cluster short of a type.
check-report-spares: $(CHECK_DB)
	@GCR_CHECK_DB=$(CHECK_DB) GCR_FAULT_DB=$(BUILD)/spares_fault.odb $(LAYOUT_RUN) flow/spares_fault.tcl > $(BUILD)/spares_fault.log 2>&1 \
	  || { tail -5 $(BUILD)/spares_fault.log; echo "FAIL spare report check: no faulty database"; exit 1; }
	@if $(MAKE) --no-print-directory report-spares CHECK_DB=$(BUILD)/spares_fault.odb > $(BUILD)/spares_fault_report.log 2>&1; then \
	  echo "FAIL spare report check: the report passed a faulty database"; exit 1; fi
	@grep -E '^FAIL spares: (spare_0_nand2_0 A floating|cluster 1 has 0 xor2)' $(BUILD)/spares_fault_report.log
	@test $$(grep -cE '^FAIL spares: (spare_0_nand2_0 A floating|cluster 1 has 0 xor2)' $(BUILD)/spares_fault_report.log) -eq 2 \
	  && echo "PASS spare report check: both faults reported"

# The video reset's tree: buffers, the deepest chain, the arrival spread at the reset pins, and the recovery
# and removal slack on extracted wires at both corners.
report-reset: $(CHECK_DB)
	@GCR_CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) flow/report_reset.tcl > $(BUILD)/reset.log 2>&1; status=$$?; \
	  sed -n '/^reset root\|^buffers\|^deepest\|^arrival\|^recovery\|^FAIL/p' $(BUILD)/reset.log | tee $(BUILD)/6_final_reset.rpt; \
	  grep -q '^recovery' $(BUILD)/6_final_reset.rpt || { echo "FAIL reset: no report"; status=1; }; exit $$status

# The video reset's root net may drive only flops' reset pins and the tree's buffers, down to the last reset
# pin. It passes only on a PASS line and exit 0; the log goes to build/reset-root, named after the level.
RESET_ROOT_BUILD ?= build/reset-root
RESET_ROOT_LOG ?= $(RESET_ROOT_BUILD)/$(notdir $(BUILD)).log
.PHONY: check-reset-root check-reset-root-fault
check-reset-root: $(CHECK_DB)
	@mkdir -p $(dir $(RESET_ROOT_LOG))
	@GCR_CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) flow/check_reset_root.tcl > $(RESET_ROOT_LOG) 2>&1; status=$$?; \
	  grep -E '^(not a reset load|PASS reset root|FAIL reset root)' $(RESET_ROOT_LOG); \
	  grep -q -E '^(PASS|FAIL) reset root' $(RESET_ROOT_LOG) \
	    || { tail -5 $(RESET_ROOT_LOG); echo "FAIL reset root: no verdict on $(CHECK_DB)"; status=1; }; \
	  grep -q '^PASS reset root' $(RESET_ROOT_LOG) || status=1; exit $$status

# The check must fail on three copies of the database: an inverter on the root that drives one leaf's reset
# pins, a flop's data pin on the root, and the tree behind two inverters. A copy cut short must fail unread.
RESET_ROOT_FAULT := $(RESET_ROOT_BUILD)/fault
check-reset-root-fault: $(CHECK_DB)
	@mkdir -p $(RESET_ROOT_FAULT)
	@GCR_CHECK_DB=$(CHECK_DB) GCR_FAULT_DIR=$(RESET_ROOT_FAULT) $(LAYOUT_RUN) flow/reset_root_fault.tcl \
	  > $(RESET_ROOT_FAULT)/fault.log 2>&1 \
	  || { tail -5 $(RESET_ROOT_FAULT)/fault.log; echo "FAIL reset root check: no faulty database"; exit 1; }
	@grep '^fault ' $(RESET_ROOT_FAULT)/fault.log
	@for fault in inverter data tree; do \
	  if $(MAKE) --no-print-directory check-reset-root CHECK_DB=$(RESET_ROOT_FAULT)/$$fault.odb \
	    RESET_ROOT_LOG=$(RESET_ROOT_FAULT)/$$fault.log > $(RESET_ROOT_FAULT)/$$fault.make.log 2>&1; then \
	    echo "FAIL reset root check: the $$fault fault passed"; exit 1; fi; \
	  echo "$$fault:"; grep -E '^(not a reset load|FAIL)' $(RESET_ROOT_FAULT)/$$fault.make.log | sed 's/^/  /'; \
	done
	@grep -q '^not a reset load: reset_root_fault_inverter/A (sg13g2_inv_1), net .*, depth 0$$' $(RESET_ROOT_FAULT)/inverter.log \
	  || { echo "FAIL reset root check: the inverter on the root is not listed"; exit 1; }
	@flop=$$(sed -n 's|^fault data: \(.*\)/D on .*|\1|p' $(RESET_ROOT_FAULT)/fault.log); \
	  grep -q -F "not a reset load: $$flop/D (" $(RESET_ROOT_FAULT)/data.log \
	  || { echo "FAIL reset root check: the data pin on the root is not listed"; exit 1; }
	@grep -q '^FAIL reset root .*no tree buffer, no reset pin' $(RESET_ROOT_FAULT)/tree.log \
	  && grep -q '^not a reset load: reset_root_fault_gate_1/A ' $(RESET_ROOT_FAULT)/tree.log \
	  || { echo "FAIL reset root check: the missing tree is not reported"; exit 1; }
	@head -c 100000000 $(CHECK_DB) > $(RESET_ROOT_FAULT)/truncated.odb
	@if $(MAKE) --no-print-directory check-reset-root CHECK_DB=$(RESET_ROOT_FAULT)/truncated.odb \
	  RESET_ROOT_LOG=$(RESET_ROOT_FAULT)/truncated.log > $(RESET_ROOT_FAULT)/truncated.make.log 2>&1; then \
	  echo "FAIL reset root check: a truncated database passed"; exit 1; fi
	@echo "truncated:"; grep '^FAIL' $(RESET_ROOT_FAULT)/truncated.make.log | sed 's/^/  /'
	@grep -q '^FAIL reset root: no verdict on ' $(RESET_ROOT_FAULT)/truncated.make.log \
	  || { echo "FAIL reset root check: the truncated database did not fail unread"; exit 1; }
	@echo "PASS reset root check: the inverter, the data pin, the missing tree and the truncated copy each fail"

# Placement again with every broadcast register left single, from the same floorplan and with the level's own
# settings, so that the clone report can set the copies against the slack that repair alone reaches.
NOCLONE := $(BUILD)-noclone
$(NOCLONE)/3_place.odb: $(BUILD)/2_floorplan.odb $(PLACE_SCRIPTS)
	@mkdir -p $(NOCLONE)
	cp $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.sdc $(NOCLONE)/
	GCR_CLONING=off $(call layout_run,$(NOCLONE)) flow/place.tcl > $(NOCLONE)/3_place.log 2>&1 \
	  || { tail -20 $(NOCLONE)/3_place.log; exit 1; }

clones-before: $(NOCLONE)/3_place.odb $(BUILD)/3_place.odb
	@$(PYTHON) flow/compare_clones.py $(NOCLONE)/3_place_clones.rpt $(BUILD)/3_place_clones.rpt > $(BUILD)/3_place_clones_gain.rpt \
	  || { cat $(BUILD)/3_place_clones_gain.rpt; exit 1; }

# The deck's extra rules, which the sign-off's configuration leaves out, on the final GDS alone. The setting
# stands in the common configuration (DRC_EXTRA_COMMON), so a copy of it is included in place of the committed one.
DRC_EXTRA_CONFIG ?= signoff/gcr.toml
DRC_EXTRA_GDS ?= $(BUILD)/6_final.gds
DRC_EXTRA_BUILD ?= build/drc-extra
DRC_EXTRA_COMMON ?= signoff/gcr_common.toml
drc-extra: $(DRC_EXTRA_GDS)
	@mkdir -p $(DRC_EXTRA_BUILD)
	sed 's/^extra_rules = false/extra_rules = true/' $(DRC_EXTRA_COMMON) > $(DRC_EXTRA_BUILD)/common.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA_BUILD)/common.toml
	sed 's|"$(DRC_EXTRA_COMMON)"|"$(DRC_EXTRA_BUILD)/common.toml"|' $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_BUILD)/config.toml
	grep -q '"$(DRC_EXTRA_BUILD)/common.toml"' $(DRC_EXTRA_BUILD)/config.toml
	$(SIGNOFF) run $(DRC_EXTRA_BUILD)/config.toml --only drc --out $(DRC_EXTRA_BUILD)/run > $(DRC_EXTRA_BUILD)/drc.log 2>&1; status=$$?; \
	  tail -5 $(DRC_EXTRA_BUILD)/drc.log; exit $$status

report-lanes: $(CHECK_DB)
	@GCR_CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) flow/report_lanes.tcl 2>&1 | sed -n '/^lane /,$$p'

check-utilization-run: $(CHECK_DB)
	GCR_CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) flow/report_utilization.tcl > $(BUILD)/utilization.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/utilization.log || { echo "FAIL utilization: no verdict"; status=1; }; exit $$status

# CHECKS
# Each level's early run takes its own configuration.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
$(BUILD)/early.log: $(BUILD)/3_place.odb $(SIGNOFF_CONFIG) FORCE
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def > $@ 2>&1; status=$$?; tail -5 $@; exit $$status

# The frozen outline's utilization is judged on the floorplan, the rest on both databases.
check-floorplan-run: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	GCR_CHECK_DB=$(BUILD)/2_floorplan.odb GCR_CHECK_STAGE=floorplan $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|MISS|INFO|floorplan check)' $(BUILD)/check_floorplan.log; \
	  GCR_CHECK_DB=$(BUILD)/3_place.odb GCR_CHECK_STAGE=place $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(BUILD)/check_place.log 2>&1 || status=1; grep -E '^(PASS|MISS|INFO|floorplan check)' $(BUILD)/check_place.log; \
	  exit $$status

# TOOL CHECK
# Every program that the make includes call, and the kit and platform folders, must be on this machine.
TOOLS := make python3 klayout openroad sta verilator $(SIGNOFF) $(SYNTHESIS) $(LAYOUT) poppy $(EQCHECK)
check-tools:
	@missing=0; \
	  for tool in $(TOOLS); do command -v $$tool > /dev/null 2>&1 || { echo "FAIL tools: $$tool is missing"; missing=1; }; done; \
	  for folder in $(PDK_ROOT)/ihp-sg13g2 $(FLOW_HOME)/platforms/ihp-sg13g2; do \
	    test -d $$folder || { echo "FAIL tools: $$folder is missing"; missing=1; }; done; \
	  exit $$missing
