#!/usr/bin/env python3
"""Endpoint slack of an ECO's database against its start, split into the
changed points (the patch's outputs and register inputs) and the rest."""

import argparse
import re
import sys


def read_slacks(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "setup_ss_ps", "hold_ff_ps"]:
            sys.exit(f"compare: {path} has no endpoint slack header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"compare: {path}: unparsed line {line!r}")
            table[fields[0]] = [None if value == "none" else float(value) for value in fields[1:]]
    if not table:
        sys.exit(f"compare: {path} lists no endpoint")
    return table


def read_changed(path):
    points = set()
    in_list = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("changed points"):
                in_list = True
            elif in_list and line.startswith("  "):
                key = line.strip()
                points.add(key[5:] if key.startswith("port:") else key[4:])
    if not points:
        sys.exit(f"compare: {path} lists no changed point")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch-report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_slacks(args.before)
    after = read_slacks(args.after)
    changed = read_changed(args.patch_report)
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"compare: endpoints in one database only: {missing[:5]}")
    unmatched = sorted(point for point in changed if point not in after)
    if unmatched:
        sys.exit(f"compare: changed points that are no endpoint: {unmatched[:5]}")

    lines = []
    for index, (check, label) in enumerate([("setup", "setup at SS"), ("hold", "hold at FF")]):
        deltas = []
        for endpoint, values in after.items():
            if endpoint in changed or values[index] is None or before[endpoint][index] is None:
                continue
            deltas.append((values[index] - before[endpoint][index], endpoint))
        deltas.sort()
        worst_drop, worst_end = deltas[0]
        worst_gain, gain_end = deltas[-1]
        moved = sum(1 for delta, _ in deltas if abs(delta) >= 0.05)
        lines.append(f"untouched {check}: {len(deltas)} endpoints, {moved} moved, worst change {worst_drop:+.1f} ps "
                     f"at {worst_end}, best {worst_gain:+.1f} ps at {gain_end}")
        functional = [(delta, endpoint) for delta, endpoint in deltas if not endpoint.endswith("/SI")]
        lines.append(f"untouched {check} without scan inputs: worst change {functional[0][0]:+.1f} ps at "
                     f"{functional[0][1]} (now {after[functional[0][1]][index]:+.1f} ps)")
        points = sorted((after[point][index], point) for point in changed if after[point][index] is not None)
        starts = [before[point][index] for _, point in points]
        lines.append(f"changed {check}: {len(points)} endpoints, worst {points[0][0]:+.1f} ps at {points[0][1]} "
                     f"(was {starts[0]:+.1f} ps), best {points[-1][0]:+.1f} ps; start worst {min(starts):+.1f} ps")
        worst_before = min(values[index] for values in before.values() if values[index] is not None)
        worst_after = min(values[index] for values in after.values() if values[index] is not None)
        lines.append(f"all {check}: worst {worst_before:+.1f} ps before, {worst_after:+.1f} ps after")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
