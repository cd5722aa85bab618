include tools/flow.mk
.DEFAULT_GOAL := cts

TRIAL ?= cts-cluster
TRIAL_BASE := build/trials/base
TRIAL_BUILD := build/trials/$(TRIAL)
TRIAL_SETTINGS ?= power/trials/$(subst cts-,cts_,$(TRIAL)).tcl
TRIAL_RUN := GCR_DESIGN=gcr GCR_RESULTS=$(TRIAL_BUILD) TRIAL_SETTINGS=$(TRIAL_SETTINGS) $(LAYOUT) -exit

.PHONY: cts global-route finish gds
cts: $(TRIAL_BUILD)/4_cts.odb
global-route: $(TRIAL_BUILD)/5_1_global_route.odb
finish: $(TRIAL_BUILD)/6_final.def

define trial_stage
	$(TRIAL_RUN) $(1) > $(TRIAL_BUILD)/$(2).log 2>&1 \
	  || { cp $(TRIAL_BUILD)/$(2).log $(TRIAL_BUILD)/$(2).failed.log; tail -20 $(TRIAL_BUILD)/$(2).log; exit 1; }
endef

ifeq ($(filter recover-%,$(TRIAL)),)
# CLOCK TREE OF THE VARIANT
$(TRIAL_BUILD)/4_cts.odb: $(TRIAL_BASE)/3_place.odb power/trials/cts.tcl $(TRIAL_SETTINGS)
	@mkdir -p $(TRIAL_BUILD)
	cp $(TRIAL_BASE)/3_place.odb $(TRIAL_BASE)/1_synth.sdc $(TRIAL_BUILD)/
	$(call trial_stage,power/trials/cts.tcl,4_cts)

# RELEASED STAGES
$(TRIAL_BUILD)/5_1_global_route.odb: $(TRIAL_BUILD)/4_cts.odb
	$(call trial_stage,flow/global_route.tcl,5_1_global_route)

$(TRIAL_BUILD)/5_2_route.odb: $(TRIAL_BUILD)/5_1_global_route.odb
	$(call trial_stage,flow/route.tcl,5_2_route)

$(TRIAL_BUILD)/6_1_finish.odb: $(TRIAL_BUILD)/5_2_route.odb
	$(call trial_stage,flow/finish.tcl,6_1_finish)

$(TRIAL_BUILD)/6_final.def: $(TRIAL_BUILD)/6_1_finish.odb
	$(call trial_stage,flow/eco.tcl,6_final)
endif

# GDS
# As the released make does it, from the final DEF of any trial, recover-* ones too; make finish or make
# recover must have written the DEF.
gds:
	@test -f $(TRIAL_BUILD)/6_final.def || { echo "gds: $(TRIAL_BUILD)/6_final.def missing"; exit 1; }
	klayout -b -zz -r flow/merge_gds.py -rd def_file=$(TRIAL_BUILD)/6_final.def -rd gds_file=$(TRIAL_BUILD)/6_final.gds \
	  > $(TRIAL_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(TRIAL_BUILD)/6_final_gds.log; exit 1; }

# DOWNSIZING AFTER ROUTING
# make -f power/trials/trials.mk recover RECOVER_FROM=base builds build/trials/recover-base.
RECOVER_FROM ?= base
RECOVER_BUILD := build/trials/recover-$(RECOVER_FROM)
.PHONY: recover
recover: $(RECOVER_BUILD)/6_final.def

$(RECOVER_BUILD)/6_final.def: build/trials/$(RECOVER_FROM)/6_final.def power/trials/recover.tcl
	@mkdir -p $(RECOVER_BUILD)
	cp $(TRIAL_BASE)/1_synth.sdc $(RECOVER_BUILD)/
	GCR_DESIGN=gcr GCR_RESULTS=$(RECOVER_BUILD) TRIAL_START=build/trials/$(RECOVER_FROM)/6_final.odb $(LAYOUT) -exit \
	  power/trials/recover.tcl > $(RECOVER_BUILD)/6_final.log 2>&1 \
	  || { cp $(RECOVER_BUILD)/6_final.log $(RECOVER_BUILD)/6_final.failed.log; tail -20 $(RECOVER_BUILD)/6_final.log; exit 1; }

# CHECKS OF A TRIAL
# The released insertion and stage slack reports on one database of the trial (TRIAL_DB), estimated before
# routing and extracted after it, without make's stage rules, which would rebuild the scratch folder.
TRIAL_DB ?= $(TRIAL_BUILD)/6_final.odb
TRIAL_CHECK_RUN := GCR_DESIGN=gcr GCR_RESULTS=$(TRIAL_BUILD) GCR_CHECK_DB=$(TRIAL_DB) $(LAYOUT) -exit
.PHONY: check
check:
	@status=0; for corner in slow typical fast; do \
	  GCR_CORNER=$$corner $(TRIAL_CHECK_RUN) flow/report_insertion.tcl > $(TRIAL_BUILD)/insertion_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(TRIAL_BUILD)/insertion_$$corner.log || { echo "FAIL insertion $$corner: no verdict"; status=1; }; \
	done; \
	$(TRIAL_CHECK_RUN) flow/report_stage_slack.tcl > $(TRIAL_BUILD)/stage_slack.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(TRIAL_BUILD)/stage_slack.log || { echo "FAIL stage slack: no verdict"; status=1; }; \
	exit $$status

# CLOCK TREE BY GATE
# Tree cells of clk with the gate above each, its loads and net length, in TRIAL_BUILD/tree.tsv, and the sinks,
# leaves, fanout and leaf wire of each gate's tree.
.PHONY: tree
tree:
	GCR_RESULTS=$(TRIAL_BUILD) TRIAL_DB=$(TRIAL_DB) TRIAL_OUT=$(TRIAL_BUILD)/tree.tsv $(LAYOUT) -exit power/trials/report_tree.tcl \
	  > $(TRIAL_BUILD)/tree.log 2>&1 || { tail -20 $(TRIAL_BUILD)/tree.log; exit 1; }
	@sed -n '/^group/,$$p' $(TRIAL_BUILD)/tree.log
