import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Sum the power of the lane pipeline by register group and logic cone.")
parser.add_argument("--netlist", required=True, help="final netlist of the layout that was measured")
parser.add_argument("--instances", required=True, help="instances.tsv of a power run on that layout")
parser.add_argument("--activity", help="activity.tcl of the same run, for operand toggle rates")
arguments = parser.parse_args()

# NETLIST
# Instances with their pins, and the driver of each net.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|sdfbb|dlh|dll|s?lgcp|slgcp)")

text = open(arguments.netlist).read()
statement = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
pins = {}
driver = {}
loads = collections.defaultdict(list)
for match in statement.finditer(text):
    cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    cells[name] = cell
    pins[name] = {}
    for pin, net in connection.findall(body):
        net = net.strip().lstrip("\\")
        pins[name][pin] = net
        if pin in OUTPUT_PINS or cell.startswith("RM_"):
            driver.setdefault(net, name)
        if pin not in OUTPUT_PINS:
            loads[net].append((name, pin))
if not cells:
    sys.exit(f"no instances read from {arguments.netlist}")


def sequential(name):
    return cells[name].startswith("RM_") or SEQUENTIAL.match(cells[name]) is not None


def cone(registers):
    """Combinational cells in the fan-in of the registers' data pins, up to registers and macros."""
    found = set()
    nets = [pins[r]["D"] for r in registers if "D" in pins[r]]
    while nets:
        source = driver.get(nets.pop())
        if source is None or source in found or sequential(source):
            continue
        found.add(source)
        nets.extend(net for pin, net in pins[source].items() if pin not in OUTPUT_PINS)
    return found


# POWER
power = {}
with open(arguments.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"unexpected columns in {arguments.instances}: {header}")
    for line in table:
        field = line.rstrip("\n").split("\t")
        power[field[0]] = [float(value) for value in field[2:6]]
missing = [name for name in cells if name not in power and not cells[name].startswith(("sg13g2_fill", "sg13g2_decap"))]
if len(missing) > len(cells) // 100:
    sys.exit(f"{len(missing)} netlist instances have no power figure")

# GROUPS
# Registers by lane kind and name; logic by the stage whose registers it feeds.
lane_register = re.compile(
    r"^u_filter\.(g_fir\[\d+\]|g_window\[\d+\]\.g_quarter\[\d+\])\.u_lane\.(?:g_shadow\[\d+\]\.)?([a-z_]+?)(\[\d+\])*\$")
registers = collections.defaultdict(list)
for name in cells:
    match = lane_register.match(name)
    if match and sequential(name):
        kind = "fir" if match.group(1).startswith("g_fir") else "window"
        registers[(kind, match.group(2))].append(name)
    elif name.startswith("u_filter.u_tree.") and sequential(name):
        registers[("tree", name.split(".")[2].split("[")[0])].append(name)
    elif name.startswith("u_filter.accumulator[") and sequential(name):
        registers[("tree", "accumulator")].append(name)

every_cycle = ["operand_data", "operand_tap", "partial_high", "held_data", "held_tap_low", "lane_product"]
multiplier_registers = [r for kind in ("fir", "window") for group in
                        ("partial_high", "held_data", "held_tap_low", "lane_product") for r in registers[(kind, group)]]
select_registers = [r for kind in ("fir", "window") for group in ("operand_data", "operand_tap")
                    for r in registers[(kind, group)]]
tree_registers = [r for group in ("first_sum", "second_sum", "sum", "accumulator") for r in registers[("tree", group)]]
multiplier_logic = cone(multiplier_registers)
select_logic = cone(select_registers) - multiplier_logic
tree_logic = cone(tree_registers) - multiplier_logic - select_logic


# CLOCK LEAVES
# A leaf buffer's power is shared over its sinks, for the clock wire and buffers behind each register.
leaf_share = {}
for name, cell in cells.items():
    if name.startswith("clkbuf") and "X" in pins[name]:
        sinks = [load for load, pin in loads[pins[name]["X"]] if pin == "CLK"]
        if sinks:
            share = power.get(name, [0.0] * 4)[3] / len(sinks)
            for sink in sinks:
                leaf_share[sink] = share


