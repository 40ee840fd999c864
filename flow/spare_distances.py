#!/usr/bin/env python3
"""Distance from each register and logic cell to the nearest spare of each type.

Distances are Manhattan, between cell centres, in um, since that is the
wire a reconnection needs. A register of the core clock is measured against
the nearest core cluster, which holds a flop and every gate type; a register
of the host clock against the nearest host cluster. The check fails when
either exceeds the limit. Reset synchronizer flops are reported apart.
"""

import argparse
import re
import sys

import numpy as np

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")


def read_sizes(lef):
    sizes = {}
    master = None
    with open(lef) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def read_components(path, sizes):
    cells = []
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"spare distances: no UNITS line in {path}")
    dbu = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare distances: no COMPONENTS section in {path}")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not match:
            sys.exit(f"spare distances: unparsed component: {entry[:120]}")
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"spare distances: no size for {master}")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, float(x) / dbu + width / 2, float(y) / dbu + height / 2))
    return cells


def nearest(points, targets):
    if len(targets) == 0 or len(points) == 0:
        return None
    best = np.full(len(points), np.inf)
    for start in range(0, len(targets), 64):
        chunk = targets[start:start + 64]
        distance = np.abs(points[:, None, :] - chunk[None, :, :]).sum(axis=2).min(axis=1)
        best = np.minimum(best, distance)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--clocks", required=True, help="the cell table of the first placement (name x y area kind clock)")
    parser.add_argument("--limit-um", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        sizes.update(read_sizes(lef))
    cells = read_components(args.def_file, sizes)
    clocks = {}
    with open(args.clocks) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[4] == "register":
                clocks[fields[0].replace("\\", "")] = fields[5]

    spares = {}
    clusters = {}
    registers = {"clk_core": [], "clk_host": []}
    logic = []
    synchronizers = []
    for name, master, x, y in cells:
        if name.startswith("spare_"):
            match = re.match(r"spare_(c\d+)_([a-z0-9]+?)(?:_\d+)?$", name)
            if not match:
                sys.exit(f"spare distances: spare {name} does not follow spare_cNN_TYPE_K")
            cluster, kind = match.groups()
            spares.setdefault(kind, []).append((x, y))
            clusters.setdefault(cluster, {"kinds": set(), "points": []})
            clusters[cluster]["kinds"].add(kind)
            clusters[cluster]["points"].append((x, y))
        elif sizes[master][0] > 10 or PHYSICAL.match(master):
            continue
        elif REGISTER.match(master) and "reset_sync" in name:
            synchronizers.append((x, y))
        elif REGISTER.match(master):
            clock = clocks.get(name)
            if clock not in registers:
                sys.exit(f"spare distances: register {name} has no known clock ({clock})")
            registers[clock].append((x, y))
        else:
            logic.append((x, y))
    if not spares:
        sys.exit("spare distances: the layout holds no spare cells")

    kinds = sorted(spares)
    all_kinds = set(kinds)
    complete = [c for c in clusters.values() if c["kinds"] == all_kinds]
    partial = [c for c in clusters.values() if c["kinds"] != all_kinds]
    if not complete or not partial:
        sys.exit("spare distances: expected core clusters with every type and host clusters with fewer")

    def centres(group):
        return np.array([np.mean(c["points"], axis=0) for c in group])

    core_registers = np.array(registers["clk_core"])
    host_registers = np.array(registers["clk_host"])
    every_register = np.array(registers["clk_core"] + registers["clk_host"])
    logic = np.array(logic)

    lines = ["# written by flow/spare_distances.py from " + args.def_file,
             "# Manhattan distance between cell centres, um: maximum and 95th percentile",
             f"# {len(every_register)} registers, {len(logic)} logic cells, {len(complete)} core clusters, "
             f"{len(partial)} host clusters",
             "type spares register_max register_p95 logic_max logic_p95"]
    for kind in kinds:
        targets = np.array(spares[kind])
        to_register = nearest(every_register, targets)
        to_logic = nearest(logic, targets)
        lines.append(f"{kind} {len(targets)} {to_register.max():.1f} {np.percentile(to_register, 95):.1f} "
                     f"{to_logic.max():.1f} {np.percentile(to_logic, 95):.1f}")
    core_reach = nearest(core_registers, centres(complete))
    host_reach = nearest(host_registers, centres(partial))
    lines.append(f"core_register_to_core_cluster_max_um {core_reach.max():.1f}")
    lines.append(f"core_register_to_core_cluster_p95_um {np.percentile(core_reach, 95):.1f}")
    lines.append(f"host_register_to_host_cluster_max_um {host_reach.max():.1f}")
    lines.append(f"host_register_to_host_cluster_p95_um {np.percentile(host_reach, 95):.1f}")
    if synchronizers:
        reach = nearest(np.array(synchronizers), centres(complete + partial))
        lines.append(f"# {len(synchronizers)} reset synchronizer flops, outside the limit: they stand at their reset pins")
        lines.append(f"reset_synchronizer_to_cluster_max_um {reach.max():.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    worst = max(core_reach.max(), host_reach.max())
    if worst > args.limit_um:
        print(f"spare distances: a register lies {worst:.1f} um from its nearest cluster, over {args.limit_um} um")
        return 1
    far_types = [kind for kind in kinds
                 if nearest(core_registers, np.array(spares[kind])).max() > args.limit_um]
    if far_types:
        print(f"spare distances: a core register lies over {args.limit_um} um from the nearest spare of type "
              f"{', '.join(far_types)}")
        return 1
    print(f"spare distances: every register within {args.limit_um} um of a cluster of its clock, and every core "
          f"register within {args.limit_um} um of a spare of each type")
    return 0


if __name__ == "__main__":
    sys.exit(main())
