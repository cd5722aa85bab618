#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# COSTS
# The enable register and the gate of each new group, from a flop clocked in every cycle with constant data and
# the kit's clock gate in the lane-only layout's split, for each new gate of a row.
ENABLE_FLOP_W = 4.7e-6
GATE_W = 2.1e-6
FLOP_CELLS = re.compile(r"^sg13g2_s?dfrbpq?_\d$")


def read_table(path, columns):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        raise SystemExit("%s: no rows with columns %s" % (path, ", ".join(columns)))
    return rows


def leaf_share(path):
    # The ungated clk group's tree cells and nets over its flops.
    for line in open(path):
        fields = line.split()
        if fields[:2] == ["clk", "none"] and len(fields) == 8:
            flops, cells, nets = int(fields[2]), float(fields[3]), float(fields[4])
            return (cells + nets) * 1e-3 / flops, flops
    raise SystemExit("%s: no line for the ungated clk group" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of a power run")
    parser.add_argument("clock_power", help="clock_power.txt of its split")
    parser.add_argument("gates", help="gate table: gate, registers (pattern), load_share, new_gates")
    arguments = parser.parse_args()

    instances = read_table(arguments.instances, ["instance", "cell", "internal_w"])
    gates = read_table(arguments.gates, ["gate", "registers", "load_share", "new_gates"])
    share_w, group_flops = leaf_share(arguments.clock_power)
    print("leaf share %.3f uW per flop (ungated clk tree cells and nets over %d flops)" % (share_w * 1e6, group_flops))
    print("%-44s %6s %10s %10s %10s" % ("gate", "flops", "flops mW", "load share", "saving mW"))

    taken = set()
    total_flops = 0
    total_w = 0.0
    for gate in gates:
        pattern = re.compile(gate["registers"])
        flops = [row for row in instances if pattern.search(row["instance"]) and FLOP_CELLS.match(row["cell"])]
        if not flops:
            raise SystemExit("%s: no flop matches %s" % (gate["gate"], gate["registers"]))
        names = {row["instance"] for row in flops}
        if names & taken:
            raise SystemExit("%s: flops already counted for another gate" % gate["gate"])
        taken |= names
        idle = 1.0 - float(gate["load_share"])
        internal_w = sum(float(row["internal_w"]) for row in flops)
        saving_w = (internal_w + share_w * len(flops)) * idle
        saving_w -= int(gate["new_gates"]) * (ENABLE_FLOP_W + GATE_W)
        total_flops += len(flops)
        total_w += saving_w
        print("%-44s %6d %10.4f %10.4f %10.4f" % (gate["gate"], len(flops), internal_w * 1e3, 1.0 - idle, saving_w * 1e3))
    print("%-44s %6d %10s %10s %10.4f" % ("total", total_flops, "", "", total_w * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
