# GCR16 LAYOUT
# The derivative runs the common flow with DESIGN=gcr16 (make place DESIGN=gcr16, and so on) in build/gcr16,
# with the settings and floorplan of flow/gcr16. Its RTL is built first.
ifeq ($(DESIGN),gcr16)
$(BUILD)/stamps/synth: gcr16-sources

# The scan run takes the 256x16 tap store's model in place of the 512x16.
SCAN_SRAM_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,1024x16 1024x32 1024x64 256x16 512x32,$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
endif

GCR16_BUILD := build/gcr16
GCR16_RUN = $(MAKE) --no-print-directory DESIGN=gcr16

# VIEWS
# The common views rule with the derivative's names (gcr16.lef, gcr16_slow.lib and so on).
GCR16_VIEWS := $(addprefix $(GCR16_BUILD)/views/,gcr16.lef gcr16.v gcr16.sdc gcr16_shift.sdc check_abstract.log gcr16.gds \
  gcr16_slow.spef gcr16_typical.spef gcr16_fast.spef gcr16_slow.lib gcr16_typical.lib gcr16_fast.lib)
.PHONY: gcr16-views
gcr16-views:
	$(GCR16_RUN) $(GCR16_VIEWS)

# LAYOUT PICTURE
# doc/images/gcr16_layout.png, with cells coloured by unit, from the final DEF.
.PHONY: gcr16-picture
gcr16-picture:
	$(GCR16_RUN) $(GCR16_BUILD)/6_final.def
	@mkdir -p build/picture
	klayout -b -zz -r flow/picture.py -rd def_file=$(GCR16_BUILD)/6_final.def -rd png_file=doc/images/gcr16_layout.png \
	  > build/picture/gcr16.log 2>&1 || { tail -20 build/picture/gcr16.log; exit 1; }
	@tail -1 build/picture/gcr16.log

# STAGE SLACK AT PLACEMENT
# The tree's split over two stages is judged on the placed database as well, with ideal clocks.
.PHONY: gcr16-stage-slack-place
gcr16-stage-slack-place:
	$(GCR16_RUN) check-stage-slack-run CHECK_DB=$(GCR16_BUILD)/3_place.odb

# FLOORPLAN CHECK ON AN OUTLINE THAT IS TOO SMALL
# The floorplan is drawn again in a scratch folder on a die 1938 x 1292 um, which leaves the host strip under
# its least width, and the floorplan check must fail there on the host strip.
GCR16_SMALL := build/gcr16-small
GCR16_SMALL_OUTLINE := 1938.0 1292.0
.PHONY: gcr16-check-floorplan-small
gcr16-check-floorplan-small:
	$(GCR16_RUN) synth
	@mkdir -p $(GCR16_SMALL)
	cp $(GCR16_BUILD)/1_synth.v $(GCR16_BUILD)/1_synth.sdc $(GCR16_SMALL)/
	GCR_OUTLINE="$(GCR16_SMALL_OUTLINE)" GCR_DESIGN=gcr16 GCR_RESULTS=$(GCR16_SMALL) $(LAYOUT) -exit flow/gcr16/floorplan.tcl \
	  > $(GCR16_SMALL)/2_floorplan.log 2>&1 || { tail -20 $(GCR16_SMALL)/2_floorplan.log; exit 1; }
	@if GCR_CHECK_DB=$(GCR16_SMALL)/2_floorplan.odb GCR_CHECK_STAGE=floorplan GCR_DESIGN=gcr16 GCR_RESULTS=$(GCR16_SMALL) \
	  $(LAYOUT) -exit flow/check_floorplan.tcl > $(GCR16_SMALL)/check_floorplan.log 2>&1; then \
	  echo "FAIL floorplan check: the outline of $(GCR16_SMALL_OUTLINE) um passed"; exit 1; fi
	@grep -E '^(MISS|floorplan check)' $(GCR16_SMALL)/check_floorplan.log
	@grep -q '^MISS  rows/host_strip' $(GCR16_SMALL)/check_floorplan.log \
	  || { echo "FAIL floorplan check: no host strip miss on the small outline"; exit 1; }
	@echo "PASS floorplan check: the outline of $(GCR16_SMALL_OUTLINE) um fails on its host strip"

# FLOORPLAN CHECK ON A FAULTY FLOORPLAN
# A copy of the floorplan with the tap store stacked on the history copy, the clk pin inside the history copy's
# halo and the Metal5 straps over the history copy removed must fail on each of the three.
GCR16_FAULT := build/gcr16-fault
.PHONY: gcr16-check-floorplan-fault
gcr16-check-floorplan-fault:
	$(GCR16_RUN) floorplan
	@mkdir -p $(GCR16_FAULT)
	GCR_CHECK_DB=$(GCR16_BUILD)/2_floorplan.odb GCR_FAULT_DB=$(GCR16_FAULT)/2_floorplan.odb GCR_DESIGN=gcr16 \
	  GCR_RESULTS=$(GCR16_FAULT) $(LAYOUT) -exit flow/gcr16/floorplan_fault.tcl > $(GCR16_FAULT)/fault.log 2>&1 \
	  || { tail -20 $(GCR16_FAULT)/fault.log; exit 1; }
	@if GCR_CHECK_DB=$(GCR16_FAULT)/2_floorplan.odb GCR_CHECK_STAGE=floorplan GCR_DESIGN=gcr16 GCR_RESULTS=$(GCR16_FAULT) \
	  $(LAYOUT) -exit flow/check_floorplan.tcl > $(GCR16_FAULT)/check_floorplan.log 2>&1; then \
	  echo "FAIL floorplan check: the faulty floorplan passed"; exit 1; fi
	@grep -E '^(MISS|floorplan check)' $(GCR16_FAULT)/check_floorplan.log
	@for item in rows/clock_channel rows/pin_edges supply/sram_straps; do \
	  grep -q "^MISS  $$item " $(GCR16_FAULT)/check_floorplan.log \
	    || { echo "FAIL floorplan check: no $$item miss on the faulty floorplan"; exit 1; }; done
	@echo "PASS floorplan check: the faulty floorplan fails on the clock channel, the pin edges and the straps"

