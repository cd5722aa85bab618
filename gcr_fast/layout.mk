# GCR_FAST LAYOUT
# The speed grade runs the common flow with DESIGN=gcr_fast in build/gcr_fast, with gcr's floorplan, the
# constraints of constraints/gcr_fast and the settings of flow/gcr_fast. Its RTL is built first.
ifeq ($(DESIGN),gcr_fast)
$(BUILD)/stamps/synth: gcr_fast-sources
endif

GCR_FAST_BUILD := build/gcr_fast
GCR_FAST_RUN = $(MAKE) --no-print-directory DESIGN=gcr_fast

# PATH GROUPS
# Worst setup slack of each path group (SRAM reads and inputs by macro, ports, units, crossings) on the database
# that CHECK_DB names, at GROUP_CORNER, into build/gcr_fast/path_groups_<stage>_<corner>.rpt.
GROUP_CORNER ?= slow
.PHONY: gcr_fast-path-groups
gcr_fast-path-groups:
	@GCR_CHECK_DB=$(CHECK_DB) GCR_CORNER=$(GROUP_CORNER) $(LAYOUT_RUN) flow/report_path_groups.tcl \
	  > $(GCR_FAST_BUILD)/path_groups.log 2>&1; status=$$?; \
	  report=$(GCR_FAST_BUILD)/path_groups_$(basename $(notdir $(CHECK_DB)))_$(GROUP_CORNER).rpt; \
	  sed -n '/^path groups at/,$$p' $(GCR_FAST_BUILD)/path_groups.log | grep -E '^(path|group|FAIL)' > $$report; cat $$report; \
	  grep -q '^path groups: ' $$report || { echo "FAIL path groups: no report"; tail -5 $(GCR_FAST_BUILD)/path_groups.log; status=1; }; \
	  exit $$status

# SRAM READS
# Every read bit's pin-to-register wire, and each SRAM's clock pin beside its read registers with the setup and
# hold at its inputs, into build/gcr_fast/sram_reads_<stage>_<corner>.rpt.
.PHONY: gcr_fast-sram-reads
gcr_fast-sram-reads:
	@GCR_CHECK_DB=$(CHECK_DB) GCR_CORNER=$(GROUP_CORNER) $(LAYOUT_RUN) flow/report_sram_reads.tcl \
	  > $(GCR_FAST_BUILD)/sram_reads.log 2>&1; status=$$?; \
	  report=$(GCR_FAST_BUILD)/sram_reads_$(basename $(notdir $(CHECK_DB)))_$(GROUP_CORNER).rpt; \
	  sed -n '/^sram reads at/,$$p' $(GCR_FAST_BUILD)/sram_reads.log | grep -E '^(sram|wire|clock|FAIL)' > $$report; \
	  grep -E '^(sram|clock|FAIL)' $$report; \
	  grep -q '^sram reads: ' $$report || { echo "FAIL sram reads: no report"; tail -5 $(GCR_FAST_BUILD)/sram_reads.log; status=1; }; \
	  exit $$status

# ONE MEASURE SET
# The layout with only the read measures that MEASURES names (place, slew, lead; "none" for gcr_lp's settings),
# in build/gcr_fast-<measures>, with its path groups and SRAM reads on the final database.
MEASURES ?= none
GCR_FAST_MEASURE_BUILD := build/gcr_fast-$(subst $(space),-,$(MEASURES))
.PHONY: gcr_fast-measure
gcr_fast-measure: gcr_fast-sources
	GCR_FAST_MEASURES="$(MEASURES)" $(MAKE) --no-print-directory DESIGN=gcr_fast BUILD=$(GCR_FAST_MEASURE_BUILD) \
	  $(GCR_FAST_MEASURE_BUILD)/6_final.odb
	GCR_FAST_MEASURES="$(MEASURES)" $(MAKE) --no-print-directory DESIGN=gcr_fast BUILD=$(GCR_FAST_MEASURE_BUILD) \
	  GCR_FAST_BUILD=$(GCR_FAST_MEASURE_BUILD) CHECK_DB=$(GCR_FAST_MEASURE_BUILD)/6_final.odb \
	  -o $(GCR_FAST_MEASURE_BUILD)/6_final.odb gcr_fast-path-groups gcr_fast-sram-reads

