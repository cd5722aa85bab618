# POWER SPLIT OF A WINDOW RUN
# make power-split PHASE=rev2-adapted splits the power run in build/phases/rev2-adapted by unit, cell class and
# clock network, with the clock sinks of its level's released database. POWER_RUN and POWER_SPLIT_OUT may name
# another run and output folder, with LEVEL set to its level.
PHASE ?=
LEVEL ?= $(firstword $(subst -, ,$(PHASE)))
POWER_RUN ?= build/phases/$(PHASE)
POWER_SPLIT_OUT ?= $(POWER_RUN)/split
POWER_SPLIT_BUILD := build/power-split

# The released databases are read where they stand and never named as prerequisites, so that make cannot
# rebuild a released level under this target.
POWER_DB_rev2 := build/rev2/6_final.odb
POWER_DESIGN_rev2 := gcr
POWER_DB_gcr16 := build/gcr16/6_final.odb
POWER_DESIGN_gcr16 := gcr16
POWER_DB_gcr_lp := build/gcr_lp/6_final.odb
POWER_DESIGN_gcr_lp := gcr_lp
POWER_DB_gcr_lp-lane := build/gcr_lp-lane/6_final.odb
POWER_DESIGN_gcr_lp-lane := gcr_lp
POWER_DB_gcr_fast := build/gcr_fast/6_final.odb
POWER_DESIGN_gcr_fast := gcr_fast
CLOCK_SINKS = $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.tsv

# The clock power runs in the sign-off's own timer. The router's timer cannot read a sign-off run's database,
# and on the same netlist, parasitics and full activity of window run rev2-whole it gave the registers 21.66 mW
# of internal power against the run's 34.07 mW, while the two agreed on the clock tree.
POWER_TIMER := sta -no_init

.PHONY: clock-sinks power-split power-split-fault

# CLOCK SINKS
clock-sinks:
	@test -n "$(POWER_DB_$(LEVEL))" || { echo "clock-sinks: LEVEL must be rev2, gcr16, gcr_lp, gcr_lp-lane or gcr_fast, not '$(LEVEL)'"; exit 1; }
	@test -f $(POWER_DB_$(LEVEL)) || { echo "clock-sinks: no database $(POWER_DB_$(LEVEL))"; exit 1; }
	@mkdir -p $(POWER_SPLIT_BUILD)/$(LEVEL)
	@GCR_DESIGN=$(POWER_DESIGN_$(LEVEL)) GCR_RESULTS=$(POWER_SPLIT_BUILD)/$(LEVEL) GCR_CHECK_DB=$(POWER_DB_$(LEVEL)) \
	  GCR_CLOCK_SINKS=$(CLOCK_SINKS) $(LAYOUT) -exit power/clock_sinks.tcl > $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.log 2>&1 \
	  || { tail -5 $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.log; echo "FAIL clock-sinks: see $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.log"; exit 1; }
	@sed -n '/^root /,$$p' $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.log | tee $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.rpt
	@test -s $(CLOCK_SINKS) || { echo "FAIL clock-sinks: no table $(CLOCK_SINKS)"; exit 1; }

# SPLIT, CLOCK NETWORK AND ENABLES
power-split: clock-sinks
	@test -f $(POWER_RUN)/report.json || { echo "power-split: no finished run in $(POWER_RUN)"; exit 1; }
	@mkdir -p $(POWER_SPLIT_OUT)
	@cp $(CLOCK_SINKS) $(POWER_SPLIT_BUILD)/$(LEVEL)/clock_sinks.rpt $(POWER_SPLIT_OUT)/
	$(PYTHON) power/split.py $(POWER_RUN) $(CLOCK_SINKS) $(POWER_SPLIT_OUT) > $(POWER_SPLIT_OUT)/split.log
	GCR_POWER_RUN=$(POWER_RUN) GCR_CLOCK_SINKS=$(CLOCK_SINKS) GCR_CLOCK_POWER=$(POWER_SPLIT_OUT)/clock_power.txt \
	  $(POWER_TIMER) -exit power/clock_power.tcl > $(POWER_SPLIT_OUT)/clock_power.log 2>&1 \
	  || { tail -5 $(POWER_SPLIT_OUT)/clock_power.log; exit 1; }
	@grep -q "^run's clock_power_mw" $(POWER_SPLIT_OUT)/clock_power.txt \
	  || { tail -5 $(POWER_SPLIT_OUT)/clock_power.log; echo "FAIL power-split: no clock power"; exit 1; }
	@cat $(POWER_SPLIT_OUT)/split.txt $(POWER_SPLIT_OUT)/clock_power.txt

