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
