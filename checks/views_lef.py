import argparse
import re
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.split("#")[0].replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro["name"] = fields[1]
            elif fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "OBS":
                pin = "OBS"
            elif fields[0] == "DIRECTION" and pin not in (None, "OBS"):
                macro["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin not in (None, "OBS"):
                macro["pins"][pin]["use"] = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                box = tuple(float(value) for value in fields[1:5])
                if pin == "OBS":
                    macro["obstructions"].append((layer, box))
                elif pin is not None:
                    macro["pins"][pin]["shapes"].append((layer, box))
    return macro


def read_def_pins(path):
    with open(path) as definition:
        text = definition.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    cells = [(master, int(x) / scale, int(y) / scale) for master, x, y in
             re.findall(r"^\s*-\s+\S+\s+(\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                        re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.S | re.M).group(1), re.M)]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match:
            continue
        x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement).groups())
        shapes = set()
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.add((layer, ((x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)))
        pins[match.group(1)] = shapes
    return die, pins, cells


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def rounded(shapes):
    return {(layer, tuple(round(value, 3) for value in box)) for layer, box in shapes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="definition", required=True)
    arguments = parser.parse_args()

    macro = read_lef(arguments.lef)
    die, def_pins, cells = read_def_pins(arguments.definition)
    failures = []

    # outline
    width, height = macro["size"] or (0.0, 0.0)
    if (round(width, 3), round(height, 3)) != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
        failures.append(f"size {width} by {height}, the layout's die is {die[2] - die[0]} by {die[3] - die[1]}")

    # keep-out of the PLL, a fifth of the width by a quarter of the height in the north-west corner
    keepout = (0.0, height * 3 / 4, width / 5, height)
    print(f"keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    for layer, box in macro["obstructions"]:
        if overlaps(box, keepout):
            failures.append(f"obstruction on {layer} in the keep-out: {box}")
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            if overlaps(box, keepout):
                failures.append(f"pin {name} in the keep-out on {layer}: {box}")

    # layers
    for layer, box in macro["obstructions"]:
        if layer in CHIP_LAYERS or layer not in OBSTRUCTED:
            failures.append(f"obstruction on {layer}, which the block does not use")
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            if layer not in OBSTRUCTED:
                failures.append(f"pin {name} on {layer}, which the block does not use")
    for layer in OBSTRUCTED:
        count = sum(1 for obstruction_layer, box in macro["obstructions"] if obstruction_layer == layer)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for obstruction_layer, box in macro["obstructions"]
                   if obstruction_layer == layer)
        print(f"{layer}: {count} obstructions, {100 * area / (width * height):.1f}% of the outline")
        if count == 0:
            failures.append(f"no obstruction on {layer}")

    # every cell under the Metal1 obstruction, every macro under Metal1 to Metal4 too
    uncovered = 0
    for master, x, y in cells:
        layers = ["Metal1", "Metal2", "Metal3", "Metal4"] if master.startswith("RM_") else ["Metal1"]
        for layer in layers:
            point = (x + 0.001, y + 0.001, x + 0.002, y + 0.002)
            if not any(obstruction_layer == layer and overlaps(point, box) for obstruction_layer, box in macro["obstructions"]):
                uncovered += 1
                if uncovered <= 5:
                    failures.append(f"{master} at ({x}, {y}) not under the {layer} obstruction")
    print(f"{len(cells)} cells, {uncovered} not under their obstructions")

    # pins against the layout
    missing = sorted(set(def_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    if missing:
        failures.append(f"pins missing: {' '.join(missing)}")
    if extra:
        failures.append(f"pins not in the layout: {' '.join(extra)}")
    for name in sorted(set(def_pins) & set(macro["pins"])):
        pin = macro["pins"][name]
        if rounded(pin["shapes"]) != rounded(def_pins[name]):
            failures.append(f"pin {name}: shapes differ from the layout")
        if pin["use"] == "SIGNAL":
            if len(pin["shapes"]) != 1:
                failures.append(f"pin {name}: {len(pin['shapes'])} shapes")
            for layer, box in pin["shapes"]:
                if not (box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height):
                    failures.append(f"pin {name} does not reach the outline")
        for layer, box in pin["shapes"]:
            for obstruction_layer, obstruction in macro["obstructions"]:
                if obstruction_layer == layer and overlaps(box, obstruction):
                    failures.append(f"pin {name} covered by an obstruction on {layer}")
                    break

    signals = sum(1 for pin in macro["pins"].values() if pin["use"] == "SIGNAL")
    print(f"{len(macro['pins'])} pins ({signals} signal), {len(macro['obstructions'])} obstructions")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views lef {arguments.lef}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
