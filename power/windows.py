#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import gcr_model
from gcr_model import FIRST_STROBE, OUTPUT_DELAY, SAMPLE_CYCLES, FIELD_FLAG, HOST_RESET, VIDEO_RESET, END

# LEVELS
# Each level's design file, sign-off configuration, lanes and the folder whose workload case its testbench reads.
# Where the locked limits fix the adapted window, its start must be theirs. gcr_fast's phase base holds its
# locked limits less that window, and must hold them unchanged.
LEVELS = {
    "rev2": {"design": "eco/design.json", "lanes": 40, "config": "signoff/gcr_eco.toml", "cases": "tests/cases"},
    "gcr16": {"design": "gcr16/design.json", "lanes": 16, "config": "signoff/gcr16.toml", "cases": "tests/cases16"},
    "gcr_lp": {"design": "gcr_lp/design.json", "lanes": 40, "config": "signoff/gcr_lp_phase.toml",
               "cases": "tests/cases", "window": "signoff/gcr_lp.limits.toml"},
    "gcr_fast": {"design": "gcr_fast/design.json", "lanes": 40, "config": "signoff/gcr_fast_phase.toml",
                 "cases": "tests/cases", "window": "signoff/gcr_fast.limits.toml", "restated": True},
}


# BENCH CLOCK
# The testbench rounds half the level's clk period to 10 ps, so 9.259 ns runs as 9.260 ns and 8.474 ns as
# 8.480 ns. Sample n's strobe is driven at the falling edge that ends clk cycle 64 + 8n. A window bounded by such
# edges holds whole clk cycles, since the design's registers load on the rising edges between them.
def clk_period_ns(level):
    with open(os.path.join(ROOT, level["design"])) as stream:
        return json.load(stream)["clocks"][0]["period_ns"]


def bench_period_ns(level):
    return 2.0 * math.floor(clk_period_ns(level) * 50.0 + 0.5) / 100.0


def strobe_ns(level, sample):
    return round(bench_period_ns(level) * (FIRST_STROBE + SAMPLE_CYCLES * sample + 1), 3)


# LOCKED LIMITS
def read_toml(path):
    with open(os.path.join(ROOT, path), "rb") as stream:
        return tomllib.load(stream)


def check_window(name, level, adapted_ns):
    locked = read_toml(level["window"])["power"]["from_ns"]
    if abs(locked - adapted_ns) > 0.0005:
        raise SystemExit("%s: the adapted window starts at %.3f ns, %s at %.3f ns"
                         % (name, adapted_ns, level["window"], locked))


def check_restated(name, level):
    locked = read_toml(level["window"])
    del locked["power"]["from_ns"]
    locked["goal"] = [goal for goal in locked["goal"] if goal["figure"] != "power_mw"]
    base = read_toml(level["config"])
    for key, value in locked.items():
        if base.get(key) != value:
            raise SystemExit("%s: %s of %s differs from %s less its window" % (name, key, level["config"],
                                                                               level["window"]))


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


# CASE FILES
# Where every tap is zero the filter passes its input through, so the first output that differs from its
# input marks the first sample filtered with adapted taps.
def first_filtered_sample(folder):
    video = read_hex(os.path.join(folder, "workload", "video.hex"))
    expected = read_hex(os.path.join(folder, "workload", "expected.hex"))
    for word in expected:
        sample = word >> 16
        if signed10(word) != signed10(video[sample]):
            return sample, video, len(expected)
    raise SystemExit("%s: every output equals its input" % folder)


# GENERATOR
# The case keeps the pacing that it was scheduled with at the released period, as its testbench runs it. The
# model takes the level's clk period for every other hclk bound.
def workload_events(level):
    gcr_model.set_clk_period(clk_period_ns(level), gcr_model.RELEASED_PERIOD_NS)
    gen_cases.Case.revision = 2
    case = gen_cases.RUNS["workload"](level["lanes"])
    video = case.render()
    tables = {"spectrum": [None] * gen_cases.POINTS, "twiddles": [None] * 512}
    result = gcr_model.run_case(level["lanes"], video, case.actions, tables, case.revision)
    return case, video, result


