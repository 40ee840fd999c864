#!/usr/bin/env python3
"""Net wiring of a metal-only ECO in DEF: the splice of rerouted nets, and the check against the start."""

import argparse
import re
import sys
from collections import defaultdict


class Def:
    """A DEF file as its top-level chunks, with the NETS section split by net."""

    def __init__(self, path):
        self.path = path
        self.chunks = []
        self.nets = {}
        self.net_order = []
        section = None
        body = []
        entry = None
        with open(path) as handle:
            for line in handle:
                if section is None:
                    match = re.match(r"([A-Z]+)\s", line)
                    if match and match.group(1) in SECTIONS:
                        section = match.group(1)
                        body = [line]
                    else:
                        self.chunks.append(("line", line))
                    continue
                if line.startswith("END " + section):
                    body.append(line)
                    if section == "NETS":
                        self.chunks.append(("NETS", None))
                    else:
                        self.chunks.append((section, "".join(body)))
                    section = None
                    continue
                if section != "NETS":
                    body.append(line)
                    continue
                if entry is None:
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if not match:
                        raise SystemExit(f"def: {path}: unexpected line in NETS: {line.rstrip()}")
                    entry = [match.group(1), [line]]
                else:
                    entry[1].append(line)
                if line.rstrip().endswith(";"):
                    name, lines = entry
                    if name in self.nets:
                        raise SystemExit(f"def: {path}: net {name} is written twice")
                    self.nets[name] = "".join(lines)
                    self.net_order.append(name)
                    entry = None
        if section is not None:
            raise SystemExit(f"def: {path}: section {section} has no end")
        if not any(kind == "NETS" for kind, _ in self.chunks):
            raise SystemExit(f"def: {path}: no NETS section")

    def write(self, path, nets, order):
        with open(path, "w") as out:
            for kind, text in self.chunks:
                if kind == "line":
                    out.write(text)
                elif kind == "NETS":
                    out.write(f"NETS {len(order)} ;\n")
                    for name in order:
                        out.write(nets[name])
                    out.write("END NETS\n")
                else:
                    out.write(text)


SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS",
            "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS", "COMPONENTMASKSHIFT",
            "PINPROPERTIES"}

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def split_net(text):
    """Connections and wiring statements of one net entry."""
    tokens = TOKEN.findall(text.rstrip().rstrip(";"))
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        connections.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    statements = []
    current = None
    in_routing = False
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            in_routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if in_routing:
                current = [keyword]
                statements.append(current)
                position += 2
                continue
            current = None
        elif token == "NEW" and in_routing:
            current = ["NEW"]
            statements.append(current)
        elif current is not None:
            current.append(token)
        position += 1
    return connections, [wiring_statement(statement[1:]) for statement in statements]


def wiring_statement(tokens):
    """One routing statement as its layer, points, vias and rectangles."""
    layer = tokens[0]
    points = []
    vias = []
    rects = []
    position = 1
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            position = end + 1
            continue
        if token == "RECT":
            position += 1
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            rects.append((layer, last, tuple(int(value) for value in values)))
            position = end + 1
            continue
        if token in ("TAPER", "VIRTUAL", "MASK"):
            position += 2 if token == "MASK" else 1
            continue
        if token in ("TAPERRULE", "STYLE"):
            position += 2
            continue
        vias.append((token, last))
        position += 1
    return {"layer": layer, "points": points, "vias": vias, "rects": rects}


def segments(statement):
    points = statement["points"]
    return [(statement["layer"], points[index], points[index + 1]) for index in range(len(points) - 1)]


def length_by_layer(statements):
    lengths = defaultdict(float)
    for statement in statements:
        for layer, start, end in segments(statement):
            lengths[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1]))
    return lengths


def shapes_by_layer(statements, via_layers):
    shapes = defaultdict(set)
    for statement in statements:
        for layer, start, end in segments(statement):
            shapes[layer].add(("wire", min(start, end), max(start, end)))
        if len(statement["points"]) == 1 and not statement["vias"] and not statement["rects"]:
            shapes[statement["layer"]].add(("point", statement["points"][0]))
        for layer, origin, box in statement["rects"]:
            shapes[layer].add(("rect", origin, box))
        for via, origin in statement["vias"]:
            for layer in via_layers.get(via, [via]):
                shapes[layer].add(("via", via, origin))
    return shapes


