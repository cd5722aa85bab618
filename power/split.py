#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005

# UNITS
# Table order. The rules below are tried in their own order, and the first that matches wins.
UNITS = [
    "FIR lanes", "window lanes", "adder tree and accumulator", "filter control", "history", "capture", "transform",
    "solver", "host port", "video input", "clock tree", "spares", "test logic", "ties and fill", "other top-level",
]
FILTER_UNITS = ["FIR lanes", "window lanes", "adder tree and accumulator", "history", "filter control"]

# Each rule is (unit, kind, pattern). Kind "clock" matches a top-level instance that the clock sinks table lists
# on a clock net, "cell" matches the cell name, "name" the instance name. A unit of "loads" charges the instance
# to the unit that takes the largest share of its loads; "filter loads" does the same among the filter's units.
RULES = [
    ("clock tree", "clock", r"^[^.]+$"),
    ("spares", "name", r"^spare_"),
    ("ties and fill", "cell", r"^sg13g2_(tiehi|tielo|fill_\d+|decap_\d+|antennanp)$"),
    ("test logic", "name", r"^(scan_in_buffer|scan_out_buffer|scan_en_buffer|test_mode_buffer)"),
    ("video input", "name", r"^u_video_in\."),
    ("FIR lanes", "name", r"^u_filter\.g_fir\["),
    ("window lanes", "name", r"^u_filter\.g_window\["),
    ("adder tree and accumulator", "name", r"^u_filter\.(u_tree\.|accumulator\[)"),
    # the history copies, their addressing and write data, and the window heads read from them
    ("history", "name",
     r"^u_filter\.(g_history\[|g_head\[|history_|read_issued|read_stale|round_history|frame_count)"),
    ("filter loads", "name", r"^u_filter\._\d+_$"),
    ("filter control", "name", r"^u_filter\."),
    ("capture", "name", r"^u_capture\."),
    ("transform", "name", r"^u_transform\."),
    ("solver", "name", r"^u_solver\."),
    ("host port", "name", r"^u_host\."),
    ("other top-level", "name", r"^(reset_tree_|u_reset_sync\.)"),
    ("loads", "name", r"^(_\d+_|fanout\d+|load_slew\d+|max_cap\d+|rebuffer\d+|remap\d+|hold\d+|input\d+|output\d+)$"),
]

# LOADS
# A load on a scan pin is test logic, one on a reset pin is reset distribution (other top-level), and one on a
# clock pin belongs to the clock tree. An output port belongs to the unit that drives its interface.
PIN_UNITS = {"SCD": "test logic", "SCE": "test logic", "RESET_B": "other top-level", "SET_B": "other top-level",
             "CLK": "clock tree", "A_CLK": "clock tree"}
PORT_UNITS = [
    (r"^vout_", "filter control"),
    (r"^(h|irq_update)", "host port"),
    (r"^scan_out", "test logic"),
]

CLASSES = [
    "clock buffers and inverters", "clock gates", "flops behind a gate", "flops on the ungated clock", "SRAMs",
    "other logic",
]


class SplitError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise SplitError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise SplitError(f"{where}: '{text}' is not finite")
    return value


