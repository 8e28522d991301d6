#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import CheckError, Netlist, ShiftLogic, clock_domain, macro_models, read_kit_cells, scan_chains
from scan_shift import CHAINS

CUT_CHAIN = 3
HELD_CHAIN = 5
UNRESET_PORT = "cqi_valid"
OPEN_PORT = "ring_out_frame"


def reconnect(statement, pin, net):
    pattern = rf"\.{pin}\s*\((?:\s*\\\S+\s+|[^()]*)\)"
    changed, count = re.subn(pattern, lambda _: f".{pin}({net})", statement)
    if count != 1:
        raise CheckError(f"pin {pin} not found in: {statement[:80]}")
    return changed


def port_driver(netlist, cells, port):
    kind, found, _ = netlist.trace_back(port, cells)
    if kind != "pin":
        raise CheckError(f"{port} is not driven by a cell ({kind} {found})")
    return found


def scan_damage(netlist, cells):
    chains = scan_chains(netlist, cells, CHAINS, clock_domain(netlist, cells))
    staged = [chain for chain in chains if chain["stages"] and not chain["problem"]]
    order = dict.fromkeys([CUT_CHAIN, HELD_CHAIN] + list(range(CHAINS)))
    cut_chain, held_chain = [index for index in order if index not in {chain["index"] for chain in staged}][:2]
    edits = {}
    expected = []

    # one link cut
    cut = chains[cut_chain]["flops"]
    if len(cut) < 2:
        raise CheckError(f"chain {cut_chain} cannot be traced far enough to cut a link")
    flop = cut[len(cut) // 2]
    edits.setdefault(flop, []).append(("SCD", "1'b0"))
    expected.append(f"error: chain {cut_chain} cannot be traced: {re.escape(flop)}/SCD is tied to 1'b0")

    # one scan enable held low, which only the shift can show
    held = chains[held_chain]["flops"]
    if len(held) < 2:
        raise CheckError(f"chain {held_chain} cannot be traced far enough to hold a scan enable")
    flop = held[len(held) // 2]
    edits.setdefault(flop, []).append(("SCE", "1'b0"))
    expected.append(f"error: chain {held_chain} FAIL \\(\\d+ (unknown|wrong) bits")

    # one stage through a flip-flop without scan, its multiplexer turned to the functional input
    if not staged:
        print("no chain passes a flip-flop without scan, so no stage is damaged")
        return edits, [], expected
    chain = staged[0]
    name = chain["stages"][0][0]
    instance = netlist.instances[name]
    selects = ShiftLogic(netlist, cells).selects(instance, cells[instance.cell].data_pin())
    if not selects:
        raise CheckError(f"no select input found in the D cone of {name}")
    for driver, pin, value in selects:
        edits.setdefault(driver.name, []).append((pin, f"1'b{1 - value}"))
    expected.append(f"error: chain {chain['index']} (cannot be traced|FAIL)")
    return edits, [], expected


def reset_damage(netlist, cells):
    edits = {}

    # a control output's flip-flop without reset and with a floating D
    instance, _ = port_driver(netlist, cells, UNRESET_PORT)
    if not cells[instance.cell].sequential:
        raise CheckError(f"{UNRESET_PORT} is driven by {instance.cell}, not a flip-flop")
    edits[instance.name] = [("RESET_B", "1'b1"), ("D", "\\damage_floating ")]

    # a control output left without a driver
    instance, pin = port_driver(netlist, cells, OPEN_PORT)
    edits[instance.name] = [(pin, "\\damage_open ")]
    expected = [f"error: {UNRESET_PORT} is x", f"error: {OPEN_PORT} is [xz]"]
    return edits, ["damage_floating", "damage_open"], expected


def verify(expected, log):
    text = Path(log).read_text()
    missing = [line for line in Path(expected).read_text().splitlines() if not re.search(line, text)]
    for line in missing:
        print(f"error: {log} lacks the expected message /{line}/")
    if not missing:
        print(f"{log} has every expected message")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for kind in ("scan", "reset"):
        command = commands.add_parser(kind)
        command.add_argument("netlist")
        command.add_argument("damaged")
        command.add_argument("--expect", required=True)
        command.add_argument("--top", default="gimpo_rake")
    command = commands.add_parser("verify")
    command.add_argument("expected")
    command.add_argument("log")
    args = parser.parse_args()
    if args.command == "verify":
        return verify(args.expected, args.log)

    netlist = Netlist(args.netlist, args.top)
    macros, _ = macro_models(netlist)
    cells = read_kit_cells(macros)
    netlist.build_drivers(cells)
    damage = scan_damage if args.command == "scan" else reset_damage
    edits, wires, expected = damage(netlist, cells)

    text = netlist.text
    changes = sorted((netlist.instances[name].span, pins) for name, pins in edits.items())
    parts = []
    position = 0
    for (start, end), pins in changes:
        statement = text[start:end]
        for pin, net in pins:
            statement = reconnect(statement, pin, net)
        parts += [text[position:start], statement]
        position = end
    parts.append(text[position:])
    damaged = "".join(parts)
    header_end = netlist.header[1]
    declarations = "".join(f"\n wire \\{wire} ;" for wire in wires)
    damaged = damaged[:header_end] + declarations + damaged[header_end:]

    Path(args.damaged).write_text(damaged)
    Path(args.expect).write_text("\n".join(expected) + "\n")
    for name, pins in edits.items():
        print(f"damaged {name}: " + ", ".join(f"{pin} to {net.strip()}" for pin, net in pins))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        sys.exit(1)
