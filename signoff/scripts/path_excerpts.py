#!/usr/bin/env python3
"""Worst setup and hold path of each mode at SS and FF, from a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]


class ExcerptError(Exception):
    pass


def worst_path(report):
    text = report.read_text()
    paths = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
    if not paths:
        raise ExcerptError(f"{report}: no path")
    worst = None
    for path in paths:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not match:
            raise ExcerptError(f"{report}: a path without a slack line")
        slack = float(match[1])
        if worst is None or slack < worst[0]:
            worst = (slack, path[:match.end()])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--run", required=True, help="the name of the run, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"# Written by signoff/scripts/path_excerpts.py from the sign-off timing reports of {args.run}.",
             "# The worst path of each report, in ns and fF; mode, corner and check in each heading.", ""]
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = Path(args.timing) / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise ExcerptError(f"missing report {report}")
                slack, path = worst_path(report)
                lines.append(f"== {mode} {corner} {check}: worst slack {slack * 1000:.1f} ps")
                lines.extend(line.rstrip() for line in path.splitlines())
                lines.append("")
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except ExcerptError as error:
        print(f"path excerpts: {error}", file=sys.stderr)
        sys.exit(1)
