import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tile", type=float, default=4.8)
parser.add_argument("--close", type=int, default=2)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# the routed layout
with open(arguments.definition) as definition:
    text = definition.read()


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    return match.group(1) if match else ""


design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
width, height = die[2] - die[0], die[3] - die[1]

# technology and cells
widths = {}
spacings = {}
via_layers = {}
masters = {}
for path in arguments.lef:
    scope = None
    name = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0].upper()
            if keyword == "LAYER" and scope is None and len(fields) == 2:
                scope, name = "layer", fields[1]
            elif keyword == "VIA" and scope is None:
                scope, name = "via", fields[1]
                via_layers[name] = []
            elif keyword == "MACRO":
                scope, name = "macro", fields[1]
                masters[name] = {"size": None, "layers": set(), "gate": {}, "diffusion": {}}
                macro_pin = None
            elif keyword == "END" and len(fields) > 1 and fields[1] == name:
                scope = None
            elif scope == "layer" and keyword == "WIDTH" and len(fields) == 3:
                widths[name] = round(float(fields[1]) * scale)
            elif scope == "layer" and keyword == "SPACING" and len(fields) == 3 and name not in spacings:
                spacings[name] = round(float(fields[1]) * scale)
            elif scope == "via" and keyword == "LAYER" and fields[1] in widths:
                via_layers[name].append(fields[1])
            elif scope == "macro" and keyword == "SIZE":
                masters[name]["size"] = (round(float(fields[1]) * scale), round(float(fields[3]) * scale))
            elif scope == "macro" and keyword == "LAYER" and fields[1] in OBSTRUCTED:
                masters[name]["layers"].add(fields[1])
            elif scope == "macro" and keyword == "PIN":
                macro_pin = fields[1]
            elif scope == "macro" and keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                areas = masters[name]["gate" if keyword == "ANTENNAGATEAREA" else "diffusion"]
                areas[macro_pin] = max(areas.get(macro_pin, 0.0), float(fields[1]))


for statement in section("VIAS").split(";"):
    match = re.search(r"-\s+(\S+).*\+ LAYERS (\S+) \S+ (\S+)", statement)
    if match:
        via_layers[match.group(1)] = [match.group(2), match.group(3)]
    else:
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            via_layers[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)) & set(widths))

ndr_widths = {}
for statement in section("NONDEFAULTRULES").split(";"):
    match = re.search(r"-\s+(\S+)", statement)
    if match:
        ndr_widths[match.group(1)] = {layer: int(value) for layer, value in
                                      re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}

