#!/usr/bin/env python3
"""Class the setup endpoints of one stage by unit and cause, from a full path report.

The report comes from flow/path_report.tcl: one path an endpoint, clock paths expanded,
input pins shown. For each path we take the launch and capture clock arrivals, the
data delay split into cell and wire delay, the slowest driving stages, and the depth.
The cause is the first of these that holds:
  clock skew   the capture clock arrives earlier than the launch clock by at least
               SKEW_PS, after the reconvergence credit
  wire         wire delay is at least WIRE_SHARE of the data delay
  drive        stages with an output slew above SLEW_PS or a fanout above FANOUT
               take at least DRIVE_SHARE of the cell delay
  logic depth  otherwise
It stops on a report with no path, or a path whose slack or clock lines it can't read.
"""

import argparse
import collections
import re
import sys

SKEW_PS = 20.0
WIRE_SHARE = 0.25
SLEW_PS = 60.0
FANOUT = 16
DRIVE_SHARE = 0.30

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*(?:(\d+)\s+)?(?:({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


class ReportError(Exception):
    pass


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"^(gen_lane\[\d+\]\.u_lane)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"^(u_finalizer\.g_pipe\[\d+\])\.", name)
    if match:
        return match.group(1)
    if "." not in name:
        return "ports"
    return name.split(".")[0]


def parse(path):
    text = open(path).read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise ReportError(f"{path}: no path")
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (\S+)", block, re.M)
        slack_match = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and slack_match):
            raise ReportError(f"{path}: cannot read the path from {start}")
        lines = block.splitlines()
        try:
            arrival_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        except StopIteration:
            raise ReportError(f"{path}: no data arrival in the path from {start}")
        launch = None
        data_start = None
        wire = 0.0
        cell = 0.0
        depth = 0
        weak = 0.0
        stages = []
        for line in lines[:arrival_index]:
            if "input external delay" in line:
                launch = float(re.findall(NUMBER, line)[-1])
                data_start = launch
                continue
            row = ROW.match(line)
            if not row:
                continue
            fanout, cap, slew, delay, time, _edge, pin, master = row.groups()
            delay = float(delay)
            time = float(time)
            if data_start is None:
                if pin.endswith("/CLK") or pin.endswith("/CK") or pin.endswith("CLK"):
                    if master and "ICG" in master:
                        continue
                    launch = time
                    data_start = time
                continue
            if master is None or fanout is None:
                # an input pin: the delay is that of the wire into it
                if master is not None and fanout is None:
                    wire += delay
                continue
            cell += delay
            depth += 1
            stages.append((delay, pin, master))
            if (slew is not None and float(slew) > SLEW_PS) or int(fanout) > FANOUT:
                weak += delay
        if launch is None:
            # ideal clocks: the data starts at the clock edge
            launch = 0.0
            data_start = 0.0
        arrival = float(lines[arrival_index].split()[0])
        capture = None
        crpr = 0.0
        for line in lines[arrival_index + 1:]:
            row = ROW.match(line)
            if row and row.group(7).endswith("/CLK") and not (row.group(8) and "ICG" in row.group(8)):
                capture = float(row.group(5))
            if "clock reconvergence pessimism" in line:
                crpr = float(re.findall(NUMBER, line)[0])
            if "data required time" in line:
                break
        period = None
        edge = re.search(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock \S+ \(rise edge\)", "\n".join(lines[arrival_index + 1:]), re.M)
        if edge:
            period = float(edge.group(2))
        if capture is not None and period is not None:
            skew = launch - (capture - period) - crpr
        else:
            skew = 0.0
        data = arrival - data_start
        if skew >= SKEW_PS:
            cause = "clock skew"
        elif data > 0 and wire >= WIRE_SHARE * data:
            cause = "wire"
        elif cell > 0 and weak >= DRIVE_SHARE * cell:
            cause = "drive"
        else:
            cause = "logic depth"
        paths.append({
            "start": start, "end": end_match.group(1), "group": group_match.group(1),
            "slack": float(slack_match.group(1)), "unit": unit_of(end_match.group(1)),
            "start_unit": unit_of(start), "data": data, "cell": cell, "wire": wire, "depth": depth,
            "skew": skew, "cause": cause,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--limit-ps", type=float, required=True, help="the report's slack limit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--endpoints", type=int, required=True, help="endpoints that the timer found")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    paths = parse(args.report)
    if len(paths) != args.endpoints:
        raise ReportError(f"{args.report}: {len(paths)} paths read, but the timer found {args.endpoints}")
    failing = [path for path in paths if path["slack"] < 0]
    lines = [f"paths: {args.stage}, {len(paths)} endpoints below {args.limit_ps:.1f} ps, {len(failing)} failing",
             f"paths: causes: clock skew at {SKEW_PS:.0f} ps or more, wire at {WIRE_SHARE:.0%} of the data delay, "
             f"drive where stages over {SLEW_PS:.0f} ps slew or fanout {FANOUT} take {DRIVE_SHARE:.0%} of the cell delay, "
             "else logic depth",
             "paths: unit                          cause         endpoints  failing  worst ps"]
    classes = collections.defaultdict(list)
    for path in paths:
        classes[(path["unit"], path["cause"])].append(path)
    for (unit, cause), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(p["slack"] for p in members)
        lines.append(f"paths: {unit:30s} {cause:12s} {len(members):10d} {sum(p['slack'] < 0 for p in members):8d} "
                     f"{worst:9.1f}")
    lines.append("paths: worst endpoints: slack, data, cell, wire, depth, skew (ps), cause, start -> end")
    for path in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
        lines.append(f"paths: {path['slack']:7.1f} {path['data']:7.1f} {path['cell']:7.1f} {path['wire']:6.1f} "
                     f"{path['depth']:3d} {path['skew']:6.1f}  {path['cause']:12s} {path['start']} -> {path['end']}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError) as error:
        sys.exit(f"path classes: {error}")
