#!/usr/bin/env python3
import argparse
import random
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import (STDCELL_PRIMITIVES, CheckError, Netlist, clock_domain, kit_models, macro_models, read_kit_cells,
                     scan_chains, shift_cone, simulate, write_cone)

HERE = Path(__file__).resolve().parent
CHAINS = 9
DOMAINS = ["clk"] * 8 + ["ring_clk"]
MARGIN = 64


def trace(netlist, cells):
    chains = scan_chains(netlist, cells, CHAINS, clock_domain(netlist, cells))
    failures = []
    conflicts = netlist.conflicts()
    for net, found in sorted(conflicts.items())[:5]:
        failures.append(f"net {net} has {len(found)} drivers: " + ", ".join(map(netlist.describe, found)))
    if len(conflicts) > 5:
        failures.append(f"{len(conflicts) - 5} more nets have more than one driver")

    for chain in chains:
        expected = DOMAINS[chain["index"]]
        if chain["problem"]:
            failures.append(f"chain {chain['index']} cannot be traced: {chain['problem']}")
        elif not chain["flops"]:
            chain["problem"] = "no flip-flop"
            failures.append(f"chain {chain['index']} has no flip-flop")
        elif chain["clocks"] != {expected}:
            clocks = " ".join(sorted(chain["clocks"]))
            chain["problem"] = f"clocked by {clocks}"
            failures.append(f"chain {chain['index']} is clocked by {clocks}, not {expected}")

    scan_flops = {name for name, instance in netlist.instances.items() if cells[instance.cell].is_scan_flop()}
    stitched = [name for chain in chains for name in chain["flops"]]
    unstitched = scan_flops - set(stitched)
    if unstitched:
        failures.append(f"{len(unstitched)} scan flip-flops are on no chain, {sorted(unstitched)[0]} among them")
    if len(stitched) != len(set(stitched)):
        failures.append("a scan flip-flop is on more than one chain")
    return chains, failures


def groups_of(chains, count):
    groups = [[] for _ in range(count)]
    for chain in sorted(chains, key=lambda c: -len(c["flops"])):
        min(groups, key=lambda g: sum(len(c["flops"]) for c in g)).append(chain)
    return [group for group in groups if group]


def shift(netlist, cells, group, build, cycles, timeout):
    # each group of chains runs on its own copy of the shift logic, which leaves out the logic behind
    # the D pins and the flip-flops of other groups; a flip-flop whose scan enable is high ignores
    # them, and any other sees an unknown value and fails, so the reduction can only add failures.
    # A flip-flop without scan keeps the cone of its D, so a chain through it shifts through the
    # multiplexer as built.
    flops = {name for chain in group for name in chain["flops"]}
    outputs = [f"scan_out[{chain['index']}]" for chain in group]
    kept = shift_cone(netlist, cells, flops, outputs)
    build.mkdir(parents=True, exist_ok=True)
    write_cone(netlist, cells, kept, build / "shift_cone.v")
    macros = {netlist.instances[name].cell for name in kept}
    sources = [HERE / "scan_shift_tb.sv", build / "shift_cone.v", STDCELL_PRIMITIVES, build.parent / "cells.v"]
    sources += macro_models(netlist, macros)[1]
    output, seconds = simulate(build, sources, "scan_shift_tb", [f"+cycles={cycles}", "+pattern=../pattern.mem"],
                               timeout)
    lines = (build / "scan_out.txt").read_text().split()
    if len(lines) != cycles or f"shifted {cycles} cycles" not in output:
        raise CheckError(f"simulation in {build} ended after {len(lines)} of {cycles} cycles")
    bits = {chain["index"]: [line[CHAINS - 1 - chain["index"]] for line in lines] for chain in group}
    return bits, len(kept), seconds


def verdict(bits, sent, length, inverted):
    cycles = len(bits)
    unknown = [t for t in range(length, cycles) if bits[t] not in "01"]
    if unknown:
        return f"FAIL ({len(unknown)} unknown bits after the flush, first in cycle {unknown[0]})"
    wrong = [t for t in range(length, cycles) if bits[t] != str(sent[t - length] ^ inverted)]
    if not wrong:
        return "pass"
    seen = "pattern not seen at any delay"
    for delay in range(cycles - length):
        if all(bits[t] == str(sent[t - delay] ^ inverted) for t in range(delay, cycles)):
            seen = f"pattern seen after {delay} cycles"
            break
    return f"FAIL ({len(wrong)} wrong bits, first in cycle {wrong[0]}, {seen})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--top", default="gimpo_rake")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # trace
    netlist = Netlist(args.netlist, args.top)
    macros, _ = macro_models(netlist)
    cells = read_kit_cells(macros)
    unknown = netlist.build_drivers(cells)
    if unknown:
        raise CheckError("cells without a Liberty model: " + " ".join(sorted(unknown)))
    chains, failures = trace(netlist, cells)

    # shift
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = 2 * max(lengths) + MARGIN
    if cycles > 65536:
        raise CheckError(f"chains of {max(lengths)} flip-flops are longer than the testbench's pattern memory")
    generator = random.Random(args.seed)
    sent = [[generator.randrange(2) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(build / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(sent[k][cycle]) for k in reversed(range(CHAINS))) + "\n")
    kit_models(build / "cells.v")
    groups = groups_of(chains, max(1, args.threads))
    with ThreadPoolExecutor(len(groups)) as pool:
        runs = [pool.submit(shift, netlist, cells, group, build / f"group{number}", cycles, args.timeout)
                for number, group in enumerate(groups)]
        results = [run.result() for run in runs]
    bits = {index: values for result in results for index, values in result[0].items()}
    simulated = sum(result[1] for result in results)
    seconds = max(result[2] for result in results)

    # compare
    report = []
    report.append(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'inverted':<8}  result")
    passed = 0
    for chain in chains:
        index = chain["index"]
        clock = " ".join(sorted(chain["clocks"])) or "-"
        if chain["problem"]:
            report.append(f"{index:>5}  {clock:<8}  {lengths[index]:>6}  {'-':<8}  FAIL ({chain['problem']})")
            continue
        result = verdict(bits[index], sent[index], lengths[index], int(chain["inverted"]))
        if result == "pass":
            passed += 1
        else:
            failures.append(f"chain {index} {result}")
        inverted = "yes" if chain["inverted"] else "no"
        report.append(f"{index:>5}  {clock:<8}  {lengths[index]:>6}  {inverted:<8}  {result}")
    for chain in chains:
        for name, net, inverted in chain["stages"]:
            cell = cells[netlist.instances[name].cell]
            follows = "is the inverse of" if inverted else "follows"
            report.append(f"chain {chain['index']} passes {cell.name} {name}, "
                          f"whose {cell.data_pin()} in scan shift {follows} {net}")

    report += ["error: " + failure for failure in failures]
    status = "PASS" if not failures else "FAIL"
    report.append(f"check-scan {status}: {passed} of {CHAINS} chains shift, {sum(lengths)} flip-flops, "
                  f"{cycles} cycles, {len(groups)} runs of {simulated} cells, {seconds:.0f} s simulation, "
                  f"{time.monotonic() - started:.0f} s total")
    print("\n".join(report))
    (build / "report.txt").write_text("\n".join(report) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("check-scan FAIL: the check could not run")
        sys.exit(1)
