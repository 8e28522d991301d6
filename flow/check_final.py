import argparse
import re
import sys

# the accumulator loop at both corners and the clock arrivals of the final layout, from the stage
# reports that flow/final.tcl writes

MACRO_LEAD_NS = 0.8
MACRO_LEAD_TOLERANCE_NS = 0.3

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("clocks")
arguments = parser.parse_args()

failures = []

slack = {}
with open(arguments.report) as report:
    for line in report:
        match = re.match(r"^(slow|fast)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            corner, check, group, worst, total = match.groups()
            slack[(corner, check, group)] = worst

for corner in ("slow", "fast"):
    for check in ("setup", "hold"):
        worst = slack.get((corner, check, "acc_loop"))
        if worst is None or worst == "-":
            failures.append(f"acc_loop {check} at {corner}: no figure in {arguments.report}")
            continue
        print(f"acc_loop {check:5s} {corner}: {float(worst):+.3f} ns")
        if float(worst) < 0:
            failures.append(f"acc_loop {check} at {corner}: slack {float(worst):+.3f} ns")

registers = {}
leads = []
with open(arguments.clocks) as clocks:
    for line in clocks:
        fields = line.split()
        if len(fields) == 7 and fields[0] in ("clk", "ring_clk") and fields[1] in ("slow", "fast"):
            clock, corner, count, minimum, mean, maximum, skew = fields
            registers[(clock, corner)] = (int(count), float(mean), float(skew))
            print(f"{clock:8s} {corner}: {count} registers, insertion {float(mean):.3f} ns mean, "
                  f"{float(minimum):.3f} to {float(maximum):.3f} ns, skew {float(skew):.3f} ns")
        elif len(fields) == 4 and fields[1] in ("slow", "fast") and fields[0].endswith("u_macro"):
            macro, corner, arrival, lead = fields
            if corner == "slow":
                leads.append((macro, float(lead)))

for clock in ("clk", "ring_clk"):
    for corner in ("slow", "fast"):
        if (clock, corner) not in registers:
            failures.append(f"{clock} at {corner}: no arrival figures in {arguments.clocks}")

if len(leads) != 7:
    failures.append(f"expected the clock lead of 7 macros, found {len(leads)}")
for macro, lead in leads:
    print(f"{macro:24s} leads the registers by {lead:.3f} ns at slow")
    if abs(lead - MACRO_LEAD_NS) > MACRO_LEAD_TOLERANCE_NS:
        failures.append(f"{macro}: clock lead {lead:.3f} ns, planned {MACRO_LEAD_NS} +/- {MACRO_LEAD_TOLERANCE_NS} ns")

for failure in failures:
    print(f"miss: {failure}")
print(f"check_final: {'FAIL' if failures else 'PASS'}, {len(failures)} misses")
sys.exit(1 if failures else 0)
