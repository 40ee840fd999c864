#!/usr/bin/env python3
"""Figures of one gatesyn run: cells, area, flops, Vt mix and the setup estimate."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"synth_summary: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    with open(path) as handle:
        return handle.read()


def figure(text, pattern, source):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{source}: no line matching {pattern!r}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the synthesis run")
    parser.add_argument("--tech", required=True, help="technology set-up folder")
    parser.add_argument("--rtl", nargs="+", required=True, help="the RTL files that were read")
    parser.add_argument("--macros", type=int, required=True, help="the number of SRAMs expected")
    args = parser.parse_args()

    results = read(os.path.join(args.run, "results.txt"))
    usage = read(os.path.join(args.run, "cells.txt"))
    log = read(os.path.join(args.run, "synth.log"))
    self_check = read(os.path.join(args.run, "self_check.txt"))
    with open(os.path.join(args.tech, "cells", "scan_cells.txt")) as handle:
        scannable = {line.split()[0] for line in handle if line.strip()}

    cells = int(figure(results, r"^cells\s+(\d+)", "results"))
    registers = int(figure(results, r"^registers\s+(\d+)", "results"))
    area = float(figure(results, r"^area\s+([\d.]+)", "results"))
    ideal_slack = figure(results, r"^worst slack\s+(\S+)", "results")
    estimate = figure(log, r"\[FLOW-040\]\s+(.*)$", "log")
    proof = figure(self_check, r"^self-check\s+(\w+)", "self check")

    by_cell = {}
    for line in usage.splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells":
            by_cell[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not by_cell:
        fail("cell usage lists no cells")
    if sum(count for count, _ in by_cell.values()) != cells:
        fail("cell usage does not add up to the cell count")

    flavours = {"L": 0, "R": 0, "SL": 0}
    macros = flops = unscannable = gates = 0
    for name, (count, _) in by_cell.items():
        suffix = re.search(r"_ASAP7_75t_(\w+)$", name)
        if suffix:
            flavours[suffix.group(1)] = flavours.get(suffix.group(1), 0) + count
        else:
            macros += count
        if re.match(r"^(DFF|SDF)", name):
            flops += count
            if name not in scannable:
                unscannable += count
        if name.startswith("ICG"):
            gates += count
    standard = sum(flavours.values())

    digest = hashlib.sha256()
    for path in args.rtl:
        digest.update(path.encode())
        digest.update(read(path).encode())
    try:
        revision = subprocess.run(["git", "log", "-1", "--format=%h", "--", *args.rtl], capture_output=True,
                                  text=True, check=True).stdout.strip() or "none"
        changed = subprocess.run(["git", "status", "--porcelain", "--", *args.rtl], capture_output=True,
                                 text=True, check=True).stdout.strip()
        if changed:
            revision += f" with {len(changed.splitlines())} files changed or not committed"
    except (OSError, subprocess.CalledProcessError):
        revision = "unknown"

    summary = {
        "rtl_sha256": digest.hexdigest()[:12],
        "rtl_commit": revision,
        "cells": cells,
        "standard_cells": standard,
        "macros": macros,
        "area_um2": area,
        "registers": registers,
        "flops": flops,
        "flops_without_scan_twin": unscannable,
        "clock_gates": gates,
        "lvt": flavours["L"],
        "rvt": flavours["R"],
        "slvt": flavours["SL"],
        "slvt_share": round(flavours["SL"] / standard, 4) if standard else 0.0,
        "ideal_clock_worst_slack_ps": float(ideal_slack) if ideal_slack != "none" else None,
        "estimate": estimate,
        "self_check": proof,
    }
    with open(os.path.join(args.run, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    for key, value in summary.items():
        print(f"{key:26s} {value}")
    if unscannable:
        fail(f"{unscannable} flops have no scan twin")
    if macros != args.macros:
        fail(f"{macros} macros in the netlist, {args.macros} expected")


if __name__ == "__main__":
    main()
