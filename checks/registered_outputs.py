#!/usr/bin/env python3
"""Every output bit of the top straight from a flip-flop of the RTL (Gimpo-RAKE interface, Ports)."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
# tied to 0 in the rtl and stitched after synthesis
CONSTANT_PORTS = {"scan_out"}


def elaborate(top, files, macros, build):
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "elaborated.json"
    script = [f"read_liberty -lib {STDCELL_LIBERTY}"]
    for macro in macros:
        script.append(f"read_liberty -lib {SRAM_LIBERTY / (macro + '_typ_1p20V_25C.lib')}")
    script += [
        f"read_slang --top {top} -D SYNTHESIS {' '.join(files)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        "simplemap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (build / "elaborate.ys").write_text("\n".join(script) + "\n")
    log = build / "elaborate.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-s", str(build / "elaborate.ys")], stdout=out,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"FAIL  yosys did not elaborate the RTL (see {log})")
    return json.loads(netlist.read_text())


def flip_flop(cell_type):
    return "DFF" in cell_type.upper() and cell_type.startswith("$_")


def check(design, top):
    module = design["modules"][top]
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                drivers[bit] = (name, cell["type"], port)

    misses = []
    bits = 0
    for port, info in module["ports"].items():
        if info["direction"] != "output":
            continue
        for index, bit in enumerate(info["bits"]):
            bits += 1
            label = f"{port}[{index}]" if len(info["bits"]) > 1 else port
            if bit in ("0", "1", "x", "z"):
                if port not in CONSTANT_PORTS:
                    misses.append(f"{label} is tied to {bit}")
                continue
            driver = drivers.get(bit)
            if driver is None:
                misses.append(f"{label} has no driver")
            elif not flip_flop(driver[1]) or driver[2] != "Q":
                misses.append(f"{label} is driven by {driver[1]} {driver[0]}")
    return bits, misses


def damage(source, target):
    # the ring output register feeds the port through a multiplexer from out_taken, as in the ring
    # node that the check was written against
    text = Path(source).read_text()
    edits = [
        ("  logic        out_taken;\n", "  logic        out_taken;\n  logic [15:0] out_held;\n"),
        ("      ring_out_data <= '0;\n", "      out_held <= '0;\n"),
        ("      ring_out_data <= out_data_next;\n", "      out_held <= out_data_next;\n"),
        ("endmodule", "  assign ring_out_data = out_taken ? '0 : out_held;\n\nendmodule"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"FAIL  damage: {old.strip()!r} not found once in {source}")
        text = text.replace(old, new)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--damage", nargs=2, metavar=("SOURCE", "TARGET"), help="write a damaged ring node and stop")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", default=[], help="files that replace the design's files of the same name")
    parser.add_argument("--build", default="build/checks/registered_outputs")
    args = parser.parse_args()
    if args.damage:
        damage(*args.damage)
        return

    design = json.loads(Path(args.design).read_text())
    replace = {Path(path).name: path for path in args.rtl}
    files = [replace.get(Path(path).name, path) for path in design["files"]]
    netlist = elaborate(design["top"], files, design["macros"], Path(args.build))
    bits, misses = check(netlist, design["top"])
    if bits == 0:
        sys.exit("FAIL  no output port found")
    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        sys.exit(f"FAIL  {len(misses)} of {bits} output bits not straight from a flip-flop")
    print(f"PASS  {bits} output bits straight from a flip-flop")


if __name__ == "__main__":
    main()
