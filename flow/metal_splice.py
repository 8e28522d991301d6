import argparse
import re
import sys


class Def:
    def __init__(self, path):
        self.items = []
        self.sections = {}
        with open(path) as file:
            lines = file.read().split("\n")
        section = None
        entry = None
        for line in lines:
            words = line.split()
            if section is None:
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                    section = {"name": words[0], "entries": {}, "order": [], "loose": []}
                    self.sections[words[0]] = section
                    self.items.append(("section", section))
                else:
                    self.items.append(("line", line))
                continue
            if entry is None and words[:2] == ["END", section["name"]]:
                section = None
                continue
            if entry is None:
                if words[:1] == ["-"]:
                    entry = [words[1], [line]]
                else:
                    section["loose"].append(line)
                    continue
            else:
                entry[1].append(line)
            if line.rstrip().endswith(";"):
                name, text = entry
                # blockages and the like share their first word
                if name in section["entries"]:
                    count = 2
                    while f"{name}#{count}" in section["entries"]:
                        count += 1
                    name = f"{name}#{count}"
                section["entries"][name] = "\n".join(text)
                section["order"].append(name)
                entry = None
        if section is not None or entry is not None:
            raise SystemExit(f"{path}: the file ends inside a section")

    def entries(self, name):
        section = self.sections.get(name)
        return section["entries"] if section else {}


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


# the database and its DEF both keep the brackets of a flattened name escaped (u_step.bus\[0\]), and
# a list may give them bare
def def_name(name, entries):
    if name in entries:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    if escaped in entries:
        return escaped
    return None


def changed_entries(names, entries, what):
    found = []
    for name in names:
        key = def_name(name, entries)
        if key is None:
            raise SystemExit(f"{what}: net {name} is not in NETS")
        found.append(key)
    return found


# an entry's routing, split from its connections and properties
def split_routing(text):
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if match is None:
        return text.rstrip().rstrip(";").rstrip(), ""
    head = text[:match.start()].rstrip()
    routing = text[match.start():].rstrip()
    if not routing.endswith(";"):
        raise SystemExit("an entry ends without a semicolon")
    return head, routing[:-1].rstrip()


def layers_used(routing, vias):
    layers = set()
    unknown = set()
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    depth = 0
    previous = None
    for token in tokens:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth == 0:
            if previous in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layers.add(token)
            elif token not in ("+", "ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "RECT", "VIRTUAL",
                               "TAPER", "TAPERRULE", "MASK", "SHAPE", "STYLE") and \
                    not re.fullmatch(r"-?\d+", token) and previous not in ("TAPERRULE", "MASK", "SHAPE", "STYLE"):
                if token in vias:
                    layers.update(vias[token])
                else:
                    unknown.add(token)
        previous = token if depth == 0 else previous
    return layers, unknown


def lef_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.I | re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.I | re.M))
    return vias


def def_vias(design):
    vias = {}
    for name, text in design.entries("VIAS").items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            vias[name] = set(match.groups())
        else:
            vias[name] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    return vias


# patches of the held nets, which the database's path iterator leaves out, as
# "net layer x_min y_min x_max y_max" lines
PATCH = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                   r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def patches(arguments):
    start = Def(arguments.start)
    nets = start.entries("NETS")
    keys = set(changed_entries(read_names(arguments.nets), nets, arguments.start))
    count = 0
    with open(arguments.output, "w") as file:
        for name, text in nets.items():
            if name in keys or " RECT " not in text:
                continue
            for layer, x, y, x_min, y_min, x_max, y_max in PATCH.findall(text):
                x, y = int(x), int(y)
                file.write(f"{name} {layer} {x + int(x_min)} {y + int(y_min)} {x + int(x_max)} {y + int(y_max)}\n")
                count += 1
            if text.count(" RECT ") != len(PATCH.findall(text)):
                raise SystemExit(f"net {name}: a patch is not in the expected form")
    print(f"patches: {count} on held nets, written to {arguments.output}")


