# GDS view against the abstract (klayout -zz -rd gds=... -rd lef=... -rd top=... -r flow/check_gds.py)

import re
import sys

import pya


def fail(message):
    print(f"views check: FAIL gds: {message}")
    sys.exit(1)


# Outline and pins of the abstract
with open(lef) as text:
    abstract = text.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract, re.MULTILINE)
if size is None:
    fail(f"{lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = set(re.findall(r"^\s*PIN\s+(\S+)", abstract, re.MULTILINE))
if not pins:
    fail(f"{lef} has no PIN")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected only {top}")

# The die starts at the origin, so the layout's box is the abstract's outline.
box = layout.cell(top).dbbox()
if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu or abs(box.width() - width) > layout.dbu \
        or abs(box.height() - height) > layout.dbu:
    fail(f"box {box} against the abstract's {width} by {height} um")

# A label on each pin
design = layout.cell(top)
labels = {shape.text_string for index in layout.layer_indexes() for shape in design.shapes(index).each(pya.Shapes.STexts)}
unlabelled = sorted(pins - labels)
if unlabelled:
    fail(f"{len(unlabelled)} pins of the abstract without a label, first {unlabelled[:5]}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"views check: gds: {top}, {box.width():.3f} by {box.height():.3f} um, {len(labels)} labels, "
      f"{layout.cells()} cells, empty {empty}")
print("views check: gds passed")