# VIEWS
# The common views rule with the cell name gcr, under build/gcr_fast/views.
GCR_FAST_VIEWS := $(addprefix $(GCR_FAST_BUILD)/views/,gcr.lef gcr.v gcr.sdc gcr_shift.sdc check_abstract.log gcr.gds \
  gcr_slow.spef gcr_typical.spef gcr_fast.spef gcr_slow.lib gcr_typical.lib gcr_fast.lib)
.PHONY: gcr_fast-layout gcr_fast-views gcr_fast-update-views
gcr_fast-layout:
	$(GCR_FAST_RUN) finish

gcr_fast-views:
	$(GCR_FAST_RUN) $(GCR_FAST_VIEWS)

# The abstract and the slow and fast timing views go to views/gcr_fast by hand after a change of the layout.
gcr_fast-update-views: gcr_fast-views
	@mkdir -p views/gcr_fast
	@for view in gcr.lef gcr_slow.lib gcr_fast.lib; do \
	  head -1 $(GCR_FAST_BUILD)/views/$$view | grep -q 'Written by make views' \
	    || { echo "$$view: its first line does not name make views"; exit 1; }; \
	  cp $(GCR_FAST_BUILD)/views/$$view views/gcr_fast/$$view; done

# LAYOUT PICTURE
.PHONY: gcr_fast-picture
gcr_fast-picture:
	$(GCR_FAST_RUN) $(GCR_FAST_BUILD)/6_final.def
	@mkdir -p build/picture
	klayout -b -zz -r flow/picture.py -rd def_file=$(GCR_FAST_BUILD)/6_final.def -rd png_file=doc/images/gcr_fast_layout.png \
	  > build/picture/gcr_fast.log 2>&1 || { tail -20 build/picture/gcr_fast.log; exit 1; }
	@tail -1 build/picture/gcr_fast.log

# STAGE SLACK AT PLACEMENT
.PHONY: gcr_fast-stage-slack-place
gcr_fast-stage-slack-place:
	$(GCR_FAST_RUN) check-stage-slack-run CHECK_DB=$(GCR_FAST_BUILD)/3_place.odb

# SCAN SHIFT
GCR_FAST_SCAN_BUILD ?= $(GCR_FAST_BUILD)/scan
.PHONY: gcr_fast-scan-sim
gcr_fast-scan-sim:
	$(GCR_FAST_RUN) scan-sim SCAN_BUILD=$(GCR_FAST_SCAN_BUILD)

# OWN CHECKS
# Every own check of the layout on gcr_fast's final database, whatever the others gave.
GCR_FAST_KEEP := -o $(GCR_FAST_BUILD)/6_final.odb -o $(GCR_FAST_BUILD)/6_final.def -o $(GCR_FAST_BUILD)/6_final.gds
.PHONY: gcr_fast-checks
gcr_fast-checks:
	@status=0; \
	$(GCR_FAST_RUN) check-floorplan-run || status=1; \
	$(GCR_FAST_RUN) gcr_fast-stage-slack-place || status=1; \
	$(GCR_FAST_RUN) -k check-insertion-run check-stage-slack-run check-utilization-run check-views report-spares \
	  check-report-spares report-reset check-reset-root $(GCR_FAST_KEEP) || status=1; \
	$(MAKE) --no-print-directory gcr_lp-check-pins PIN_DEF=$(GCR_FAST_BUILD)/6_final.def || status=1; \
	$(GCR_FAST_RUN) gcr_fast-scan-sim || status=1; \
	$(MAKE) --no-print-directory gcr_fast-rev3-xcheck || status=1; \
	exit $$status