# the changed nets' wiring out of the scratch session, as one command a line for the database's
# wire encoder: net NAME, path LAYER TYPE [taper], point X Y [EXT], via NAME, rect DX1 DY1 DX2 DY2
def encode(routing, known_vias):
    commands = []
    tokens = routing.split()
    kind = None
    previous = (None, None)
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", "NEW"):
            if token == "+":
                kind = tokens[i + 1]
                i += 1
            layer = tokens[i + 1]
            i += 2
            taper = ""
            if i < len(tokens) and tokens[i] == "TAPER":
                taper = " taper"
                i += 1
            elif i < len(tokens) and tokens[i] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                raise SystemExit(f"{tokens[i]} in a changed net's wiring is not handled")
            commands.append(f"path {layer} {kind}{taper}")
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            commands.append(" ".join(["point", str(x), str(y)] + values[2:3]))
            i = close + 1
            continue
        if token == "RECT":
            commands.append("rect " + " ".join(tokens[i + 2:i + 6]))
            i += 7
            continue
        if token not in known_vias:
            raise SystemExit(f"unknown word {token} in a changed net's wiring")
        if i + 1 < len(tokens) and tokens[i + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise SystemExit(f"a rotated via ({token}) in a changed net's wiring is not handled")
        commands.append(f"via {token}")
        i += 1
    return commands


def wires(arguments):
    start = Def(arguments.start)
    routed = Def(arguments.routed)
    names = read_names(arguments.nets)
    start_nets = start.entries("NETS")
    routed_nets = routed.entries("NETS")
    keys = changed_entries(names, start_nets, arguments.start)
    start_vias = start.entries("VIAS")
    routed_vias = routed.entries("VIAS")
    for name in routed_vias:
        if start_vias.get(name) != routed_vias[name]:
            raise SystemExit(f"via {name} of the scratch session is not the start's")
    known_vias = set(lef_vias(arguments.lef)) | set(start_vias)

    lines = []
    for key in keys:
        if key not in routed_nets:
            raise SystemExit(f"{arguments.routed}: net {key} is missing")
        head, _ = split_routing(start_nets[key])
        routed_head, routing = split_routing(routed_nets[key])
        if routed_head != head:
            raise SystemExit(f"net {key}: the scratch session changed its connections")
        lines.append(f"net {key}")
        lines.extend(encode(routing, known_vias))
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"wires: {len(keys)} nets, {len(lines) - len(keys)} commands, written to {arguments.output}")


# every entry of the start but the changed nets' routing must come back unchanged, and the changed
# nets may use only the layers given
def compare(arguments):
    start = Def(arguments.start)
    result = Def(arguments.result)
    names = read_names(arguments.nets)
    keys = set(changed_entries(names, start.entries("NETS"), arguments.start))
    allowed = set(arguments.layers)
    vias = lef_vias(arguments.lef)
    vias.update(def_vias(result))
    faults = []

    # sections other than the nets and vias
    for name, section in start.sections.items():
        if name in ("NETS", "VIAS"):
            continue
        other = result.sections.get(name)
        if other is None:
            faults.append(f"section {name} is missing")
            continue
        if other["order"] != section["order"] or other["entries"] != section["entries"] or \
                other["loose"] != section["loose"]:
            differing = [key for key in set(section["entries"]) | set(other["entries"])
                         if section["entries"].get(key) != other["entries"].get(key)]
            faults.append(f"section {name} differs in {len(differing)} entries, first {sorted(differing)[:5]}")
    start_lines = [item for kind, item in start.items if kind == "line" and not item.startswith("#")]
    result_lines = [item for kind, item in result.items if kind == "line" and not item.startswith("#")]
    if start_lines != result_lines:
        faults.append("the statements outside the sections differ")

    # vias of the start
    start_vias = start.entries("VIAS")
    result_vias = result.entries("VIAS")
    for name, text in start_vias.items():
        if result_vias.get(name) != text:
            faults.append(f"via {name} differs or is missing")

    # held nets
    start_nets = start.entries("NETS")
    result_nets = result.entries("NETS")
    held = 0
    for name in set(start_nets) | set(result_nets):
        if name in keys:
            continue
        if start_nets.get(name) != result_nets.get(name):
            faults.append(f"held net {name} differs")
        else:
            held += 1

    # changed nets
    for name in sorted(keys):
        if name not in result_nets:
            faults.append(f"changed net {name} is missing")
            continue
        head, _ = split_routing(start_nets[name])
        result_head, routing = split_routing(result_nets[name])
        if result_head != head:
            faults.append(f"changed net {name}: its connections differ")
        layers, unknown = layers_used(routing, vias)
        if unknown:
            faults.append(f"changed net {name}: unknown vias {sorted(unknown)}")
        if layers - allowed:
            faults.append(f"changed net {name}: wiring on {sorted(layers - allowed)}")
        print(f"changed net {name}: {' '.join(sorted(layers)) or 'no wiring'}")

    for fault in faults[:50]:
        print(f"error: {fault}")
    if len(faults) > 50:
        print(f"error: {len(faults) - 50} more faults")
    print(f"compare: {held} held nets equal, {len(keys)} changed nets, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wires")
    command.add_argument("--start", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("patches")
    command.add_argument("--start", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wires":
        wires(arguments)
        return 0
    if arguments.command == "patches":
        patches(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
