#!/usr/bin/env python3
"""Floorplan picture: macros outlined, registers coloured by unit, spare clusters boxed, other cells grey, wires left out."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

# unit, name pattern, colour
UNITS = [
    ("lane 0", r"gen_lane\[0\]\.", (70, 130, 255)),
    ("lane 1", r"gen_lane\[1\]\.", (60, 200, 230)),
    ("lane 2", r"gen_lane\[2\]\.", (90, 220, 120)),
    ("lane 3", r"gen_lane\[3\]\.", (200, 230, 70)),
    ("lane 4", r"gen_lane\[4\]\.", (255, 215, 120)),
    ("lane 5", r"gen_lane\[5\]\.", (150, 255, 200)),
    ("finalizer", r"u_finalizer\.", (255, 150, 40)),
    ("egress", r"u_egress\.", (240, 70, 70)),
    ("ingress and tracker", r"u_(ingress|tracker)\.", (230, 110, 220)),
    ("host pipe", r"u_host_pipe\.", (170, 120, 255)),
]
OTHER_CELL = (105, 105, 105)
BACKGROUND = (18, 18, 22)
MACRO_FILL = (40, 44, 56)
OUTLINE = (255, 255, 255)
SPARE = (255, 255, 255)
SPARE_NAME = re.compile(r"spare_(c\d+)_")


def macro_label(name):
    lane = re.match(r"gen_lane\[(\d+)\]\.u_lane\.u_memory_(high|low)", name)
    if lane:
        return f"lane {lane[1]} {lane[2]}"
    bank = re.match(r"u_egress\.gen_bank\[(\d+)\]", name)
    if bank:
        return f"staging {bank[1]}"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instance table written by flow/floorplan_picture.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = [line.rstrip("\n").split("\t") for line in open(args.table)]
    die = [row for row in rows if row[0] == "die"]
    if len(die) != 1:
        sys.exit("floorplan picture: the table has no die line")
    width_um, height_um = float(die[0][5]), float(die[0][6])
    width, height = int(round(width_um * args.scale)), int(round(height_um * args.scale))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    patterns = [(re.compile(pattern), colour) for _, pattern, colour in UNITS]
    units_seen = set()

    def box(row):
        x0, y0, x1, y1 = (float(value) for value in row[3:7])
        left, right = int(x0 * args.scale), max(int(x0 * args.scale) + 1, int(x1 * args.scale))
        top, bottom = height - max(int(y0 * args.scale) + 1, int(y1 * args.scale)), height - int(y0 * args.scale)
        return left, right, max(top, 0), bottom

    counts = {"cell": 0, "register": 0, "macro": 0, "spare": 0}
    macros = []
    clusters = {}
    for row in rows:
        kind, name = row[0], row[1]
        if kind == "cell":
            left, right, top, bottom = box(row)
            colour = OTHER_CELL
            spare = SPARE_NAME.match(name)
            if spare:
                colour = SPARE
                counts["spare"] += 1
                edges = clusters.setdefault(spare[1], [left, right, top, bottom])
                edges[:] = [min(edges[0], left), max(edges[1], right), min(edges[2], top), max(edges[3], bottom)]
            elif "$_DFF" in name or "$_SDFF" in name:
                for pattern, unit_colour in patterns:
                    if pattern.match(name):
                        colour = unit_colour
                        counts["register"] += 1
                        units_seen.add(unit_colour)
                        break
            image[top:bottom, left:right] = colour
            counts["cell"] += 1
        elif kind == "macro":
            macros.append(row)
    for row in macros:
        left, right, top, bottom = box(row)
        image[top:bottom, left:right] = MACRO_FILL
        image[top:bottom, [left, right - 1]] = OUTLINE
        image[[top, bottom - 1], left:right] = OUTLINE
        counts["macro"] += 1
    margin = int(round(args.scale))
    for left, right, top, bottom in clusters.values():
        left, right = max(left - margin, 0), min(right + margin, width)
        top, bottom = max(top - margin, 0), min(bottom + margin, height)
        image[top:bottom, [left, right - 1]] = SPARE
        image[[top, bottom - 1], left:right] = SPARE
    image[[0, height - 1], :] = OUTLINE
    image[:, [0, width - 1]] = OUTLINE
    if counts["cell"] == 0 or counts["macro"] == 0:
        sys.exit(f"floorplan picture: nothing to draw ({counts})")

    # labels and legend by ImageMagick
    draw = ["-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "white"]
    for row in macros:
        left, right, top, bottom = box(row)
        label = macro_label(row[1])
        draw += ["-draw", f"translate {(left + right) // 2 + 5},{(top + bottom) // 2} rotate -90 "
                          f"text -{len(label) * 4},0 '{label}'"]
    entries = [unit for unit in UNITS if unit[2] in units_seen] + [("other cells", "", OTHER_CELL)] + ([("spare clusters", "", SPARE)] if clusters else [])
    legend_height = 28 * ((len(entries) + 2) // 3) + 36
    legend = ["-gravity", "NorthWest", "-background", "rgb(%d,%d,%d)" % BACKGROUND,
              "-extent", f"{width}x{height + legend_height}", "+gravity"]
    marks = []
    for index, (label, _, colour) in enumerate(entries):
        x = 12 + (index % 3) * (width // 3)
        y = height + 14 + (index // 3) * 28
        marks += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle {x},{y} {x + 16},{y + 16}",
                  "-fill", "white", "-draw", f"text {x + 24},{y + 13} '{label} registers'"
                  if label not in ("other cells", "spare clusters") else f"text {x + 24},{y + 13} '{label}'"]
    if args.title:
        marks += ["-fill", "white", "-draw", f"text 12,{height + legend_height - 10} '{args.title}'"]
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "floorplan.ppm"
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        command = ["convert", str(raw), *draw, *legend, "-font", "DejaVu-Sans", "-pointsize", "13", *marks,
                   "-strip", args.out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"floorplan picture: convert failed: {result.stderr.strip()}")
    print(f"floorplan picture: {counts['cell']} cells, {counts['register']} registers by unit, "
          f"{counts['spare']} spare cells in {len(clusters)} clusters, "
          f"{counts['macro']} macros, {width}x{height} pixels, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