def windows(name):
    level = LEVELS[name]
    adapted, case_video, outputs = first_filtered_sample(os.path.join(ROOT, level["cases"]))
    case, video, result = workload_events(level)
    words = [word & 0xFFFF for word in video]
    if words != [word & 0xFFFF for word in case_video]:
        raise SystemExit("%s: the generator's workload video differs from %s" % (name, level["cases"]))

    swaps = [m for kind, m in result.trace if kind == "swap update"]
    captures = [m for kind, m in result.trace if kind == "capture"]
    completes = [m for kind, m in result.trace if kind == "complete"]
    if adapted not in swaps:
        raise SystemExit("%s: the first filtered sample %d is no bank swap of the model (%s)" % (name, adapted, swaps))

    # Filtering only: from the first strobe after the last update's last tap write to its bank swap. The update
    # length counts clk cycles from the output strobe of the capture's last sample to that write.
    last_swap = swaps[-1]
    last_capture = completes[-1]
    written = FIRST_STROBE + SAMPLE_CYCLES * last_capture + OUTPUT_DELAY + gcr_model.update_cycles(level["lanes"], False)
    quiet = (written - FIRST_STROBE) // SAMPLE_CYCLES + 1
    if quiet >= last_swap:
        raise SystemExit("%s: no sample between the last tap write and the last swap" % name)

    # nothing else may happen in it: no field start, capture, host action or video reset
    schedule = gcr_model.schedule(case.actions)
    for action, timing in zip(case.actions, schedule):
        if action.op == END:
            continue
        start = min(timing.early, timing.late)
        if action.op in (VIDEO_RESET, HOST_RESET):
            end = timing.release[1]
        else:
            end = timing.late + gcr_model.duration(action)[1]
        first_cycle = FIRST_STROBE + SAMPLE_CYCLES * quiet
        last_cycle = FIRST_STROBE + SAMPLE_CYCLES * last_swap
        if start < last_cycle and end + 1 > first_cycle:
            raise SystemExit("%s: host action at sample %d falls in the filtering window" % (name, action.sample))
    for m in range(quiet, last_swap):
        if words[m] & FIELD_FLAG:
            raise SystemExit("%s: field start at sample %d in the filtering window" % (name, m))
    if any(quiet <= m < last_swap for m in captures):
        raise SystemExit("%s: a capture starts in the filtering window" % name)

    if "window" in level:
        check_window(name, level, strobe_ns(level, adapted))
    if level.get("restated"):
        check_restated(name, level)

    return {
        "whole": (None, None, "the whole run"),
        "zero": (0.0, strobe_ns(level, adapted), "reset and samples 0 to %d, every tap zero" % (adapted - 1)),
        "adapted": (strobe_ns(level, adapted), None, "samples %d to the end" % adapted),
        "filtering": (strobe_ns(level, quiet), strobe_ns(level, last_swap),
                      "samples %d to %d, adapted taps, no capture, update or host access" % (quiet, last_swap - 1)),
        "tail": (strobe_ns(level, last_swap), None,
                 "samples %d to the end, the last swap, a capture started by it and the last host reads" % last_swap),
    }, {
        "adapted": adapted, "outputs": outputs, "swaps": swaps, "captures": captures, "completes": completes,
        "written": written, "quiet": quiet, "samples": len(video),
    }


def write_config(folder, name, level, window, bounds):
    start, end, text = bounds
    path = os.path.join(folder, "%s-%s.toml" % (name, window))
    lines = ["# generated by power/windows.py from the workload case; do not edit",
             "# %s: %s" % (window, text),
             'include = ["%s"]' % level["config"]]
    if start is not None or end is not None:
        lines.append("")
        lines.append("[power]")
    if start is not None:
        lines.append("from_ns = %.3f" % start)
    if end is not None:
        lines.append("to_ns = %.3f" % end)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="FOLDER", help="write a configuration for each window there")
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    arguments = parser.parse_args()
    for name in arguments.levels:
        level = LEVELS[name]
        found, events = windows(name)
        print("%s: bench clk period %.3f ns, sample n strobed at %.3f * (%d + %d n) ns"
              % (name, bench_period_ns(level), bench_period_ns(level), FIRST_STROBE + 1, SAMPLE_CYCLES))
        print("%s: %d samples, %d outputs checked; swaps at %s; captures from %s; last capture ends at %d; "
              "last tap write in clk cycle %d"
              % (name, events["samples"], events["outputs"], events["swaps"], events["captures"],
                 events["completes"][-1], events["written"]))
        for window, bounds in found.items():
            start, end, text = bounds
            print("  %-10s from %14s to %14s ns  %s" % (window, "start" if start is None else "%.3f" % start,
                                                        "end" if end is None else "%.3f" % end, text))
            if arguments.write:
                os.makedirs(arguments.write, exist_ok=True)
                write_config(arguments.write, name, level, window, bounds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
