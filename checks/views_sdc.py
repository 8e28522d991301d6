import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The hand-off SDC of each mode and corner is written in a session with that corner alone, as sign-off
# times the block, so it names the register that the original picks there and its figures agree
# with the original's to the rounding of write_sdc.
LIMIT_NS = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="flow build folder with final.odb, the SPEF and views/")
parser.add_argument("--top", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
parser.add_argument("--views", help="folder of the hand-off SDC, default the build's views/")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

build = Path(arguments.build).resolve()
views = Path(arguments.views or build / "views").resolve()
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
script = Path(__file__).resolve().parent.parent / "flow" / "views_ports.tcl"
corners = ["slow", "fast"]
failures = []

# stands alone
machine = {os.getcwd(), str(build), "/opt/", "/var/", "/tmp/", "/home/", "/root/", "/usr/"}
for variable in ("FLOW_HOME", "PDK_ROOT", "HOME"):
    if os.environ.get(variable):
        machine.add(os.environ[variable])
for mode, corner in [(mode, corner) for mode in arguments.modes for corner in corners]:
    path = views / f"{arguments.top}_{mode}_{corner}.sdc"
    if not path.exists():
        failures.append(f"{mode} {corner}: {path} missing")
        continue
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if re.search(r"(^|[\s;\[])(source|exec|open|glob)\s", line) or "env(" in line:
            failures.append(f"{path.name}:{number}: reads from outside: {line.strip()[:80]}")
        for root in machine:
            if root in line:
                failures.append(f"{path.name}:{number}: names {root}: {line.strip()[:80]}")


def run(mode, corner, source):
    sdc = Path("constraints") / f"{mode}.sdc" if source == "original" else views / f"{arguments.top}_{mode}_{corner}.sdc"
    name = f"{mode}_{corner}_{source}"
    report = work / f"{name}.txt"
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_DESIGN="flat", VIEW_SDC=str(sdc), VIEW_ZERO_DELAYS="0",
                       VIEW_REPORT=str(report), FLOW_BUILD=str(build), FLOW_THREADS="1")
    with open(work / f"{name}.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    figures = {}
    if status == 0 and report.exists():
        for line in report.read_text().splitlines():
            words = line.split()
            figures[tuple(words[:-1])] = float(words[-1])
    return status, figures


# times alike, one corner for each session
with ThreadPoolExecutor(arguments.jobs) as pool:
    runs = {(mode, corner, source): pool.submit(run, mode, corner, source)
            for mode in arguments.modes for corner in corners for source in ("original", "handoff")}
for mode in arguments.modes:
    for corner in corners:
        original_status, original = runs[(mode, corner, "original")].result()
        handoff_status, handoff = runs[(mode, corner, "handoff")].result()
        if original_status or handoff_status or not original or not handoff:
            failures.append(f"{mode} {corner}: timing did not run (original {original_status}, hand-off {handoff_status})")
            continue
        worst = 0.0
        keys = [key for key in set(original) | set(handoff) if key[0] == corner]
        if len(keys) != len(original) or len(keys) != len(handoff):
            failures.append(f"{mode} {corner}: figures of another corner in the report")
        for key in sorted(keys):
            if key not in original or key not in handoff:
                failures.append(f"{mode} {' '.join(key)}: only in the {'original' if key in original else 'hand-off'}")
                continue
            difference = abs(handoff[key] - original[key])
            worst = max(worst, difference)
            if difference > LIMIT_NS:
                failures.append(f"{mode} {' '.join(key)}: hand-off {handoff[key]:.4f}, original {original[key]:.4f}")
        print(f"{mode} {corner}: setup WNS {handoff[(corner, 'wns', 'setup')]:.3f} TNS {handoff[(corner, 'tns', 'setup')]:.3f}, "
              f"hold WNS {handoff[(corner, 'wns', 'hold')]:.3f} TNS {handoff[(corner, 'tns', 'hold')]:.3f} ns; "
              f"{len(keys) - 4} port slacks; largest difference {1000 * worst:.2f} ps (limit {1000 * LIMIT_NS:.1f} ps)")

for failure in failures:
    print(f"FAIL {failure}")
print(f"views sdc {views}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
