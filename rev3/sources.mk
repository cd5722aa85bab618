# REVISION 3 SOURCES
# Each delivered level's revision 3 is its released RTL with the patches of rev3/ applied after the level's own,
# in a copy under build/, so that rtl/, the released patches and the released levels' copies stay as they are.
# A level's own patch of a file in gcr16/rev3 or gcr_lp/rev3 takes the place of the common one in rev3/, and
# gcr_fast takes gcr_lp's. Every patch must apply exactly. The testbenches are the levels' own.
REV3 := build/rev3
GCR16_REV3 := build/gcr16-rev3
GCR_LP_REV3 := build/gcr_lp-rev3
GCR_FAST_REV3 := build/gcr_fast-rev3

# The first of the named folders' patches of a file, else the common one.
rev3_patch = $(firstword $(wildcard $(addsuffix /$(2).patch,$(1) rev3)))
rev3_sources = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(1)")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: rev3-sources gcr16-rev3-sources gcr_lp-rev3-sources gcr_fast-rev3-sources
rev3-sources: $(call rev3_sources,rev3/design.json) $(REV3)/tb/gcr_xcheck_tb.sv
gcr16-rev3-sources: $(call rev3_sources,gcr16/rev3/design.json) $(GCR16_REV3)/tb/gcr_xcheck_tb.sv
gcr_lp-rev3-sources: $(call rev3_sources,gcr_lp/rev3/design.json) $(GCR_LP_REV3)/tb/gcr_xcheck_tb.sv
gcr_fast-rev3-sources: $(call rev3_sources,gcr_fast/rev3/design.json) $(GCR_FAST_REV3)/tb/gcr_xcheck_tb.sv

$(REV3)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch) $$(call rev3_patch,,$$*)
	$(gcr16_patch)

$(REV3)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch)
	$(gcr16_patch)

$(GCR16_REV3)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch gcr16/$$*.patch) $$(call rev3_patch,gcr16/rev3,$$*)
	$(gcr16_patch)

$(GCR16_REV3)/rtl/gcr16.sv: rtl/gcr.sv gcr16/gcr16.patch $(firstword $(wildcard gcr16/rev3/gcr16.patch rev3/gcr.patch))
	$(gcr16_patch)

$(GCR16_REV3)/rtl/gcr_sram_256x16.sv: gcr16/gcr_sram_256x16.sv
	@mkdir -p $(dir $@)
	cp $< $@

$(GCR16_REV3)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch gcr16/$$*.patch)
	$(gcr16_patch)

$(GCR_LP_REV3)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch gcr_lp/lane/$$*.patch gcr_lp/$$*.patch) \
  $$(call rev3_patch,gcr_lp/rev3,$$*)
	$(gcr16_patch)

$(GCR_LP_REV3)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch)
	$(gcr16_patch)

$(GCR_FAST_REV3)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch gcr_lp/lane/$$*.patch gcr_lp/$$*.patch gcr_fast/$$*.patch) \
  $$(call rev3_patch,gcr_fast/rev3 gcr_lp/rev3,$$*)
	$(gcr16_patch)

$(GCR_FAST_REV3)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch gcr_fast/tb/$$*.patch)
	$(gcr16_patch)

# REVISION 3 BENCHES
# Every run of the level's design file, two-state as in the sign-off's own build. Each run names its case and
# host folders in its plusargs, which the sign-off passes whole. The simulator include reads only the run name
# from them and passes one folder, so these targets give it the names and hand the host folder over in the
# same argument as the case folder.
rev3_runs = $(shell $(PYTHON) -c 'import json; \
  runs = [dict(arg[1:].split("=", 1) for arg in run.split()) for run in json.load(open("$(1)"))["bench"]["plusargs"]]; \
  print(" ".join(run["test"] for run in runs))')
rev3_folders = $(shell $(PYTHON) -c 'import json; \
  run = dict(arg[1:].split("=", 1) for arg in json.load(open("$(1)"))["bench"]["plusargs"][0].split()); \
  print(run["cases"], "+host_cases=" + run["host_cases"])')
rev3_bench = @test -n "$(call rev3_runs,$(1))" || { echo "$(1): no runs, or no case folder"; exit 1; }; \
  $(MAKE) --no-print-directory bench SIM_DESIGN=$(1) SIM_BUILD=$(2)/bench SIM_STATES=2 \
  SIM_TESTS="$(call rev3_runs,$(1))" SIM_CASES="$(call rev3_folders,$(1))"

.PHONY: rev3-bench gcr16-rev3-bench gcr_lp-rev3-bench gcr_fast-rev3-bench
rev3-bench: rev3-sources
	$(call rev3_bench,rev3/design.json,$(REV3))

gcr16-rev3-bench: gcr16-rev3-sources
	$(call rev3_bench,gcr16/rev3/design.json,$(GCR16_REV3))

gcr_lp-rev3-bench: gcr_lp-rev3-sources
	$(call rev3_bench,gcr_lp/rev3/design.json,$(GCR_LP_REV3))

# At the level's 8.474 ns, which the design file gives.
gcr_fast-rev3-bench: gcr_fast-rev3-sources
	$(call rev3_bench,gcr_fast/rev3/design.json,$(GCR_FAST_REV3))

# REVISION 3 FOUR-STATE CHECKS
rev3_xcheck = $(MAKE) --no-print-directory xcheck SIM_DESIGN=$(1) SIM_BUILD=$(2)/xcheck XCHECK_BENCH=$(2)/tb/gcr_xcheck_tb.sv

.PHONY: rev3-xcheck gcr16-rev3-xcheck gcr_lp-rev3-xcheck gcr_fast-rev3-xcheck
rev3-xcheck: rev3-sources
	$(call rev3_xcheck,rev3/design.json,$(REV3))

gcr16-rev3-xcheck: gcr16-rev3-sources
	$(call rev3_xcheck,gcr16/rev3/design.json,$(GCR16_REV3))

gcr_lp-rev3-xcheck: gcr_lp-rev3-sources
	$(call rev3_xcheck,gcr_lp/rev3/design.json,$(GCR_LP_REV3))

gcr_fast-rev3-xcheck: gcr_fast-rev3-sources
	$(call rev3_xcheck,gcr_fast/rev3/design.json,$(GCR_FAST_REV3))

# DELIVERED LAYOUTS
# A level's layout synthesizes the revision 3 copy that its design file names, so the copy is built first.
ifneq ($(filter rev3/design.json gcr16/rev3/design.json gcr_lp/rev3/design.json gcr_fast/rev3/design.json,$(DESIGN_JSON)),)
$(BUILD)/stamps/synth: $(if $(filter rev3/design.json,$(DESIGN_JSON)),rev3-sources,$(DESIGN_JSON:%/rev3/design.json=%-rev3-sources))
endif