def total(names):
    sums = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for k, value in enumerate(power.get(name, [0.0] * 4)):
            sums[k] += value
    return sums


def row(label, names):
    internal, switching, leakage, whole = total(names)
    leaf = sum(leaf_share.get(name, 0.0) for name in names)
    print(f"{label:34s} {len(names):7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.4f} "
          f"{whole * 1e3:9.3f} {leaf * 1e3:8.3f}")
    return whole


print(f"{'group':34s} {'cells':>7s} {'int_mW':>9s} {'sw_mW':>9s} {'leak_mW':>8s} {'total_mW':>9s} {'leaf_mW':>8s}")
pipeline_total = 0.0
leaf_total = 0.0
for kind in ("fir", "window"):
    for group in every_cycle:
        names = registers[(kind, group)]
        pipeline_total += row(f"{kind} {group}", names)
        leaf_total += sum(leaf_share.get(name, 0.0) for name in names)
for group in ("first_sum", "second_sum", "sum", "accumulator"):
    row(f"tree {group}", registers[("tree", group)])
for kind in ("fir", "window"):
    for group in ("data", "active", "shadow_tap"):
        row(f"{kind} {group} (gated)", registers[(kind, group)])
print()
multiplier_total = row("multiplier logic", multiplier_logic)
select_total = row("operand select logic", select_logic)
row("tree and accumulator logic", tree_logic)
print()
print(f"lane every-cycle registers: {pipeline_total * 1e3:.3f} mW, their share of leaf clock buffers "
      f"{leaf_total * 1e3:.3f} mW")
print(f"multiplier logic: {multiplier_total * 1e3:.3f} mW")

# TRIAL REGISTERS
# Power of the lane registers that each trial takes out, with their share of the leaf buffers.
trials = {
    "merged": ["partial_high", "held_data", "held_tap_low"],
    "select": ["operand_data", "operand_tap"],
    "single": ["operand_data", "operand_tap", "partial_high", "held_data", "held_tap_low"],
}
for trial, groups in trials.items():
    names = [r for kind in ("fir", "window") for group in groups for r in registers[(kind, group)]]
    flops = total(names)[3]
    leaf = sum(leaf_share.get(name, 0.0) for name in names)
    print(f"trial {trial}: {len(names)} registers, {flops * 1e3:.3f} mW, leaf share {leaf * 1e3:.3f} mW")

# MULTIPLIER CELL TYPES
types = collections.Counter(cells[name] for name in multiplier_logic)
print("multiplier cell types:", ", ".join(f"{cell} {count}" for cell, count in types.most_common(12)))
type_power = collections.defaultdict(float)
for name in multiplier_logic:
    type_power[cells[name]] += power.get(name, [0.0] * 4)[3]
print("multiplier power by type (mW):",
      ", ".join(f"{cell} {value * 1e3:.3f}" for cell, value in sorted(type_power.items(), key=lambda item: -item[1])[:8]))

# OPERAND TOGGLES
# The activity file names register pins, with brackets and dollar signs escaped.
if arguments.activity:
    density = {}
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(arguments.activity):
        match = entry.match(line)
        if match:
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            density[key] = float(match.group(2))
    for kind in ("fir", "window"):
        for group in every_cycle:
            nets = [f"{r}.Q" for r in registers[(kind, group)]]
            known = [density[net] for net in nets if net in density]
            if not nets:
                continue
            if len(known) < len(nets):
                sys.exit(f"{kind} {group}: {len(nets) - len(known)} of {len(nets)} register outputs have no activity")
            if known:
                print(f"{kind} {group}: mean toggle rate {sum(known) / len(known) / 108e6:.4f} per clk cycle "
                      f"over {len(known)} bits")
