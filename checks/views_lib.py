import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# the model and the flat block agree on every port to this margin, which leaves room for the
# interpolation in the model's output tables (0.5 ps on run r08)
TOLERANCE_NS = 0.005

# commands of the hand-off SDC that both sides take; the port delays are replaced by zero delays
# against each clock, the derates are left out because write_timing_model builds the model without
# them, and the exceptions on ports because the model is built without those too
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load",
        "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="flow build folder with final.odb, the SPEF and views/")
parser.add_argument("--top", required=True)
parser.add_argument("--sdc", required=True, help="hand-off SDC of the functional mode")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--models", help="folder of the models, default the build's views/")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

build = Path(arguments.build).resolve()
models = Path(arguments.models or build / "views").resolve()
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
script = Path(__file__).resolve().parent.parent / "flow" / "views_ports.tcl"

# constraints for both sides
commands = []
text = open(arguments.sdc).read().replace("\\\n", " ")
for line in text.splitlines():
    words = line.split()
    if not words or words[0] not in KEPT or "get_pins" in line or "get_cells" in line:
        continue
    if words[0] in EXCEPTIONS and "get_ports" in line:
        continue
    commands.append(line)
sdc = work / "arcs.sdc"
sdc.write_text("\n".join(commands) + "\n")

# one-instance wrapper, with the ports of the netlist
netlist = open(build / "views" / f"{arguments.top}.v").read()
header = netlist[netlist.index(f"module {arguments.top} "):netlist.index("wire ") if "wire " in netlist else None]
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header, re.M)
names = [name for direction, bus, name in ports]
wrapper = work / "wrapper.v"
wrapper.write_text(f"module {arguments.top}_wrapper ({', '.join(names)});\n"
                   + "".join(f"  {direction} {bus}{name};\n" for direction, bus, name in ports)
                   + f"  {arguments.top} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def run(corner, design):
    report = work / f"{design}_{corner}.txt"
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_DESIGN=design, VIEW_SDC=str(sdc), VIEW_ZERO_DELAYS="1",
                       VIEW_REPORT=str(report), VIEW_MODEL=str(models / f"{arguments.top}_{corner}.lib"),
                       VIEW_WRAPPER=str(wrapper), VIEW_WRAPPER_TOP=f"{arguments.top}_wrapper",
                       FLOW_BUILD=str(build), FLOW_THREADS="1")
    tool = ["openroad", "-no_init", "-no_splash", "-exit"] if design == "flat" else ["sta", "-no_init", "-no_splash", "-exit"]
    with open(work / f"{design}_{corner}.log", "w") as log:
        status = subprocess.run(tool + [str(script)], env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    figures = {}
    if status == 0 and report.exists():
        for line in report.read_text().splitlines():
            corner, kind, *words = line.split()
            if kind == "arc":
                figures[(words[0], words[1], words[2])] = float(words[3])
            elif kind == "latency":
                figures[("insertion", words[0], words[1])] = float(words[2])
    return status, figures


failures = []
with ThreadPoolExecutor(arguments.jobs) as pool:
    runs = {(corner, design): pool.submit(run, corner, design)
            for corner in arguments.corners for design in ("flat", "model")}
for corner in arguments.corners:
    flat_status, flat = runs[(corner, "flat")].result()
    model_status, model = runs[(corner, "model")].result()
    if flat_status or model_status or not flat or not model:
        failures.append(f"{corner}: timing did not run (flat {flat_status}, model {model_status}), see {work}")
        continue
    worst = 0.0
    for key in sorted(set(flat) | set(model)):
        port, clock, check = key
        if key not in model:
            failures.append(f"{corner} {port} {clock} {check}: the block has it, the model not")
        elif key not in flat:
            failures.append(f"{corner} {port} {clock} {check}: the model has it, the block not")
        else:
            difference = model[key] - flat[key]
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_NS:
                failures.append(f"{corner} {port} {clock} {check}: model {model[key]:.4f} ns, block {flat[key]:.4f} ns")
    arcs = sum(1 for key in flat if key[0] != "insertion")
    model_arcs = sum(1 for key in model if key[0] != "insertion")
    insertion = ", ".join(f"{clock} {side} {flat[(port, clock, side)]:.3f}"
                          for port, clock, side in sorted(flat) if port == "insertion")
    print(f"{corner}: {arcs} port arcs in the block, {model_arcs} in the model, largest difference "
          f"{1000 * worst:.1f} ps (limit {1000 * TOLERANCE_NS:.0f} ps); insertion {insertion} ns")

for failure in failures:
    print(f"FAIL {failure}")
print(f"views lib {models}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
