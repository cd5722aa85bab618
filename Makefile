# Tool names and stage recipes stand in the make includes of tools/.
include $(wildcard tools/*.mk)

.PHONY: synth floorplan place early check-floorplan cts global-route route finish gds eco views signoff
.PHONY: check-insertion check-stage-slack check-utilization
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

eco: eco-run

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

# LATER STAGES
signoff:
	@echo "make $@: this stage is not implemented yet" >&2
	@exit 1
