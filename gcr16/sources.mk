# GCR16 SOURCES
# The derivative's RTL and testbench are release 1.1's with revision 2's patch of eco/ and then the derivative's
# own patch of gcr16/ applied, in a copy under build/gcr16, so that rtl/ and tb/ stay as released. A patch must
# apply exactly: any hunk that would need fuzz is rejected and stops the build.
GCR16 := build/gcr16
GCR16_DESIGN := gcr16/design.json
GCR16_SOURCES := $(shell $(PYTHON) -c 'import json; design = json.load(open("$(GCR16_DESIGN)")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')
.PHONY: gcr16-sources
gcr16-sources: $(GCR16_SOURCES) $(GCR16)/tb/gcr_xcheck_tb.sv

define gcr16_patch
	@mkdir -p $(dir $@)
	@cp $< $@.part
	@for change in $(filter %.patch,$^); do \
	  patch -s --fuzz=0 --reject-file=- -o - $@.part $$change > $@.next \
	    || { echo "$$change does not apply exactly to $<"; rm -f $@.part $@.next; exit 1; }; \
	  mv $@.next $@.part; \
	done
	@mv $@.part $@
endef

$(GCR16)/rtl/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch gcr16/$$*.patch)
	$(gcr16_patch)

$(GCR16)/rtl/gcr16.sv: rtl/gcr.sv gcr16/gcr16.patch
	$(gcr16_patch)

$(GCR16)/rtl/gcr_sram_256x16.sv: gcr16/gcr_sram_256x16.sv
	@mkdir -p $(dir $@)
	cp $< $@

$(GCR16)/tb/%.sv: tb/%.sv $$(wildcard eco/$$*.patch gcr16/$$*.patch)
	$(gcr16_patch)

# GCR16 BENCH
# Every run of the design file, two-state as in the sign-off's own build, with the models of the design's own
# macros (the 256x16 tap store among them) in place of the simulator include's list.
GCR16_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GCR16_DESIGN)"))["macros"]))')
GCR16_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(GCR16_MACROS),$(SRAM_MODEL_DIR)/$(macro).v) $(CLOCK_GATE_MODEL)
.PHONY: gcr16-bench
gcr16-bench: gcr16-sources
	$(MAKE) --no-print-directory bench SIM_DESIGN=$(GCR16_DESIGN) SIM_BUILD=$(GCR16)/bench SIM_STATES=2 \
	  SIM_CASES=tests/cases16 SIM_MODELS="$(GCR16_MODELS)"
