#!/usr/bin/env python3
"""Write a speed grade's design file: design.json with one clock's period_ns and target_ns set.

With --sources, the design and bench files under rtl/ and tb/ are read from a patched
copy instead, for the sign-off level of a change that is taken as an ECO.

The sign-off level of a speed grade reads the same design as the specification's level,
so its design file is design.json with only the named clock changed. make writes it under
build/ before each run of that level; nothing else is edited by hand.

It stops when the clock is not in the design file, appears twice, or the new period is
not a positive number below the clock's period in design.json.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json of the specification's level")
    parser.add_argument("--clock", help="port of the clock whose period the grade sets")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--sources", help="folder holding a patched copy of rtl/ and tb/, which the design "
                        "and bench then read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    if (args.clock is None) != (args.period_ns is None):
        sys.exit("grade_design: --clock and --period-ns go together")
    if args.clock is not None:
        clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
        if len(clocks) != 1:
            sys.exit(f"grade_design: {args.design} names clock {args.clock} {len(clocks)} times, not once")
        clock = clocks[0]
        if not 0 < args.period_ns < float(clock["period_ns"]):
            sys.exit(f"grade_design: a grade's period of {args.period_ns} ns must lie between 0 and "
                     f"{clock['period_ns']} ns, the period of {args.clock} in {args.design}")
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns
    if args.sources is not None:
        moved = 0
        for files in (design["files"], design["bench"]["files"]):
            for index, name in enumerate(files):
                if name.startswith(("rtl/", "tb/")):
                    copy = Path(args.sources) / name
                    files[index] = str(copy)
                    moved += 1
        if moved == 0:
            sys.exit(f"grade_design: {args.design} names no file under rtl/ or tb/")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    text = json.dumps(design, indent=2) + "\n"
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"grade_design: {out} written" + (f", {args.clock} at {args.period_ns} ns" if args.clock else "")
          + (f", sources from {args.sources}" if args.sources else ""))


if __name__ == "__main__":
    main()
