import os
import re
import subprocess
import time
from dataclasses import dataclass, field
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
SRAM = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
STDCELL_LIBERTY = STDCELL / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
STDCELL_VERILOG = STDCELL / "verilog" / "sg13g2_stdcell.v"
STDCELL_PRIMITIVES = STDCELL / "verilog" / "sg13g2_udp.v"
SRAM_BEHAVIOUR = SRAM / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# the kit's models have no delays, so a flip-flop behind more clock buffers than its neighbour would
# sample the neighbour's new value; a clock-to-Q delay in ns keeps every capture on the old value
CLOCK_TO_Q = "0.1"
PROBLEM = re.compile(r"(^|:\s*)(error|sorry|fatal|internal error)\b", re.I)


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)\s*;'
    r'|[A-Za-z_]\w*\s*\((?:[^()"]|"[^"]*")*\)\s*;',
    re.S)

STORAGE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")


@dataclass
class Cell:
    name: str
    inputs: set = field(default_factory=set)
    outputs: dict = field(default_factory=dict)
    attributes: dict = field(default_factory=dict)
    pin_attributes: dict = field(default_factory=dict)
    state: tuple = ()
    storage: str = ""
    storage_attributes: dict = field(default_factory=dict)
    sequential: bool = False

    def is_scan_flop(self):
        return self.sequential and {"SCD", "SCE", "CLK"} <= self.inputs

    def data_pin(self):
        if self.storage != "ff":
            return None
        pin = re.sub(r"[\s()]", "", self.storage_attributes.get("next_state", ""))
        return pin if pin in self.inputs else None

    def is_clock_gate(self):
        return "clock_gating_integrated_cell" in self.attributes

    def pin_with(self, attribute):
        for pin, attributes in self.pin_attributes.items():
            if attributes.get(attribute) == "true":
                return pin
        return None

    def follower(self, output):
        function = self.outputs.get(output, "")
        if len(self.inputs) != 1:
            return None
        (source,) = self.inputs
        bare = re.sub(r"[\s()]", "", function)
        if bare == source:
            return source, False
        if bare in (f"!{source}", f"{source}'"):
            return source, True
        return None


def read_liberty(path, cells):
    text = Path(path).read_text()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            args = [a.strip().strip('"') for a in match.group("group_args").split(",")]
            stack.append(kind)
            depth = len(stack)
            if kind == "cell" and depth == 2:
                cell = Cell(args[0])
                cells[cell.name] = cell
            elif kind in ("pin", "bus") and depth == 3 and cell:
                pin = args[0]
                cell.pin_attributes[pin] = {}
            elif kind in STORAGE_GROUPS and depth == 3 and cell:
                cell.sequential = True
                cell.state = tuple(args)
                cell.storage = kind
        elif match.group("close"):
            if stack:
                if stack[-1] == "cell" and len(stack) == 2:
                    cell = None
                if stack[-1] in ("pin", "bus") and len(stack) == 3:
                    pin = None
                stack.pop()
        elif match.group("simple"):
            name = match.group("simple")
            value = match.group("value").strip().strip('"')
            depth = len(stack)
            if cell and depth == 2:
                cell.attributes[name] = value
            elif cell and depth == 3 and stack[-1] in STORAGE_GROUPS:
                cell.storage_attributes[name] = value
            elif cell and pin and depth == 3:
                cell.pin_attributes[pin][name] = value
                if name == "direction":
                    if value == "output":
                        cell.outputs.setdefault(pin, "")
                    elif value in ("input", "inout"):
                        cell.inputs.add(pin)
                elif name == "function":
                    cell.outputs[pin] = value
    return cells


def read_kit_cells(macros=()):
    cells = read_liberty(STDCELL_LIBERTY, {})
    for macro in sorted(macros):
        matches = sorted((SRAM / "lib").glob(f"{macro}_typ_*.lib"))
        if not matches:
            raise CheckError(f"no Liberty model of macro {macro} in {SRAM / 'lib'}")
        read_liberty(matches[0], cells)
    return cells


# logic functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])\b|(.))")


