# GCR_FAST MODEL
# The model runs each of revision 3's cases (tests/cases_rev3, the delivered RTL's) at the bench clock of 8.48 ns,
# with the revision and lanes that the folder's ID gives, and must give every committed expected output and host
# read. It refuses a case whose outputs, responses or reads would depend on where the hclk
# events fall at the new ratio. The cases keep the pacing that they were scheduled with at 9.259 ns, which the
# testbench holds them to: each of its case runs fails on a timed action that starts late.
GCR_FAST_MODEL := build/gcr_fast-model
GCR_FAST_MODEL_PERIOD ?= 8.48
GCR_FAST_MODEL_PACED_AT ?= 9.259
GCR_FAST_MODEL_CASES ?= tests/cases_rev3
GCR_FAST_MODEL_HOSTS ?= tests/cases_rev3
GCR_FAST_MODEL_RUNS ?=

define GCR_FAST_MODEL_CHECK
import os
import sys

sys.path.insert(0, "model")
import gcr_model
from gcr_datapath import POINTS

FLAGS = gcr_model.LINE_FLAG | gcr_model.FIELD_FLAG | gcr_model.REF_FLAG
READS = (gcr_model.READ, gcr_model.CYCLES_READ, gcr_model.IRQ_CHECK)


def words(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("//")]


def host_line(action):
    return "%06x%02x%04x%08x%08x%08x%02x%02x" % (action.sample, action.op, action.address, action.data & 0xFFFFFFFF,
                                                 action.expect & 0xFFFFFFFF, action.mask & 0xFFFFFFFF, action.resp,
                                                 action.spare)


def differences(name, found, locked):
    count = sum(1 for a, b in zip(found, locked) if a != b) + abs(len(found) - len(locked))
    for index, (a, b) in enumerate(zip(found, locked)):
        if a != b:
            print("    first %s difference at line %d: model %s, committed %s" % (name, index + 1, a, b))
            break
    if len(found) != len(locked):
        print("    %s: the model gives %d lines, the committed file %d" % (name, len(found), len(locked)))
    return count


period, paced_at, cases, hosts = float(sys.argv[1]), float(sys.argv[2]), sys.argv[3], sys.argv[4]
gcr_model.set_clk_period(period, paced_at)
identity = int(words(os.path.join(hosts, "id.hex"))[0], 16)
lanes, revision = identity >> 8 & 0xFF, identity & 0xFF
runs = sys.argv[5:] or sorted(name for name in os.listdir(hosts)
                               if os.path.isfile(os.path.join(hosts, name, "host.hex")))
print("model at clk %.3f ns, %.4f clk cycles per hclk cycle, paced at %.3f ns with crossings of at most %d clk cycles, "
      "%d lanes, ID[7:0] %d" % (period, gcr_model.HCLK, paced_at, gcr_model.pacing_bound(40), lanes, revision))

failed = not runs
totals = [0, 0, 0, 0]
for run in runs:
    video = [int(word, 16) for word in words(os.path.join(cases, run, "video.hex"))]
    expected = words(os.path.join(cases, run, "expected.hex"))
    host = words(os.path.join(hosts, run, "host.hex"))
    actions = []
    for line in host:
        spare = int(line[38:40], 16)
        actions.append(gcr_model.Action(int(line[0:6], 16), int(line[6:8], 16), int(line[8:12], 16),
                                        int(line[12:20], 16), resp=int(line[36:38], 16), mask=int(line[28:36], 16),
                                        timed=bool(spare & 1), halfword=bool(spare & 2), edge=spare >> 2))
    try:
        result = gcr_model.run_case(lanes, video, actions, {"spectrum": [None] * POINTS, "twiddles": [None] * 512},
                                    revision)
    except gcr_model.ModelError as error:
        print("%-15s refused by the model: %s" % (run, str(error).replace("\n", "; ")))
        failed = True
        continue

    last = len(video) - 80
    outputs = ["%010x" % (m << 16 | video[m] & FLAGS | y & 0x3FF) for m, y in result.outputs if m <= last]
    reads = sum(1 for action in actions if action.op in READS)
    print("%-15s %7d outputs compared, %6d host actions with %5d reads compared"
          % (run, len(expected), len(host), reads))
    output_differences = differences("output", outputs, expected)
    host_differences = differences("host", [host_line(action) for action in actions], host)
    if output_differences or host_differences or not expected:
        print("    %d outputs and %d host lines differ" % (output_differences, host_differences))
        failed = True
    totals = [totals[0] + len(expected), totals[1] + reads, totals[2] + output_differences,
              totals[3] + host_differences]

