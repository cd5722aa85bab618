# POWER BY WORKLOAD PHASE
# The sign-off's power check on a released final layout over each window of the workload run, each window in a
# configuration of its own under signoff/phases and a build folder of its own. The windows come from the
# workload case through power/windows.py. Each run repeats the gate-level workload, about 15 minutes, so the
# runs stay out of CI and make signoff.
PHASE_LEVELS := rev2 gcr16 gcr_lp gcr_fast
PHASE_WINDOWS := whole zero adapted filtering tail
PHASE_JOBS ?= 4
PHASE_THREADS ?= 4

.PHONY: power-windows check-power-windows check-power-windows-fault power-phases power-phases-rev2 power-phases-gcr16
.PHONY: power-phases-gcr_lp power-phases-gcr_fast

power-windows:
	$(PYTHON) power/windows.py --write signoff/phases

# The committed configurations must be what the generator writes from today's case and model.
PHASE_CONFIGS ?= signoff/phases
check-power-windows:
	@mkdir -p build/phases && rm -rf build/phases/configs
	@$(PYTHON) power/windows.py --write build/phases/configs > build/phases/windows.log 2>&1 \
	  || { cat build/phases/windows.log; exit 1; }
	@diff -r build/phases/configs $(PHASE_CONFIGS) || { echo "FAIL: $(PHASE_CONFIGS) is not power/windows.py's output"; exit 1; }
	@echo "PASS: $(PHASE_CONFIGS) is power/windows.py's output"

# The check must fail on a copy whose filtering window starts one sample early.
check-power-windows-fault:
	@mkdir -p build/phases && rm -rf build/phases/configs-fault && cp -r signoff/phases build/phases/configs-fault
	@sed -i 's/^from_ns = 8072803.180$$/from_ns = 8072729.100/' build/phases/configs-fault/rev2-filtering.toml
	@if $(MAKE) --no-print-directory check-power-windows PHASE_CONFIGS=build/phases/configs-fault \
	  > build/phases/windows-fault.log 2>&1; then echo "FAIL: the moved window passed"; exit 1; fi
	@grep -q '^FAIL: build/phases/configs-fault is not' build/phases/windows-fault.log \
	  || { cat build/phases/windows-fault.log; echo "FAIL: no verdict on the moved window"; exit 1; }
	@echo "PASS: a filtering window moved by one sample fails the check"

power-phases: power-phases-rev2 power-phases-gcr16

power-phases-rev2: rev2-sources
	$(call power_phase_runs,rev2)

power-phases-gcr16: gcr16-sources
	$(call power_phase_runs,gcr16)

power-phases-gcr_lp: gcr_lp-sources
	$(call power_phase_runs,gcr_lp)

power-phases-gcr_fast: gcr_fast-sources
	$(call power_phase_runs,gcr_fast)

# Runs the windows of one level PHASE_JOBS at a time and prints each verdict and power figure.
define power_phase_runs
	@mkdir -p build/phases
	@printf '%s\n' $(PHASE_WINDOWS) | xargs -P $(PHASE_JOBS) -I WINDOW sh -c \
	  'signoff run signoff/phases/$(1)-WINDOW.toml --only power -j $(PHASE_THREADS) --out build/phases/$(1)-WINDOW \
	     > build/phases/$(1)-WINDOW.log 2>&1; echo "$(1)-WINDOW: $$(tail -1 build/phases/$(1)-WINDOW.log)"'
	@status=0; for window in $(PHASE_WINDOWS); do \
	  $(PYTHON) -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["power"]; figures = check["figures"]; \
	    print("%-18s %-5s %8.3f mW  %14.2f ns" % (sys.argv[2], check["status"], figures["power_mw"]["value"], \
	      figures["workload_ns"]["value"])); sys.exit(check["status"] != "pass")' \
	    build/phases/$(1)-$$window/report.json $(1)-$$window || status=1; \
	done; exit $$status
endef

# The record's tables of each level, from its window runs and their splits (make power-split PHASE=...), and two
# pairs of levels side by side. gcr_lp beside gcr_fast adds both on gcr_fast's bench clock.
.PHONY: power-tables
power-tables:
	@for level in $(PHASE_LEVELS); do echo "$$level"; $(PYTHON) power/tables.py $$level || exit 1; done
	@echo "rev2 and gcr_lp"; $(PYTHON) power/tables.py rev2 --beside gcr_lp
	@echo "gcr_lp and gcr_fast"; $(PYTHON) power/tables.py gcr_lp --beside gcr_fast
