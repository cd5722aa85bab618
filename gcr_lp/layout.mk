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

# The sign-off's power check over gcr_lp's locked window, the adapted phase, on the lane-only layout, and its
# split (make power-split LEVEL=gcr_lp-lane POWER_RUN=build/gcr_lp-lane-power).
.PHONY: gcr_lp-lane-power
gcr_lp-lane-power:
	@test -f $(GCR_LP_LANE)/6_final.def || { echo "gcr_lp-lane-power: make gcr_lp-lane-route first"; exit 1; }
	@{ echo 'include = ["signoff/gcr_lp.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_lp_power.toml"]'; \
	  echo 'name = "gcr_lp-lane"'; echo 'design = "$(GCR_LP_LANE)/design.json"'; echo 'patience = 3'; \
	  echo '[files]'; echo 'synth = "$(GCR_LP_LANE)/1_synth.v"'; echo 'def = "$(GCR_LP_LANE)/6_final.def"'; \
	  } > $(GCR_LP_LANE)/power.toml
	$(SIGNOFF) run $(GCR_LP_LANE)/power.toml --only power -j 4 --out build/gcr_lp-lane-power \
	  > build/gcr_lp-lane-power.log 2>&1 || { tail -20 build/gcr_lp-lane-power.log; exit 1; }
	@grep -E '^figures|power' build/gcr_lp-lane-power.log | head -5

# VIEWS
# The common views rule with the cell name gcr, under build/gcr_lp/views.
GCR_LP_VIEWS := $(addprefix $(GCR_LP_BUILD)/views/,gcr.lef gcr.v gcr.sdc gcr_shift.sdc check_abstract.log gcr.gds \
  gcr_slow.spef gcr_typical.spef gcr_fast.spef gcr_slow.lib gcr_typical.lib gcr_fast.lib)
.PHONY: gcr_lp-layout gcr_lp-views gcr_lp-update-views
gcr_lp-layout:
	$(GCR_LP_RUN) finish

gcr_lp-views:
	$(GCR_LP_RUN) $(GCR_LP_VIEWS)

# The abstract and the slow and fast timing views go to views/gcr_lp by hand after a change of the layout.
gcr_lp-update-views: gcr_lp-views
	@mkdir -p views/gcr_lp
	@for view in gcr.lef gcr_slow.lib gcr_fast.lib; do \
	  head -1 $(GCR_LP_BUILD)/views/$$view | grep -q 'Written by make views' \
	    || { echo "$$view: its first line does not name make views"; exit 1; }; \
	  cp $(GCR_LP_BUILD)/views/$$view views/gcr_lp/$$view; done

# LAYOUT PICTURE
.PHONY: gcr_lp-picture
gcr_lp-picture:
	$(GCR_LP_RUN) $(GCR_LP_BUILD)/6_final.def
	@mkdir -p build/picture
	klayout -b -zz -r flow/picture.py -rd def_file=$(GCR_LP_BUILD)/6_final.def -rd png_file=doc/images/gcr_lp_layout.png \
	  > build/picture/gcr_lp.log 2>&1 || { tail -20 build/picture/gcr_lp.log; exit 1; }
	@tail -1 build/picture/gcr_lp.log

# STAGE SLACK AT PLACEMENT
.PHONY: gcr_lp-stage-slack-place
gcr_lp-stage-slack-place:
	$(GCR_LP_RUN) check-stage-slack-run CHECK_DB=$(GCR_LP_BUILD)/3_place.odb

# SCAN SHIFT
GCR_LP_SCAN_BUILD ?= $(GCR_LP_BUILD)/scan
.PHONY: gcr_lp-scan-sim
gcr_lp-scan-sim:
	$(GCR_LP_RUN) scan-sim SCAN_BUILD=$(GCR_LP_SCAN_BUILD)

