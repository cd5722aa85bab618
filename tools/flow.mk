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
PLACE_SCRIPTS := $(LAYOUT_SETUP) flow/place.tcl flow/clone.tcl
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
