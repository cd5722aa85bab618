import os
import re
import sys

import pya

# INPUTS
# def_file and png_file come from klayout's -rd options.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_sizes = ["1024x16", "1024x32", "1024x64", "512x16", "512x32", "256x16"]


def sram_lef(size):
    name = "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size
    local = os.path.join(platform, "lef", name)
    return local if os.path.exists(local) else os.path.join(kit, "sg13g2_sram", "lef", name)


# klayout ends with status 0 on sys.exit with a message, so a failure writes its message and exits with 1.
def fail(message):
    sys.stderr.write("picture: %s\n" % message)
    sys.exit(1)


lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [sram_lef(size) for size in sram_sizes]
for path in lef_files + [def_file]:
    if not os.path.exists(path):
        fail("missing %s" % path)

# CELL SIZES
cell_sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                cell_sizes[macro] = (float(words[1]), float(words[3]))

# DEF COMPONENTS AND PINS
# Only these two sections are parsed. Wiring is not read, so the supply grid never reaches the picture.
units_per_um = None
die = None
declared = {}
read = {"COMPONENTS": 0, "PINS": 0}
components = []
pins = []
section = None
statement = []
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[:2] == ["END", section]:
            if statement:
                fail("unterminated statement in %s: %s" % (section, " ".join(statement[:8])))
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue

        # One complete statement
        tokens, statement = statement, []
        if tokens[0] != "-":
            fail("unparsed %s statement: %s" % (section, " ".join(tokens[:8])))
        read[section] += 1
        name = tokens[1].replace("\\", "")
        places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if section == "PINS":
            if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            if not places:
                fail("pin %s is not placed" % name)
            pins += [(name, float(tokens[index + 2]), float(tokens[index + 3])) for index in places]
            continue
        if len(places) != 1:
            fail("component %s is not placed" % name)
        index = places[0]
        components.append((name, tokens[2], float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5]))

if units_per_um is None or die is None:
    fail("no UNITS or DIEAREA in %s" % def_file)
for section in read:
    if read[section] != declared.get(section):
        fail("read %d of %s, the DEF declares %s" % (read[section], section, declared.get(section)))
if not pins:
    fail("no signal pins in %s" % def_file)
die = [value / units_per_um for value in die]

# GROUPS BY UNIT
# Drawn in this order, so a later group covers an earlier one where both fall into one pixel. The repair and
# clock buffers carry no unit in their names and are drawn first and faint, the spare cells last and black.
window_shades = [0x1B3A8C, 0x2F6FDF, 0x56B4E9, 0x0F9B9B, 0x5B2C8F, 0x8E5BD6, 0xC084FC, 0x3FD0D0]
groups = [
    ("other", "buffers and top level", 0xD2D2D2),
    ("filter", "other filter logic", 0xEADBB5),
    ("transform", "transform", 0x2CA02C),
    ("solver", "tap solver", 0xE5C300),
    ("host", "host port", 0x8C564B),
    ("capture", "capture", 0xE377C2),
    ("tree", "adder tree", 0xD62728),
    ("fir", "FIR lanes", 0xF28E2B),
]
groups += [("window%d" % window, "window %d" % window, shade) for window, shade in enumerate(window_shades)]
groups += [("spare", "spare cells", 0x000000)]

# The IIR windows are counted from the instance names, so the legend follows the design's lane count.
windows = sorted({int(match.group(1)) for match in
                  (re.match(r"^u_filter\.g_window\[(\d+)\]\.", name) for name, _, _, _, _ in components) if match})
if not windows:
    fail("no IIR window cells in %s" % def_file)
if windows != list(range(len(windows))) or len(windows) > len(window_shades):
    fail("IIR windows %s are not numbered 0 to n - 1 with n at most %d" % (windows, len(window_shades)))

unit_patterns = [
    (r"^spare_", "spare"),
    (r"^u_filter\.g_window\[(\d+)\]\.", "window"),
    (r"^u_filter\.g_fir\[", "fir"),
    (r"^u_filter\.u_tree\.", "tree"),
    (r"^u_filter\.", "filter"),
    (r"^u_transform\.", "transform"),
    (r"^u_solver\.", "solver"),
    (r"^u_host\.", "host"),
    (r"^u_capture\.", "capture"),
]
macro_labels = [
    (r"^u_capture\.", "capture"),
    (r"\.g_history\[(\d+)\]\.", "history %s"),
    (r"\.u_tap_store\.", "tap store"),
    (r"\.g_bank\[(\d+)\]\.", "FFT bank %s"),
    (r"\.u_spectrum\.", "spectrum"),
    (r"\.u_twiddle\.", "twiddles"),
]


def unit_of(name):
    for pattern, unit in unit_patterns:
        match = re.match(pattern, name)
        if match:
            return unit + "".join(match.groups())
    return "other"


