#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

from windows import LEVELS, bench_period_ns

WINDOWS = ["whole", "zero", "adapted", "filtering", "tail"]
KINDS = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")]
CLASSES = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run_figures(folder):
    path = os.path.join(folder, "report.json")
    check = json.load(open(path))["checks"]["power"]
    if check["status"] != "pass":
        raise SystemExit("%s: the power check did not pass" % path)
    return {name: figure["value"] for name, figure in check["figures"].items()}


def split_rows(folder, table):
    path = os.path.join(folder, "split", "split.csv")
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream) if row["table"] == table]
    if not rows:
        raise SystemExit("%s: no %s table" % (path, table))
    return rows


def split_values(folder, table):
    return {row["name"]: float(row["total_mw"]) for row in split_rows(folder, table)}


# Two levels side by side: power by window, then the split by unit and by cell class in each window.
def beside(phases, levels):
    folders = {(level, window): os.path.join(phases, "%s-%s" % (level, window)) for level in levels for window in WINDOWS}
    figures = {key: run_figures(folder) for key, folder in folders.items()}
    first, second = levels
    rows = [[window] + ["%.2f" % figures[(level, window)]["power_mw"] for level in levels]
            + ["%+.2f" % (figures[(second, window)]["power_mw"] - figures[(first, window)]["power_mw"])] for window in WINDOWS]
    print(rst_table(["Window (mW)", first, second, "change"], rows))
    print()
    periods = [bench_period_ns(LEVELS[level]) for level in levels]
    if periods[0] != periods[1]:
        scaled(folders, figures, levels, periods)
    for table, title in (("unit", "Unit"), ("class", "Cell class")):
        values = {key: split_values(folder, table) for key, folder in folders.items()}
        order = []
        for key in sorted(values, key=lambda key: (levels.index(key[0]), WINDOWS.index(key[1]))):
            order += [name for name in values[key] if name not in order]
        windows = [window for window in WINDOWS if window != "tail"]
        header = ["%s (mW)" % title] + ["%s %s" % (window, level) for window in windows for level in levels]
        rows = [[name] + ["%.2f" % values[(level, window)].get(name, 0.0) for window in windows for level in levels]
                for name in order]
        print(rst_table(header, rows))
        print()
    return 0


# LEVELS ON DIFFERENT CLOCKS
# Dynamic power goes with the clock rate, so the first level is also shown at the second's bench clock, and each
# window as energy per clk cycle. Every figure is scaled by the clk ratio, leakage and the hclk domain too, although
# both levels run hclk at 20 ns, so the host port's scaled figure comes out high by about that ratio.
def scaled(folders, figures, levels, periods):
    first, second = levels
    ratio = periods[0] / periods[1]
    for window in WINDOWS:
        cycles = [figures[(level, window)]["workload_ns"] / period for level, period in zip(levels, periods)]
        if abs(cycles[0] - cycles[1]) > 0.5:
            raise SystemExit("%s window: %.1f clk cycles in %s, %.1f in %s"
                             % (window, cycles[0], first, cycles[1], second))

    rows = []
    for window in WINDOWS:
        energies = [figures[(level, window)]["power_mw"] * period for level, period in zip(levels, periods)]
        rows.append([window] + ["%.1f" % energy for energy in energies]
                    + ["%+.1f" % (energies[1] - energies[0]), "%+.2f%%" % (100.0 * (energies[1] / energies[0] - 1.0))])
    print(rst_table(["Window (pJ per cycle)", first, second, "change", "relative"], rows))
    print()

    # FIGURES, UNITS AND CLASSES
    names = [("power", "power_mw")] + KINDS + CLASSES
    values = {key: {name: figures[key][figure] for name, figure in names} for key in figures}
    order = [name for name, figure in names]
    for table in ("unit", "class"):
        for key, folder in folders.items():
            values[key].update(split_values(folder, table))
        for level in levels:
            order += [name for name in split_values(folders[(level, "adapted")], table) if name not in order]

    def change(name, window):
        return values[(second, window)].get(name, 0.0) - ratio * values[(first, window)].get(name, 0.0)

    at = "%s at %.2f ns" % (first, periods[1])
    rows = [[name] + ["%+.2f" % change(name, window) for window in WINDOWS] for name in order]
    print(rst_table(["Against %s (mW)" % at] + WINDOWS, rows))
    print()
    rows = []
    for name in order:
        adapted = values[(first, "adapted")].get(name, 0.0)
        rows.append([name, "%.2f" % adapted, "%.2f" % (ratio * adapted),
                     "%.2f" % values[(second, "adapted")].get(name, 0.0), "%+.2f" % change(name, "adapted")])
    print(rst_table(["Adapted (mW)", first, at, second, "change"], rows))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phases", default="build/phases")
    parser.add_argument("--beside", metavar="LEVEL", choices=list(LEVELS),
                        help="a second level, printed beside the first")
    parser.add_argument("level", choices=list(LEVELS))
    arguments = parser.parse_args()
    if arguments.beside:
        return beside(arguments.phases, [arguments.level, arguments.beside])
    folders = {window: os.path.join(arguments.phases, "%s-%s" % (arguments.level, window)) for window in WINDOWS}
    figures = {window: run_figures(folder) for window, folder in folders.items()}

    header = ["Figure (mW)"] + WINDOWS
    rows = [["power"] + ["%.2f" % figures[w]["power_mw"] for w in WINDOWS]]
    rows += [[kind] + ["%.2f" % figures[w][key] for w in WINDOWS] for kind, key in KINDS]
    rows += [[name] + ["%.2f" % figures[w][key] for w in WINDOWS] for name, key in CLASSES]
    rows += [["window (us)"] + ["%.1f" % (figures[w]["workload_ns"] / 1000.0) for w in WINDOWS]]
    print(rst_table(header, rows))
    print()

    for table, title in (("unit", "Unit"), ("class", "Cell class")):
        values = {}
        order = []
        for window in WINDOWS:
            for row in split_rows(folders[window], table):
                if row["name"] not in values:
                    order.append(row["name"])
                    values[row["name"]] = {}
                values[row["name"]][window] = float(row["total_mw"])
        rows = [[name] + ["%.2f" % values[name].get(w, 0.0) for w in WINDOWS] for name in order]
        print(rst_table(["%s (mW)" % title] + WINDOWS, rows))
        print()

    largest = split_rows(folders["adapted"], "largest")
    names = {row["name"] for row in largest}
    cells = {}
    with open(os.path.join(folders["adapted"], "power", "instances.tsv")) as stream:
        for line in stream:
            fields = line.split("\t")
            if fields[0] in names:
                cells[fields[0]] = fields[1]
    rows = [[row["name"], cells[row["name"]], "%.3f" % float(row["total_mw"])] for row in largest]
    print(rst_table(["Instance (adapted)", "Cell", "mW"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
