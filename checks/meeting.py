#!/usr/bin/env python3
"""Outcome of a handoff and an accepted ACT_CTRL write in one cycle, proved on the sequencer.

The two cannot meet at the block's ports, since register writes take effect only while the datapath
is quiet (Gimpo-RAKE interface, Concurrent requests), so the bench cannot make them meet. In the
handover sequencer alone they can: a write is decoded in the cycle in which it arrives, and the end of
the owner's subframe is not held off by it in that cycle. This check proves with Yosys's SAT solver,
over two cycles from any register state of the sequencer, that

  write wins    an accepted ACT_CTRL write in the cycle in which the output passes to the other cell
                leaves STATUS[6] (activation completed) at 0, for either cell;
  handoff sets  the output passing to the other cell in a cycle without a register access sets it
                to 1, for either cell;

and, for each of the four, that the cycle's conditions can be met at all, so that no proof holds
only because its premise is impossible. The proof reads the clock gates as passing the clock
(checks/clock_gate_free.sv): STATUS[6] and the owner after the cycle follow from the free register
state before it, so no gated register can change them, and the check fails if either of the two
registers is clocked by anything but clk. The handoff is seen from the ports: the owner output takes
the other value without a SERVING or SEQ_STATE write.

  meeting.py prove --rtl FILE... --build DIR
  meeting.py damage --rtl FILE --out FILE    (the sequencer with the handoff given priority)
"""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ACT_CTRL = 0x0009
TOP = "handover_seq"
PROVED = "SAT proof finished - no model found: SUCCESS!"
REFUTED = "SAT proof finished - model found: FAIL!"


class CheckError(Exception):
    pass


def cases():
    """(name, kind, step 1 settings, owner before, owner after, proved signal and value)"""
    result = []
    for before, after in ((0, 1), (1, 0)):
        write = [("cfg_valid", "1"), ("cfg_write", "1"), ("cfg_addr", f"16'h{ACT_CTRL:04x}"), ("cfg_error", "0")]
        idle = [("cfg_valid", "0")]
        result.append((f"write wins, owner {before} to {after}", write, before, after, "0"))
        result.append((f"handoff sets, owner {before} to {after}", idle, before, after, "1"))
    return result


def sat_command(step1, before, after, prove):
    """The proof of STATUS[6] after the cycle, or with prove None the check that the premise holds."""
    words = ["sat", "-seq", "2", "-set", "rst_n", "1"]
    for name, value in step1:
        words += ["-set-at", "1", name, value]
    words += ["-set-at", "1", "owner", str(before), "-set-at", "2", "owner", str(after), "-prove-skip", "1"]
    if prove is None:
        # proving that the owner did not change fails exactly when the premise can be met
        words += ["-prove", "owner", str(before), "-falsify"]
    else:
        words += ["-prove", "completed", prove, "-verify"]
    return " ".join(words)


def run_yosys(build, sources, command, tag, timeout):
    script = build / f"{tag}.ys"
    log = build / f"{tag}.log"
    lines = [f"read_slang {' '.join(str(s) for s in sources)} --top {TOP}", f"hierarchy -top {TOP}", "proc",
             "flatten", "async2sync", "opt_clean", command]
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {timeout} s on {tag}")
    text = log.read_text() if log.exists() else ""
    if "Build failed" in text or "Design elaboration failed" in text:
        raise CheckError(f"the RTL did not elaborate, see {log}")
    if PROVED in text:
        outcome = "proved"
    elif REFUTED in text:
        outcome = "refuted"
    else:
        raise CheckError(f"no proof result in {log} (yosys exit {result.returncode})")
    return outcome, result.returncode, log


def free_clock(sources):
    """Both registers of the proof must load on clk itself, not on a gated clock."""
    sequencer = [s for s in sources if re.search(rf"\bmodule\s+{TOP}\b", s.read_text())]
    if len(sequencer) != 1:
        raise CheckError(f"the {TOP} module was not found in exactly one file")
    blocks = re.split(r"\balways_ff\s*@\s*\(", sequencer[0].read_text())[1:]
    for register in ("owner", "completed"):
        clocks = {re.match(r"\s*posedge\s+(\w+)", block).group(1) for block in blocks
                  if re.search(rf"\b{register}\s*<=", block)}
        if clocks != {"clk"}:
            raise CheckError(f"{register} is clocked by {sorted(clocks) or 'nothing'}, not by clk alone")


def prove(args):
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    sources = [Path(s).resolve() for s in args.rtl]
    for source in sources:
        if not source.exists():
            raise CheckError(f"no file {source}")
    free_clock(sources)
    started = time.monotonic()
    failed = 0
    for index, (name, step1, before, after, value) in enumerate(cases()):
        outcome, code, log = run_yosys(build, sources, sat_command(step1, before, after, None), f"premise_{index}",
                                       args.timeout)
        if outcome != "refuted" or code != 0:
            print(f"FAIL  {name}: the premise cannot be met ({log})")
            failed += 1
            continue
        outcome, code, log = run_yosys(build, sources, sat_command(step1, before, after, value), f"proof_{index}",
                                       args.timeout)
        if outcome == "proved" and code == 0:
            print(f"pass  {name}: STATUS[6] is {value} after the cycle, premise met")
        else:
            print(f"FAIL  {name}: STATUS[6] can be {1 - int(value)} after the cycle ({log})")
            failed += 1
    seconds = time.monotonic() - started
    if failed:
        print(f"meeting: {failed} of {len(cases())} failed, {seconds:.0f} s")
        return 1
    print(f"meeting: {len(cases())} of {len(cases())} proved, {seconds:.0f} s")
    return 0


def damage(args):
    text = Path(args.rtl[0]).read_text()
    pattern = re.compile(r"(end else if \(control_write\) begin\s*completed <= 1'b0;\s*)"
                         r"(end else if \(handoff\) begin\s*completed <= 1'b1;)")
    match = pattern.search(text)
    if not match:
        raise CheckError("the completed register's update was not found in the sequencer")
    swapped = ("end else if (handoff) begin\n      completed <= 1'b1;\n    "
               "end else if (control_write) begin\n      completed <= 1'b0;")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:match.start()] + swapped + text[match.end():])
    print(f"damaged: the handoff wins over an accepted ACT_CTRL write in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prove", "damage"])
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--build", default="build/checks/meeting")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    try:
        if args.action == "damage":
            if not args.out:
                raise CheckError("damage needs --out")
            return damage(args)
        return prove(args)
    except CheckError as error:
        print(f"FAIL  meeting: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