def label_of(name):
    for pattern, label in macro_labels:
        match = re.search(pattern, name)
        if match:
            return label % match.groups()
    return name


# PLACED BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
group_regions = {key: pya.Region() for key, _, _ in groups}
macros = []
skipped = 0
for name, master, x, y, orient in components:
    if re.match(r"^sg13g2_(fill|decap)_", master):
        skipped += 1
        continue
    if master not in cell_sizes:
        fail("no LEF size for %s (%s)" % (master, name))
    width, height = cell_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height)
    if master.startswith("RM_IHPSG13_"):
        macros.append((label_of(name), box))
        continue
    unit = unit_of(name)
    if unit not in group_regions:
        fail("no colour for %s (%s)" % (unit, name))
    group_regions[unit].insert(box.to_itype(layout.dbu))

# DRAWING
# Every layer is filled solid. A text layer gets the colour beneath it as frame colour, because the view marks
# each text origin with a dot in that colour.
layer_styles = []


def add_layer(fill, frame=None, hollow=False):
    number = len(layer_styles) + 1
    layer_styles.append((number, fill, fill if frame is None else frame, hollow))
    return layout.layer(number, 0)


group_layers = {}
for key, _, colour in groups:
    group_layers[key] = add_layer(colour)
    top.shapes(group_layers[key]).insert(group_regions[key].merged())

macro_fill = 0xA8A8A8
macro_layer = add_layer(macro_fill, 0x4D4D4D)
macro_text_layer = add_layer(macro_fill)
for label, box in macros:
    top.shapes(macro_layer).insert(box)
    text = pya.DText(label, pya.DTrans(box.center().x, box.center().y))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(macro_text_layer).insert(text)

# Pins are far narrower than a pixel, so each is drawn as a tick outside its edge.
pin_layer = add_layer(0x000000)
tick = 30.0
for name, x, y in pins:
    x, y = x / units_per_um, y / units_per_um
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(sorted(distances), key=lambda side: distances[side])
    if edge == "west":
        box = pya.DBox(die[0] - tick, y - 1.5, die[0], y + 1.5)
    elif edge == "east":
        box = pya.DBox(die[2], y - 1.5, die[2] + tick, y + 1.5)
    elif edge == "south":
        box = pya.DBox(x - 1.5, die[1] - tick, x + 1.5, die[1])
    else:
        box = pya.DBox(x - 1.5, die[3], x + 1.5, die[3] + tick)
    top.shapes(pin_layer).insert(box)

outline_layer = add_layer(0x808080, hollow=True)
top.shapes(outline_layer).insert(pya.DBox(*die))

# LEGEND
# Laid out in pixels below the die, as the view draws text at a fixed size in pixels.
legend = [
    [("macro", "SRAM macro"), ("fir", None), ("windows", "IIR windows 0 to %d" % windows[-1])],
    [("tree", None), ("filter", None), ("transform", None), ("solver", None)],
    [("host", None), ("capture", None), ("other", None), ("pins", "signal pins")],
    [("spare", None)],
]
width_px = 900
row_px = 22
column_px = width_px // 4
margin = 2 * tick
um_per_px = ((die[2] - die[0]) + 2 * margin) / width_px
legend_height = (len(legend) * row_px + 12) * um_per_px
target = pya.DBox(die[0] - margin, die[1] - margin - legend_height, die[2] + margin, die[3] + margin)
height_px = int(round(width_px * target.height() / target.width()))

legend_text_layer = add_layer(0xFFFFFF)
swatch = 12 * um_per_px
swatch_pitch = swatch + 2 * um_per_px
swatch_layers = dict(group_layers, macro=macro_layer, pins=pin_layer)
group_text = {key: text for key, text, _ in groups}
for row, entries in enumerate(legend):
    for column, (key, text) in enumerate(entries):
        left = target.left + (column * column_px + 12) * um_per_px
        bottom = die[1] - margin - (row + 1) * row_px * um_per_px
        parts = ["window%d" % window for window in windows] if key == "windows" else [key]
        for position, part in enumerate(parts):
            box = pya.DBox(left, bottom, left + swatch, bottom + swatch)
            top.shapes(swatch_layers[part]).insert(box.moved(position * swatch_pitch, 0))
        origin = pya.DTrans(left + len(parts) * swatch_pitch + 4 * um_per_px, bottom + swatch / 2)
        label = pya.DText(text or group_text[key], origin)
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(legend_text_layer).insert(label)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#202020")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, hollow in layer_styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, target, False)
print("picture: %s, %d x %d px, %d cells by unit, %d IIR windows, %d macros, %d pins, %d fill cells left out"
      % (png_file, width_px, height_px, len(components) - skipped - len(macros), len(windows), len(macros), len(pins),
         skipped))
