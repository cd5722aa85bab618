# EQUAL FUNCTION OF THE NEW LANES
# The filter and two lanes of a gcr_lp RTL copy are run beside revision 2's on the same random stimulus, and
# every filter port, every lane's data output and product (the new product one cycle earlier) and the ports of
# a FIR and a window lane pair are compared in every cycle. EQUAL_RTL names the copy: by default the one that
# GCR_LP_MEASURES selects (all measures in build/gcr_lp/rtl, "lane" alone in build/gcr_lp-lane/rtl).
.SECONDEXPANSION:
EQUAL_RTL ?= $(GCR_LP_ROOT)/rtl
EQUAL_SEED ?= 20260102
EQUAL_CYCLES ?= 1100000
EQUAL_ROOT := build/gcr_lp-equal
EQUAL_BUILD = $(EQUAL_ROOT)/$(subst /,-,$(patsubst build/%/rtl,%,$(EQUAL_RTL)))
EQUAL_MODULES := gcr_clock_gate gcr_sram_1024x16 gcr_lane gcr_adder_tree gcr_filter
EQUAL_NEW_FILES = $(foreach module,$(EQUAL_MODULES),$(EQUAL_RTL)/$(module).sv)
EQUAL_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $(CLOCK_GATE_MODEL)
.PHONY: gcr_lp-equal gcr_lp-equal-fault

# REVISION 2'S SIDE
# Release 1.1's files with revision 2's patch where there is one, in a copy of the check's own. Each module
# of the copy takes the prefix rev2_, so that both sides can stand in one simulation.
EQUAL_REV2 := $(EQUAL_ROOT)/rev2
EQUAL_REV2_FILES := $(foreach module,$(EQUAL_MODULES),$(EQUAL_REV2)/$(module).sv)
equal_space := $(subst ,, )
equal_rename := $(subst $(equal_space),|,$(EQUAL_MODULES))

$(EQUAL_REV2)/%.sv: rtl/%.sv $$(wildcard eco/$$*.patch)
	@mkdir -p $(dir $@)
	@if [ -f eco/$*.patch ]; then patch -s --fuzz=0 -o - $< eco/$*.patch > $@.patched || { rm -f $@.patched; exit 1; }; \
	else cp $< $@.patched; fi
	@sed -E 's/\b($(equal_rename))\b/rev2_\1/g' $@.patched > $@ && rm -f $@.patched
	@grep -q '^module rev2_$*\b' $@ || { echo "equal: $@ has no module rev2_$*"; rm -f $@; exit 1; }

# BUILD AND RUN
$(EQUAL_ROOT)/%/verilated/gcr_equal_tb: gcr_lp/equal_tb.sv gcr_lp/equal.mk $(EQUAL_REV2_FILES) $(EQUAL_MODELS) \
  $$(EQUAL_NEW_FILES)
	@$(call check_sim_build,$(EQUAL_ROOT)/$*,gcr_equal_tb,$(EQUAL_MODELS) $(EQUAL_NEW_FILES) $(EQUAL_REV2_FILES) \
	  gcr_lp/equal_tb.sv)

# The run passes only on its own verdict line and a clean exit, so a crash, a time-out or a cut log fails.
gcr_lp-equal: $$(EQUAL_BUILD)/verilated/gcr_equal_tb
	@start=$$(date +%s); \
	timeout 600 $(call check_sim_run,$(EQUAL_BUILD),gcr_equal_tb,+seed=$(EQUAL_SEED) +cycles=$(EQUAL_CYCLES)) \
	  > $(EQUAL_BUILD)/equal.log 2>&1; \
	status=$$?; \
	grep -E '^(EQUAL|NOTE|MISMATCH)' $(EQUAL_BUILD)/equal.log; \
	echo "equal: $(EQUAL_RTL) against revision 2 in $$(( $$(date +%s) - start )) s, log $(EQUAL_BUILD)/equal.log"; \
	verdict=$$($(call check_sim_verdict,$(EQUAL_BUILD)/equal.log)); \
	case "$$verdict" in "EQUAL PASS "*) [ $$status -eq 0 ] || { echo "equal: exit status $$status"; false; } ;; \
	*) echo "equal: FAIL"; false ;; esac

# FAULT RUN
# Two mutants, each in a copy of its own: the new lane takes the lower five tap bits as signed, so that every
# tap with bit 4 set is 32 short in the low term, and the output stage takes out_data from the rounding logic
# instead of round_data. The run passes only if the check stops each of them on a mismatch, and not on a
# build fault or a crash.
EQUAL_FAULT := $(EQUAL_ROOT)/fault
equal_mutant_lane := gcr_lane.sv s/\$$signed({1.b0, operand_tap\[4:0\]})/$$signed(operand_tap[4:0])/
equal_mutant_output := gcr_filter.sv s/out_data <= round_data;/out_data <= output_value;/

# $(call equal_mutant_run,NAME,FILE,SED)
define equal_mutant_run
	@mkdir -p $(EQUAL_FAULT)/$(1)/rtl
	@cp $(EQUAL_NEW_FILES) $(EQUAL_FAULT)/$(1)/rtl/
	@sed '$(3)' $(EQUAL_RTL)/$(2) > $(EQUAL_FAULT)/$(1)/rtl/$(2)
	@! cmp -s $(EQUAL_RTL)/$(2) $(EQUAL_FAULT)/$(1)/rtl/$(2) \
	  || { echo "FAIL equal fault: mutant $(1) did not apply to $(EQUAL_RTL)/$(2)"; exit 1; }
	@diff $(EQUAL_RTL)/$(2) $(EQUAL_FAULT)/$(1)/rtl/$(2) | grep '^[<>]'; true
	@if $(MAKE) --no-print-directory gcr_lp-equal EQUAL_RTL=$(EQUAL_FAULT)/$(1)/rtl > $(EQUAL_FAULT)/$(1)/run.log 2>&1; \
	then cat $(EQUAL_FAULT)/$(1)/run.log; echo "FAIL equal fault: mutant $(1) passed"; exit 1; fi
	@grep -E '^EQUAL FAIL' $(EQUAL_FAULT)/$(1)/run.log
	@grep -q '^MISMATCH ' $(EQUAL_FAULT)/$(1)/run.log && grep -q '^EQUAL FAIL ' $(EQUAL_FAULT)/$(1)/run.log \
	  || { tail -n 20 $(EQUAL_FAULT)/$(1)/run.log; echo "FAIL equal fault: mutant $(1) failed without a mismatch"; exit 1; }
	@echo "PASS equal fault: mutant $(1) of $(EQUAL_RTL)/$(2) was stopped"
endef

gcr_lp-equal-fault: $$(EQUAL_NEW_FILES)
	$(call equal_mutant_run,lane,$(word 1,$(equal_mutant_lane)),$(wordlist 2,20,$(equal_mutant_lane)))
	$(call equal_mutant_run,output,$(word 1,$(equal_mutant_output)),$(wordlist 2,20,$(equal_mutant_output)))
