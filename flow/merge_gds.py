# GDS of the final DEF with the kit's cell layouts (klayout -zz -rd design_def=... -r flow/merge_gds.py)

import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# The .lyt names its LEF relative to where it was written, and a DEF read from another folder would then lose
# its vias with a warning only. The LEF files are therefore given here by absolute path.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    fail(f"the DEF holds no cell {top}")

# Cell layouts
#
# Each cell that the DEF placed gets the drawing from the kit's GDS in place of the LEF view, copied whole, so the
# cells stay instances of the kit's own layouts.
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

empty = re.compile(allow_empty)
missing = []
replaced = 0
for index in list(design.called_cells()):
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        if not empty.fullmatch(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    fail(f"no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

# Port labels
#
# Sign-off finds each port by a label on its pin, one for every pin of the DEF.
with open(design_def) as text:
    pins = next(int(match.group(1)) for line in text if (match := re.match(r"PINS\s+(\d+)", line)))
labels = sum(1 for index in layout.layer_indexes() if layout.get_info(index).datatype == 2
             for _ in design.shapes(index).each(pya.Shapes.STexts))
if labels < pins:
    fail(f"{labels} port labels for {pins} pins")

# No time stamps, so the same DEF always gives the same file
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(out, saving)
print(f"merge_gds: {replaced} cell layouts from the kit, {labels} port labels, written to {out}")