def read_via_layers(lef_paths, def_file):
    """Layers of each via, from the technology LEF and the DEF's own VIAS."""
    layers = {}
    for path in lef_paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    layers[via] = []
                elif via is not None and words[0] == "LAYER":
                    layers[via].append(words[1].rstrip(";"))
                elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    for kind, text in def_file.chunks:
        if kind != "VIAS":
            continue
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if found:
                layers[match.group(1)] = list(found.groups())
            else:
                layers[match.group(1)] = sorted(set(re.findall(r"\+\s+RECT\s+(\S+)", entry)))
    return layers


def groups(text):
    """Groups by name with their members sorted, since a database read from DEF lists them in another order."""
    found = {}
    for entry in text.split(";")[1:]:
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            members = words[2:words.index("+")] if "+" in words else words[2:]
            found[words[1]] = (sorted(members), words[len(members) + 2:])
    return found


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# splice

def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    touched = read_names(args.touched)
    nets = dict(patched.nets)
    for name in touched:
        if name not in patched.nets:
            raise SystemExit(f"splice: touched net {name} is not in {args.patched}")
        if name not in routed.nets:
            raise SystemExit(f"splice: touched net {name} is not in {args.routed}")
        before, _ = split_net(patched.nets[name])
        after, wiring = split_net(routed.nets[name])
        if sorted(before) != sorted(after):
            raise SystemExit(f"splice: net {name} has other connections in {args.routed}")
        nets[name] = routed.nets[name]
    patched.write(args.out, nets, patched.net_order)
    print(f"splice: {len(touched)} nets taken from {args.routed}")


# check

def check(args):
    start = Def(args.start)
    result = Def(args.result)
    touched = set(read_names(args.touched))
    faults = []

    # Everything outside NETS, and every untouched net, must be as it was.
    start_other = [(kind, text) for kind, text in start.chunks if kind != "NETS"]
    result_other = [(kind, text) for kind, text in result.chunks if kind != "NETS"]
    if len(start_other) != len(result_other):
        faults.append(f"the result has {len(result_other)} chunks outside NETS, the start {len(start_other)}")
    for (kind, text), (other_kind, other_text) in zip(start_other, result_other):
        if kind == "GROUPS" and other_kind == "GROUPS":
            text, other_text = groups(text), groups(other_text)
        if kind != other_kind or text != other_text:
            label = kind if kind != "line" else text.strip()[:60]
            faults.append(f"{label} differs from the start")
    for name in start.net_order:
        if name not in result.nets:
            faults.append(f"net {name} of the start is missing")
        elif name not in touched and result.nets[name] != start.nets[name]:
            faults.append(f"untouched net {name} differs from the start")
    for name in result.net_order:
        if name not in start.nets and name not in touched:
            faults.append(f"net {name} is new but not touched")
    for name in sorted(touched):
        if name not in result.nets:
            faults.append(f"touched net {name} is missing from the result")

    # Connections, wire and shapes of the touched nets
    via_layers = read_via_layers(args.lef, start)
    pins_before = {}
    pins_after = {}
    for name in touched:
        if name in start.nets:
            for inst, pin in split_net(start.nets[name])[0]:
                pins_before[(inst, pin)] = name
        if name in result.nets:
            for inst, pin in split_net(result.nets[name])[0]:
                pins_after[(inst, pin)] = name
    changed_cells = defaultdict(list)
    for key in sorted(set(pins_before) | set(pins_after)):
        before = pins_before.get(key, "-")
        after = pins_after.get(key, "-")
        if before != after:
            changed_cells[key[0]].append((key[1], before, after))

    wire_rows = []
    layers_changed = set()
    for name in sorted(touched):
        before = split_net(start.nets[name])[1] if name in start.nets else []
        after = split_net(result.nets[name])[1] if name in result.nets else []
        old_length = length_by_layer(before)
        new_length = length_by_layer(after)
        wire_rows.append((name, old_length, new_length))
        old_shapes = shapes_by_layer(before, via_layers)
        new_shapes = shapes_by_layer(after, via_layers)
        for layer in set(old_shapes) | set(new_shapes):
            if old_shapes.get(layer, set()) != new_shapes.get(layer, set()):
                layers_changed.add(layer)

    write_check(args, start, result, touched, faults, changed_cells, wire_rows, layers_changed)
    if faults:
        for fault in faults[:20]:
            print(f"check: {fault}", file=sys.stderr)
        raise SystemExit(f"check: {len(faults)} faults against the start DEF")
    print(f"check: every untouched net and every other section equals the start; {len(touched)} nets rerouted, "
          f"{len(changed_cells)} cells with new connections, layers changed: {' '.join(sorted(layers_changed)) or 'none'}")


