import argparse
import fnmatch
import re
import sys

from views_lef import read_lef

# the edge of each interface, as the floorplan places them; clock and reset also sit beside the keep-out
EDGES = [
    ("core_clock_reset", ["clk", "rst_n"], "north"),
    ("samples", ["smp_*"], "west"),
    ("symbols", ["sym_*"], "east"),
    ("cqi", ["cqi_*"], "south"),
    ("tpc", ["tpc_*"], "south"),
    ("harq_status", ["harq_*"], "south"),
    ("register_ring", ["ring_*"], "south"),
    ("test", ["test_mode", "scan_en", "scan_in*", "scan_out*"], "south"),
]
BESIDE_KEEPOUT_UM = 100.0
TOLERANCE_UM = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("pins")
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

macro = read_lef(arguments.lef)
width, height = macro["size"]
failures = []


def edge_of(box):
    if box[1] <= 0:
        return "south"
    if box[3] >= height:
        return "north"
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    return None


# pins as the abstract has them
abstract = {}
for name, pin in macro["pins"].items():
    if pin["use"] != "SIGNAL":
        continue
    layer, box = pin["shapes"][0]
    abstract[name] = {"layer": layer, "edge": edge_of(box), "direction": pin["direction"].lower(),
                      "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2}
for edge in ("north", "east", "south", "west"):
    along = "x" if edge in ("north", "south") else "y"
    placed = sorted((name for name in abstract if abstract[name]["edge"] == edge), key=lambda name: abstract[name][along])
    for order, name in enumerate(placed, 1):
        abstract[name]["order"] = order

# the pin order file
listed = {}
with open(arguments.pins) as pins:
    for line in pins:
        if line.startswith("#") or line.startswith("interface") or not line.strip():
            continue
        interface, name, edge, order, x, y, layer, direction = line.split()
        if name in listed:
            failures.append(f"{name} listed twice")
        listed[name] = {"interface": interface, "edge": edge, "order": int(order), "x": float(x), "y": float(y),
                        "layer": layer, "direction": direction}

for name in sorted(set(abstract) - set(listed)):
    failures.append(f"{name} is in the abstract but not in the pin order")
for name in sorted(set(listed) - set(abstract)):
    failures.append(f"{name} is in the pin order but not in the abstract")

for name in sorted(set(listed) & set(abstract)):
    row, pin = listed[name], abstract[name]
    if abs(row["x"] - pin["x"]) > TOLERANCE_UM or abs(row["y"] - pin["y"]) > TOLERANCE_UM:
        failures.append(f"{name} at ({row['x']:.3f}, {row['y']:.3f}), the abstract has it at ({pin['x']:.3f}, {pin['y']:.3f})")
    for key in ("edge", "order", "layer", "direction"):
        if row[key] != pin[key]:
            failures.append(f"{name} {key} {row[key]}, the abstract gives {pin[key]}")
    base = re.sub(r"\[\d+\]$", "", name)
    rules = [(interface, edge) for interface, patterns, edge in EDGES
             if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    if not rules:
        failures.append(f"{name} belongs to no interface")
        continue
    interface, edge = rules[0]
    if row["interface"] != interface:
        failures.append(f"{name} listed under {row['interface']}, it belongs to {interface}")
    if pin["edge"] != edge:
        failures.append(f"{name} on the {pin['edge']} edge, its interface belongs on the {edge} edge")
    if interface == "core_clock_reset" and not (width / 5 <= pin["x"] <= width / 5 + BESIDE_KEEPOUT_UM):
        failures.append(f"{name} at x = {pin['x']:.3f} um, not within {BESIDE_KEEPOUT_UM:.0f} um east of the keep-out")

counts = {}
for row in listed.values():
    counts[row["edge"]] = counts.get(row["edge"], 0) + 1
print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
for failure in failures:
    print(f"FAIL {failure}")
print(f"views pins {arguments.pins}: {'FAIL' if failures else 'PASS'}, {len(listed)} pins against {arguments.lef}")
sys.exit(1 if failures else 0)
