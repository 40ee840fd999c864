#!/usr/bin/env python3
"""Spare cell clusters: where they go and which legal sites each spare takes.

Reads the rows, the fixed boxes and the cells of a first placement, as the
global placement stage writes them, and writes one line a spare cell.
"""

import argparse
import math
import sys

import numpy as np

# Cluster contents, by domain: (type, master, count). The specification's
# section on spare cells derives the mix.
CORE_CLUSTER = [
    ("flop", "SDFHx1_ASAP7_75t_L", 2),
    ("ao22", "AO22x1_ASAP7_75t_L", 2),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 1),
    ("nand3", "NAND3x1_ASAP7_75t_L", 1),
    ("nor3", "NOR3x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("and2", "AND2x2_ASAP7_75t_L", 1),
    ("or2", "OR2x2_ASAP7_75t_L", 1),
    ("buf", "BUFx2_ASAP7_75t_L", 2),
    ("inv", "INVx2_ASAP7_75t_L", 1),
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
]
HOST_CLUSTER = [
    ("flop", "SDFHx1_ASAP7_75t_L", 2),
    ("ao22", "AO22x1_ASAP7_75t_L", 1),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 1),
    ("nor2", "NOR2x1_ASAP7_75t_L", 1),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
]


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                rows.append(fields)
    return rows


