# DELIVERED REVISION
# Every level is laid out, checked and signed off at revision 3. Its design files name the RTL copies that
# rev3/sources.mk builds from the released sources, so a level's released design file is used only when named.
DESIGN_JSON ?= $(if $(filter gcr,$(DESIGN)),rev3/design.json,$(DESIGN)/rev3/design.json)

# gcr's committed views go to views/rev3, since views/gcr.lef is release 1.1's abstract, whose pins every later
# layout of the block keeps.
COMMITTED_VIEWS ?= views/rev3

# Tool names and stage recipes stand in the make includes of tools/.
include $(wildcard tools/*.mk)

.PHONY: synth floorplan place early check-floorplan cts global-route route finish gds eco views signoff
.PHONY: check-insertion check-stage-slack check-utilization check-views report-clones report-lanes check-tools
.PHONY: report-spares check-report-spares report-reset clones-before drc-extra
.DEFAULT_GOAL := place

synth: $(BUILD)/1_synth.v

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

early: $(BUILD)/early.log

check-floorplan: check-floorplan-run

cts: $(BUILD)/4_cts.odb

global-route: $(BUILD)/5_1_global_route.odb

route: $(BUILD)/5_2_route.odb

finish: $(BUILD)/6_final.odb gds

gds: $(BUILD)/6_final.gds

eco: $(BUILD)/6_final.odb

views: $(BUILD)/views/gcr.lef $(BUILD)/views/gcr.v $(BUILD)/views/gcr.sdc \
  $(foreach corner,slow typical fast,$(BUILD)/views/gcr_$(corner).spef) \
  $(BUILD)/views/gcr_slow.lib $(BUILD)/views/gcr_fast.lib

check-insertion: check-insertion-run

check-stage-slack: check-stage-slack-run

check-utilization: check-utilization-run

# GDS
# The router's DEF is streamed with the kit's cell and SRAM layouts. KLayout reads the LEF views by absolute
# path, since the platform's technology file names them relative to the DEF's folder.
$(BUILD)/6_%.gds: $(BUILD)/6_%.def flow/merge_gds.py
	klayout -b -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(BUILD)/6_$*_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_$*_gds.log; exit 1; }

# LAYOUT PICTURE
# The README's picture, with cells coloured by unit. PICTURE_DEF may name a copy of the final DEF, so that make
# does not rebuild the layout before drawing it.
PICTURE_DEF ?= $(BUILD)/6_final.def
.PHONY: picture
picture: $(PICTURE_DEF) flow/picture.py
	@mkdir -p build/picture
	klayout -b -zz -r flow/picture.py -rd def_file=$(PICTURE_DEF) -rd png_file=doc/images/layout.png \
	  > build/picture/picture.log 2>&1 || { tail -20 build/picture/picture.log; exit 1; }
	@tail -1 build/picture/picture.log

# REVISION 2 SOURCES
# Revision 2 is a metal-only change on release 1.1. Its RTL and testbench are release 1.1's with the patches of
# eco/ applied, in a copy under build/rev2, so that rtl/ and tb/ still rebuild release 1.1.
REV2 := build/rev2
REV2_RTL := $(patsubst rtl/%,$(REV2)/rtl/%,$(RTL_FILES))
.PHONY: rev2-sources
rev2-sources: $(REV2_RTL) $(REV2)/tb/gcr_tb.sv

$(REV2)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch)
	@mkdir -p $(dir $@)
	@if [ -f eco/$*.patch ]; then patch -s -o - $< eco/$*.patch > $@ || { rm -f $@; exit 1; }; else cp $< $@; fi

$(REV2)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch)
	@mkdir -p $(dir $@)
	@if [ -f eco/$*.patch ]; then patch -s -o - $< eco/$*.patch > $@ || { rm -f $@; exit 1; }; else cp $< $@; fi

# REVISION 2 BENCH ON REVISION 1
# Revision 2's testbench on the frozen RTL. Its own run must fail there, with a mismatch in every case,
# because each case checks what revision 1 does not have.
REV1_DESIGN ?= design.json
REV1_BENCH := $(REV2)/bench_rev1
REV2_RUN := reset_irq
REV2_CASES := enable_bit id long_video_reset clear_against_set clear_after_indicator enable_with_status_set \
  reset_while_pending host_reset_with_enable video_reset_after_host_reset host_reset_in_video_reset \
  update_with_video_reset update_meets_video_reset
.PHONY: rev2-bench-rev1
rev2-bench-rev1: rev2-sources
	@mkdir -p $(REV1_BENCH)
	@python3 -c 'import json; design = json.load(open("$(REV1_DESIGN)")); \
	  design["bench"]["files"] = ["$(REV2)/tb/gcr_tb.sv"]; design["bench"]["plusargs"] = ["+test=$(REV2_RUN)"]; \
	  json.dump(design, open("$(REV1_BENCH)/design.json", "w"), indent=2)'
	@if $(MAKE) --no-print-directory bench-one SIM_DESIGN=$(REV1_BENCH)/design.json SIM_BUILD=$(REV1_BENCH) \
	  SIM_STATES=2 TEST=$(REV2_RUN) > $(REV1_BENCH)/make.log 2>&1; then \
	  echo "FAIL: $(REV2_RUN) passes on revision 1"; exit 1; fi
	@grep -q '^BENCH FAIL' $(REV1_BENCH)/$(REV2_RUN).log \
	  || { echo "FAIL: $(REV2_RUN) did not run to its verdict on revision 1"; exit 1; }
	@for case in $(REV2_CASES); do \
	  grep -q "^ERROR at [0-9.]* ns: $$case: " $(REV1_BENCH)/$(REV2_RUN).log \
	    || { echo "FAIL: case $$case of $(REV2_RUN) passes on revision 1"; exit 1; }; \
	done
	@echo "PASS: $(REV2_RUN) fails on revision 1 in each of its cases"

# REVISION 2 SYNTHESIS
# The patched RTL is synthesized again for the sign-off's reference netlist and its constraints; the layout
# keeps release 1.1's netlist with the change wired on its spare cells.
REV2_SYNTH := $(REV2)/synth
.PHONY: rev2-synth
rev2-synth: rev2-sources
	$(MAKE) --no-print-directory synth BUILD=$(REV2_SYNTH) DESIGN_JSON=eco/design.json

# BASE CHECK
# The change is drawn for release 1.1's base layers, so it starts only from a rebuild whose final DEF has the
# digest recorded from release 1.1's clean rebuild (eco/release-1.1.sha256). BASE_DEF may name another DEF.
# build/gcr now holds revision 3's layout, so this check stops the ECO stage at this commit; revision 2's ECO,
# its views and its checks run at commit 832df6a, which still builds release 1.1's layout.
REV2_BASE := build/$(DESIGN)
BASE_DEF ?= $(REV2_BASE)/6_final.def
.PHONY: check-base
check-base: $(BASE_DEF)
	@recorded=$$(cut -d' ' -f1 eco/release-1.1.sha256); actual=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	if [ "$$recorded" = "$$actual" ]; then echo "base: $(BASE_DEF) is release 1.1's final DEF"; \
	else echo "base: $(BASE_DEF) differs from release 1.1's final DEF ($$actual, recorded $$recorded)"; exit 1; fi

# The base check must stop on a DEF that differs from release 1.1's in one coordinate.
.PHONY: check-base-fault
check-base-fault: $(BASE_DEF)
	@mkdir -p build/base-fault
	sed '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\)/s//DIEAREA ( 0 0 ) ( 1\1/' $(BASE_DEF) > build/base-fault/6_final.def
	@! cmp -s $(BASE_DEF) build/base-fault/6_final.def || { echo "base check: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-base BASE_DEF=build/base-fault/6_final.def; then \
	  echo "FAIL base check: a changed DEF passed"; exit 1; fi
	@echo "PASS base check: the changed DEF was stopped"

ifneq ($(BUILD),$(REV2))
# METAL-ONLY ECO
# The edit wires the change on the spares of the rebuilt release 1.1 database; the router draws the touched
# nets on Metal1 to Metal3 in a copy in which every other net is held; their wiring is spliced into the edited
# DEF, which is read back and checked.
REV2_SCRIPTS := $(LAYOUT_SETUP) flow/rev2_edit.tcl flow/rev2_route.tcl flow/rev2_splice.py flow/rev2_read.tcl \
  flow/rev2_final.tcl
.PHONY: rev2-eco rev2-gds
rev2-eco: $(REV2)/6_final.odb
rev2-gds: $(REV2)/6_final.gds

$(REV2)/stamps/eco: $(REV2_BASE)/6_final.def rev2-synth FORCE
	$(call stamp,$@,$(REV2_BASE)/6_final.def $(REV2_SYNTH)/1_synth.sdc $(REV2_SCRIPTS))

define rev2_step
	GCR_BASE=$(REV2_BASE) GCR_RESULTS=$(REV2) $(LAYOUT) -exit $(1) > $(REV2)/$(2).log 2>&1 \
	  || { cp $(REV2)/$(2).log $(REV2)/$(2).failed.log; tail -20 $(REV2)/$(2).log; exit 1; }
endef

$(REV2)/6_final.odb $(REV2)/6_final.def &: $(REV2)/stamps/eco
	@$(MAKE) --no-print-directory check-base
	cp $(REV2_SYNTH)/1_synth.sdc $(REV2)/1_synth.sdc
	$(call rev2_step,flow/rev2_edit.tcl,6_rev2_edit)
	@grep '^rev2 ' $(REV2)/6_rev2_edit.log
	$(call rev2_step,flow/rev2_route.tcl,6_rev2_route)
	@grep -E '^rev2 |Number of violations' $(REV2)/6_rev2_route.log | tail -4
	$(PYTHON) flow/rev2_splice.py $(REV2)/6_rev2_edit.def $(REV2)/6_rev2_route.def $(REV2)/rev2_nets.txt \
	  $(REV2)/6_rev2_spliced.def $(REV2_BASE)/6_final.def $(REV2)/6_rev2_wiring.rpt > $(REV2)/6_rev2_splice.log 2>&1 \
	  || { cat $(REV2)/6_rev2_splice.log; exit 1; }
	@cat $(REV2)/6_rev2_wiring.rpt
	$(call rev2_step,flow/rev2_read.tcl,6_rev2_read)
	$(call rev2_step,flow/rev2_final.tcl,6_final)
	@grep '^rev2 ' $(REV2)/6_final.log; cat $(REV2)/6_final.rpt

# EQUIVALENCE OF REVISION 2
# The ECO's netlist against the patched RTL, with the resynthesized RTL's stages as hints. The hints reach the
# ECO's netlist only in part, so the proof takes about 8 minutes alone and has been seen to need far more on a
# loaded machine; it has the usual budget.
.PHONY: equivalence-rev2
equivalence-rev2: $(REV2)/6_final.odb
	$(MAKE) --no-print-directory equivalence-layout BUILD=$(REV2_SYNTH) DESIGN_JSON=eco/design.json \
	  EQUIVALENCE_DB=$(REV2)/6_final.odb EQ_BUILD=build/eqcheck-rev2 -o $(REV2)/6_final.odb

$(REV2)/6_final.gds: $(REV2)/6_final.def flow/merge_gds.py
	klayout -b -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(REV2)/6_final_gds.log 2>&1 \
	  || { tail -20 $(REV2)/6_final_gds.log; exit 1; }

# EXTRA RULES ON REVISION 2
.PHONY: drc-extra-rev2
drc-extra-rev2: $(REV2)/6_final.gds
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_CONFIG=signoff/gcr_eco.toml DRC_EXTRA_GDS=$(REV2)/6_final.gds \
	  DRC_EXTRA_BUILD=build/drc-extra-rev2 -o $(REV2)/6_final.gds -o $(REV2)/6_final.def

# HAND-OFF VIEWS OF REVISION 2
# Written from the ECO's database as release 1.1's are, and kept in views/rev2 by make update-views-rev2.
REV2_KEEP := -o $(REV2)/6_final.odb -o $(REV2)/6_final.def -o $(REV2)/6_final.gds
.PHONY: rev2-views update-views-rev2 rev2-checks
rev2-views: $(REV2)/6_final.odb $(REV2)/6_final.gds
	$(MAKE) --no-print-directory views BUILD=$(REV2) $(REV2_KEEP)

update-views-rev2: rev2-views
	$(MAKE) --no-print-directory update-views BUILD=$(REV2) COMMITTED_VIEWS=views/rev2 $(REV2_KEEP)

# OWN CHECKS OF REVISION 2
# The same checks as release 1.1's, on the ECO's database. The floorplan check reads release 1.1's floorplan
# and the ECO's final database, and the scan run takes release 1.1's chain report, since the chains keep their
# order. The spare report lists the spares in use and judges the reach of those left.
REV2_SIGNOFF_SPEF ?= build/signoff/gcr_eco/parasitics/slow_1p08V_125C.spef
rev2-checks: $(REV2)/6_final.odb
	@status=0; \
	GCR_CHECK_DB=$(REV2_BASE)/2_floorplan.odb GCR_CHECK_STAGE=floorplan GCR_RESULTS=$(REV2) $(LAYOUT) -exit \
	  flow/check_floorplan.tcl > $(REV2)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(PASS|MISS|INFO|floorplan check)' $(REV2)/check_floorplan.log; \
	GCR_CHECK_DB=$(REV2)/6_final.odb GCR_CHECK_STAGE=place GCR_RESULTS=$(REV2) $(LAYOUT) -exit \
	  flow/check_floorplan.tcl > $(REV2)/check_place.log 2>&1 || status=1; \
	grep -E '^(PASS|MISS|INFO|floorplan check)' $(REV2)/check_place.log; \
	$(MAKE) --no-print-directory -k check-insertion check-stage-slack check-utilization check-views report-spares \
	  check-reset-root BUILD=$(REV2) CHECK_DB=$(REV2)/6_final.odb $(if $(wildcard $(REV2_SIGNOFF_SPEF)),SIGNOFF_SPEF=$(REV2_SIGNOFF_SPEF)) \
	  $(REV2_KEEP) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(REV2)/6_final.odb SCAN_REPORT=$(REV2_BASE)/3_place_chains.rpt \
	  SCAN_BUILD=$(REV2)/scan || status=1; \
	$(MAKE) --no-print-directory xcheck SIM_DESIGN=eco/design.json SIM_BUILD=$(REV2)/bench || status=1; \
	exit $$status
endif

# LATER STAGES
# SIGN-OFF
# The whole sign-off of the four delivered levels at revision 3, on the layouts and views rebuilt from this
# checkout, then the project's own checks. SIGNOFF_FLAGS may add --record or --release. The runs go two at a
# time, each on half the cores, since three together would not fit the memory: gcr beside gcr16, then gcr_lp
# beside gcr_fast. rtl/ must first be release 1.1's, and each final DEF must have release 1.6's digest.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 7
.PHONY: gcr16-layout
gcr16-layout:
	$(MAKE) --no-print-directory DESIGN=gcr16 finish
	$(MAKE) --no-print-directory gcr16-views

signoff: finish views gcr16-layout gcr_lp-layout gcr_fast-layout
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory check-rtl
	$(MAKE) --no-print-directory check-gcr-def
	$(MAKE) --no-print-directory check-gcr16-def
	$(MAKE) --no-print-directory check-gcr_lp-def
	$(MAKE) --no-print-directory check-gcr_fast-def
	$(MAKE) --no-print-directory gcr_lp-views
	$(MAKE) --no-print-directory gcr_fast-views
	signoff run signoff/gcr.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/gcr > build/signoff_gcr.log 2>&1 & \
	  base=$$!; \
	  signoff run signoff/gcr16.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/gcr16 \
	    > build/signoff_gcr16.log 2>&1 & \
	  small=$$!; status=0; wait $$base || status=1; wait $$small || status=1; \
	  signoff run signoff/gcr_lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/gcr_lp \
	    > build/signoff_gcr_lp.log 2>&1 & \
	  low=$$!; \
	  signoff run signoff/gcr_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/gcr_fast \
	    > build/signoff_gcr_fast.log 2>&1 & \
	  fast=$$!; wait $$low || status=1; wait $$fast || status=1; \
	  tail -40 build/signoff_gcr.log; tail -40 build/signoff_gcr16.log; \
	  tail -40 build/signoff_gcr_lp.log; tail -40 build/signoff_gcr_fast.log; \
	  $(MAKE) -k check-floorplan check-insertion check-stage-slack check-utilization check-views scan-sim rev3-xcheck \
	    SIGNOFF_SPEF=build/signoff/gcr/parasitics/slow_1p08V_125C.spef || status=1; \
	  $(MAKE) -k check-reset-root -o $(BUILD)/6_final.odb || status=1; \
	  $(MAKE) -k gcr16-checks || status=1; \
	  $(MAKE) -k gcr16-rev3-xcheck || status=1; \
	  $(MAKE) -k gcr_lp-checks || status=1; \
	  $(MAKE) -k gcr_fast-checks || status=1; \
	  tail -1 build/signoff_gcr.log; tail -1 build/signoff_gcr16.log; \
	  tail -1 build/signoff_gcr_lp.log; tail -1 build/signoff_gcr_fast.log; exit $$status

# CONTINUOUS INTEGRATION
# Every step runs whatever the others gave, prints PASS or FAIL with its time, and the last line counts them.
# The flow runs at full size to the final database, whose slack and router checks fail unless signoff/pending
# lists the item. A layout stage that the flow lacks prints SKIP and counts neither way. Once a stage fails, the
# later ones fail without running.
CI_DIR := build/ci
CI_RESULTS := $(CI_DIR)/results
CI_THREADS := 4
CI_FUNCTION_RUN := signoff run signoff/gcr.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function \
  -j $(CI_THREADS)
CI_FUNCTION_GCR16_RUN := signoff run signoff/gcr16.toml --only lock,design,bench,mutants,coverage \
  --out $(CI_DIR)/function-gcr16 -j $(CI_THREADS)
CI_FUNCTION_GCR_LP_RUN := signoff run signoff/gcr_lp.toml --only lock,design,bench,mutants,coverage \
  --out $(CI_DIR)/function-gcr_lp -j $(CI_THREADS)
CI_FUNCTION_GCR_FAST_RUN := signoff run signoff/gcr_fast.toml --only lock,design,bench,mutants,coverage \
  --out $(CI_DIR)/function-gcr_fast -j $(CI_THREADS)
CI_LANES_RTL := $(or $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/gcr.sv),rtl)
CI_DB_place := $(BUILD)/3_place.odb
CI_DB_cts := $(BUILD)/4_cts.odb
CI_DB_global-route := $(BUILD)/5_1_global_route.odb
CI_DB_route := $(BUILD)/5_2_route.odb
CI_DB_finish := $(BUILD)/6_final.odb
CI_LAST_DB := $(CI_DIR)/last_database
CI_STAGE_FAILED := $(CI_DIR)/stage_failed

# Prints the line of one step from its verdict, detail and start time, and the end of its log on a failure.
define ci_report
echo "$$verdict $(1)$${detail:+: $$detail} ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_RESULTS); \
if [ $$verdict = FAIL ] && [ -s $(CI_DIR)/$(1).log ]; then tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef

# A step that fails while signoff/pending lists its name as an own key stays OPEN: it is printed with the
# pending reason and counts neither way, so that work may land with the miss written down.
define ci_step
	@start=$$(date +%s); detail=; \
	if { $(2); } > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending 2>/dev/null; then verdict=OPEN; \
	  detail="listed in signoff/pending: $$(grep '^$(1)[[:space:]]' signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//' | cut -c1-160)"; \
	else verdict=FAIL; fi; \
	$(call ci_report,$(1))
endef

# A sign-off run passes on exit 0 and a last line with one of the verdicts given.
define ci_signoff
	@start=$$(date +%s); \
	$(2) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	detail=$$(tail -n 1 $(3) 2>/dev/null | sed -e 's/ (not signed off)//' -e 's/; not run:.*//'); \
	if [ $$status -eq 0 ] && echo "$$detail" | grep -q -E '^SIGNOFF ($(4)) '; then verdict=PASS; else verdict=FAIL; fi; \
	$(call ci_report,$(1))
endef

# Synthesis passes when it reports its cell count.
define ci_synthesis
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth $(3) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	cells=$$(awk '$$1 == "cells" { print $$2 }' $(2)/synth_results.txt 2>/dev/null); \
	if [ $$status -eq 0 ] && [ -n "$$cells" ]; then verdict=PASS; detail="$$cells cells"; else verdict=FAIL; detail=; fi; \
	$(call ci_report,$(1))
endef

define ci_stage
	@start=$$(date +%s); detail=; \
	if [ -s $(CI_STAGE_FAILED) ]; then verdict=FAIL; detail="not run, $$(cat $(CI_STAGE_FAILED)) failed"; \
	elif $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; detail=$(notdir $(CI_DB_$(1))); \
	  echo $(CI_DB_$(1)) > $(CI_LAST_DB); \
	elif grep -q -e '^make $(1): this stage is not implemented yet' -e "No rule to make target '$(1)'" $(CI_DIR)/$(1).log; \
	then verdict=SKIP; detail="not implemented yet"; \
	else verdict=FAIL; echo $(1) > $(CI_STAGE_FAILED); fi; \
	$(call ci_report,$(1))
endef

# The function runs of gcr16, gcr_lp and gcr_fast, the four-state checks and the layout proofs of gcr_lp and
# gcr_fast run in the background beside gcr's steps, and each step waits for its run at the end. A sign-off run
# passes on exit 0 and one of the verdicts given.
define ci_background
	@rm -f $(CI_DIR)/$(1).status; ( { $(2); } > $(CI_DIR)/$(1).log 2>&1; echo $$? > $(CI_DIR)/$(1).status ) &
endef

# A proof that follows another waits for that one's status, so that no two proofs share the cores: a proof's
# search slows far more than its share of the cores when it has to share them.
define ci_after
while [ ! -f $(CI_DIR)/$(1).status ]; do sleep 10; done;
endef

define ci_background_wait
	@start=$$(date +%s); \
	while [ ! -f $(CI_DIR)/$(1).status ]; do sleep 10; done; \
	detail=$$(tail -n 1 $(CI_DIR)/$(1).log 2>/dev/null | sed -e 's/ (not signed off)//' -e 's/; not run:.*//'); \
	if [ "$$(cat $(CI_DIR)/$(1).status)" = 0 ] && { [ -z "$(2)" ] || echo "$$detail" | grep -q -E '^SIGNOFF ($(2)) '; }; \
	then verdict=PASS; else verdict=FAIL; fi; \
	$(call ci_report,$(1))
endef

.PHONY: ci ci-routed ci-rev2-routed
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RESULTS) $(CI_LAST_DB) $(CI_STAGE_FAILED)
	$(call ci_background,function-gcr16,$(MAKE) --no-print-directory gcr16-rev3-sources && $(CI_FUNCTION_GCR16_RUN))
	$(call ci_background,function-gcr_lp,$(MAKE) --no-print-directory gcr_lp-rev3-sources && $(CI_FUNCTION_GCR_LP_RUN))
	$(call ci_background,function-gcr_fast,$(MAKE) --no-print-directory gcr_fast-rev3-sources && $(CI_FUNCTION_GCR_FAST_RUN))
	$(call ci_background,four-state,$(MAKE) --no-print-directory rev3-xcheck gcr16-rev3-xcheck gcr_lp-rev3-xcheck gcr_fast-rev3-xcheck)
	$(call ci_step,rtl-release-1.1,$(MAKE) check-rtl && $(MAKE) check-rtl-fault)
	$(call ci_signoff,function,{ $(MAKE) --no-print-directory rev3-sources && $(CI_FUNCTION_RUN); },$(CI_DIR)/function.log,PASS|OPEN|PARTIAL)
	$(call ci_synthesis,synthesis-$(CI_LANES_RTL),$(BUILD))
	$(call ci_synthesis,synthesis-gcr16,build/gcr16,DESIGN=gcr16)
	$(call ci_stage,place)
	$(call ci_stage,cts)
	$(call ci_stage,global-route)
	$(call ci_stage,route)
	$(call ci_stage,finish)
	$(call ci_step,routed-checks,test "$$(cat $(CI_LAST_DB) 2>/dev/null)" = $(CI_DB_finish) && $(MAKE) ci-routed)
	$(call ci_step,gcr-def,$(MAKE) check-gcr-def && $(MAKE) check-gcr-def-fault)
	$(call ci_step,gcr-pins,$(MAKE) gcr_lp-check-pins PIN_DEF=build/gcr/6_final.def)
	$(call ci_step,gcr16-route,$(MAKE) DESIGN=gcr16 finish)
	$(call ci_step,gcr16-routed-checks,$(MAKE) DESIGN=gcr16 ci-routed)
	$(call ci_step,gcr16-def,$(MAKE) check-gcr16-def && $(MAKE) check-gcr16-def-fault)
	$(call ci_step,gcr16-pins,$(PYTHON) flow/check_pins.py build/gcr16/6_final.def views/gcr16/gcr16.lef gcr16)
	$(call ci_step,gcr16-floorplan,$(MAKE) DESIGN=gcr16 check-floorplan-run && $(MAKE) gcr16-check-floorplan-small)
	$(call ci_step,gcr_lp-route,$(MAKE) DESIGN=gcr_lp finish)
	$(call ci_step,gcr_lp-routed-checks,$(MAKE) DESIGN=gcr_lp ci-routed)
	$(call ci_background,gcr_lp-equivalence,grep -q '^PASS gcr_lp-route' $(CI_RESULTS) && $(MAKE) gcr_lp-equivalence)
	$(call ci_step,gcr_lp-floorplan,$(MAKE) DESIGN=gcr_lp check-floorplan-run)
	$(call ci_step,gcr_lp-pins,$(MAKE) gcr_lp-check-pins && $(MAKE) gcr_lp-check-pins-fault)
	$(call ci_signoff,gcr_lp-early,$(MAKE) DESIGN=gcr_lp early,build/gcr_lp/early.log,PARTIAL)
	$(call ci_step,gcr_lp-equal-function,$(MAKE) gcr_lp-equal && $(MAKE) gcr_lp-equal-fault)
	$(call ci_step,gcr_fast-route,$(MAKE) DESIGN=gcr_fast finish)
	$(call ci_step,gcr_fast-routed-checks,$(MAKE) DESIGN=gcr_fast ci-routed)
	$(call ci_background,gcr_fast-equivalence,$(call ci_after,gcr_lp-equivalence) grep -q '^PASS gcr_fast-route' $(CI_RESULTS) && $(MAKE) gcr_fast-equivalence)
	$(call ci_step,gcr_fast-floorplan,$(MAKE) DESIGN=gcr_fast check-floorplan-run)
	$(call ci_step,gcr_fast-pins,$(MAKE) gcr_lp-check-pins PIN_DEF=build/gcr_fast/6_final.def)
	$(call ci_signoff,gcr_fast-early,$(MAKE) DESIGN=gcr_fast early,build/gcr_fast/early.log,PARTIAL)
	$(call ci_step,gcr_fast-model,$(MAKE) gcr_fast-model && $(MAKE) gcr_fast-model-fault)
	$(call ci_step,gcr_fast-model-pacing,$(MAKE) gcr_fast-model-pacing)
	$(call ci_signoff,early,$(MAKE) early,$(BUILD)/early.log,PARTIAL)
	$(call ci_step,check-floorplan,$(MAKE) check-floorplan)
	$(call ci_step,scan-shift,$(MAKE) scan-sim)
	$(call ci_step,gcr16-scan-shift,$(MAKE) gcr16-scan-sim)
	$(call ci_step,spares,$(MAKE) report-spares check-report-spares)
	$(call ci_step,reset-tree,$(MAKE) report-reset)
	$(call ci_step,reset-root,$(MAKE) check-reset-root && $(MAKE) DESIGN=gcr16 check-reset-root && $(MAKE) DESIGN=gcr_lp check-reset-root && $(MAKE) DESIGN=gcr_fast check-reset-root && $(MAKE) DESIGN=gcr_lp check-reset-root-fault)
	$(call ci_step,equivalence-synthesis,$(MAKE) equivalence-synth)
	@$(call ci_after,gcr_fast-equivalence)
	$(call ci_step,equivalence,test -s $(CI_LAST_DB) && $(MAKE) equivalence-layout EQUIVALENCE_DB=$$(cat $(CI_LAST_DB)))
	$(call ci_step,rev2-bench-on-rev1,$(MAKE) rev2-bench-rev1)
	$(call ci_step,power-windows,$(MAKE) check-power-windows && $(MAKE) check-power-windows-fault)
	$(call ci_background_wait,function-gcr16,PASS|OPEN|PARTIAL)
	$(call ci_background_wait,gcr_lp-equivalence,)
	$(call ci_background_wait,function-gcr_lp,PASS|OPEN|PARTIAL)
	$(call ci_background_wait,gcr_fast-equivalence,)
	$(call ci_background_wait,function-gcr_fast,PASS|OPEN|PARTIAL)
	$(call ci_background_wait,four-state,)
	@passed=$$(grep -c '^PASS' $(CI_RESULTS)); failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	  open=$$(grep -c '^OPEN' $(CI_RESULTS)); echo "open items listed in signoff/pending: $$open"; \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Revision 2's ECO: the router's check of the spliced wiring and the slack on extracted wires, as above. It runs
