#!/usr/bin/env python3
"""Power attribution of a signed-off layout to units and register banks.

Reads the sign-off power run's folder: the final netlist (layout/final.v), the power of each
instance (power/instances.tsv) and the workload's activity of each pin (activity/activity.tcl).
The clock network is traced from the clock port through buffers, inverters and clock gates to the
register clock pins; each clock buffer's power is shared out over the registers below it, by count.
A register's enable multiplexer is the mux2 that drives its D pin and takes its own Q back.

Writes a table by unit and by register bank, and the totals that the sign-off reports by group.
Usage: power_table.py SIGNOFF_FOLDER [--clock clk] [--banks N] > table.txt
"""
import argparse
import collections
import re
import sys

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}); only cell instances, not the module header."""
    insts = {}
    text = open(path).read()
    body = text.split(");", 1)[1]  # past the port list of the module
    for stmt in body.split(";"):
        stmt = stmt.strip()
        if not stmt or stmt.startswith(("input", "output", "wire", "assign", "endmodule", "inout")):
            continue
        m = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", stmt, re.S)
        if not m:
            continue
        cell, name, pins = m.group(1), clean(m.group(2)), m.group(3)
        conns = {}
        for pm in PIN_RE.finditer(pins):
            if pm.group(2) is not None:
                conns[pm.group(1)] = clean(pm.group(2))
        insts[name] = (cell, conns)
    return insts


def read_power(path):
    power = {}
    with open(path) as f:
        next(f)
        for line in f:
            inst, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[inst] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as f:
        for line in f:
            m = pat.match(line)
            if m:
                act[m.group(1).replace("\\", "")] = float(m.group(2))
    return act


def is_flop(cell):
    return cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_sdfbb", "sg13g2_dfrbpq"))


def is_clock_cell(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_slgcp", "sg13g2_lgcp"))


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(top)"
    top = parts[0]
    if top.startswith("g_cell["):
        return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:-1])
    return top


def bank_of(name):
    base = name.split("$", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", base)
    leaf = re.sub(r"\[\d+\]$", "", parts[-1])
    return ".".join(parts[:-1] + [leaf])


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("folder")
    ap.add_argument("--clock", default="clk")
    ap.add_argument("--period-ns", type=float, default=7.234)
    ap.add_argument("--banks", type=int, default=60)
    ap.add_argument("--label", help="the run's name for the header, in place of the folder")
    args = ap.parse_args()

    insts = read_netlist(f"{args.folder}/layout/final.v")
    power = read_power(f"{args.folder}/power/instances.tsv")
    act = read_activity(f"{args.folder}/activity/activity.tcl")
    if not insts or not power or not act:
        sys.exit("power_table: an input is empty")
    missing = [n for n in insts if n not in power]
    if len(missing) > len(insts) // 100:
        sys.exit(f"power_table: {len(missing)} instances of the netlist have no power")

    loads = collections.defaultdict(list)  # net -> [(inst, pin)]
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "Z"):
                loads[net].append((name, pin))
    drivers = {}
    for name, (cell, conns) in insts.items():
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in conns:
                drivers.setdefault(conns[pin], (name, pin))

    # trace the clock network
    parent = {}  # clock cell or sink -> clock cell that drives it (None at the port)
    clock_cells, sinks = [], []
    stack = [(args.clock, None)]
    seen = set()
    while stack:
        net, up = stack.pop()
        for inst, pin in loads.get(net, []):
            cell, conns = insts[inst]
            if inst in seen:
                continue
            if is_flop(cell) and pin == "CLK":
                seen.add(inst); parent[inst] = up; sinks.append(inst)
            elif cell.startswith("RM_IHPSG13") and pin.endswith("CLK"):
                seen.add(inst); parent[inst] = up; sinks.append(inst)
            elif is_clock_cell(cell) and pin in ("A", "CLK"):
                seen.add(inst); parent[inst] = up; clock_cells.append(inst)
                out = conns.get("X") or conns.get("Y") or conns.get("GCLK")
                if out:
                    stack.append((out, inst))
    gates = {c for c in clock_cells if "lgcp" in insts[c][0]}
    # sinks below each clock cell
    below = collections.defaultdict(list)
    gated = {}
    for s in sinks:
        up = parent[s]
        g = None
        while up is not None:
            below[up].append(s)
            if up in gates and g is None:
                g = up
            up = parent[up]
        gated[s] = g

    clk_hz = 1e3 / args.period_ns * 1e6
    # enable multiplexers: a mux2 on a flop's D pin that takes the flop's Q back
    enable_mux = {}
    for s in sinks:
        cell, conns = insts[s]
        if not is_flop(cell):
            continue
        d, q = conns.get("D"), conns.get("Q")
        drv = drivers.get(d)
        if drv and insts[drv[0]][0].startswith("sg13g2_mux2"):
            mc = insts[drv[0]][1]
            if q in (mc.get("A0"), mc.get("A1")):
                enable_mux[s] = drv[0]

    row = lambda: {"flops": 0, "gated": 0, "enables": 0, "muxes": 0, "seq": 0.0, "mux": 0.0, "branch": 0.0, "tog": 0.0, "maxtog": 0.0}
    units = collections.defaultdict(row)
    banks = collections.defaultdict(row)
    macros_branch = 0.0
    share = collections.defaultdict(float)
    for c in clock_cells:
        n = len(below[c]) or 1
        w = power.get(c, (None, 0, 0, 0, 0))[4]
        for s in below[c]:
            share[s] += w / n
    for s in sinks:
        cell, conns = insts[s]
        if not is_flop(cell):
            macros_branch += share[s]
            continue
        for key, table in ((unit_of(s), units), (bank_of(s), banks)):
            r = table[key]
            r["flops"] += 1
            r["gated"] += gated[s] is not None
            r["enables"] += bool(re.search(r"\$_S?DFF(C?E)_", s))
            r["seq"] += power.get(s, (None, 0, 0, 0, 0))[4]
            r["branch"] += share[s]
            if s in enable_mux:
                r["muxes"] += 1
                r["mux"] += power.get(enable_mux[s], (None, 0, 0, 0, 0))[4]
            t = act.get(f"{s}/Q", act.get(f"{s}.Q", 0.0)) / 2 / clk_hz
            r["tog"] += t
            r["maxtog"] = max(r["maxtog"], t)

    tot = lambda key: sum(v[4] for k, v in power.items() if key(k, v))
    flops_all = [s for s in sinks if is_flop(insts[s][0])]
    clock_w = sum(power.get(c, (None, 0, 0, 0, 0))[4] for c in clock_cells)
    seq_w = sum(power[s][4] for s in flops_all if s in power)
    mux_w = sum(power[m][4] for m in enable_mux.values() if m in power)
    all_w = sum(v[4] for v in power.values())
    print(f"# Power attribution of {args.label or args.folder} (generated by flow/power_table.py)")
    print(f"# total {all_w*1e3:.2f} mW over {len(power)} instances; clock network ({len(clock_cells)} cells, "
          f"{len(gates)} clock gates) {clock_w*1e3:.2f} mW; registers on {args.clock} ({len(flops_all)}) {seq_w*1e3:.2f} mW; "
          f"their enable multiplexers ({len(enable_mux)}) {mux_w*1e3:.2f} mW; macro clock branches {macros_branch*1e3:.2f} mW")
    print(f"# registers behind a clock gate: {sum(1 for s in flops_all if gated[s])} of {len(flops_all)}")
    for label, pick in (("behind a clock gate", lambda s: gated[s] is not None),
                        ("free-running, with a load enable", lambda s: gated[s] is None and re.search(r"\$_S?DFF(C?E)_", s)),
                        ("free-running, loading every cycle", lambda s: gated[s] is None and not re.search(r"\$_S?DFF(C?E)_", s))):
        chosen = [s for s in flops_all if pick(s)]
        reg = sum(power[s][4] for s in chosen if s in power)
        br = sum(share[s] for s in chosen)
        print(f"# registers {label}: {len(chosen)}, register power {reg*1e3:.2f} mW, clock branch share {br*1e3:.2f} mW")
    print("# columns: flops, gated flops, flops with a load enable in the RTL (Yosys $_DFFE_ kinds), enable muxes, register power, mux power, clock branch power (mW),"
          " mean and highest Q toggles per cycle (0.5 = changes every other cycle), sum of the three powers")
    hdr = f"{'name':52s} {'flops':>6s} {'gated':>6s} {'enabl':>6s} {'muxes':>6s} {'reg_mW':>7s} {'mux_mW':>7s} {'clk_mW':>7s} {'togQ':>6s} {'maxQ':>6s} {'sum_mW':>7s}"

    def dump(title, table, limit):
        print(f"\n## {title}")
        print(hdr)
        items = sorted(table.items(), key=lambda kv: -(kv[1]["seq"] + kv[1]["mux"] + kv[1]["branch"]))
        for k, r in items[:limit]:
            s = r["seq"] + r["mux"] + r["branch"]
            print(f"{k[:52]:52s} {r['flops']:6d} {r['gated']:6d} {r['enables']:6d} {r['muxes']:6d} {r['seq']*1e3:7.3f} {r['mux']*1e3:7.3f} "
                  f"{r['branch']*1e3:7.3f} {r['tog']/max(r['flops'],1):6.3f} {r['maxtog']:6.3f} {s*1e3:7.3f}")
        rest = items[limit:]
        if rest:
            f = sum(r["flops"] for _, r in rest)
            s = sum(r["seq"] + r["mux"] + r["branch"] for _, r in rest)
            print(f"({len(rest)} more banks, {f} flops, {s*1e3:.3f} mW)")

    dump("units", units, 1000)
    dump(f"register banks, highest {args.banks} by power", banks, args.banks)

    # candidates for a clock gate: free-running banks whose registers all have a load enable, of
    # at least four bits, summed by unit; the expected saving counts the registers' power and their
    # enable multiplexers' in full and three quarters of their clock branch share, since the levels
    # above a gate, which stay, carry about a quarter of a free register's branch in this tree
    print("\n## gating candidates: free-running banks with a load enable on every bit, 4 bits or more")
    print(f"{'unit':52s} {'banks':>6s} {'flops':>6s} {'now_mW':>7s} {'saving_mW':>9s}")
    cand = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for k, r in banks.items():
        if r["gated"] == 0 and r["enables"] == r["flops"] and r["flops"] >= 4:
            c = cand[unit_of(k + "[0]") if "." in k else "(top)"]
            c[0] += 1
            c[1] += r["flops"]
            c[2] += r["seq"] + r["mux"] + r["branch"]
            c[3] += r["seq"] + r["mux"] + 0.75 * r["branch"]
    tb = tf = tn = ts = 0
    for u, (b, f, now, sav) in sorted(cand.items(), key=lambda kv: -kv[1][3]):
        print(f"{u:52s} {b:6d} {f:6d} {now*1e3:7.3f} {sav*1e3:9.3f}")
        tb += b; tf += f; tn += now; ts += sav
    print(f"{'total':52s} {tb:6d} {tf:6d} {tn*1e3:7.3f} {ts*1e3:9.3f}")

    # clock cells by kind and size
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for c in clock_cells:
        k = insts[c][0]
        kinds[k][0] += 1
        kinds[k][1] += power.get(c, (None, 0, 0, 0, 0))[4]
    print("\n## clock network cells")
    for k, (n, w) in sorted(kinds.items(), key=lambda kv: -kv[1][1]):
        print(f"{k:24s} {n:6d} {w*1e3:8.3f} mW")


if __name__ == "__main__":
    main()