class Rows:
    """Placement rows with the intervals already taken in each."""

    def __init__(self, table, dbu):
        self.dbu = dbu
        self.rows = []
        for name, x, y, site, count, height, orient in table:
            x, y, site, count, height = int(x), int(y), int(site), int(count), int(height)
            self.rows.append({"x": x, "y": y, "site": site, "end": x + site * count,
                              "height": height, "orient": orient, "taken": []})
        self.rows.sort(key=lambda row: (row["y"], row["x"]))

    def block(self, x0, y0, x1, y1):
        for row in self.rows:
            if row["y"] < y1 and row["y"] + row["height"] > y0 and row["x"] < x1 and row["end"] > x0:
                row["taken"].append((x0, x1))

    def free_near(self, row, width, cx, reach_um=20, past_row=False):
        """The legal x nearest cx, within reach_um, where width fits in the row, or None.
        The steps run as far as the row is long, or with past_row out to reach_um,
        which reaches a short row that lies beyond its own length from cx."""
        site = row["site"]
        start = row["x"] + round((cx - width / 2 - row["x"]) / site) * site
        limit = (row["end"] - row["x"]) // site
        if past_row:
            limit = max(limit, reach_um * self.dbu // site + 1)
        for step in range(0, limit + 1):
            for x in ((start + step * site, start - step * site) if step else (start,)):
                if x < row["x"] or x + width > row["end"]:
                    continue
                if all(x + width <= a or x >= b for a, b in row["taken"]):
                    return x
            if step * site > reach_um * self.dbu:
                break
        return None


def kmeans(points, weights, count, iterations):
    """Weighted k-means, started from points spread by farthest-point choice."""
    centroid = np.average(points, axis=0, weights=weights)
    first = int(np.argmin(np.abs(points - centroid).sum(axis=1)))
    centers = [points[first]]
    nearest = np.abs(points - centers[0]).sum(axis=1)
    while len(centers) < count:
        index = int(np.argmax(nearest * weights))
        centers.append(points[index])
        nearest = np.minimum(nearest, np.abs(points - points[index]).sum(axis=1))
    centers = np.array(centers, dtype=float)
    for _ in range(iterations):
        distance = np.abs(points[:, None, :] - centers[None, :, :]).sum(axis=2)
        owner = distance.argmin(axis=1)
        for index in range(count):
            mine = owner == index
            if mine.any():
                centers[index] = np.average(points[mine], axis=0, weights=weights[mine])
    return centers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--core-clusters", type=int, required=True)
    parser.add_argument("--reach-um", type=float, required=True,
                        help="largest distance from a register to a core cluster")
    parser.add_argument("--reach-share", type=float, default=0.85,
                        help="share of the reach that the first placement's registers may lie from a cluster")
    parser.add_argument("--existing",
                        help="plan of the spares already placed: only clusters for registers beyond reach "
                             "of its core clusters are planned, numbered after its own")
    parser.add_argument("--centres-off-macros", action="store_true",
                        help="move cluster centres only to cells that are not over a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    dbu = args.dbu

    rows = Rows(read_table(args.rows), dbu)
    host_boxes = []
    macro_boxes = []
    for fields in read_table(args.fixed):
        kind, x0, y0, x1, y1 = fields[0], *map(int, fields[1:5])
        rows.block(x0, y0, x1, y1)
        if kind == "host_fence":
            host_boxes.append((x0, y0, x1, y1))
        elif kind == "fixed" and (x1 - x0) * (y1 - y0) > 100 * dbu * dbu:
            macro_boxes.append((x0, y0, x1, y1))

    cells = read_table(args.cells)
    if not cells:
        sys.exit("spare plan: no placed cells")
    points = np.array([[float(c[1]), float(c[2])] for c in cells]) / dbu
    areas = np.array([float(c[3]) for c in cells])
    registers = np.array([c[4] == "register" and c[5] == "clk_core" for c in cells])

    # Core clusters follow the cell area, then each register beyond reach
    # gets a cluster of its own until none is left. On a plan already placed
    # the clusters are its own, at the mean of their cells, as the distance
    # check takes them.
    first_number = 0
    if args.existing:
        placed = {}
        for name, master, x, y, orient, clock, cluster in read_table(args.existing):
            if clock == "clk_core":
                placed.setdefault(cluster, []).append((float(x), float(y)))
            first_number = max(first_number, int(cluster[1:]) + 1)
        if not placed:
            sys.exit(f"spare plan: {args.existing} holds no core cluster")
        centers = np.array([np.mean(cells_of, axis=0) for cells_of in placed.values()]) / dbu
    else:
        centers = kmeans(points, areas, args.core_clusters, 25)
    given = len(centers)
    reach = args.reach_um * args.reach_share
    reg_points = points[registers]
    added = 0
    while True:
        distance = np.abs(reg_points[:, None, :] - centers[None, :, :]).sum(axis=2).min(axis=1)
        worst = int(np.argmax(distance))
        if distance[worst] <= reach:
            break
        centers = np.vstack([centers, reg_points[worst]])
        added += 1
    if args.existing:
        centers = centers[given:]
    # A centre can fall inside a macro that its cells surround, so each one
    # moves to the nearest placed cell. Global placement leaves some cells over
    # the macros, where no spare can stand, so with --centres-off-macros only
    # cells off the macros count. The four-lane block keeps the clusters of
    # release 2.3, two of which stand over macros and spread up to 19 um.
    off_macros = np.ones(len(points), dtype=bool)
    for x0, y0, x1, y1 in macro_boxes if args.centres_off_macros else []:
        inside = (points[:, 0] * dbu > x0) & (points[:, 0] * dbu < x1) & \
                 (points[:, 1] * dbu > y0) & (points[:, 1] * dbu < y1)
        off_macros &= ~inside
    landing = points[off_macros]
    for index, center in enumerate(centers):
        centers[index] = landing[int(np.argmin(np.abs(landing - center).sum(axis=1)))]
    order = np.lexsort((centers[:, 0], -centers[:, 1]))
    centers = centers[order]

    # Host clusters sit just south and north of each host fence.
    host_centers = []
    for x0, y0, x1, y1 in [] if args.existing else sorted(host_boxes):
        middle = (x0 + x1) / 2 / dbu
        host_centers.append((middle, y0 / dbu - 1.5))
        host_centers.append((middle, y1 / dbu + 1.5))

    out = open(args.out, "w")
    out.write("# written by flow/spare_plan.py: name master x y orient clock cluster (database units)\n")
    clusters = [(c, "clk_core", CORE_CLUSTER) for c in centers] + \
               [(c, "clk_host", HOST_CLUSTER) for c in host_centers]
    widths = dict(read_widths(args.cells))
    spread = []
    for number, (center, clock, recipe) in enumerate(clusters, start=first_number):
        cx, cy = center[0] * dbu, center[1] * dbu
        cells_here = []
        for kind, master, count in recipe:
            for index in range(count):
                cells_here.append((kind, master, index))
        cells_here.sort(key=lambda item: -widths[item[1]])
        names = {}
        placed = []
        for kind, master, index in cells_here:
            width = widths[master]
            best = None
            # Rows nearest first, out to 8 um, since a centre beside a macro can find
            # the nearest dozen rows full. A centre in the middle of a spine, on a
            # cell that global placement left over the macros, has no row within
            # 20 um, and only then are 40 um searched, past the end of short rows.
            for reach_um in (20, 40):
                for row in sorted(rows.rows, key=lambda row: abs(row["y"] + row["height"] / 2 - cy)):
                    rise = abs(row["y"] + row["height"] / 2 - cy)
                    if rise > 8 * dbu or (best is not None and rise >= best[0]):
                        break
                    x = rows.free_near(row, width, cx, reach_um, past_row=reach_um > 20)
                    if x is None:
                        continue
                    cost = abs(x + width / 2 - cx) + abs(row["y"] + row["height"] / 2 - cy)
                    if best is None or cost < best[0]:
                        best = (cost, row, x)
                if best is not None:
                    break
            if best is None:
                sys.exit(f"spare plan: no free site for {master} near ({cx / dbu:.1f}, {cy / dbu:.1f}) um")
            cost, row, x = best
            row["taken"].append((x, x + width))
            if kind in ("tielo", "tiehi"):
                name = f"spare_c{number:02d}_{kind}"
            else:
                suffix = names.get(kind, 0)
                names[kind] = suffix + 1
                name = f"spare_c{number:02d}_{kind}_{suffix}"
            placed.append(cost)
            out.write(f"{name} {master} {x} {row['y']} {row['orient']} {clock} c{number:02d}\n")
        spread.append(max(placed) / dbu)
        if spread[-1] > 8.0:
            print(f"spare plan: cluster c{number:02d} at ({cx / dbu:.1f}, {cy / dbu:.1f}) um spreads {spread[-1]:.1f} um")
    out.close()
    if args.existing:
        print(f"spare plan: {added} core clusters added for reach to the {given} placed"
              + (f", cells at most {max(spread):.1f} um from their cluster's centre" if spread else ""))
        return
    print(f"spare plan: {len(centers)} core clusters ({added} added for reach) and {len(host_centers)} host "
          f"clusters, cells at most {max(spread):.1f} um from their cluster's centre")


def read_widths(path):
    """Master widths come with the cells table as lines 'width MASTER DBU'."""
    with open(path + ".masters") as handle:
        for line in handle:
            master, width = line.split()
            yield master, int(width)


if __name__ == "__main__":
    main()