# at commit 832df6a, where release 1.1's layout is still built.
ci-rev2-routed: $(REV2)/6_final.rpt
	@pending=$$(cat signoff/pending 2>/dev/null); status=0; \
	  for figure in setup_wns_slow hold_wns_fast hold_wns_slow; do \
	    value=$$(awk -v key=$$figure '$$1 == key {print $$2}' $(REV2)/6_final.rpt); \
	    if [ -z "$$value" ]; then echo "ci-rev2-routed: $$figure missing from the final report"; status=1; \
	    elif awk -v v=$$value 'BEGIN {exit !(v < 0)}'; then \
	      if echo "$$pending" | grep -q '^gcr_eco:slack'; then echo "ci-rev2-routed: $$figure $$value ns, listed in signoff/pending"; \
	      else echo "ci-rev2-routed: $$figure $$value ns is negative and not listed"; status=1; fi; \
	    else echo "ci-rev2-routed: $$figure $$value ns"; fi; \
	  done; \
	  grep -q 'check_drc: 0 violations' $(REV2)/6_final.log || { echo "ci-rev2-routed: the router's check found violations"; status=1; }; \
	  violations=$$(grep -c . $(REV2)/6_final_drc.rpt); \
	  if [ "$$violations" -ne 0 ] && ! echo "$$pending" | grep -q '^gcr_eco:routing'; then \
	    echo "ci-rev2-routed: $$violations router violations not listed"; status=1; else echo "ci-rev2-routed: $$violations router violations"; fi; \
	  exit $$status

