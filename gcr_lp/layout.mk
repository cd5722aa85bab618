# GCR_LP LAYOUT
# The low-power implementation runs the common flow with DESIGN=gcr_lp (make route DESIGN=gcr_lp, and so on) in
# build/gcr_lp, with gcr's floorplan and the settings of flow/gcr_lp. Its RTL is built first.
ifeq ($(DESIGN),gcr_lp)
$(BUILD)/stamps/synth: gcr_lp-sources
endif

GCR_LP_BUILD := build/gcr_lp
GCR_LP_RUN = $(MAKE) --no-print-directory DESIGN=gcr_lp

# LANE PIPELINE AND CLOCK TREE ALONE
# The lane pipeline without the new clock gates, on the same flow, in build/gcr_lp-lane.
GCR_LP_LANE := build/gcr_lp-lane
GCR_LP_LANE_RUN = $(MAKE) --no-print-directory DESIGN=gcr_lp GCR_LP_MEASURES=lane BUILD=$(GCR_LP_LANE) \
  DESIGN_JSON=$(GCR_LP_LANE)/design.json
.PHONY: gcr_lp-lane-route
gcr_lp-lane-route:
	$(MAKE) --no-print-directory gcr_lp-sources GCR_LP_MEASURES=lane
	$(GCR_LP_LANE_RUN) $(GCR_LP_LANE)/6_final.def
