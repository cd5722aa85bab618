import re
import sys
from decimal import Decimal, InvalidOperation

# DEF ORIENTATIONS
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def number(token, where):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise Unparsed(f"{where}: '{token}' is not a number") from None


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


# LEF ABSTRACT
def read_lef(path, cell):
    with open(path) as lef:
        tokens = tokens_of(lef.read())
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def skip_block(name):
        nonlocal position
        while position < len(tokens) - 1:
            if tokens[position] == "END" and tokens[position + 1] == name:
                position += 2
                return
            position += 1
        raise Unparsed(f"{path}: no END {name}")

    outline = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    found = False
    try:
        while position < len(tokens):
            word = tokens[position]
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                position += 1
                skip_block(word)
            elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
                break
            elif word == "MACRO" and tokens[position + 1] != cell:
                position += 2
                skip_block(tokens[position - 1])
            elif word == "MACRO":
                position += 2
                found = True
                while tokens[position] != "END":
                    word = tokens[position]
                    if word == "PIN":
                        name = tokens[position + 1]
                        position += 2
                        pins[name] = read_lef_pin(tokens, position, name, path)
                        skip_block(name)
                    elif word == "OBS":
                        position += 1
                        while tokens[position] != "END":
                            statement()
                        position += 1
                    else:
                        words = statement()
                        if word == "SIZE":
                            if len(words) != 4 or words[2] != "BY":
                                raise Unparsed(f"{path}: SIZE {' '.join(words[1:])}")
                            outline = (number(words[1], path), number(words[3], path))
                        elif word == "ORIGIN":
                            origin = (number(words[1], path), number(words[2], path))
                if tokens[position + 1] != cell:
                    raise Unparsed(f"{path}: END {tokens[position + 1]} inside MACRO {cell}")
                position += 2
            else:
                statement()
    except (ValueError, IndexError):
        raise Unparsed(f"{path}: ends inside a statement") from None

    if not found:
        raise Unparsed(f"{path}: no MACRO {cell}")
    if outline is None:
        raise Unparsed(f"{path}: MACRO {cell} has no SIZE")

    # ORIGIN moves the geometry so that the macro's lower left corner is at 0 0
    shifted = {}
    for name, shapes in pins.items():
        shifted[name] = [(layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
                         for layer, (x1, y1, x2, y2) in shapes]
    return (Decimal(0), Decimal(0), outline[0], outline[1]), shifted


def read_lef_pin(tokens, start, name, path):
    shapes = []
    position = start
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        if tokens[position] != "PORT":
            end = tokens.index(";", position)
            position = end + 1
            continue
        position += 1
        layer = None
        while tokens[position] != "END":
            end = tokens.index(";", position)
            words = tokens[position:end]
            position = end + 1
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unparsed(f"{path}: pin {name}: RECT {' '.join(words[1:])}")
                shapes.append((layer, box(*(number(value, path) for value in values))))
            elif words[0] in ("CLASS", "WIDTH"):
                pass
            else:
                # Polygons, paths and vias are not compared, so a pin drawn with one stops the check.
                raise Unparsed(f"{path}: pin {name}: {words[0]} in a PORT is not read")
        position += 1
    return shapes


# DEF LAYOUT
def read_def(path):
    dbu = None
    die = None
    pins_text = None
    declared = None
    complete = False
    with open(path) as design:
        collecting = None
        for line in design:
            if collecting is not None:
                if line.startswith("END PINS"):
                    pins_text = "".join(collecting)
                    collecting = None
                else:
                    collecting.append(line)
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(fields[3])
            elif fields[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unparsed(f"{path}: DIEAREA is not a rectangle of two points")
                die = [int(value) for point in points for value in point]
            elif fields[0] == "PINS" and pins_text is None:
                declared = int(fields[1])
                collecting = []
            elif fields[:2] == ["END", "DESIGN"]:
                complete = True
    if not complete:
        raise Unparsed(f"{path}: no END DESIGN")
    if dbu is None or die is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before the end")
    if pins_text is None:
        raise Unparsed(f"{path}: no PINS section")

    scale = Decimal(dbu)
    pins = {}
    for text in pins_text.split(";"):
        words = text.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unparsed(f"{path}: PINS statement '{' '.join(words[:6])}'")
        name = words[1]
        if name in pins:
            raise Unparsed(f"{path}: pin {name} twice")
        pins[name] = read_def_pin(words[2:], name, path, scale)
    if len(pins) != declared:
        raise Unparsed(f"{path}: PINS {declared} declared, {len(pins)} read")

    die = box(*(Decimal(value) / scale for value in die))
    return die, pins


def read_def_pin(words, name, path, scale):
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise Unparsed(f"{path}: pin {name}: '{word}' before the first +")

    ports = [[[], None]]
    for group in groups:
        keyword = group[0] if group else ""
        if keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            values = [word for word in group[2:] if word not in "()"]
            while values and values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            if len(values) != 4:
                raise Unparsed(f"{path}: pin {name}: LAYER {' '.join(group[1:])}")
            ports[-1][0].append((group[1], [int(value) for value in values]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values = [word for word in group[1:] if word not in "()"]
            if len(values) != 3 or values[2] not in ORIENTATIONS or ports[-1][1]:
                raise Unparsed(f"{path}: pin {name}: {' '.join(group)}")
            ports[-1][1] = (int(values[0]), int(values[1]), values[2])
        elif keyword in ("NET", "SPECIAL", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            pass
        else:
            # Polygons, vias and anything else unread stop the check rather than drop a shape.
            raise Unparsed(f"{path}: pin {name}: + {keyword} is not read")

    shapes = []
    for port_shapes, placement in ports:
        if not port_shapes:
            continue
        if placement is None:
            return None
        x, y, orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port_shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, box(*(Decimal(value) / scale for value in (ax + x, ay + y, bx + x, by + y)))))
    return shapes


def read_layout(path, cell):
    with open(path) as layout:
        head = layout.read(4096)
    if re.search(r"^\s*DESIGN\s", head, re.M):
        return read_def(path)
    return read_lef(path, cell)


# COMPARISON
# Coordinates are exact decimals in microns, so a shape must match to the DBU, with no tolerance.
def sides(shapes, outline):
    left, bottom, right, top = outline
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 == left:
            found.add("west")
        if x2 == right:
            found.add("east")
        if y1 == bottom:
            found.add("south")
        if y2 == top:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def shape_text(shape):
    layer, corners = shape
    return f"{layer} ({' '.join(f'{value:f}' for value in corners)})"


def relative(shapes, outline):
    left, bottom = outline[0], outline[1]
    return sorted((layer, (x1 - left, y1 - bottom, x2 - left, y2 - bottom)) for layer, (x1, y1, x2, y2) in shapes)


def describe(shapes, others, outline):
    listed = [shape for shape in shapes if shape not in others]
    text = "; ".join(shape_text(shape) for shape in listed[:3])
    if len(listed) > 3:
        text += f"; and {len(listed) - 3} more"
    return f"{text} {sides(shapes, outline)}" if text else sides(shapes, outline)


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: check_pins.py LAYOUT.def|LAYOUT.lef REFERENCE.lef [CELL]")
        return 2
    layout_path, reference_path = sys.argv[1], sys.argv[2]
    cell = sys.argv[3] if len(sys.argv) == 4 else "gcr"
    try:
        layout_outline, layout_pins = read_layout(layout_path, cell)
        reference_outline, reference_pins = read_lef(reference_path, cell)
    except (OSError, Unparsed, ValueError) as error:
        print(f"pin check: cannot run: {error}")
        return 2
    for path, pins in ((layout_path, layout_pins), (reference_path, reference_pins)):
        if not pins:
            print(f"pin check: cannot run: no pins read from {path}")
            return 2

    layout_size = (layout_outline[2] - layout_outline[0], layout_outline[3] - layout_outline[1])
    reference_size = (reference_outline[2] - reference_outline[0], reference_outline[3] - reference_outline[1])
    if layout_size != reference_size:
        print(f"MISS  outline  layout {layout_size[0]:f} x {layout_size[1]:f}, "
              f"reference {reference_size[0]:f} x {reference_size[1]:f}")

    names = sorted(set(layout_pins) | set(reference_pins))
    layout_box = (Decimal(0), Decimal(0)) + layout_size
    reference_box = (Decimal(0), Decimal(0)) + reference_size
    differ = 0
    for name in names:
        if name not in reference_pins:
            print(f"MISS  pins/{name}  not in the reference abstract")
        elif name not in layout_pins:
            print(f"MISS  pins/{name}  absent from the layout")
        elif layout_pins[name] is None:
            print(f"MISS  pins/{name}  not placed in the layout")
        else:
            layout_shapes = relative(layout_pins[name], layout_outline)
            reference_shapes = relative(reference_pins[name], reference_outline)
            layout_side = sides(layout_shapes, layout_box)
            if layout_shapes == reference_shapes and layout_side == sides(reference_shapes, reference_box):
                continue
            print(f"MISS  pins/{name}  layout {describe(layout_shapes, reference_shapes, layout_box)}, "
                  f"reference {describe(reference_shapes, layout_shapes, reference_box)}")
        differ += 1

    if differ:
        print(f"pin check: {differ} of {len(names)} pins differ")
        return 1
    if layout_size != reference_size:
        print(f"pin check: {len(names)} pins compared, all at the reference's place and layer, "
              f"but the outline differs")
        return 1
    print(f"pin check: {len(names)} pins compared, all at the reference's place, side and layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