# Negative slack or router violations of the routed database, after the detailed route and after the ECO
# round, fail here unless signoff/pending lists them.
ci-routed: $(BUILD)/6_final.rpt
	@pending=$$(cat signoff/pending 2>/dev/null); status=0; \
	  for figure in setup_wns_slow hold_wns_fast hold_wns_slow; do \
	    value=$$(awk -v key=$$figure '$$1 == key {print $$2}' $(BUILD)/6_final.rpt); \
	    if [ -z "$$value" ]; then echo "ci-routed: $$figure missing from the final report"; status=1; \
	    elif awk -v v=$$value 'BEGIN {exit !(v < 0)}'; then \
	      if echo "$$pending" | grep -q '^$(DESIGN):slack'; then echo "ci-routed: $$figure $$value ns, listed in signoff/pending"; \
	      else echo "ci-routed: $$figure $$value ns is negative and not listed"; status=1; fi; \
	    else echo "ci-routed: $$figure $$value ns"; fi; \
	  done; \
	  for report in $(BUILD)/5_2_route_drc.rpt $(BUILD)/6_final_drc.rpt; do \
	    test -f $$report || { echo "ci-routed: $$report missing"; status=1; }; done; \
	  violations=$$(cat $(BUILD)/5_2_route_drc.rpt $(BUILD)/6_final_drc.rpt 2>/dev/null | grep -c .); \
	  if [ "$$violations" -ne 0 ] && ! echo "$$pending" | grep -q '^$(DESIGN):routing'; then \
	    echo "ci-routed: $$violations router violations not listed"; status=1; else echo "ci-routed: $$violations router violations"; fi; \
	  exit $$status

# Release checks of revision 2, revision 3 and the levels' sources and layouts.
include $(wildcard eco/*.mk gcr16/*.mk gcr_lp/*.mk gcr_fast/*.mk power/*.mk rev3/*.mk)
