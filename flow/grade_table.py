#!/usr/bin/env python3
"""Tabulates the endpoints of flow/grade_timing.tcl's TSV files by path class and unit.

Each failing endpoint (slack below --bound) is counted once, in the class of its worst path:
acc_loop (an accumulator entry or loop input register to an entry), SRAM read (from a macro's read data),
macro input (to a macro's pin), port (from an input or to an output), clock gate enable (to a gate's
enable), and register to register within one unit or across two. A TSV with no endpoint, or a line
that does not parse, fails.
"""
import argparse
import re
import sys
from collections import defaultdict

CLASSES = ["acc_loop", "SRAM read", "macro input", "port", "clock gate enable",
           "register to register, within a unit", "register to register, across units"]


def unit(name):
    if "/" not in name:
        return "port"
    path = name.split("/")[0]
    match = re.match(r"g_cell\[(\d)\]\.g_finger\[(\d)\]\.", path)
    if match:
        return f"finger {match.group(1)}.{match.group(2)}"
    return path.split(".")[0]


def classify(start, end):
    loop_start = r"u_acc\.(g_entry\[\d+\]\.entry_|select_|write_|leaky|update|carry_in|addend_)"
    if re.match(loop_start, start) and re.match(r"u_acc\.g_entry\[\d+\]\.entry_", end):
        return "acc_loop"
    if ".u_macro/" in start:
        return "SRAM read"
    if ".u_macro/" in end:
        return "macro input"
    if "/" not in start or "/" not in end:
        return "port"
    if end.endswith("/GATE"):
        return "clock gate enable"
    if unit(start) == unit(end):
        return "register to register, within a unit"
    return "register to register, across units"


def read(path):
    rows = []
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["check", "slack", "start_clock", "end_clock", "startpoint", "endpoint"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[0] not in ("setup", "hold"):
                raise SystemExit(f"{path}:{number}: line does not parse: {line!r}")
            rows.append((fields[0], float(fields[1]), fields[4], fields[5]))
    if not rows:
        raise SystemExit(f"{path}: no endpoint")
    return rows


def table(rows, check, bound):
    by_class = defaultdict(list)
    by_unit = defaultdict(list)
    worst_class = {}
    for kind, slack, start, end in rows:
        if kind != check:
            continue
        name = classify(start, end)
        worst_class[name] = min(worst_class.get(name, slack), slack)
        if slack < bound:
            by_class[name].append(slack)
            by_unit[(name, unit(end))].append(slack)
    return by_class, by_unit, worst_class


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("tsv", nargs="+", help="LABEL=FILE")
    ap.add_argument("--bound", type=float, default=0.0)
    ap.add_argument("--starts", type=int, default=0, help="list the startpoints of most failing endpoints")
    args = ap.parse_args()
    for item in args.tsv:
        label, path = item.split("=", 1)
        rows = read(path)
        for check in ("setup", "hold"):
            by_class, by_unit, worst_class = table(rows, check, args.bound)
            count = sum(len(v) for v in by_class.values())
            print(f"{label} {check}: {count} endpoints below {args.bound:+.3f} ns of "
                  f"{sum(1 for r in rows if r[0] == check)}")
            if not worst_class:
                continue
            print(f"  {'path class':38s} {'unit (endpoint)':16s} {'count':>6s} {'worst':>8s} {'total':>9s}")
            for name in CLASSES:
                if name not in worst_class:
                    continue
                slacks = by_class.get(name, [])
                if not slacks:
                    print(f"  {name:38s} {'all':16s} {0:6d} {worst_class[name]:+8.3f} {0.0:+9.3f}")
                    continue
                print(f"  {name:38s} {'all':16s} {len(slacks):6d} {min(slacks):+8.3f} {sum(slacks):+9.3f}")
                units = sorted((k[1] for k in by_unit if k[0] == name), key=lambda u: min(by_unit[(name, u)]))
                for u in units:
                    s = by_unit[(name, u)]
                    print(f"  {'':38s} {u:16s} {len(s):6d} {min(s):+8.3f} {sum(s):+9.3f}")
            if args.starts:
                starts = defaultdict(list)
                for kind, slack, start, end in rows:
                    if kind == check and slack < args.bound:
                        starts[re.sub(r"\[\d+\]\$.*|\$.*", "", start)].append(slack)
                ranked = sorted(starts.items(), key=lambda item: -len(item[1]))[:args.starts]
                if ranked:
                    print(f"  {'startpoint register (bits merged)':54s} {'count':>6s} {'worst':>8s}")
                for name, slacks in ranked:
                    print(f"  {name:54s} {len(slacks):6d} {min(slacks):+8.3f}")
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
