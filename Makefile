# Tool names and stage recipes stand in the make includes of tools/.
include $(wildcard tools/*.mk)

.PHONY: synth floorplan place early check-floorplan cts route finish views signoff
.DEFAULT_GOAL := place

synth: $(BUILD)/1_synth.v

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

early: $(BUILD)/early.log

check-floorplan: check-floorplan-run

# LATER STAGES
cts route finish views signoff:
	@echo "make $@: this stage is not implemented yet" >&2
	@exit 1
