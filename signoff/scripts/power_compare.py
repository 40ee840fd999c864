#!/usr/bin/env python3
"""Power of the own IR run beside the sign-off figure of the same layout."""

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

PARTS = ["sram_liberty", "sram_allowance", "standard_cells", "total"]


class CompareError(Exception):
    pass


def read_own(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["part", "mw"]:
            raise CompareError(f"{path}: the header must be part,mw")
        power = {}
        for row in reader:
            try:
                power[row["part"]] = float(row["mw"])
            except (TypeError, ValueError):
                raise CompareError(f"{path}: cannot read the power of {row['part']}")
    if sorted(power) != sorted(PARTS):
        raise CompareError(f"{path}: parts {', '.join(sorted(power))}, expected {', '.join(PARTS)}")
    return power


def signoff_power(report_path, design_path):
    """Sign-off's total and SRAM power of this very layout, or the reason why there is none."""
    report_file = Path(report_path)
    if not report_file.exists():
        return None, f"no sign-off report at {report_path}"
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        raise CompareError(f"{report_path}: {error}")
    if report.get("early"):
        return None, "the sign-off report is an early run"
    power_check = report.get("checks", {}).get("power", {})
    if power_check.get("status") not in ("pass", "fail"):
        return None, f"the sign-off report's power check did not run (status {power_check.get('status')})"
    digest = hashlib.sha256(Path(design_path).read_bytes()).hexdigest()
    if report.get("inputs", {}).get(str(design_path)) != digest:
        return None, f"the sign-off report was made from another {design_path}"
    figures = report.get("figures", {})
    if figures.get("power_mw") is None or figures.get("macro_power_mw") is None:
        raise CompareError(f"{report_path}: the power check ran but gave no power_mw or macro_power_mw")
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    return {"total": total, "srams": macros, "standard_cells": total - macros}, \
        f"sign-off report {report_path}, DEF sha256 {digest[:16]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="power.csv of the own IR run")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-def", required=True, help="layout that the sign-off report must have judged")
    args = parser.parse_args()

    own = read_own(args.own)
    own_rows = {"total": own["total"], "srams": own["sram_liberty"] + own["sram_allowance"],
                "standard_cells": own["standard_cells"]}
    signoff, source = signoff_power(args.signoff_report, args.signoff_def)
    print(f"power: own run {own['total']:.2f} mW: SRAMs {own['sram_liberty']:.2f} mW from Liberty and "
          f"{own['sram_allowance']:.2f} mW allowance, standard cells {own['standard_cells']:.2f} mW")
    if signoff is None:
        print(f"power: not compared with sign-off, since {source}")
        return 0
    print(f"power: compared with {source}")
    print("power: part            own mW  sign-off mW  difference")
    for part, label in (("srams", "SRAMs"), ("standard_cells", "standard cells"), ("total", "total")):
        difference = own_rows[part] - signoff[part]
        print(f"power: {label:14s} {own_rows[part]:7.2f} {signoff[part]:12.2f}  {difference:+6.2f} mW "
              f"({100.0 * difference / signoff[part]:+.1f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, OSError, ValueError) as error:
        print(f"power: cannot compare: {error}")
        sys.exit(1)
