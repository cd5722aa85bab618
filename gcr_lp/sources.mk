# GCR_LP SOURCES
# The low-power implementation's RTL is release 1.1's with revision 2's patch of eco/, the lane pipeline of
# gcr_lp/lane and the clock gates of gcr_lp applied in that order, in a copy under build/gcr_lp, so that rtl/
# stays as released. A patch must apply exactly. The testbench is revision 2's.
# GCR_LP_MEASURES names the patch sets after revision 2's: "lane" alone builds the lane pipeline without the
# new clock gates, in a folder of its own.
GCR_LP_MEASURES ?= lane gates
space := $(subst ,, )
GCR_LP_ROOT := $(if $(filter gates,$(GCR_LP_MEASURES)),build/gcr_lp,build/gcr_lp-$(subst $(space),-,$(GCR_LP_MEASURES)))
GCR_LP_DESIGN := gcr_lp/design.json
GCR_LP_RTL := $(patsubst rtl/%,$(GCR_LP_ROOT)/rtl/%,$(wildcard rtl/*.sv))
gcr_lp_patches = $(wildcard eco/$(1).patch $(if $(filter lane,$(GCR_LP_MEASURES)),gcr_lp/lane/$(1).patch) \
  $(if $(filter gates,$(GCR_LP_MEASURES)),gcr_lp/$(1).patch))
.PHONY: gcr_lp-sources
gcr_lp-sources: $(GCR_LP_RTL) $(GCR_LP_ROOT)/tb/gcr_tb.sv $(GCR_LP_ROOT)/tb/gcr_xcheck_tb.sv $(GCR_LP_ROOT)/design.json

$(GCR_LP_ROOT)/rtl/%.sv: rtl/%.sv $$(call gcr_lp_patches,$$*)
	$(gcr16_patch)

$(GCR_LP_ROOT)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch)
	$(gcr16_patch)

# The design file names the copy that the measures select.
$(GCR_LP_ROOT)/design.json: $(GCR_LP_DESIGN)
	@mkdir -p $(dir $@)
	@sed 's|build/gcr_lp/|$(GCR_LP_ROOT)/|g' $< > $@

# GCR_LP BENCH
# Every run of the design file, two-state as in the sign-off's own build.
.PHONY: gcr_lp-bench
gcr_lp-bench: gcr_lp-sources
	$(MAKE) --no-print-directory bench SIM_DESIGN=$(GCR_LP_ROOT)/design.json SIM_BUILD=$(GCR_LP_ROOT)/bench SIM_STATES=2

# FOUR-STATE CHECK
.PHONY: gcr_lp-xcheck
gcr_lp-xcheck: gcr_lp-sources
	$(MAKE) --no-print-directory xcheck SIM_DESIGN=$(GCR_LP_ROOT)/design.json SIM_BUILD=$(GCR_LP_ROOT)/xcheck \
	  XCHECK_BENCH=$(GCR_LP_ROOT)/tb/gcr_xcheck_tb.sv