def parse_function(text):
    tokens = [match.group(1) or match.group(2) or match.group(3) for match in FUNCTION_TOKEN.finditer(text)
              if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise CheckError(f"cannot read the Liberty function {text!r}")
        position += 1
        return token

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            take(")")
        elif token == "!":
            tree = ("not", primary())
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise CheckError(f"cannot read the Liberty function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    # juxtaposition is an and, as in Liberty
    def conjunction():
        tree = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read the Liberty function {text!r}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    return set().union(*(function_pins(branch) for branch in tree[1:] if isinstance(branch, tuple)))


# every value is a truth table, one bit per row, and mask has a bit in every row
def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variable(index, count):
    rows = 1 << count
    half = 1 << index
    block = ((1 << half) - 1) << half
    return block * (((1 << rows) - 1) // ((1 << (2 * half)) - 1))


# verilog netlist

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}:;,.=#])"
    r"|(\S)",
    re.S)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DIRECTIONS = ("input", "output", "inout")


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("?", "z").rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


def is_constant(net):
    return net.startswith("1'b")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    span: tuple


class Netlist:
    def __init__(self, path, top=None):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"no netlist at {path}")
        self.text = self.path.read_text()
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.top = None
        self.header = (0, 0)
        self.declarations = []
        self.assignments = []
        try:
            self._parse(top)
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path} cannot be read as a structural netlist ({error})")
        self.drivers = None

    def _tokens(self):
        for match in NETLIST_TOKEN.finditer(self.text):
            escaped, name, number, punct, other = match.groups()
            if escaped:
                value = escaped[1:]
                yield ("id", value if PLAIN_NAME.match(value) else "\\" + value, match.start())
            elif name:
                yield ("id", name, match.start())
            elif number:
                yield ("num", number, match.start())
            elif punct:
                yield ("p", punct, match.start())
            elif other:
                yield ("p", other, match.start())

    def _parse(self, top):
        tokens = list(self._tokens())
        position = 0
        found = []
        while position < len(tokens):
            if tokens[position][:2] == ("id", "module"):
                name = tokens[position + 1][1]
                end = position
                while tokens[end][:2] != ("id", "endmodule"):
                    end += 1
                found.append((name, position, end))
                position = end
            position += 1
        if not found:
            raise CheckError(f"{self.path}: no module")
        chosen = [m for m in found if m[0] == top] if top else found[-1:]
        if not chosen:
            raise CheckError(f"{self.path}: no module {top}")
        self.top, start, end = chosen[0]
        self._parse_module(tokens, start, end)

    def _parse_module(self, tokens, start, end):
        position = start
        while tokens[position][1] != ";":
            position += 1
        position += 1
        self.header = (tokens[start][2], tokens[position - 1][2] + 1)
        while position < end:
            statement_start = position
            while tokens[position][1] != ";":
                position += 1
            statement = tokens[statement_start:position]
            position += 1
            keyword = statement[0][1]
            span = (statement[0][2], tokens[position - 1][2] + 1)
            if keyword in DIRECTIONS or keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                self._declaration(statement)
                self.declarations.append(span)
            elif keyword == "assign":
                self._assign(statement)
                self.assignments.append(span)
            elif statement[0][0] == "id":
                self._instance(statement, span)

    def _declaration(self, statement):
        direction = statement[0][1]
        rest = statement[1:]
        width = None
        if rest and rest[0][1] == "[":
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for kind, value, _ in rest:
            if kind != "id":
                continue
            if width:
                self.ranges[value] = width
            if direction in DIRECTIONS:
                self.ports[value] = direction

    def _bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def _expression(self, tokens, position):
        kind, value, _ = tokens[position]
        if value == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                more, position = self._expression(tokens, position)
                bits += more
                if tokens[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "num":
            return constant_bits(value), position + 1
        if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
            high = int(tokens[position + 2][1])
            if tokens[position + 3][1] == ":":
                low = int(tokens[position + 4][1])
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)], position + 6
            return [f"{value}[{high}]"], position + 4
        return self._bits(value), position + 1

    def _assign(self, statement):
        left, position = self._expression(statement, 1)
        right, _ = self._expression(statement, position + 1)
        for target, source in zip(reversed(left), reversed(right)):
            self.aliases[target] = source

    def _instance(self, statement, span):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position][1] == "(":
                    depth += 1
                elif statement[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = statement[position][1]
        position += 2
        pins = {}
        while position < len(statement) and statement[position][1] == ".":
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                pins[pin] = []
                position += 1
            else:
                pins[pin], position = self._expression(statement, position)
                position += 1
            if position < len(statement) and statement[position][1] == ",":
                position += 1
        self.instances[name] = Instance(cell, name, pins, span)

    # connectivity

    def build_drivers(self, cells):
        drivers = {}
        unknown = set()
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self._bits(name):
                    drivers.setdefault(bit, []).append(("port", bit))
        for target, source in self.aliases.items():
            drivers.setdefault(target, []).append(("assign", source))
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                if any(instance.pins.values()):
                    unknown.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                if pin not in cell.outputs:
                    continue
                count = len(nets)
                for index, net in enumerate(nets):
                    bit = pin if count == 1 else f"{pin}[{count - 1 - index}]"
                    if net and not is_constant(net):
                        drivers.setdefault(net, []).append((instance, bit))
        self.drivers = drivers
        return unknown

    def conflicts(self):
        return {net: found for net, found in self.drivers.items() if len(found) > 1}

    @staticmethod
    def describe(driver):
        if driver[0] == "port":
            return f"input port {driver[1]}"
        if driver[0] == "assign":
            return f"assign from {driver[1]}"
        return f"{driver[0].name}/{driver[1]}"

    @staticmethod
    def net_of(instance, pin):
        nets = instance.pins.get(pin)
        return nets[0] if nets else None

    def trace_back(self, net, cells, through_gates=False):
        inverted = False
        for _ in range(1024):
            if is_constant(net):
                return "constant", net, inverted
            found = self.drivers.get(net, [])
            if not found:
                return "undriven", net, inverted
            if len(found) > 1:
                return "conflict", net, inverted
            kind, pin = found[0]
            if kind == "port":
                return "port", net, inverted
            if kind == "assign":
                net = pin
                continue
            instance = kind
            cell = cells[instance.cell]
            follow = cell.follower(pin)
            if follow:
                net = self.net_of(instance, follow[0])
                inverted ^= follow[1]
                if net is None:
                    return "undriven", f"{instance.name}/{follow[0]}", inverted
                continue
            if through_gates and cell.is_clock_gate():
                net = self.net_of(instance, cell.pin_with("clock_gate_clock_pin"))
                continue
            return "pin", found[0], inverted
        raise CheckError(f"loop of buffers behind net {net}")


def shift_cone(netlist, cells, flops, outputs):
    pending = list(outputs)
    for name in flops:
        pending += [nets[0] for pin, nets in netlist.instances[name].pins.items() if pin != "D" and nets]
    kept = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, pin in netlist.drivers.get(net, []):
            if driver == "assign":
                pending.append(pin)
                continue
            if driver == "port" or driver.name in kept:
                continue
            cell = cells[driver.cell]
            if cell.is_scan_flop() and driver.name not in flops:
                continue
            kept.add(driver.name)
            for input_pin in cell.inputs:
                if input_pin != "D" or not cell.is_scan_flop():
                    pending += [n for n in driver.pins.get(input_pin, []) if n and not is_constant(n)]
    return kept


def write_cone(netlist, cells, kept, path):
    text = netlist.text
    parts = [text[slice(*netlist.header)], "\n"]
    parts += [" " + text[slice(*span)] + "\n" for span in netlist.declarations]
    for name in sorted(kept):
        instance = netlist.instances[name]
        statement = text[slice(*instance.span)]
        if cells[instance.cell].is_scan_flop():
            statement = re.sub(r"\.D\s*\([^()]*\)", ".D()", statement)
        parts.append(" " + statement + "\n")
    parts += [" " + text[slice(*span)] + "\n" for span in netlist.assignments]
    parts.append("endmodule\n")
    Path(path).write_text("".join(parts))


# scan stages on flip-flops without scan
# a flip-flop without scan can sit on a chain behind a multiplexer of gates. Its D cone is evaluated
# a few gate levels deep with the shift mode's port values, buffers and inverters counting as no
# level, and in shift it must follow exactly one net, which the chain then continues from.

SHIFT_MODE = {"scan_en": 1, "test_mode": 1}
STAGE_LEVELS = 4
STAGE_NETS = 12


class ShiftLogic:
    def __init__(self, netlist, cells, constants=None, levels=STAGE_LEVELS):
        self.netlist = netlist
        self.cells = cells
        self.constants = SHIFT_MODE if constants is None else constants
        self.levels = levels
        self.functions = {}
        self.values = {}

    def source(self, net):
        for _ in range(1024):
            if is_constant(net):
                return ("constant", int(net[3])) if net[3] in "01" else ("leaf",)
            found = self.netlist.drivers.get(net, [])
            if len(found) != 1:
                return ("leaf",)
            driver, pin = found[0]
            if driver == "port":
                return ("constant", self.constants[net]) if net in self.constants else ("leaf",)
            if driver == "assign":
                net = pin
                continue
            cell = self.cells[driver.cell]
            function = cell.outputs.get(pin, "")
            if cell.sequential or not function or "three_state" in cell.pin_attributes.get(pin, {}):
                return ("leaf",)
            key = (cell.name, pin)
            if key not in self.functions:
                tree = parse_function(function)
                self.functions[key] = (tree, sorted(function_pins(tree)))
            tree, pins = self.functions[key]
            inputs = {name: self.netlist.net_of(driver, name) or f"{driver.name}/{name}" for name in pins}
            return ("gate", driver, tree, inputs, 1 if len(pins) > 1 else 0)
        raise CheckError(f"loop of assignments behind net {net}")

    def held(self, net, budget):
        key = (net, budget)
        if key in self.values:
            return self.values[key]
        self.values[key] = None
        found = self.source(net)
        value = None
        if found[0] == "constant":
            value = found[1]
        elif found[0] == "gate" and budget >= found[4]:
            _, _, tree, inputs, cost = found
            known = {pin: self.held(input_net, budget - cost) for pin, input_net in inputs.items()}
            unknown = [pin for pin, held in known.items() if held is None]
            mask = (1 << (1 << len(unknown))) - 1
            table = {pin: mask if held else 0 for pin, held in known.items() if held is not None}
            table.update({pin: variable(index, len(unknown)) for index, pin in enumerate(unknown)})
            result = evaluate(tree, table, mask)
            value = 0 if result == 0 else 1 if result == mask else None
        self.values[key] = value
        return value

    def follow(self, instance, pin):
        full = (1 << (1 << STAGE_NETS)) - 1
        leaves = []
        cut = {}
        tables = {}
        busy = set()

        def leaf(net, reason=None):
            if net not in leaves:
                if len(leaves) == STAGE_NETS:
                    raise OverflowError
                leaves.append(net)
            if reason:
                cut.setdefault(net, reason)
            return variable(leaves.index(net), STAGE_NETS)

        def table(net, budget):
            held = self.held(net, budget)
            if held is not None:
                return full if held else 0
            key = (net, budget)
            if key in tables:
                return tables[key]
            found = self.source(net)
            if key in busy:
                return leaf(net, "a gate output on a loop")
            if found[0] != "gate":
                return leaf(net)
            if budget < found[4]:
                return leaf(net, f"a gate output beyond {self.levels} gate levels")
            busy.add(key)
            _, _, tree, inputs, cost = found
            result = evaluate(tree, {name: table(input_net, budget - cost) for name, input_net in inputs.items()},
                              full)
            busy.discard(key)
            tables[key] = result
            return result

        net = self.netlist.net_of(instance, pin)
        if net is None:
            return None, False, "is unconnected"
        try:
            result = table(net, self.levels)
        except OverflowError:
            return None, False, f"reaches more than {STAGE_NETS} nets within {self.levels} gate levels"
        if result in (0, full):
            return None, False, f"is held at {int(result == full)}"
        for index, name in enumerate(leaves):
            pattern = variable(index, STAGE_NETS)
            if result not in (pattern, full & ~pattern):
                continue
            if name in cut:
                return None, False, f"follows {name}, {cut[name]}"
            return name, result != pattern, None
        support = [name for index, name in enumerate(leaves) if depends(result, index)]
        shown = ", ".join(support[:3]) + (", ..." if len(support) > 3 else "")
        return None, False, f"depends on {len(support)} nets ({shown})"

    # the gate inputs of a D cone that the shift mode's ports hold, through buffers and inverters
    def selects(self, instance, pin):
        found_pins = []
        seen = set()
        pending = [(self.netlist.net_of(instance, pin), self.levels)]
        while pending:
            net, budget = pending.pop()
            if net is None or (net, budget) in seen:
                continue
            seen.add((net, budget))
            found = self.source(net)
            if found[0] != "gate" or budget < found[4]:
                continue
            _, driver, _, inputs, cost = found
            for name, input_net in sorted(inputs.items()):
                kind, origin, inverted = self.netlist.trace_back(input_net, self.cells)
                if kind == "port" and origin in self.constants:
                    found_pins.append((driver, name, self.constants[origin] ^ inverted))
                else:
                    pending.append((input_net, budget - cost))
        return found_pins


def depends(table, index):
    pattern = variable(index, STAGE_NETS)
    return (table & pattern) >> (1 << index) != table & ~pattern


def scan_chains(netlist, cells, count, domain_of, constants=None):
    logic = ShiftLogic(netlist, cells, constants)
    chains = []
    for index in range(count):
        chain = {"index": index, "flops": [], "inverted": False, "clocks": set(), "problem": None, "stages": []}
        chains.append(chain)
        where = net = f"scan_out[{index}]"
        visited = set()
        while True:
            kind, found, inverted = netlist.trace_back(net, cells)
            chain["inverted"] ^= inverted
            if kind == "port":
                if found != f"scan_in[{index}]":
                    chain["problem"] = f"{where} reaches input port {found}, not scan_in[{index}]"
                break
            if kind == "constant":
                chain["problem"] = f"{where} is tied to {found}"
                break
            subject = where if found == where else f"{where} reaches {found}, which"
            if kind == "undriven":
                chain["problem"] = f"{subject} has no driver"
                break
            if kind == "conflict":
                chain["problem"] = f"{subject} has more than one driver"
                break
            instance, pin = found
            cell = cells[instance.cell]
            data = "SCD" if cell.is_scan_flop() else cell.data_pin()
            if data is None:
                chain["problem"] = f"{where} is driven by {instance.cell} {instance.name}/{pin}"
                break
            if instance.name in visited:
                chain["problem"] = f"{where} closes a loop at {instance.name}"
                break
            visited.add(instance.name)
            function = cell.outputs.get(pin, "")
            chain["inverted"] ^= len(cell.state) > 1 and function.strip("()") == cell.state[1]
            chain["flops"].append(instance.name)
            chain["clocks"].add(domain_of(instance))
            if data == "SCD":
                where = f"{instance.name}/SCD"
                net = netlist.net_of(instance, "SCD")
                if net is None:
                    chain["problem"] = f"{where} is unconnected"
                    break
                continue
            net, inverted, problem = logic.follow(instance, data)
            if problem:
                chain["problem"] = (f"{where} is driven by {instance.cell} {instance.name}/{pin}, "
                                    f"whose {data} in scan shift {problem}")
                break
            chain["inverted"] ^= inverted
            chain["stages"].append((instance.name, net, inverted))
            where = f"{instance.name}/{data}"
        chain["flops"].reverse()
        chain["stages"].reverse()
    return chains


def clock_domain(netlist, cells):
    def domain_of(instance):
        net = netlist.net_of(instance, "CLK")
        if net is None:
            return "unconnected"
        kind, found, _ = netlist.trace_back(net, cells, through_gates=True)
        if kind == "pin":
            return f"{found[0].name}/{found[1]}"
        return found
    return domain_of


# simulation

def kit_models(path):
    text = STDCELL_VERILOG.read_text()
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    patched = 0
    for index, module in enumerate(modules):
        if not re.search(r"^\s*ihp_dff\w*\s*\(", module, re.M):
            continue
        module, count = re.subn(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", rf"\1buf #({CLOCK_TO_Q}) (\2,", module,
                                flags=re.M)
        if count == 0:
            raise CheckError("no flip-flop output found to delay in " + str(STDCELL_VERILOG))
        modules[index] = module
        patched += 1
    if patched == 0:
        raise CheckError("no flip-flop model found in " + str(STDCELL_VERILOG))
    Path(path).write_text("// generated by checks/netlist.py from the kit's sg13g2_stdcell.v\n" + "".join(modules))
    return path


def macro_models(netlist, only=None):
    macros = sorted({i.cell for i in netlist.instances.values() if i.cell.startswith("RM_IHPSG13")})
    if only is not None:
        macros = [macro for macro in macros if macro in only]
    files = []
    for macro in macros:
        path = SRAM / "verilog" / f"{macro}.v"
        if not path.exists():
            raise CheckError(f"no model of macro {macro} at {path}")
        files.append(path)
    if files:
        files.append(SRAM_BEHAVIOUR)
    return macros, files


def simulate(build, sources, top, arguments, timeout):
    build = Path(build).resolve()
    image = build / f"{top}.vvp"
    compile_log = build / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)] + [str(s) for s in sources]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    compile_log.write_text(result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if PROBLEM.search(line) and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or messages:
        shown = "\n".join(messages[:10])
        raise CheckError(f"iverilog failed (exit {result.returncode}), see {compile_log}\n{shown}")
    remaining = max(1, timeout - (time.monotonic() - started))
    run_log = build / "simulation.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + arguments, capture_output=True, text=True,
                                timeout=remaining, cwd=build)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {timeout} s")
    output = result.stdout + result.stderr
    run_log.write_text(output)
    if result.returncode != 0:
        raise CheckError(f"vvp failed (exit {result.returncode}), see {run_log}")
    for line in output.splitlines():
        if PROBLEM.search(line):
            raise CheckError(f"simulator reported: {line.strip()}")
    return output, time.monotonic() - started