# INPUTS
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SplitError(f"{path}:1: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(HEADER):
                raise SplitError(f"{where}: {len(fields)} columns, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise SplitError(f"{where}: empty instance or cell name")
            if name in rows:
                raise SplitError(f"{where}: instance {name} listed twice")
            internal, switching, leakage, total = (number(value, where) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise SplitError(f"{where}: total {total} is not the sum of its kinds")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "role", "pin", "root", "gate", "enable_net", "test_enable_net", "flops_behind"]
        if header != expected:
            raise SplitError(f"{path}:1: header is not {' '.join(expected)}")
        for line_number, fields in enumerate(reader, 2):
            if len(fields) != len(expected):
                raise SplitError(f"{path}:{line_number}: {len(fields)} columns, expected {len(expected)}")
            sinks[fields[0]] = dict(zip(expected, fields))
    if not any(sink["role"] == "gate" for sink in sinks.values()):
        raise SplitError(f"{path}: no clock gate listed")
    return sinks


def read_power_figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise SplitError(f"{path}: {error}")
    try:
        return float(report["checks"]["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise SplitError(f"{path}: no checks.power.figures.power_mw")


def liberty_files(power_tcl):
    with open(power_tcl) as handle:
        match = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not match:
        raise SplitError(f"{power_tcl}: no ::so::libs")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_directions(paths):
    directions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                if "cell" in line and (match := cell_pattern.match(line)):
                    cell, pin = match.group(1), None
                elif ("pin" in line or "bus" in line) and (match := pin_pattern.match(line)):
                    pin = match.group(1)
                elif pin and "direction" in line and (match := direction_pattern.match(line)):
                    directions.setdefault((cell, pin), match.group(1))
    if not directions:
        raise SplitError("no pin directions found in the Liberty files")
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST
# Each net's driver and loads, from the run's layout netlist, with pin directions from its Liberty files.
def read_netlist(path, directions):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    outputs = set()
    loads = defaultdict(list)
    drives = defaultdict(list)
    cells = {}
    instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "wire", "input", "inout"):
            continue
        if words[0] == "output":
            declaration = re.match(r"output\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement.strip())
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add(f"{declaration.group(4)}[{bit}]")
            else:
                outputs.add(declaration.group(4))
            continue
        match = instance_pattern.match(statement)
        if not match:
            raise SplitError(f"{path}: cannot read the statement '{statement.strip()[:80]}'")
        cell, instance = match.group(1), plain(match.group(2))
        cells[instance] = cell
        for pin, connection in connection_pattern.findall(match.group(3)):
            direction = directions.get((cell, pin))
            if direction is None:
                raise SplitError(f"{path}: no direction for {cell} pin {pin}")
            nets = [plain(net) for net in connection.strip().strip("{}").split(",") if net.strip()]
            for net in nets:
                if direction == "output":
                    drives[instance].append(net)
                else:
                    loads[net].append((instance, pin))
    for net in outputs:
        loads[net].append((None, net))
    if not cells:
        raise SplitError(f"{path}: no instances")
    return cells, drives, loads


# ASSIGNMENT
def match_rule(name, cell, clock_cells):
    for unit, kind, pattern in RULES:
        if kind == "clock":
            if name in clock_cells and re.search(pattern, name):
                return unit
        elif re.search(pattern, cell if kind == "cell" else name):
            return unit
    return None


def assign_units(instances, sinks, netlist):
    cells, drives, loads = netlist
    clock_cells = {name for name, sink in sinks.items() if sink["role"] in ("tree", "gate", "other")}
    unit_of = {}
    for name, (cell, *_) in instances.items():
        unit = match_rule(name, cell, clock_cells)
        if unit is None:
            raise SplitError(f"instance {name} ({cell}) matches no unit rule")
        if unit in ("loads", "filter loads") and name not in cells:
            raise SplitError(f"instance {name} ({cell}) is charged by its loads but is not in the netlist")
        unit_of[name] = unit
    for name in cells:
        if name not in unit_of:
            unit_of[name] = match_rule(name, cells[name], clock_cells) or "other top-level"

    def load_unit(instance, pin):
        if instance is None:
            return next((unit for pattern, unit in PORT_UNITS if re.search(pattern, pin)), "other top-level")
        if pin in PIN_UNITS and not unit_of[instance].endswith("loads"):
            return PIN_UNITS[pin]
        return unit_of[instance]

    # Shares pass back through every cell that is itself charged by its loads. Each load pin weighs the same,
    # and a combinational loop contributes nothing past its first cell.
    shares = {}
    opened = set()
    for start in [name for name, unit in unit_of.items() if unit.endswith("loads")]:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in shares or (not expanded and name in opened):
                continue
            pins = [load for net in drives.get(name, []) for load in loads.get(net, [])]
            if not expanded:
                opened.add(name)
                stack.append((name, True))
                for instance, pin in pins:
                    if instance is not None and unit_of[instance].endswith("loads") and instance not in opened:
                        stack.append((instance, False))
                continue
            total = defaultdict(float)
            for instance, pin in pins:
                unit = load_unit(instance, pin)
                if unit.endswith("loads"):
                    for key, value in shares.get(instance, {}).items():
                        total[key] += value
                else:
                    total[unit] += 1.0
            weight = sum(total.values())
            shares[name] = {key: value / weight for key, value in total.items()} if weight else {}

    guessed = {}
    for name, unit in unit_of.items():
        if not unit.endswith("loads"):
            continue
        share = shares.get(name) or {}
        choices = FILTER_UNITS if unit == "filter loads" else UNITS
        default = "filter control" if unit == "filter loads" else "other top-level"
        ranked = [(share.get(choice, 0.0), -UNITS.index(choice), choice) for choice in choices if share.get(choice)]
        guessed[name] = max(ranked)[2] if ranked else default
    unit_of.update(guessed)
    return unit_of, set(guessed)


def cell_class(name, sinks):
    sink = sinks.get(name)
    role = sink["role"] if sink else None
    if role == "tree":
        return "clock buffers and inverters"
    if role == "gate":
        return "clock gates"
    if role == "flop":
        return "flops behind a gate" if sink["gate"] != "none" else "flops on the ungated clock"
    if role == "sram":
        return "SRAMs"
    return "other logic"


# ACTIVITY OF THE ENABLES
def read_enables(path, sinks):
    gates = {name: sink for name, sink in sinks.items() if sink["role"] == "gate"}
    wanted = {f"{name}.{pin}": (name, pin) for name in gates for pin in ("GATE", "GCLK", "CLK")}
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            if key in wanted:
                where = f"{path}:{line_number}"
                found[wanted[key]] = (number(match.group(2), where), number(match.group(3), where))
    rows = []
    for name, sink in gates.items():
        for pin in ("GATE", "GCLK", "CLK"):
            if (name, pin) not in found:
                raise SplitError(f"{path}: no activity for {name}.{pin}")
        clock_rate = found[(name, "CLK")][0]
        rows.append({
            "gate": name,
            "flops": int(sink["flops_behind"]),
            "enable_net": sink["enable_net"],
            "enable_high": found[(name, "GATE")][1],
            "enable_toggles_per_s": found[(name, "GATE")][0],
            "clock_passed": found[(name, "GCLK")][0] / clock_rate if clock_rate else 0.0,
        })
    return sorted(rows, key=lambda row: -row["flops"])


# TABLES
def add(sums, key, row):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(3):
        entry[index + 1] += row[index + 1]


def table_lines(title, sums, order, total_w):
    lines = [title, f"{'':60s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}"]
    for key in order:
        count, internal, switching, leakage = sums.get(key, [0, 0.0, 0.0, 0.0])
        total = internal + switching + leakage
        lines.append(f"{key:60s} {count:7d} {internal * 1e3:9.4f} {switching * 1e3:9.4f} {leakage * 1e3:9.4f} "
                     f"{total * 1e3:9.4f} {100.0 * total / total_w:6.2f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of one window run by unit, cell class and instance.")
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("sinks", help="clock sinks table of the run's level")
    parser.add_argument("out", help="folder for the split")
    parser.add_argument("--instances", help="instance table in place of the run's power/instances.tsv")
    args = parser.parse_args()

    instances_path = args.instances or os.path.join(args.run, "power", "instances.tsv")
    instances = read_instances(instances_path)
    sinks = read_sinks(args.sinks)
    missing = [name for name in sinks if name not in instances]
    if missing:
        raise SplitError(f"{len(missing)} clock sinks, {missing[0]} first, are not in {instances_path}")

    # TOTAL
    total_w = sum(sum(row[1:]) for row in instances.values())
    figure_mw = read_power_figure(os.path.join(args.run, "report.json"))
    if abs(total_w * 1e3 - figure_mw) > TOLERANCE * figure_mw:
        raise SplitError(f"total {total_w * 1e3:.4f} mW differs from the run's power_mw {figure_mw:.4f} mW "
                         f"by more than {100 * TOLERANCE:.1f}%")

    directions = read_directions(liberty_files(os.path.join(args.run, "power", "power.tcl")))
    netlist = read_netlist(os.path.join(args.run, "layout", "final.v"), directions)
    unit_of, guessed = assign_units(instances, sinks, netlist)
    enables = read_enables(os.path.join(args.run, "activity", "activity.tcl"), sinks)

    # SUMS
    units, classes, by_loads, groups, group_units = {}, {}, {}, {}, {}
    for name, row in instances.items():
        add(units, unit_of[name], row)
        add(classes, cell_class(name, sinks), row)
        if name in guessed:
            add(by_loads, unit_of[name], row)
        sink = sinks.get(name)
        if sink and sink["role"] in ("flop", "sram"):
            add(groups, (sink["root"], sink["gate"], sink["role"]), row)
            add(group_units, (sink["root"], sink["gate"], sink["role"], unit_of[name]), row)
    largest = sorted(instances.items(), key=lambda item: -sum(item[1][1:]))[:20]

    lines = [f"run {args.run}", f"instances {len(instances)}, total {total_w * 1e3:.4f} mW, run's power_mw "
             f"{figure_mw:.4f} mW, power in mW", ""]
    lines += table_lines("BY UNIT", units, UNITS, total_w) + [""]
    lines += table_lines("BY CELL CLASS", classes, CLASSES, total_w) + [""]
    lines += table_lines("UNITS FROM LOADS (cells without a unit in their name, included above)", by_loads,
                         [unit for unit in UNITS if unit in by_loads], total_w) + [""]
    group_order = sorted(groups, key=lambda key: (key[0], key[1] != "none", key[1], key[2]))
    lines += table_lines("CLOCK SINKS BY ROOT AND GATE", {" ".join(key): value for key, value in groups.items()},
                         [" ".join(key) for key in group_order], total_w) + [""]
    unit_order = sorted(group_units, key=lambda key: (key[0], key[1] != "none", key[1], key[2], UNITS.index(key[3])))
    lines += table_lines("CLOCK SINKS BY ROOT, GATE AND UNIT",
                         {f"{key[0]} {key[1]} {key[2]}: {key[3]}": value for key, value in group_units.items()},
                         [f"{key[0]} {key[1]} {key[2]}: {key[3]}" for key in unit_order], total_w) + [""]
    lines.append("LARGEST INSTANCES")
    for name, (cell, internal, switching, leakage) in largest:
        lines.append(f"{(internal + switching + leakage) * 1e3:9.4f}  {cell:34s} {unit_of[name]:28s} {name}")
    lines += ["", "CLOCK GATE ENABLES",
              f"{'gate':36s} {'flops':>6s} {'enable high':>11s} {'clock passed':>12s}  enable net"]
    for row in enables:
        lines.append(f"{row['gate']:36s} {row['flops']:6d} {100 * row['enable_high']:10.3f}% "
                     f"{100 * row['clock_passed']:11.3f}%  {row['enable_net']}")

    # OUTPUT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "split.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "split.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share"])
        for table, sums, order in (("unit", units, UNITS), ("class", classes, CLASSES)):
            for key in order:
                count, internal, switching, leakage = sums.get(key, [0, 0.0, 0.0, 0.0])
                total = internal + switching + leakage
                writer.writerow([table, key, count, f"{internal * 1e3:.6f}", f"{switching * 1e3:.6f}",
                                 f"{leakage * 1e3:.6f}", f"{total * 1e3:.6f}", f"{total / total_w:.6f}"])
        for name, (cell, internal, switching, leakage) in largest:
            total = internal + switching + leakage
            writer.writerow(["largest", name, 1, f"{internal * 1e3:.6f}", f"{switching * 1e3:.6f}",
                             f"{leakage * 1e3:.6f}", f"{total * 1e3:.6f}", f"{total / total_w:.6f}"])
    with open(os.path.join(args.out, "enables.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(enables[0]))
        writer.writeheader()
        writer.writerows(enables)
    with open(os.path.join(args.out, "units.tsv"), "w") as handle:
        handle.write("instance\tcell\tunit\tfrom_loads\n")
        for name, (cell, *_) in instances.items():
            handle.write(f"{name}\t{cell}\t{unit_of[name]}\t{int(name in guessed)}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (SplitError, OSError) as error:
        print(f"FAIL power split: {error}", file=sys.stderr)
        sys.exit(1)