print("%s: %d runs, %d outputs and %d host reads compared, %d outputs and %d host lines differ"
      % ("FAIL" if failed else "PASS", len(runs), *totals))
sys.exit(1 if failed else 0)
endef
export GCR_FAST_MODEL_CHECK

.PHONY: gcr_fast-model gcr_fast-model-fault
gcr_fast-model:
	@$(PYTHON) -c "$$GCR_FAST_MODEL_CHECK" $(GCR_FAST_MODEL_PERIOD) $(GCR_FAST_MODEL_PACED_AT) $(GCR_FAST_MODEL_CASES) \
	  $(GCR_FAST_MODEL_HOSTS) $(GCR_FAST_MODEL_RUNS)

# PACING AT THE NEW RATIO
# The same cases with their pacing taken at 8.48 ns as well. The 40 clk cycles that the cases allow a crossing
# and its idle cycle (18 hclk cycles at 9.259 ns) become 44, so a timed action that follows a long run of
# crossings may start late, and the model refuses that case.
.PHONY: gcr_fast-model-pacing
gcr_fast-model-pacing:
	@$(MAKE) --no-print-directory gcr_fast-model GCR_FAST_MODEL_PACED_AT=$(GCR_FAST_MODEL_PERIOD)

# FAULT RUN
# The check must fail on a copy with one expected output changed, and on one with one expected host read changed,
# each in the taps run.
define gcr_fast_model_fault
	@if $(MAKE) --no-print-directory gcr_fast-model GCR_FAST_MODEL_RUNS=taps $(1) > $(GCR_FAST_MODEL)/$(2).log 2>&1; \
	then cat $(GCR_FAST_MODEL)/$(2).log; echo "FAIL: the check passed with $(3)"; exit 1; fi
	@grep -q '^FAIL: 1 runs, .*, $(4) differ$$' $(GCR_FAST_MODEL)/$(2).log \
	  || { cat $(GCR_FAST_MODEL)/$(2).log; echo "FAIL: no verdict on $(3)"; exit 1; }
	@grep -m 1 ' first ' $(GCR_FAST_MODEL)/$(2).log
	@echo "PASS: the check fails with $(3)"
endef

gcr_fast-model-fault:
	@rm -rf $(GCR_FAST_MODEL)/fault && mkdir -p $(GCR_FAST_MODEL)/fault
	@cp -r tests/cases_rev3 $(GCR_FAST_MODEL)/fault/cases && cp -r tests/cases_rev3 $(GCR_FAST_MODEL)/fault/hosts
# the 100th output's last digit to 1, or to 0 where it was not 0
	@sed -i '101s/\(.\)$$/\1x/; 101s/0x$$/1/; 101s/[1-9a-f]x$$/0/' $(GCR_FAST_MODEL)/fault/cases/taps/expected.hex
# the first read with a full mask and an expected value ending in 0 then expects bit 0 set
	@sed -i '0,/^\(.\{6\}02.\{19\}\)0\(ffffffff\)/s//\11\2/' $(GCR_FAST_MODEL)/fault/hosts/taps/host.hex
	@! diff -q tests/cases_rev3/taps/expected.hex $(GCR_FAST_MODEL)/fault/cases/taps/expected.hex > /dev/null \
	  || { echo "FAIL: the expected copy was not changed"; exit 1; }
	@! diff -q tests/cases_rev3/taps/host.hex $(GCR_FAST_MODEL)/fault/hosts/taps/host.hex > /dev/null \
	  || { echo "FAIL: the host copy was not changed"; exit 1; }
	$(call gcr_fast_model_fault,GCR_FAST_MODEL_CASES=$(GCR_FAST_MODEL)/fault/cases,output,a changed output,1 outputs and 0 host lines)
	$(call gcr_fast_model_fault,GCR_FAST_MODEL_HOSTS=$(GCR_FAST_MODEL)/fault/hosts,host,a changed read,0 outputs and 1 host lines)
