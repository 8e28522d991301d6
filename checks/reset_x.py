#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from netlist import STDCELL_PRIMITIVES, CheckError, Netlist, kit_models, macro_models, simulate

HERE = Path(__file__).resolve().parent
UNKNOWN = re.compile(r"^unknown (\w+)\[(\d+)\] = ([01xz]+) at (\d+) ps$")
CHECKED = re.compile(r"^checked (\d+) core and (\d+) ring cycles after reset$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/checks/reset_x")
    parser.add_argument("--top", default="gimpo_rake")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    netlist = Netlist(args.netlist, args.top)
    _, macro_files = macro_models(netlist)
    sources = [HERE / "reset_x_tb.sv", Path(args.netlist), STDCELL_PRIMITIVES, kit_models(build / "cells.v")]
    output, seconds = simulate(build, sources + macro_files, "reset_x_tb", [f"+cycles={args.cycles}"], args.timeout)

    first = {}
    counts = {}
    checked = None
    for line in output.splitlines():
        match = UNKNOWN.match(line.strip())
        if match:
            port, width, value, picoseconds = match.groups()
            first.setdefault(port, (value[-int(width):], int(picoseconds)))
            counts[port] = counts.get(port, 0) + 1
        elif CHECKED.match(line.strip()):
            checked = CHECKED.match(line.strip()).groups()
    if checked is None:
        raise CheckError("the simulation ended before its last cycle")

    report = []
    for port, (value, picoseconds) in sorted(first.items(), key=lambda item: item[1][1]):
        report.append(f"error: {port} is {value} at {picoseconds / 1000:.3f} ns, unknown in {counts[port]} samples")
    status = "PASS" if not first else "FAIL"
    report.append(f"check-reset-x {status}: {len(first)} outputs unknown, {checked[0]} core and {checked[1]} ring "
                  f"cycles checked after reset, {seconds:.0f} s simulation, {time.monotonic() - started:.0f} s total")
    print("\n".join(report))
    (build / "report.txt").write_text("\n".join(report) + "\n")
    return 0 if not first else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("check-reset-x FAIL: the check could not run")
        sys.exit(1)
