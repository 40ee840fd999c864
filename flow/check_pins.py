# Pins of the abstract against the GDS and the final DEF
# (klayout -zz -rd gds=... -rd lef=... -rd def_file=... -rd lyt=... -rd top=... -r flow/check_pins.py)

import collections
import re
import sys

import pya

failures = []


def fail(message):
    failures.append(message)
    print(f"views check: FAIL pins: {message}")


def stop(message):
    print(f"views check: FAIL pins: {message}")
    sys.exit(1)


def first(names):
    return sorted(names)[:5]


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Coordinates are kept as integers in quarter nanometres, the GDS grid, so
# that the three views compare exactly.
QUARTERS_PER_UM = 4000


def quarters(microns):
    return round(float(microns) * QUARTERS_PER_UM)


# Layer map of the platform's technology file
tech_text = read(lyt)
pin_layers = {(int(number), int(datatype)): name
              for name, number, datatype in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", tech_text)}
label_layers = {(int(number), int(datatype)): name
                for name, number, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", tech_text)}
if not pin_layers or not label_layers:
    stop(f"{lyt} has no pin or label layers in its layer map")

# Abstract
#
# Each pin is {layer, rectangle} pairs with its use. Anything inside a pin
# other than the statements below stops the check.
lef_text = read(lef)
macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", lef_text, re.M | re.S)
if macro is None:
    stop(f"{lef} holds no macro {top}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
if size is None:
    stop(f"{lef} has no SIZE")
width, height = quarters(size.group(1)), quarters(size.group(2))
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
if origin is not None and (quarters(origin.group(1)) or quarters(origin.group(2))):
    stop(f"{lef} has an ORIGIN away from 0 0, which the check does not handle")

lef_pins = {}
lef_uses = {}
for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
    lef_uses[name] = use.group(1) if use else "SIGNAL"
    shapes = []
    layer = None
    for line in pin_body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
            x1, y1, x2, y2 = (quarters(value) for value in words[1:5])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
            continue
        else:
            stop(f"{lef}: pin {name} has a statement the check does not read: {line.strip()}")
    if not shapes:
        fail(f"abstract pin {name} has no rectangle")
    lef_pins[name] = shapes
if not lef_pins:
    stop(f"{lef} has no PIN in {top}")

# Final DEF
#
# A pin's shapes are given around its placed point and turned by its
# orientation. Every port of a pin is read, and a statement the check does
# not know stops it.
def_text = read(def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
pins_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", def_text, re.M | re.S)
if not units or not die or not pins_section:
    stop(f"{def_file} lacks UNITS, DIEAREA or PINS")
scale = QUARTERS_PER_UM / int(units.group(1))
if scale != int(scale):
    stop(f"{def_file} has {units.group(1)} units a micron, off the quarter nanometre grid")
scale = int(scale)
die_box = tuple(int(value) * scale for value in die.groups())
if die_box != (0, 0, width, height):
    fail(f"DEF die {die_box} against the abstract's 0 0 {width} {height} (quarter nm)")

TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}

def_pins = {}
def_points = {}
entries = re.split(r"^\s*- ", pins_section.group(2), flags=re.M)
if entries[0].strip():
    stop(f"{def_file}: text before the first pin: {entries[0].strip()[:60]}")
for entry in entries[1:]:
    name = entry.split()[0]
    ports = re.split(r"\+ PORT\b", entry)
    if len(ports) > 1:
        ports = ports[1:]
    shapes = []
    points = []
    for port in ports:
        local = []
        placed = None
        for kind, text in re.findall(r"\+ (\w+)([^+;]*)", port):
            if kind == "LAYER":
                match = re.fullmatch(r"\s*(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*", text)
                if match is None:
                    stop(f"{def_file}: pin {name} has a shape the check does not read: {' '.join(port.split())[:120]}")
                local.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            elif kind in ("PLACED", "FIXED", "COVER"):
                match = re.fullmatch(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*", text)
                if match is None or match.group(3) not in TURNS:
                    stop(f"{def_file}: pin {name} has a location the check does not read: {text.strip()}")
                placed = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif kind in ("NET", "DIRECTION", "USE", "SPECIAL"):
                continue
            else:
                stop(f"{def_file}: pin {name} has a statement the check does not read: + {kind}{text}")
        if placed is None:
            fail(f"DEF pin {name} is not placed")
            continue
        x, y, orientation = placed
        points.append((x * scale, y * scale))
        for layer, (x1, y1, x2, y2) in local:
            corners = [TURNS[orientation](x1, y1), TURNS[orientation](x2, y2)]
            xs = [(x + dx) * scale for dx, _ in corners]
            ys = [(y + dy) * scale for _, dy in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        fail(f"DEF pin {name} has no shape")
    def_pins[name] = shapes
    def_points[name] = points
if len(def_pins) != int(pins_section.group(1)):
    stop(f"{def_file} announces {pins_section.group(1)} pins and holds {len(def_pins)}")

# GDS
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"{gds} does not read: {error}")
cell = layout.cell(top)
if cell is None:
    stop(f"{gds} has no cell {top}")
to_quarters = layout.dbu * QUARTERS_PER_UM
if abs(to_quarters - round(to_quarters)) > 1e-9:
    stop(f"{gds} has a grid of {layout.dbu} um, off the quarter nanometre grid")
to_quarters = round(to_quarters)

gds_shapes = []
gds_labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in pin_layers:
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            if polygon is None or not polygon.is_box():
                stop(f"{gds}: a pin shape on {pin_layers[key]} is not a rectangle")
            box = polygon.bbox()
            gds_shapes.append((pin_layers[key], (box.left * to_quarters, box.bottom * to_quarters,
                                                 box.right * to_quarters, box.top * to_quarters)))
    if key in label_layers:
        for shape in cell.shapes(index).each(pya.Shapes.STexts):
            place = shape.text.trans.disp
            gds_labels.append((label_layers[key], shape.text_string, (place.x * to_quarters, place.y * to_quarters)))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Every port in each view
labels_by_name = collections.defaultdict(list)
for layer, name, point in gds_labels:
    labels_by_name[name].append((layer, point))
views = {"abstract": set(lef_pins), "DEF": set(def_pins), "GDS labels": set(labels_by_name)}
for this, these in views.items():
    for other, those in views.items():
        if this != other and these - those:
            fail(f"{this} has {len(these - those)} pins that the {other} lacks, first {first(these - those)}")
power = {name for name, use in lef_uses.items() if use in ("POWER", "GROUND")}
signals = set(lef_pins) - power
if not signals or not power:
    fail(f"abstract has {len(signals)} signal and {len(power)} supply pins")

# Signal pins
#
# A signal pin is one rectangle. The DEF shape, the abstract's shape and the
# GDS pin shape under its label must be the same rectangle on the same
# layer, and the DEF's placed point and the label must lie within it.
claimed = collections.Counter()
edges = collections.Counter()
for name in sorted(signals & set(def_pins) & set(labels_by_name)):
    lef_shapes, def_shapes, labels = lef_pins[name], def_pins[name], labels_by_name[name]
    if len(lef_shapes) != 1 or len(def_shapes) != 1 or len(labels) != 1:
        fail(f"{name}: {len(lef_shapes)} abstract shapes, {len(def_shapes)} DEF shapes, {len(labels)} GDS labels")
        continue
    (lef_layer, lef_box), (def_layer, def_box), (label_layer, label_point) = lef_shapes[0], def_shapes[0], labels[0]
    if not lef_layer == def_layer == label_layer:
        fail(f"{name}: layer {lef_layer} in the abstract, {def_layer} in the DEF, label on {label_layer}")
        continue
    if lef_box != def_box:
        fail(f"{name}: abstract shape {lef_box} against DEF shape {def_box} (quarter nm)")
    if not all(inside(point, lef_box) for point in def_points[name]):
        fail(f"{name}: DEF location {def_points[name]} outside the abstract shape {lef_box}")
    under = [box for layer, box in gds_shapes if layer == label_layer and inside(label_point, box)]
    if len(under) != 1:
        fail(f"{name}: label at {label_point} lies on {len(under)} GDS pin shapes of {label_layer}")
        continue
    if under[0] != lef_box:
        fail(f"{name}: GDS pin shape {under[0]} against abstract shape {lef_box} (quarter nm)")
    claimed[(label_layer, under[0])] += 1
    x1, y1, x2, y2 = lef_box
    sides = [side for side, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                        ("north", y2 == height)) if touches]
    if len(sides) != 1:
        fail(f"{name}: shape {lef_box} touches {len(sides)} die edges")
        continue
    edges[(sides[0], lef_layer)] += 1

# Supply pins
#
# The abstract and the DEF must give each supply net the same rectangles,
# its label must lie on one of them, and together they must be the GDS
# pin shapes that no signal claims.
for name in sorted(power & set(def_pins)):
    if sorted(lef_pins[name]) != sorted(def_pins[name]):
        fail(f"{name}: {len(lef_pins[name])} abstract shapes against {len(def_pins[name])} DEF shapes, not the same")
    for layer, point in labels_by_name.get(name, []):
        if not any(layer == shape_layer and inside(point, box) for shape_layer, box in lef_pins[name]):
            fail(f"{name}: label at {point} on {layer} lies on none of its shapes")
    for shape in lef_pins[name]:
        claimed[shape] += 1

unclaimed = [shape for shape in gds_shapes if claimed[shape] == 0]
if unclaimed:
    fail(f"{len(unclaimed)} GDS pin shapes belong to no pin of the abstract, first {unclaimed[:3]}")
shared = [shape for shape, count in claimed.items() if count > 1]
if shared:
    fail(f"{len(shared)} GDS pin shapes serve more than one pin, first {shared[:3]}")
drawn = set(gds_shapes)
missing = [shape for shape in claimed if shape not in drawn]
if missing:
    fail(f"{len(missing)} supply shapes of the abstract have no GDS pin shape, first {missing[:3]}")

for (side, layer), count in sorted(edges.items()):
    print(f"views check: pins: {side} {layer} {count}")
print(f"views check: pins: {len(signals)} signal and {len(power)} supply pins in the abstract, "
      f"{len(def_pins)} in the DEF, {len(labels_by_name)} labelled in the GDS, {len(gds_shapes)} GDS pin shapes")
if failures:
    print(f"views check: pins: {len(failures)} failures")
    sys.exit(1)
print("views check: pins passed")
