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
# SIGN-OFF
# The whole sign-off on the layout rebuilt from this checkout, then the project's own checks.
signoff: finish
	signoff run signoff/gcr.toml --out build/signoff/gcr > build/signoff_gcr.log 2>&1; status=$$?; tail -40 build/signoff_gcr.log; \
	  $(MAKE) check-floorplan check-insertion check-stage-slack check-utilization scan-sim xcheck || status=1; exit $$status

# CONTINUOUS INTEGRATION
# Every step prints PASS or FAIL with its log, and the last line counts them. The flow runs at full size
# through detailed routing; its own slack and router checks fail unless signoff/pending lists the item.
CI_DIR := build/ci
CI_RESULTS := $(CI_DIR)/results
CI_FUNCTION := lock,design,bench,coverage,mutants

# A step that fails while signoff/pending lists its name as an own key stays open: it is printed with its
# log and the pending reason, and does not stop the landing.
define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); if $(2) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; \
	  elif grep -q '^$(1)[[:space:]]' signoff/pending 2>/dev/null; then verdict=OPEN; else verdict=FAIL; fi; \
	  echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_RESULTS); \
	  if [ $$verdict != PASS ]; then tail -25 $(CI_DIR)/$(1).log; grep '^$(1)[[:space:]]' signoff/pending 2>/dev/null || true; fi
endef

.PHONY: ci ci-routed
ci:
	@rm -f $(CI_RESULTS)
	$(call ci_step,function,signoff run signoff/gcr.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function)
	$(call ci_step,synthesis-16,$(MAKE) synth LANES=16 BUILD=build/gcr16)
	$(call ci_step,synthesis,$(MAKE) synth)
	$(call ci_step,place,$(MAKE) place)
	$(call ci_step,early,$(MAKE) early)
	$(call ci_step,route,$(MAKE) finish)
	$(call ci_step,routed-checks,$(MAKE) ci-routed)
	$(call ci_step,check-floorplan,$(MAKE) check-floorplan)
	$(call ci_step,scan-shift,$(MAKE) scan-sim)
	$(call ci_step,equivalence,$(MAKE) equivalence-layout EQ_WALL_S=900)
	$(call ci_step,four-state,$(MAKE) xcheck)
	@passed=$$(grep -c '^PASS' $(CI_RESULTS)); failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	  open=$$(grep -c '^OPEN' $(CI_RESULTS)); echo "open items listed in signoff/pending: $$open"; \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Negative slack or router violations of the routed database fail here unless signoff/pending lists them.
ci-routed: $(BUILD)/6_final.rpt
	@pending=$$(cat signoff/pending 2>/dev/null); status=0; \
	  for figure in setup_wns_slow hold_wns_fast hold_wns_slow; do \
	    value=$$(awk -v key=$$figure '$$1 == key {print $$2}' $(BUILD)/6_final.rpt); \
	    if [ -z "$$value" ]; then echo "ci-routed: $$figure missing from the final report"; status=1; \
	    elif awk -v v=$$value 'BEGIN {exit !(v < 0)}'; then \
	      if echo "$$pending" | grep -q '^gcr:slack'; then echo "ci-routed: $$figure $$value ns, listed in signoff/pending"; \
	      else echo "ci-routed: $$figure $$value ns is negative and not listed"; status=1; fi; \
	    else echo "ci-routed: $$figure $$value ns"; fi; \
	  done; \
	  violations=$$(grep -c . $(BUILD)/5_2_route_drc.rpt); \
	  if [ "$$violations" -ne 0 ] && ! echo "$$pending" | grep -q '^gcr:routing'; then \
	    echo "ci-routed: $$violations router violations not listed"; status=1; else echo "ci-routed: $$violations router violations"; fi; \
	  exit $$status