# OWN CHECKS
# Every own check of the layout on gcr_lp's final database, whatever the others gave.
GCR_LP_KEEP := -o $(GCR_LP_BUILD)/6_final.odb -o $(GCR_LP_BUILD)/6_final.def -o $(GCR_LP_BUILD)/6_final.gds
.PHONY: gcr_lp-checks
gcr_lp-checks:
	@status=0; \
	$(GCR_LP_RUN) check-floorplan-run || status=1; \
	$(GCR_LP_RUN) gcr_lp-stage-slack-place || status=1; \
	$(GCR_LP_RUN) -k check-insertion-run check-stage-slack-run check-utilization-run check-views report-spares \
	  check-report-spares report-reset check-reset-root check-reset-root-fault $(GCR_LP_KEEP) || status=1; \
	$(MAKE) --no-print-directory gcr_lp-check-pins || status=1; \
	$(GCR_LP_RUN) gcr_lp-scan-sim || status=1; \
	$(MAKE) --no-print-directory gcr_lp-rev3-xcheck || status=1; \
	exit $$status

# EXTRA RULES ON GCR_LP
.PHONY: drc-extra-gcr_lp
drc-extra-gcr_lp:
	$(MAKE) --no-print-directory drc-extra DESIGN=gcr_lp DRC_EXTRA_CONFIG=signoff/gcr_lp.toml \
	  DRC_EXTRA_GDS=$(GCR_LP_BUILD)/6_final.gds DRC_EXTRA_BUILD=build/drc-extra-gcr_lp $(GCR_LP_KEEP)

# RELEASE 1.6 FINAL DEF
# Every layer of gcr_lp is its own, so its final DEF gets a digest of its own at release (gcr_lp/release-1.6.sha256,
# written by make record-gcr_lp-def from the release's rebuild). GCR_LP_DEF may name another DEF. Release
# 1.4's digest stays in gcr_lp/release-1.4.sha256.
GCR_LP_DEF ?= $(GCR_LP_BUILD)/6_final.def
GCR_LP_DEF_RECORD := gcr_lp/release-1.6.sha256
.PHONY: check-gcr_lp-def check-gcr_lp-def-fault record-gcr_lp-def

check-gcr_lp-def: $(GCR_LP_DEF)
	@recorded=$$(awk 'NR == 1 && $$1 ~ /^[0-9a-f]{64}$$/ {print $$1}' $(GCR_LP_DEF_RECORD) 2>/dev/null); \
	actual=$$(sha256sum < $(GCR_LP_DEF) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "gcr_lp def: no digest in $(GCR_LP_DEF_RECORD)"; exit 1; \
	elif [ "$$recorded" = "$$actual" ]; then echo "gcr_lp def: $(GCR_LP_DEF) is release 1.6's final DEF"; \
	else echo "gcr_lp def: $(GCR_LP_DEF) differs from release 1.6's final DEF ($$actual, recorded $$recorded)"; exit 1; fi

# The check must stop a DEF that differs from release 1.6's in one coordinate (the first placed cell's x).
check-gcr_lp-def-fault: $(GCR_LP_DEF)
	@mkdir -p build/gcr_lp-def-fault
	perl -pe 'if (!$$done && s/(PLACED \( )(\d+)/$$1 . ($$2 + 1)/e) { $$done = 1 }' $(GCR_LP_DEF) \
	  > build/gcr_lp-def-fault/6_final.def
	@! cmp -s $(GCR_LP_DEF) build/gcr_lp-def-fault/6_final.def || { echo "gcr_lp def check: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-gcr_lp-def GCR_LP_DEF=build/gcr_lp-def-fault/6_final.def; then \
	  echo "FAIL gcr_lp def check: a changed DEF passed"; exit 1; fi
	@echo "PASS gcr_lp def check: the changed DEF was stopped"

record-gcr_lp-def: $(GCR_LP_DEF)
	@echo "$$(sha256sum < $(GCR_LP_DEF) | cut -d' ' -f1)  6_final.def" > $(GCR_LP_DEF_RECORD)
	@cat $(GCR_LP_DEF_RECORD)

# EQUIVALENCE
# The netlist of gcr_lp's final database against its RTL, with the synthesis stages as hints.
.PHONY: gcr_lp-equivalence
gcr_lp-equivalence:
	$(GCR_LP_RUN) equivalence-layout EQUIVALENCE_DB=$(GCR_LP_BUILD)/6_final.odb EQ_BUILD=build/eqcheck-gcr_lp \
	  $(GCR_LP_KEEP)
