#!/usr/bin/env python3
"""Fall in worst setup slack from each layout stage to sign-off, against the written stage margins."""

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

STAGES = ["place", "cts", "route"]


class CheckError(Exception):
    pass


def read_margins(path):
    comments = []
    rows = []
    with open(path, newline="") as handle:
        for line in handle:
            if line.startswith("#"):
                comments.append(line[1:].strip())
            elif line.strip():
                rows.append(line)
    if not any(comments):
        raise CheckError(f"{path}: no comment line names the run that the margins came from")
    reader = csv.DictReader(rows)
    if reader.fieldnames != ["stage", "margin_ps"]:
        raise CheckError(f"{path}: the header must be stage,margin_ps")
    margins = {}
    for row in reader:
        try:
            margins[row["stage"]] = float(row["margin_ps"])
        except (TypeError, ValueError):
            raise CheckError(f"{path}: cannot read the margin of {row['stage']}")
    if sorted(margins) != sorted(STAGES):
        raise CheckError(f"{path}: margins for {', '.join(sorted(margins))}, expected {', '.join(STAGES)}")
    return margins, comments


def worst_setup(path, stage, shifts=None):
    """Worst setup slack in ps over every group and corner of a stage's figure file, with
    each clock group named in shifts moved by its shift in ps."""
    shifts = shifts or {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["stage", stage]:
        raise CheckError(f"{path}: the first line must be 'stage {stage}'")
    slacks = []
    seen_shifts = set()
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if words and words[0] == "setup_wns_ps":
            try:
                slack = float(words[-1])
            except ValueError:
                raise CheckError(f"{path}: cannot read line {number}: {line}")
            if len(words) not in (3, 4):
                raise CheckError(f"{path}: cannot read line {number}: {line}")
            if len(words) == 4 and words[2] in shifts:
                slack += shifts[words[2]]
                seen_shifts.add(words[2])
            slacks.append(slack)
    if not slacks:
        raise CheckError(f"{path}: no setup_wns_ps figure")
    missing = sorted(set(shifts) - seen_shifts)
    if missing:
        raise CheckError(f"{path}: no setup_wns_ps figure of the shifted clock {', '.join(missing)}")
    return min(slacks)


def read_shifts(entries):
    """CLOCK=PS entries: the shift of each clock group's slack to the level's grade."""
    shifts = {}
    for entry in entries:
        clock, _, value = entry.partition("=")
        try:
            shifts[clock] = float(value)
        except ValueError:
            raise CheckError(f"cannot read the clock shift {entry!r}: CLOCK=PS")
        if not clock:
            raise CheckError(f"cannot read the clock shift {entry!r}: CLOCK=PS")
    return shifts


def signoff_slack(report_path, design_path):
    """Setup slack of a sign-off run whose slack check judged this very layout, or the reason why there is none."""
    report_file = Path(report_path)
    if not report_file.exists():
        return None, f"no sign-off report at {report_path}"
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report_path}: {error}")
    if report.get("early"):
        return None, "the sign-off report is an early run"
    slack_check = report.get("checks", {}).get("slack", {})
    if slack_check.get("status") not in ("pass", "fail"):
        return None, f"the sign-off report's slack check did not run (status {slack_check.get('status')})"
    figure = report.get("figures", {}).get("setup_slack_ns")
    if figure is None:
        raise CheckError(f"{report_path}: the slack check ran but gave no setup_slack_ns")
    design = Path(design_path)
    digest = hashlib.sha256(design.read_bytes()).hexdigest()
    if report.get("inputs", {}).get(str(design_path)) != digest:
        return None, f"the sign-off report was made from another {design_path}"
    extent = "a full run" if not report.get("not_run") else "a run without " + ", ".join(report["not_run"])
    return 1000.0 * float(figure), f"sign-off report {report_path}, {extent}, verdict {report.get('verdict')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=FIGURE_FILE")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-def", required=True, help="layout that the sign-off report must have judged")
    parser.add_argument("--final", required=True, help="figure file of the finishing stage, timed on extraction")
    parser.add_argument("--final-stage", default="final",
                        help="stage name in that file (meco for a metal-only ECO's finishing step)")
    parser.add_argument("--clock-shift", action="append", default=[],
                        help="CLOCK=PS: the stages' slack of that clock group at the level's grade is the "
                             "figure plus PS (the level's period less the flow's)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    shifts = read_shifts(args.clock_shift)

    margins, comments = read_margins(args.margins)
    files = dict(entry.split("=", 1) for entry in args.stage)
    if sorted(files) != sorted(STAGES):
        raise CheckError(f"figure files for {', '.join(sorted(files))}, expected {', '.join(STAGES)}")
    stage_slack = {stage: worst_setup(files[stage], stage, shifts) for stage in STAGES}

    # Figures of one run are written in stage order, so a figure file older
    # than the one before it was left from an earlier run.
    order = [(stage, files[stage]) for stage in STAGES] + [("final", args.final)]
    for (earlier, earlier_file), (later, later_file) in zip(order, order[1:]):
        if Path(later_file).stat().st_mtime < Path(earlier_file).stat().st_mtime:
            raise CheckError(f"{later_file} is older than {earlier_file}, so the {later} and {earlier} figures "
                             f"come from different runs")

    final, source = signoff_slack(args.signoff_report, args.signoff_def)
    if final is None:
        reason = source
        final = worst_setup(args.final, args.final_stage, shifts)
        source = f"the finishing stage's own extracted timing in {args.final}, since {reason}"

    shift_text = ", ".join(f"{clock} {value:+.1f} ps" for clock, value in sorted(shifts.items())) or "none"
    lines = [f"margins: {args.margins} ({comments[0]})",
             f"margins: stage figures shifted to the level's grade: {shift_text}",
             f"margins: sign-off slack {final:.1f} ps, from {source}",
             "margins: stage  slack ps  fall ps  margin ps  verdict"]
    failed = 0
    for stage in STAGES:
        fall = stage_slack[stage] - final
        good = fall <= margins[stage]
        failed += not good
        lines.append(f"margins: {stage:6s} {stage_slack[stage]:8.1f} {fall:8.1f} {margins[stage]:10.1f}  "
                     f"{'pass' if good else 'FAIL'}")
    if failed:
        lines.append(f"STAGE MARGINS FAIL: {failed} of {len(STAGES)} stages fall by more than their margin")
    else:
        lines.append(f"STAGE MARGINS PASS: every stage falls by less than its margin")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"STAGE MARGINS FAIL: {error}")
        sys.exit(1)
