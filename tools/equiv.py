#!/usr/bin/env python3
"""Write an eqcheck job for a netlist against the gatesyn reference, run it, and pass only on exit 0."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

# Reference findings that can make a proof pass or fail for reasons other than the logic
SUSPECT_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case", "latch", "async", "init",
                    "case_equality", "stop"}


def fail(message, code=1):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(code)


def remove_outputs(text, top, names):
    """Turn top-level outputs into plain wires of a netlist that connects pins by name."""
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"netlist has no module {top} with a port list")
    header_end = match.end()
    body_end = text.find("endmodule", header_end)
    if body_end < 0:
        fail(f"module {top} has no endmodule")
    ports = [p.strip() for p in match.group(1).split(",")]
    for name in names:
        if name not in ports:
            fail(f"output {name} is not a port of {top}")
    kept = [p for p in ports if p not in names]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body = text[header_end:body_end]
    for name in names:
        pattern = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        body, count = pattern.subn(rf"\1wire\2{name};", body)
        if count != 1:
            fail(f"found {count} declarations of output {name}")
    return text[:match.start()] + header + body + text[body_end:]


def read_findings(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                kinds.setdefault(words[0], []).append(" ".join(words[1:]))
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the job; inputs go one folder below")
    parser.add_argument("--golden", required=True, help="reference from gatesyn ref")
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run, as hints")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1 held input")
    parser.add_argument("--reset", action="append", default=[], help="NAME=0|1 reset held at the start")
    parser.add_argument("--reset-cycles", type=int, default=4, help="ticks for which the reset is held")
    parser.add_argument("--remove-output", action="append", default=[],
                        help="output taken off the netlist copy (and off the reference by gatesyn ref)")
    parser.add_argument("--ignore-cell", action="append", default=[], help="cells without logic, as fill")
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--eqcheck", required=True, help="the command")
    args = parser.parse_args()

    for path in [args.golden, args.golden + ".boxes", args.findings, args.netlist] + args.liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}", 2)
    if args.stages and not os.path.isdir(args.stages):
        fail(f"missing stages folder {args.stages}", 2)

    findings = read_findings(args.findings)
    suspect = {kind: places for kind, places in findings.items() if kind in SUSPECT_FINDINGS}
    for kind, places in sorted(suspect.items()):
        print(f"equiv: reference finding {kind}: {'; '.join(places[:5])}")
    if "stop" in suspect:
        fail("the reference was not written whole")

    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    shutil.copy(args.golden, os.path.join(inputs, "golden.v"))
    shutil.copy(args.golden + ".boxes", os.path.join(inputs, "golden.v.boxes"))
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_output:
        netlist = remove_outputs(netlist, args.top, args.remove_output)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1", 2)
        constants[name] = int(value)

    resets = {}
    for item in args.reset:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"reset {item} is not NAME=0 or NAME=1", 2)
        resets[name] = int(value)

    def quoted(values):
        return "[" + ", ".join(f"'{v}'" for v in values) + "]"

    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/netlist.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(p) for p in args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With two clocks the pulse rule cannot hold; glitches and crossings stay unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    if resets:
        lines.append("reset: {" + ", ".join(f"{k}: {v}" for k, v in resets.items()) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    command = shlex.split(args.eqcheck) + ["--config", "job.yaml"]
    print(f"equiv: {' '.join(command)} in {work}")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.wall + 120)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}", 2)
    except subprocess.TimeoutExpired:
        fail(f"no verdict within {args.wall + 120} s", 2)
    with open(os.path.join(work, "eqcheck.out"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    print("\n".join(verdicts) or "equiv: eqcheck printed no verdict")
    if result.returncode != 0:
        fail(f"eqcheck exit {result.returncode}, not proved equivalent (see {work}/eqcheck.out)")
    if len(verdicts) != 1 or "EQUIVALENT (exit 0)" not in verdicts[0]:
        fail("exit 0 without an EQUIVALENT verdict line")
    report = os.path.join(work, "report.json")
    if not os.path.isfile(report):
        fail("eqcheck wrote no report")
    with open(report) as handle:
        verdict = json.load(handle)
    if verdict.get("verdict") != "EQUIVALENT" or verdict.get("exit_code") != 0:
        fail(f"report.json says {verdict.get('verdict')} with exit {verdict.get('exit_code')}")
    print(f"equiv: {args.netlist} equals the reference")


if __name__ == "__main__":
    main()