# EXTRA RULES ON GCR_FAST
# The deck's extra rules on gcr_fast's final GDS, with its own common configuration, as drc-extra-gcr_lp does for
# gcr_lp. Density is not checked.
.PHONY: drc-extra-gcr_fast
drc-extra-gcr_fast:
	$(MAKE) --no-print-directory drc-extra DESIGN=gcr_fast DRC_EXTRA_CONFIG=signoff/gcr_fast.toml \
	  DRC_EXTRA_COMMON=signoff/gcr_fast_common.toml DRC_EXTRA_GDS=$(GCR_FAST_BUILD)/6_final.gds \
	  DRC_EXTRA_BUILD=build/drc-extra-gcr_fast $(GCR_FAST_KEEP)

# RELEASE 1.6 FINAL DEF
# Every layer of gcr_fast is its own, so its final DEF gets a digest of its own at release (gcr_fast/release-1.6.sha256,
# written by make record-gcr_fast-def from the release's rebuild). GCR_FAST_DEF may name another DEF. Release
# 1.5's digest stays in gcr_fast/release-1.5.sha256.
GCR_FAST_DEF ?= $(GCR_FAST_BUILD)/6_final.def
GCR_FAST_DEF_RECORD := gcr_fast/release-1.6.sha256
.PHONY: check-gcr_fast-def check-gcr_fast-def-fault record-gcr_fast-def

check-gcr_fast-def: $(GCR_FAST_DEF)
	@recorded=$$(awk 'NR == 1 && $$1 ~ /^[0-9a-f]{64}$$/ {print $$1}' $(GCR_FAST_DEF_RECORD) 2>/dev/null); \
	actual=$$(sha256sum < $(GCR_FAST_DEF) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "gcr_fast def: no digest in $(GCR_FAST_DEF_RECORD)"; exit 1; \
	elif [ "$$recorded" = "$$actual" ]; then echo "gcr_fast def: $(GCR_FAST_DEF) is release 1.6's final DEF"; \
	else echo "gcr_fast def: $(GCR_FAST_DEF) differs from release 1.6's final DEF ($$actual, recorded $$recorded)"; exit 1; fi

# The check must stop a DEF that differs from release 1.6's in one coordinate (the first placed cell's x).
check-gcr_fast-def-fault: $(GCR_FAST_DEF)
	@mkdir -p build/gcr_fast-def-fault
	perl -pe 'if (!$$done && s/(PLACED \( )(\d+)/$$1 . ($$2 + 1)/e) { $$done = 1 }' $(GCR_FAST_DEF) \
	  > build/gcr_fast-def-fault/6_final.def
	@! cmp -s $(GCR_FAST_DEF) build/gcr_fast-def-fault/6_final.def || { echo "gcr_fast def check: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-gcr_fast-def GCR_FAST_DEF=build/gcr_fast-def-fault/6_final.def; then \
	  echo "FAIL gcr_fast def check: a changed DEF passed"; exit 1; fi
	@echo "PASS gcr_fast def check: the changed DEF was stopped"

record-gcr_fast-def: $(GCR_FAST_DEF)
	@echo "$$(sha256sum < $(GCR_FAST_DEF) | cut -d' ' -f1)  6_final.def" > $(GCR_FAST_DEF_RECORD)
	@cat $(GCR_FAST_DEF_RECORD)

# EQUIVALENCE
# The netlist of gcr_fast's final database against its RTL, with the synthesis stages as hints.
.PHONY: gcr_fast-equivalence
gcr_fast-equivalence:
	$(GCR_FAST_RUN) equivalence-layout EQUIVALENCE_DB=$(GCR_FAST_BUILD)/6_final.odb EQ_BUILD=build/eqcheck-gcr_fast \
	  $(GCR_FAST_KEEP)