def write_check(args, start, result, touched, faults, changed_cells, wire_rows, layers_changed):
    units = 1000.0
    layers = sorted({layer for _, old, new in wire_rows for layer in list(old) + list(new)}, key=layer_key)
    with open(args.report, "w") as out:
        out.write(f"start_def {args.start}\n")
        out.write(f"result_def {args.result}\n")
        out.write(f"nets_start {len(start.nets)}\n")
        out.write(f"nets_result {len(result.nets)}\n")
        out.write(f"nets_rerouted {len(touched)}\n")
        out.write(f"nets_untouched_changed {sum(1 for fault in faults if fault.startswith('untouched net'))}\n")
        out.write(f"sections_changed {sum(1 for fault in faults if fault.endswith('differs from the start') and not fault.startswith(('untouched', 'net ')))}\n")
        out.write(f"check_faults {len(faults)}\n")
        out.write(f"cells_reconnected {len(changed_cells)}\n")
        out.write(f"layers_changed {' '.join(sorted(layers_changed, key=layer_key)) or 'none'}\n")
        added = defaultdict(float)
        for _, old, new in wire_rows:
            for layer in layers:
                added[layer] += new.get(layer, 0.0) - old.get(layer, 0.0)
        for layer in layers:
            out.write(f"wire_added_um {layer} {added[layer] / units:.2f}\n")
        out.write(f"wire_added_um all {sum(added.values()) / units:.2f}\n")

        out.write("\nRerouted nets: wire before and after, um by layer\n")
        out.write(f"{'net':40s} {'layer':6s} {'before':>9s} {'after':>9s} {'added':>9s}\n")
        for name, old, new in wire_rows:
            for layer in sorted(set(old) | set(new), key=layer_key):
                before = old.get(layer, 0.0) / units
                after = new.get(layer, 0.0) / units
                out.write(f"{name:40s} {layer:6s} {before:9.2f} {after:9.2f} {after - before:9.2f}\n")
            total_old = sum(old.values()) / units
            total_new = sum(new.values()) / units
            out.write(f"{name:40s} {'all':6s} {total_old:9.2f} {total_new:9.2f} {total_new - total_old:9.2f}\n")

        out.write("\nCells whose connections changed: pin, net before, net after\n")
        for inst in sorted(changed_cells):
            for pin, before, after in changed_cells[inst]:
                out.write(f"{inst:40s} {pin:6s} {before} -> {after}\n")

        if faults:
            out.write("\nFaults against the start\n")
            for fault in faults:
                out.write(f"{fault}\n")


# shift: a bad result for the check's own test

def shift(args):
    design = Def(args.def_file)
    touched = set(read_names(args.touched))
    nets = dict(design.nets)
    for name in design.net_order:
        if name in touched:
            continue
        match = re.search(r"(NEW|ROUTED) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", nets[name])
        if match:
            moved = f"{match.group(1)} {match.group(2)} ( {int(match.group(3)) + args.step} {match.group(4)} )"
            nets[name] = nets[name].replace(match.group(0), f"{moved} ( {match.group(5)} {match.group(6)} )", 1)
            design.write(args.out, nets, design.net_order)
            print(f"shift: one wire of {name} on {match.group(2)} moved by {args.step} units in x")
            return
    raise SystemExit("shift: no untouched net with wire")


def layer_key(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="the touched nets' entries of the routed DEF into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="the result against the start: only the touched nets may differ")
    command.add_argument("--start", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--lef", action="append", default=[])
    command.add_argument("--report", required=True)
    command = commands.add_parser("shift", help="one wire of an untouched net moved, to see the check fail")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--step", type=int, default=36)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"splice": splice, "check": check, "shift": shift}[args.command](args)


if __name__ == "__main__":
    main()