# FAULT RUN
# The split must stop on a copy of a run's instance table with one value that is not a number, one line short
# of a column, an instance that no unit rule takes, and the largest instance's power doubled.
FAULT_PHASE ?= rev2-whole
FAULT_RUN ?= build/phases/$(FAULT_PHASE)
FAULT_LEVEL ?= $(firstword $(subst -, ,$(FAULT_PHASE)))
FAULT_BUILD := $(POWER_SPLIT_BUILD)/fault
FAULT_CASES := value columns unit scaled
FAULT_EXPECT_value := is not a number
FAULT_EXPECT_columns := 5 columns, expected 6
FAULT_EXPECT_unit := matches no unit rule
FAULT_EXPECT_scaled := differs from the run's power_mw

power-split-fault: LEVEL = $(FAULT_LEVEL)
power-split-fault: clock-sinks
	@test -f $(FAULT_RUN)/power/instances.tsv || { echo "power-split-fault: no run in $(FAULT_RUN)"; exit 1; }
	@mkdir -p $(FAULT_BUILD)
	@table=$(FAULT_RUN)/power/instances.tsv; \
	awk -F'\t' -v OFS='\t' 'NR == 1000 { $$4 = "0.0.1" } 1' $$table > $(FAULT_BUILD)/value.tsv; \
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } 1' $$table > $(FAULT_BUILD)/columns.tsv; \
	awk -F'\t' -v OFS='\t' '!done && $$1 ~ /^u_host\._[0-9]+_$$/ { $$1 = "u_unknown" substr($$1, 7); done = 1 } 1' \
	  $$table > $(FAULT_BUILD)/unit.tsv; \
	largest=$$(awk -F'\t' 'NR > 1 && $$6 + 0 > top { top = $$6 + 0; line = NR } END { print line }' $$table); \
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g -v line=$$largest 'NR == line { for (i = 3; i <= 6; i++) $$i = 2 * $$i } 1' \
	  $$table > $(FAULT_BUILD)/scaled.tsv
	@status=0; \
	$(foreach case,$(FAULT_CASES),$(call split_fault,$(case));) \
	exit $$status

# One case: the split must exit non-zero with its expected message.
split_fault = if cmp -s $(FAULT_RUN)/power/instances.tsv $(FAULT_BUILD)/$(1).tsv; then \
	    echo "FAIL split fault $(1): the copy was not changed"; status=1; \
	  elif $(PYTHON) power/split.py $(FAULT_RUN) $(CLOCK_SINKS) $(FAULT_BUILD)/$(1) --instances $(FAULT_BUILD)/$(1).tsv \
	    > $(FAULT_BUILD)/$(1).log 2>&1; then \
	    echo "FAIL split fault $(1): the split passed"; status=1; \
	  elif grep -q "^FAIL power split: .*$(FAULT_EXPECT_$(1))" $(FAULT_BUILD)/$(1).log; then \
	    echo "PASS split fault $(1): $$(tail -1 $(FAULT_BUILD)/$(1).log)"; \
	  else \
	    echo "FAIL split fault $(1): not stopped with '$(FAULT_EXPECT_$(1))': $$(tail -1 $(FAULT_BUILD)/$(1).log)"; status=1; \
	  fi
