# GCR_FAST LAYOUT
# The speed grade runs the common flow with DESIGN=gcr_fast in build/gcr_fast, with gcr's floorplan, the
# constraints of constraints/gcr_fast and the settings of flow/gcr_fast. Its RTL is built first.
ifeq ($(DESIGN),gcr_fast)
$(BUILD)/stamps/synth: gcr_fast-sources
endif

GCR_FAST_BUILD := build/gcr_fast
GCR_FAST_RUN = $(MAKE) --no-print-directory DESIGN=gcr_fast
