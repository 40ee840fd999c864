#!/usr/bin/env python3
"""Close view of a metal-only ECO: the spares that it used and the wires of the nets that it routed again."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

BACKGROUND = (18, 18, 22)
OTHER_CELL = (70, 70, 70)
MACRO_FILL = (40, 44, 56)
OUTLINE = (255, 255, 255)
USED_SPARE = (255, 210, 40)
NEW_REGISTER = (255, 70, 70)
MOVED_LOAD = (60, 200, 255)
# wire colour by layer
LAYERS = {
    "M1": (150, 150, 150), "M2": (120, 220, 120), "M3": (90, 160, 255), "M4": (230, 120, 230),
    "M5": (80, 220, 220), "M6": (255, 150, 60), "M7": (220, 220, 100),
}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    die = [row for row in rows if row[0] == "die"]
    if len(die) != 1:
        sys.exit(f"eco picture: {path} has no die line")
    cells = {row[1]: row for row in rows if row[0] == "cell"}
    macros = [row for row in rows if row[0] == "macro"]
    if not cells:
        sys.exit(f"eco picture: {path} holds no cell")
    return die[0], cells, macros


def read_wires(path, nets):
    """Straight segments of the named nets' routing, in microns, with their layer."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"eco picture: {path} gives no units")
    scale = float(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco picture: {path} has no NETS section")
    segments = []
    found = set()
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in nets:
            continue
        found.add(match.group(1).replace("\\", ""))
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words or words[0] not in LAYERS:
                continue
            points = POINT.findall(part.split("RECT")[0])
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text) / scale
                y = last[1] if y_text == "*" else float(y_text) / scale
                if last is not None:
                    segments.append((words[0], last, (x, y)))
                last = (x, y)
    missing = sorted(set(nets) - found)
    if missing:
        sys.exit(f"eco picture: {len(missing)} rerouted nets are not in {path}, first {missing[0]}")
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instance table of the ECO's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--rerouted", required=True, help="nets routed again, one a line")
    parser.add_argument("--registers", required=True, help="spare flop and new register, one pair a line")
    parser.add_argument("--edit", required=True, help="the ECO's connection edit")
    parser.add_argument("--margin-um", type=float, default=15.0)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per micron")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells, macros = read_table(args.table)
    nets = {line.strip() for line in open(args.rerouted) if line.strip()}
    if not nets:
        sys.exit(f"eco picture: {args.rerouted} names no net")
    registers = {line.split()[0] for line in open(args.registers) if line.strip()}
    used = set()
    moved = set()
    for line in open(args.edit):
        words = [word[1:-1] for word in re.findall(r"\{[^}]*\}", line)]
        if line.startswith("meco_connect") and len(words) == 4:
            if words[0].startswith("spare_") and not re.search(r"_tie(lo|hi)$", words[0]):
                used.add(words[0])
            elif words[2] != "-":
                moved.add(words[0])
    if not used:
        sys.exit(f"eco picture: {args.edit} uses no spare")
    for name in used | moved:
        if name not in cells:
            sys.exit(f"eco picture: {name} is not in {args.table}")
    segments = read_wires(args.def_file, nets)

    # The window holds every used spare and moved load, and every rerouted wire.
    xs = [float(cells[name][3]) for name in used | moved] + [float(cells[name][5]) for name in used | moved]
    ys = [float(cells[name][4]) for name in used | moved] + [float(cells[name][6]) for name in used | moved]
    for _, start, end in segments:
        xs += [start[0], end[0]]
        ys += [start[1], end[1]]
    left_um = max(min(xs) - args.margin_um, 0.0)
    bottom_um = max(min(ys) - args.margin_um, 0.0)
    right_um = min(max(xs) + args.margin_um, float(die[5]))
    top_um = min(max(ys) + args.margin_um, float(die[6]))
    width = int(round((right_um - left_um) * args.scale))
    height = int(round((top_um - bottom_um) * args.scale))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixel_box(x0, y0, x1, y1, grow=0):
        left = max(int((x0 - left_um) * args.scale) - grow, 0)
        right = min(max(int((x1 - left_um) * args.scale), left + 1) + grow, width)
        bottom = min(height - int((y0 - bottom_um) * args.scale) + grow, height)
        top = max(height - max(int((y1 - bottom_um) * args.scale), int((y0 - bottom_um) * args.scale) + 1) - grow, 0)
        return left, right, top, bottom

    def fill(row, colour, grow=0):
        left, right, top, bottom = pixel_box(*(float(value) for value in row[3:7]), grow=grow)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    for row in cells.values():
        fill(row, OTHER_CELL)
    for row in macros:
        left, right, top, bottom = pixel_box(*(float(value) for value in row[3:7]))
        if left < right and top < bottom:
            image[top:bottom, left:right] = MACRO_FILL
            image[top:bottom, [left, right - 1]] = OUTLINE
            image[[top, bottom - 1], left:right] = OUTLINE

    # wires over the cells, then the ECO's cells on top
    for layer, start, end in segments:
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        left, right, top, bottom = pixel_box(x0, y0, x1, y1, grow=1)
        if left < right and top < bottom:
            image[top:bottom, left:right] = LAYERS[layer]
    for name in moved:
        fill(cells[name], MOVED_LOAD, grow=2)
    for name in used:
        fill(cells[name], NEW_REGISTER if name in registers else USED_SPARE, grow=2)
    image[[0, height - 1], :] = OUTLINE
    image[:, [0, width - 1]] = OUTLINE

    legend = [(f"{len(used - registers)} spare gates", USED_SPARE), (f"{len(registers & used)} spare flop", NEW_REGISTER),
              (f"{len(moved)} loads moved", MOVED_LOAD)]
    legend += [(layer, colour) for layer, colour in LAYERS.items() if any(item[0] == layer for item in segments)]
    legend_height = 24 * ((len(legend) + 3) // 4) + 40
    marks = []
    for index, (label, colour) in enumerate(legend):
        x = 12 + (index % 4) * max(width // 4, 150)
        y = height + 10 + 24 * (index // 4)
        marks += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle {x},{y} {x + 16},{y + 16}",
                  "-fill", "white", "-draw", f"text {x + 24},{y + 13} '{label}'"]
    title = f"{args.title}  ({left_um:.0f} to {right_um:.0f} um by {bottom_um:.0f} to {top_um:.0f} um, " \
            f"{len(nets)} nets routed again)"
    marks += ["-fill", "white", "-draw", f"text 12,{height + legend_height - 10} '{title.strip()}'"]
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "eco.ppm"
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        command = ["convert", str(raw), "-gravity", "NorthWest", "-background", "rgb(%d,%d,%d)" % BACKGROUND,
                   "-extent", f"{max(width, 640)}x{height + legend_height}", "+gravity", "-font", "DejaVu-Sans",
                   "-pointsize", "13", *marks, "-strip", args.out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco picture: convert failed: {result.stderr.strip()}")
    print(f"eco picture: {len(used)} spares, {len(moved)} moved loads, {len(segments)} wire segments of "
          f"{len(nets)} nets, {width}x{height} pixels, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