# SCAN SHIFT
# The shift testbench takes gcr16 as its top and the chains of gcr16's own report.
GCR16_SCAN_BUILD ?= $(GCR16_BUILD)/scan
.PHONY: gcr16-scan-sim
gcr16-scan-sim:
	$(GCR16_RUN) scan-sim SCAN_BUILD=$(GCR16_SCAN_BUILD)

# OWN CHECKS
# Every own check of the layout on the derivative's final database, whatever the others gave.
GCR16_KEEP := -o $(GCR16_BUILD)/6_final.odb -o $(GCR16_BUILD)/6_final.def -o $(GCR16_BUILD)/6_final.gds
.PHONY: gcr16-checks
gcr16-checks:
	@status=0; \
	$(GCR16_RUN) check-floorplan-run || status=1; \
	$(GCR16_RUN) gcr16-stage-slack-place || status=1; \
	$(GCR16_RUN) -k check-insertion-run check-stage-slack-run check-utilization-run check-views report-spares \
	  check-report-spares report-reset check-reset-root $(GCR16_KEEP) || status=1; \
	$(GCR16_RUN) gcr16-check-floorplan-small || status=1; \
	$(GCR16_RUN) gcr16-check-floorplan-fault || status=1; \
	$(GCR16_RUN) gcr16-scan-sim || status=1; \
	exit $$status

# COMMITTED VIEWS
# The abstract and the slow and fast timing views go to views/gcr16/rev3 by hand, as for gcr, after a change of
# the layout. views/gcr16 keeps release 1.3's, whose pins revision 3 keeps.
.PHONY: gcr16-update-views
gcr16-update-views: gcr16-views
	@mkdir -p views/gcr16/rev3
	@for view in gcr16.lef gcr16_slow.lib gcr16_fast.lib; do \
	  head -1 $(GCR16_BUILD)/views/$$view | grep -q 'Written by make views' \
	    || { echo "$$view: its first line does not name make views"; exit 1; }; \
	  cp $(GCR16_BUILD)/views/$$view views/gcr16/rev3/$$view; done

# EXTRA RULES ON GCR16
# The deck's extra rules, which the sign-off's configuration leaves out, run once on the derivative's final GDS,
# as drc-extra-rev2 does for revision 2. Density is not checked.
.PHONY: drc-extra-gcr16
drc-extra-gcr16:
	$(MAKE) --no-print-directory drc-extra DESIGN=gcr16 DRC_EXTRA_CONFIG=signoff/gcr16.toml \
	  DRC_EXTRA_GDS=$(GCR16_BUILD)/6_final.gds DRC_EXTRA_BUILD=build/drc-extra-gcr16 $(GCR16_KEEP)

# RELEASE 1.6 FINAL DEF
# gcr16 is built from patches on the released files, so a patch that applies differently or a shared flow change
# would change release 1.6's layout unseen. Its final DEF must have the digest recorded from the release's
# rebuild (gcr16/release-1.6.sha256, written by make record-gcr16-def). GCR16_DEF may name another DEF. Release
# 1.3's digest stays in gcr16/release-1.3.sha256.
GCR16_DEF ?= $(GCR16_BUILD)/6_final.def
GCR16_DEF_RECORD := gcr16/release-1.6.sha256
.PHONY: check-gcr16-def check-gcr16-def-fault record-gcr16-def

check-gcr16-def: $(GCR16_DEF)
	@recorded=$$(awk 'NR == 1 && $$1 ~ /^[0-9a-f]{64}$$/ {print $$1}' $(GCR16_DEF_RECORD) 2>/dev/null); \
	actual=$$(sha256sum < $(GCR16_DEF) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "gcr16 def: no digest in $(GCR16_DEF_RECORD)"; exit 1; \
	elif [ "$$recorded" = "$$actual" ]; then echo "gcr16 def: $(GCR16_DEF) is release 1.6's final DEF"; \
	else echo "gcr16 def: $(GCR16_DEF) differs from release 1.6's final DEF ($$actual, recorded $$recorded)"; exit 1; fi

# The check must stop a DEF that differs from release 1.6's in one coordinate (the first placed cell's x).
check-gcr16-def-fault: $(GCR16_DEF)
	@mkdir -p build/gcr16-def-fault
	perl -pe 'if (!$$done && s/(PLACED \( )(\d+)/$$1 . ($$2 + 1)/e) { $$done = 1 }' $(GCR16_DEF) \
	  > build/gcr16-def-fault/6_final.def
	@! cmp -s $(GCR16_DEF) build/gcr16-def-fault/6_final.def || { echo "gcr16 def check: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-gcr16-def GCR16_DEF=build/gcr16-def-fault/6_final.def; then \
	  echo "FAIL gcr16 def check: a changed DEF passed"; exit 1; fi
	@echo "PASS gcr16 def check: the changed DEF was stopped"

# Writes the record from the DEF that make rebuilt. Run it only on a clean rebuild of the release commit.
record-gcr16-def: $(GCR16_DEF)
	@echo "$$(sha256sum < $(GCR16_DEF) | cut -d' ' -f1)  6_final.def" > $(GCR16_DEF_RECORD)
	@cat $(GCR16_DEF_RECORD)
