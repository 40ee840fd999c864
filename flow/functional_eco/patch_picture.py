#!/usr/bin/env python3
"""Picture of an ECO's patch: the cells that it added and removed on the layout, the rest grey."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

BACKGROUND = (18, 18, 22)
OTHER_CELL = (80, 80, 80)
MACRO_FILL = (40, 44, 56)
OUTLINE = (255, 255, 255)
ADDED = (255, 210, 40)
REMOVED = (60, 200, 255)


def read_table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    die = [row for row in rows if row[0] == "die"]
    if len(die) != 1:
        sys.exit(f"patch picture: {path} has no die line")
    cells = {row[1]: row for row in rows if row[0] == "cell"}
    macros = [row for row in rows if row[0] == "macro"]
    if not cells or not macros:
        sys.exit(f"patch picture: {path} holds no cell or no macro")
    return die[0], cells, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="instance table of the start layout")
    parser.add_argument("--final", required=True, help="instance table of the ECO's layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    die, start_cells, macros = read_table(args.start)
    final_die, final_cells, _ = read_table(args.final)
    if die[3:] != final_die[3:]:
        sys.exit("patch picture: the two layouts have different dies")
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    if not added and not removed:
        sys.exit("patch picture: the layouts hold the same cells")

    width_um, height_um = float(die[5]), float(die[6])
    width, height = int(round(width_um * args.scale)), int(round(height_um * args.scale))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(row, grow=0):
        x0, y0, x1, y1 = (float(value) for value in row[3:7])
        left = max(int(x0 * args.scale) - grow, 0)
        right = min(max(int(x0 * args.scale) + 1, int(x1 * args.scale)) + grow, width)
        top = max(height - max(int(y0 * args.scale) + 1, int(y1 * args.scale)) - grow, 0)
        bottom = min(height - int(y0 * args.scale) + grow, height)
        return left, right, top, bottom

    for row in final_cells.values():
        left, right, top, bottom = box(row)
        image[top:bottom, left:right] = OTHER_CELL
    for row in macros:
        left, right, top, bottom = box(row)
        image[top:bottom, left:right] = MACRO_FILL
        image[top:bottom, [left, right - 1]] = OUTLINE
        image[[top, bottom - 1], left:right] = OUTLINE
    for names, table, colour in ((removed, start_cells, REMOVED), (added, final_cells, ADDED)):
        for name in names:
            left, right, top, bottom = box(table[name], grow=1)
            image[top:bottom, left:right] = colour
    image[[0, height - 1], :] = OUTLINE
    image[:, [0, width - 1]] = OUTLINE

    legend_height = 64
    marks = []
    for index, (label, colour) in enumerate(((f"{len(added)} cells added", ADDED),
                                             (f"{len(removed)} cells removed", REMOVED),
                                             ("other cells", OTHER_CELL))):
        x = 12 + index * (width // 3)
        y = height + 12
        marks += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle {x},{y} {x + 16},{y + 16}",
                  "-fill", "white", "-draw", f"text {x + 24},{y + 13} '{label}'"]
    if args.title:
        marks += ["-fill", "white", "-draw", f"text 12,{height + legend_height - 10} '{args.title}'"]
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "patch.ppm"
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        command = ["convert", str(raw), "-gravity", "NorthWest", "-background", "rgb(%d,%d,%d)" % BACKGROUND,
                   "-extent", f"{width}x{height + legend_height}", "+gravity", "-font", "DejaVu-Sans",
                   "-pointsize", "13", *marks, "-strip", args.out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"patch picture: convert failed: {result.stderr.strip()}")
    print(f"patch picture: {len(added)} cells added, {len(removed)} removed, {width}x{height} pixels, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
