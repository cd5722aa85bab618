# GCR_FAST SOURCES
# The speed grade builds gcr_lp's RTL (release 1.1's rtl/ with revision 2's patch of eco/, the lane pipeline of
# gcr_lp/lane and the clock gates of gcr_lp) and then the patches of gcr_fast/, each applied exactly, in a copy
# under build/gcr_fast. Its testbench is revision 2's with gcr_fast/tb's patch applied after eco/'s.
GCR_FAST := build/gcr_fast
GCR_FAST_DESIGN := gcr_fast/design.json
GCR_FAST_RTL := $(patsubst rtl/%,$(GCR_FAST)/rtl/%,$(wildcard rtl/*.sv))
.PHONY: gcr_fast-sources
gcr_fast-sources: $(GCR_FAST_RTL) $(GCR_FAST)/tb/gcr_tb.sv $(GCR_FAST)/tb/gcr_xcheck_tb.sv

$(GCR_FAST)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch gcr_lp/lane/$$*.patch gcr_lp/$$*.patch gcr_fast/$$*.patch)
	$(gcr16_patch)

$(GCR_FAST)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch gcr_fast/tb/$$*.patch)
	$(gcr16_patch)

# GCR_FAST BENCH
# Every run of the design file, two-state as in the sign-off's own build, at the level's period. BENCH_PERIOD
# runs the same build at another clk period (make gcr_fast-bench BENCH_PERIOD=9.259).
.PHONY: gcr_fast-bench
gcr_fast-bench: gcr_fast-sources
	$(MAKE) --no-print-directory bench SIM_DESIGN=$(GCR_FAST_DESIGN) SIM_BUILD=$(GCR_FAST)/bench$(BENCH_PERIOD) SIM_STATES=2 \
	  $(if $(BENCH_PERIOD),SIM_PERIOD=$(BENCH_PERIOD))

# FOUR-STATE CHECK
.PHONY: gcr_fast-xcheck
gcr_fast-xcheck: gcr_fast-sources
	$(MAKE) --no-print-directory xcheck SIM_DESIGN=$(GCR_FAST_DESIGN) SIM_BUILD=$(GCR_FAST)/xcheck \
	  XCHECK_BENCH=$(GCR_FAST)/tb/gcr_xcheck_tb.sv