# keep-out of the PLL, the north-west corner, a fifth of the width by a quarter of the height
keepout = (die[0], die[3] - height // 4, die[0] + width // 5, die[3])

# pins
pins = []
for statement in section("PINS").split(";"):
    match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
    if not match:
        continue
    name = match.group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
    use = re.search(r"\+ USE (\S+)", statement)
    location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if location.group(3) != "N":
        sys.exit(f"error: pin {name} has orientation {location.group(3)}")
    x, y = int(location.group(1)), int(location.group(2))
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    pins.append((name, direction, use.group(1) if use else "SIGNAL", shapes))


# supply straps are pins of the block, so their wires are left to the pins
supply_shapes = {}
for name, direction, use, shapes in pins:
    if use in ("POWER", "GROUND"):
        for layer, box in shapes:
            supply_shapes.setdefault(layer, []).append(box)

tile = round(arguments.tile * scale)
columns = -(-width // tile)
rows = -(-height // tile)
occupied = {layer: numpy.zeros((rows, columns), dtype=bool) for layer in OBSTRUCTED}


def mark(layer, x0, y0, x1, y1):
    if layer not in occupied:
        return
    x0, x1 = max(die[0], min(x0, x1)), min(die[2], max(x0, x1))
    y0, y1 = max(die[1], min(y0, y1)), min(die[3], max(y0, y1))
    for box in supply_shapes.get(layer, []):
        if box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3]:
            return
    left = max(0, (x0 - die[0]) // tile)
    right = min(columns - 1, (x1 - die[0]) // tile)
    bottom = max(0, (y0 - die[1]) // tile)
    top = min(rows - 1, (y1 - die[1]) // tile)
    occupied[layer][bottom:top + 1, left:right + 1] = True


# cells
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
for statement in section("COMPONENTS").split(";"):
    match = placed.search(statement)
    if not match:
        continue
    master = masters.get(match.group(2))
    if master is None or master["size"] is None:
        sys.exit(f"error: no LEF for {match.group(2)}")
    x, y = int(match.group(3)), int(match.group(4))
    dx, dy = master["size"]
    if match.group(5) in ("E", "W", "FE", "FW"):
        dx, dy = dy, dx
    for layer in master["layers"] or {"Metal1"}:
        mark(layer, x, y, x + dx - 1, y + dy - 1)


def mark_path(words, default_widths):
    layer = None
    wire_width = 0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            index += 2
            last = None
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                wire_width = int(words[index])
                index += 1
            else:
                wire_width = default_widths.get(layer, widths.get(layer, 0))
            continue
        if word == "(":
            closing = words.index(")", index)
            values = words[index + 1:closing]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            half = wire_width // 2
            if last is not None:
                mark(layer, min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
            else:
                mark(layer, x - half, y - half, x + half, y + half)
            last = (x, y)
            index = closing + 1
            continue
        if word == "RECT" and index + 1 < len(words) and words[index + 1] == "(":
            values = [int(value) for value in words[index + 2:index + 6]]
            mark(layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
            index += 7
            continue
        if word in via_layers and last is not None:
            for via_layer in via_layers[word]:
                mark(via_layer, last[0], last[1], last[0], last[1])
        index += 1


# cells on the nets of the pins, for the pins' antenna areas
instance_masters = {match.group(1): match.group(2) for match in
                    re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M)}
gate_area = {}
diffusion_area = {}

# wires
for name in ("SPECIALNETS", "NETS"):
    for statement in section(name).split(";\n"):
        if name == "NETS" and "( PIN " in statement:
            connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement.split("+")[0])
            for pin in [pin for instance, pin in connections if instance == "PIN"]:
                for instance, instance_pin in connections:
                    master = masters.get(instance_masters.get(instance), {})
                    gate_area[pin] = gate_area.get(pin, 0.0) + master.get("gate", {}).get(instance_pin, 0.0)
                    diffusion_area[pin] = diffusion_area.get(pin, 0.0) + master.get("diffusion", {}).get(instance_pin, 0.0)
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        starts = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")]
        if not starts:
            continue
        words = words[starts[0]:]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        mark_path(words, ndr_widths.get(rule.group(1), {}) if rule else {})


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rectangles, cut):
    kept = []
    for box in rectangles:
        if not overlaps(box, cut):
            kept.append(box)
            continue
        x0, y0, x1, y1 = box
        if y0 < cut[1]:
            kept.append((x0, y0, x1, cut[1]))
        if cut[3] < y1:
            kept.append((x0, cut[3], x1, y1))
        middle_bottom, middle_top = max(y0, cut[1]), min(y1, cut[3])
        if x0 < cut[0]:
            kept.append((x0, middle_bottom, cut[0], middle_top))
        if cut[2] < x1:
            kept.append((cut[2], middle_bottom, x1, middle_top))
    return kept


# pins on the block's layers and outside the keep-out
failures = []
for name, direction, use, shapes in pins:
    for layer, box in shapes:
        if overlaps(box, keepout):
            failures.append(f"pin {name} lies in the keep-out")
        if layer not in OBSTRUCTED:
            failures.append(f"pin {name} is on {layer}")
if failures:
    sys.exit("error: " + "; ".join(failures))


def shifted(grid, dy, dx, fill):
    moved = numpy.full_like(grid, fill)
    moved[max(0, dy):grid.shape[0] + min(0, dy), max(0, dx):grid.shape[1] + min(0, dx)] = \
        grid[max(0, -dy):grid.shape[0] + min(0, -dy), max(0, -dx):grid.shape[1] + min(0, -dx)]
    return moved


# obstructions
# gaps of up to twice --close tiles between occupied tiles are closed, since the chip could not
# route through them and they would only multiply the rectangles. The tiles are then merged into
# rectangles row by row, and the keep-out and every pin, widened by the layer's spacing, are cut
# out exactly, so that the chip can reach each pin and use the corner.
offsets = [(dy, dx) for dy in range(-arguments.close, arguments.close + 1)
           for dx in range(-arguments.close, arguments.close + 1)]
for layer in OBSTRUCTED:
    grown = occupied[layer].copy()
    for dy, dx in offsets:
        grown |= shifted(occupied[layer], dy, dx, False)
    closed = grown.copy()
    for dy, dx in offsets:
        closed &= shifted(grown, dy, dx, True)
    occupied[layer] |= closed

obstructions = {}
for layer in OBSTRUCTED:
    rectangles = []
    open_runs = {}
    for row in range(rows + 1):
        runs = set()
        if row < rows:
            line = numpy.concatenate(([False], occupied[layer][row], [False]))
            edges = numpy.flatnonzero(line[1:] != line[:-1])
            runs = set(zip(edges[0::2], edges[1::2]))
        for run in list(open_runs):
            if run not in runs:
                start = open_runs.pop(run)
                rectangles.append((die[0] + run[0] * tile, die[1] + start * tile,
                                   min(die[2], die[0] + run[1] * tile), min(die[3], die[1] + row * tile)))
        for run in runs:
            open_runs.setdefault(run, row)
    rectangles = subtract(rectangles, keepout)
    clearance = spacings.get(layer, 0)
    for name, direction, use, shapes in pins:
        for pin_layer, box in shapes:
            if pin_layer == layer:
                rectangles = subtract(rectangles, (box[0] - clearance, box[1] - clearance,
                                                   box[2] + clearance, box[3] + clearance))
    obstructions[layer] = sorted(rectangles)


def microns(value):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return "RECT " + " ".join(microns(value) for value in box) + " ;"


with open(arguments.output, "w") as lef:
    lef.write(f"# generated by flow/views_lef.py from the final DEF of {design}\n")
    lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
    lef.write(f"MACRO {design}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {design} 0 0 ;\n")
    lef.write(f"  SIZE {microns(width)} BY {microns(height)} ;\n")
    for name, direction, use, shapes in sorted(pins, key=lambda pin: (pin[2] != "SIGNAL", pin[0])):
        lef.write(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n")
        if gate_area.get(name):
            lef.write(f"    ANTENNAGATEAREA {gate_area[name]:.4f} ;\n")
        if diffusion_area.get(name):
            lef.write(f"    ANTENNADIFFAREA {diffusion_area[name]:.4f} ;\n")
        lef.write("    PORT\n")
        for layer in OBSTRUCTED:
            boxes = sorted(set(box for pin_layer, box in shapes if pin_layer == layer))
            if boxes:
                lef.write(f"      LAYER {layer} ;\n")
                for box in boxes:
                    lef.write(f"        {rect(box)}\n")
        lef.write(f"    END\n  END {name}\n")
    lef.write("  OBS\n")
    for layer in OBSTRUCTED:
        lef.write(f"    LAYER {layer} ;\n")
        for box in obstructions[layer]:
            lef.write(f"      {rect(box)}\n")
    lef.write(f"  END\nEND {design}\n\nEND LIBRARY\n")

counts = ", ".join(f"{layer} {len(obstructions[layer])}" for layer in OBSTRUCTED)
print(f"wrote {arguments.output}: {len(pins)} pins, obstructions {counts}")
