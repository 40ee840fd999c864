#!/usr/bin/env python3
"""Metal-only ECO: the patch's logic as one module, and its cells on the free spares of the start layout."""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "functional_eco"))
from derive_patch import Model, Netlist, is_buffer, read_liberty  # noqa: E402


# Patch of the derive step

def read_patch(path):
    cells = {}
    connections = []
    attaches = []
    originals = {}
    with open(path) as handle:
        for line in handle:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if words[:3] == ["#", "new", "register"]:
                originals[words[3][1:-1]] = words[4][1:-1]
                continue
            if not words or words[0].startswith("#"):
                continue
            words = [word[1:-1] if word.startswith("{") else word for word in words]
            if words[0] == "patch_cell":
                cells[words[1]] = words[2]
            elif words[0] == "patch_connect":
                connections.append((words[1], words[2], words[3], words[4]))
            elif words[0] == "patch_attach":
                attaches.append((words[1], words[2], words[3], words[4], words[5]))
            else:
                raise SystemExit(f"spares: unknown patch line: {line.rstrip()}")
    return cells, connections, attaches, originals


def verilog_function(text, pins):
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|]|\d", text):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(pins[token])
    return " ".join(out)


# cone: the patch's gates as one module for the remap

def cone(args):
    library = read_liberty(args.liberty)
    cells, connections, attaches, originals = read_patch(args.patch)
    pins = defaultdict(dict)
    for cell, pin, kind, net in connections:
        pins[cell][pin] = (kind, net)

    registers = {name for name, master in cells.items() if library[master]["state"]}
    for name in registers:
        if not re.match(r"DFFH", cells[name]):
            raise SystemExit(f"spares: new register {name} is a {cells[name]}; the spare flops clock on the rising edge")

    # Nets: start nets, register outputs and constants come in; the nets that
    # attached points and register inputs read go out.
    inputs = {}
    outputs = {}
    wires = {}

    def word(kind, net):
        if kind == "const":
            return f"1'b{net}"
        if kind == "start" or net in register_outputs:
            key = (kind, net)
            if key not in inputs:
                inputs[key] = f"in_{len(inputs)}"
            return inputs[key]
        if net not in wires:
            wires[net] = f"w_{len(wires)}"
        return wires[net]

    register_outputs = set()
    for name in registers:
        for pin, (kind, net) in pins[name].items():
            if library[cells[name]]["pins"][pin]["direction"] == "output":
                register_outputs.add(net)

    lines = []
    for name in sorted(cells):
        if name in registers:
            continue
        master = cells[name]
        cell = library[master]
        names = {}
        output = None
        for pin, info in cell["pins"].items():
            if info["direction"] == "output":
                output = pin
                continue
            if pin not in pins[name]:
                raise SystemExit(f"spares: {name} ({master}) has no connection on {pin}")
            names[pin] = word(*pins[name][pin])
        kind, net = pins[name][output]
        lines.append(f"  assign {word(kind, net)} = {verilog_function(cell['pins'][output]['function'], names)};")

    # Sources of attached points and register inputs
    reads = []
    for sink, pin, old, kind, net in attaches:
        reads.append((kind, net))
    for name in sorted(registers):
        for pin, (kind, net) in sorted(pins[name].items()):
            if library[cells[name]]["pins"][pin]["direction"] == "input" and pin != "CLK":
                reads.append((kind, net))
    for kind, net in reads:
        if kind == "new" and net in wires and net not in outputs:
            outputs[net] = f"out_{len(outputs)}"
            lines.append(f"  assign {outputs[net]} = {wires[net]};")

    with open(args.verilog, "w") as out:
        out.write(f"// Patch logic of the metal-only ECO, written by {os.path.relpath(__file__)}\n")
        ports = [f"input {name}" for name in inputs.values()] + [f"output {name}" for name in outputs.values()]
        out.write(f"module {args.top} (\n  " + ",\n  ".join(ports) + "\n);\n")
        for name in wires.values():
            out.write(f"  wire {name};\n")
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")

    structure = {
        "registers": {name: {"master": cells[name], "pins": {pin: list(value) for pin, value in pins[name].items()},
                             "new_name": originals.get(name, name)}
                      for name in sorted(registers)},
        "inputs": {name: list(key) for key, name in inputs.items()},
        "outputs": {name: net for net, name in outputs.items()},
        "attaches": [list(item) for item in attaches],
        "patch_cells": {name: master for name, master in sorted(cells.items())},
    }
    with open(args.structure, "w") as out:
        json.dump(structure, out, indent=1, sort_keys=True)
    print(f"spares: patch of {len(cells)} cells ({len(registers)} registers) as {args.top}: "
          f"{len(inputs)} inputs, {len(outputs)} outputs")


# The start layout

def read_def_places(path):
    """Instance places and port places of a DEF."""
    places = {}
    ports = {}
    section = None
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            if section is None:
                if line.startswith("NETS"):
                    break
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                pending = (match.group(1).replace("\\", ""), match.group(2))
            match = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if match and pending is not None:
                point = (int(match.group(2)), int(match.group(3)))
                if section == "components":
                    places[pending[0]] = (pending[1], point, match.group(4), match.group(1))
                else:
                    ports[pending[0]] = point
                pending = None
    return places, ports


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, args, library):
        self.library = library
        self.netlist = Netlist(args.start)
        self.places, self.ports = read_def_places(args.def_file)
        sizes = {}
        for path in args.lef:
            sizes.update(read_sizes(path))
        self.centres = {}
        for name, (master, (x, y), orient, status) in self.places.items():
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centres[name] = (x / 1000.0 + width / 2, y / 1000.0 + height / 2)
        self.port_places = {name: (x / 1000.0, y / 1000.0) for name, (x, y) in self.ports.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.netlist.resolve(net)
                pins[pin] = net
                info = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
                if info is None:
                    continue
                if info["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net_driver_place(self, net):
        if net in self.driver:
            return self.centres.get(self.driver[net][0])
        if net in self.port_places:
            return self.port_places[net]
        return None

    def nearest_leaf(self, branch, place):
        """The net of a clock branch (root, gates) that drives the register clock pin nearest to place.

        A net that drives only clock gates is no leaf: it runs ahead of the registers behind them."""
        best = (None, None)
        for net, loads in self.loads.items():
            clocked = [name for name, pin in loads if pin in ("CLK", "CK") and name in self.centres
                       and "GCLK" not in self.library[self.netlist.cells[name][0]]["pins"]]
            if not clocked or net not in self.driver:
                continue
            root, gates, inverted = self.clock_root(net)
            if (root, gates) != branch or inverted:
                continue
            for name in clocked:
                step = distance(self.centres[name], place)
                if best[1] is None or step < best[1]:
                    best = (net, step)
        return best

    def leaf_pins(self, branch):
        """Places of the register clock pins on the leaf nets of a clock branch (root, gates)."""
        places = []
        for net, loads in self.loads.items():
            clocked = [name for name, pin in loads if pin in ("CLK", "CK") and name in self.centres
                       and "GCLK" not in self.library[self.netlist.cells[name][0]]["pins"]]
            if not clocked or net not in self.driver:
                continue
            root, gates, inverted = self.clock_root(net)
            if (root, gates) == branch and not inverted:
                places.extend(self.centres[name] for name in clocked)
        return places

    def clock_root(self, net):
        """Port behind a clock net through buffers and inverters, and the clock gates met on the way."""
        gates = []
        inversions = 0
        for _ in range(64):
            if net in self.netlist.ports and self.netlist.ports[net] == "input":
                return net, tuple(gates), inversions % 2
            if net not in self.driver:
                return None, tuple(gates), inversions % 2
            name, pin = self.driver[net]
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            function = cell["pins"][pin]["function"] or ""
            data = [input_pin for input_pin, info in cell["pins"].items() if info["direction"] == "input"]
            if cell["state"]:
                gates.append(name)
                clock = [input_pin for input_pin in data if input_pin in ("CLK", "GCLK", "CK")]
                if not clock:
                    return None, tuple(gates), inversions % 2
                net = pins[clock[0]]
            elif is_buffer(self.library, master) or re.fullmatch(r"\(?\s*!\s*[A-Za-z0-9_]+\s*\)?", function):
                inversions += function.count("!")
                net = pins[data[0]]
            else:
                return None, tuple(gates), inversions % 2
        return None, tuple(gates), inversions % 2


# Spares of the start layout

def read_spares(layout, prefix, tie_low, tie_high):
    """Clusters with their tie nets and free spares: cluster -> {tielo, tiehi, spares}."""
    clusters = defaultdict(lambda: {"tielo": None, "tiehi": None, "tiehi_cell": None, "spares": []})
    for name, (master, pins) in layout.netlist.cells.items():
        if not name.startswith(prefix):
            continue
        if master == tie_low[0]:
            cluster = name.rsplit("_", 1)[0]
            clusters[cluster]["tielo"] = pins.get(tie_low[1])
            clusters[cluster]["tielo_cell"] = name
        elif master == tie_high[0]:
            cluster = name.rsplit("_", 1)[0]
            clusters[cluster]["tiehi"] = pins.get(tie_high[1])
            clusters[cluster]["tiehi_cell"] = name
        else:
            cluster = name.rsplit("_", 2)[0]
            clusters[cluster]["spares"].append(name)
    for cluster, content in clusters.items():
        if content["tielo"] is None:
            raise SystemExit(f"spares: cluster {cluster} has no tie-low cell on a net")
    free = {}
    for cluster, content in clusters.items():
        for name in content["spares"]:
            master, pins = layout.netlist.cells[name]
            cell = layout.library[master]
            outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
            if cell["state"]:
                if pins.get("D") == content["tielo"]:
                    free[name] = cluster
            elif all(pins.get(pin) is None for pin in outputs):
                free[name] = cluster
    return clusters, free


# Substitutes: a spare type that gives another's function with some inputs tied

def truth_table(library, master, assignment):
    cell = library[master]
    output = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"][0]
    function = cell["pins"][output]["function"]
    return evaluate(function, assignment)


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\^", " != ", expression)
    return bool(eval(expression, {}, dict(values)))


def input_pins(library, master):
    return sorted(pin for pin, info in library[master]["pins"].items() if info["direction"] == "input")


def substitutes(library, types):
    """For each type, the other types that serve with tied inputs: [(type, pin map, ties)]."""
    from itertools import permutations, product
    found = defaultdict(list)
    for wanted in types:
        if library[wanted]["state"]:
            continue
        wanted_pins = input_pins(library, wanted)
        rows = list(product([False, True], repeat=len(wanted_pins)))
        goal = [truth_table(library, wanted, dict(zip(wanted_pins, row))) for row in rows]
        for other in types:
            other_pins = input_pins(library, other)
            if other == wanted or len(other_pins) < len(wanted_pins) or library[other]["state"]:
                continue
            done = False
            for chosen in permutations(other_pins, len(wanted_pins)):
                rest = [pin for pin in other_pins if pin not in chosen]
                for constants in product([False, True], repeat=len(rest)):
                    ties = dict(zip(rest, constants))
                    result = []
                    for row in rows:
                        values = dict(ties)
                        values.update(zip(chosen, row))
                        result.append(truth_table(library, other, values))
                    if result == goal:
                        found[wanted].append((other, dict(zip(wanted_pins, chosen)),
                                              {pin: int(value) for pin, value in ties.items()}))
                        done = True
                        break
                if done:
                    break
    return found


# assign: remapped cells onto free spares

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assign(args):
    library = read_liberty(args.liberty)
    structure = json.load(open(args.structure))
    remap = Netlist(args.remap)
    layout = Layout(args, library)
    tie_low = args.tie_low.split()
    tie_high = args.tie_high.split()
    clusters, free = read_spares(layout, args.prefix, tie_low, tie_high)
    types = sorted({layout.netlist.cells[name][0] for name in free})
    reach = args.reach_um

    # The remapped module: its cells, and the nets of its ports
    port_net = {}
    for name, key in structure["inputs"].items():
        port_net[name] = tuple(key)
    outputs = structure["outputs"]
    # Tie cells of the remap stand for the cluster's own tie nets.
    remap_cells = {}
    constants = {}
    for name, (master, pins) in remap.cells.items():
        pins = {pin: remap.resolve(net) for pin, net in pins.items() if net is not None}
        if master in (tie_low[0], tie_high[0]):
            value = "1'b0" if master == tie_low[0] else "1'b1"
            constants.update({net: value for pin, net in pins.items()})
            continue
        remap_cells[name] = (master, pins)
    for name, (master, pins) in remap_cells.items():
        for pin, net in pins.items():
            pins[pin] = constants.get(net, net)
    output_source = {}
    for name in outputs:
        output_source[name] = constants.get(remap.resolve(name), remap.resolve(name))

    # Patch cells to place: the remapped gates and the new registers
    needs = {}
    for name, (master, pins) in remap_cells.items():
        needs[f"gate:{name}"] = master
    for name, register in structure["registers"].items():
        needs[f"register:{name}"] = "register"

    # Where each remapped net comes from and goes to, for the places
    fixed_points = defaultdict(list)
    links = defaultdict(set)
    net_users = defaultdict(list)
    for name, (master, pins) in remap_cells.items():
        for pin, net in pins.items():
            net_users[net].append((f"gate:{name}", pin))
    register_output = {}
    for name, register in structure["registers"].items():
        for pin, (kind, net) in register["pins"].items():
            if library[register["master"]]["pins"][pin]["direction"] == "output":
                register_output[net] = f"register:{name}"
    attach_sinks = defaultdict(list)
    for sink, pin, old, kind, net in structure["attaches"]:
        place = layout.port_places.get(pin) if sink == "port" else layout.centres.get(sink)
        attach_sinks[(kind, net)].append(place)

    def net_points(net):
        """Fixed places that a remapped net joins, and the patch cells on it."""
        points = []
        users = [user for user, _ in net_users.get(net, [])]
        if net in port_net:
            kind, start = port_net[net]
            if kind == "start":
                place = layout.net_driver_place(start)
                if place:
                    points.append(place)
            elif start in register_output:
                users.append(register_output[start])
        for name, source in output_source.items():
            if source == net:
                points.extend(place for place in attach_sinks.get(("new", outputs[name]), []) if place)
                for register, content in structure["registers"].items():
                    for pin, (kind, value) in content["pins"].items():
                        if kind == "new" and value == outputs[name]:
                            users.append(f"register:{register}")
        return points, users

    for name, (master, pins) in remap_cells.items():
        for pin, net in pins.items():
            points, users = net_points(net)
            fixed_points[f"gate:{name}"].extend(points)
            links[f"gate:{name}"].update(user for user in users if user != f"gate:{name}")
    for name, register in structure["registers"].items():
        key = f"register:{name}"
        for pin, (kind, net) in register["pins"].items():
            if pin == "CLK":
                continue
            if kind == "start":
                place = layout.net_driver_place(net)
                if place:
                    fixed_points[key].append(place)
            if net in register_output and register_output[net] == key:
                fixed_points[key].extend(place for place in attach_sinks.get(("new", net), []) if place)
        for other, users in list(links.items()):
            if key in users:
                links[key].add(other)

    # Places: fixed pins pull, linked patch cells pull each other
    def anchors(assigned):
        place = {}
        for key in needs:
            points = fixed_points.get(key, [])
            if points:
                place[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        every = [point for points in fixed_points.values() for point in points]
        centre = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every)) if every else (0.0, 0.0)
        for key in needs:
            place.setdefault(key, centre)
        for key, spare in assigned.items():
            place[key] = layout.centres[spare]
        for _ in range(50):
            for key in needs:
                if key in assigned:
                    continue
                points = list(fixed_points.get(key, [])) + [place[other] for other in links.get(key, ())]
                if points:
                    place[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return place

    # A spare flop of the new register's clock domain serves. It sits on the branch of
    # its nearest flop, so its clock pin moves to the branch that the register needs
    # where the two differ (write_edit).
    register_clock = {}
    for name, register in structure["registers"].items():
        kind, net = register["pins"]["CLK"]
        root, gates, inverted = layout.clock_root(net)
        if root is None or inverted:
            raise SystemExit(f"spares: new register {name} is clocked from {net} through "
                             f"{', '.join(gates) or 'logic'}, which no clock branch of the layout gives")
        register_clock[name] = (root, gates)

    # A spare flop serves only where its clock pin can reach a leaf of the register's
    # branch, so that the assignment picks the nearest flop that the clock reach allows
    # rather than stopping on the nearest flop of all.
    leaf_pins = {}
    clock_steps = {}

    def clock_step(spare, branch):
        if (spare, branch) not in clock_steps:
            root, gates, inverted = layout.clock_root(layout.netlist.cells[spare][1].get("CLK"))
            if (root, gates) == branch and not inverted:
                clock_steps[(spare, branch)] = 0.0
            else:
                if branch not in leaf_pins:
                    leaf_pins[branch] = layout.leaf_pins(branch)
                place = layout.centres[spare]
                clock_steps[(spare, branch)] = min((distance(centre, place) for centre in leaf_pins[branch]),
                                                   default=None)
        return clock_steps[(spare, branch)]

    def fits(key, spare, clock_reach=True):
        master = layout.netlist.cells[spare][0]
        if key.startswith("register:"):
            if not library[master]["state"]:
                return None
            clock = layout.netlist.cells[spare][1].get("CLK")
            root, gates, inverted = layout.clock_root(clock)
            if root != register_clock[key[9:]][0] or inverted:
                return None
            if args.moved_clocks_only and clock_step(spare, register_clock[key[9:]]) == 0.0:
                return None
            if clock_reach:
                step = clock_step(spare, register_clock[key[9:]])
                if step is None or step > args.clock_reach_um:
                    return None
            return (master, None, {})
        wanted = needs[key]
        if master == wanted:
            return (master, None, {})
        for other, pin_map, ties in substitute_table.get(wanted, []):
            if other == master:
                return (master, pin_map, ties)
        return None

    substitute_table = substitutes(library, sorted(set(types) | {master for master in needs.values()
                                                              if master != "register"}))

    # Count first: each type's need against the free spares within reach of its cells
    place = anchors({})
    by_type = defaultdict(list)
    for key, master in needs.items():
        by_type[master].append(key)
    for master, keys in sorted(by_type.items()):
        near = {spare for spare in free for key in keys
                if distance(layout.centres[spare], place[key]) <= reach and fits(key, spare)}
        if len(near) < len(keys) and master == "register":
            beyond = sorted((clock_step(spare, register_clock[key[9:]]), spare, key) for spare in free for key in keys
                            if spare not in near and distance(layout.centres[spare], place[key]) <= reach
                            and fits(key, spare, clock_reach=False)
                            and clock_step(spare, register_clock[key[9:]]) is not None)
            if beyond:
                step, spare, key = beyond[0]
                branch = register_clock[key[9:]]
                raise SystemExit(f"spares: the nearest leaf net of the branch {branch[0]} "
                                 f"{' '.join(branch[1]) or '(ungated)'} is {step:.1f} um from {spare}, "
                                 f"beyond the clock reach of {args.clock_reach_um:g} um")
        if len(near) < len(keys):
            label = "SDFHx1 flops" if master == "register" else master
            raise SystemExit(f"spares: the patch needs {len(keys)} {label} within {reach:g} um of the pins "
                             f"they join, and the clusters within that reach hold {len(near)} free")

    # Then one by one, the cell with the fewest choices first
    assigned = {}
    taken = set()
    while len(assigned) < len(needs):
        place = anchors(assigned)
        best = None
        for key in sorted(needs):
            if key in assigned:
                continue
            choices = sorted((distance(layout.centres[spare], place[key]), spare) for spare in free
                             if spare not in taken and fits(key, spare)
                             and distance(layout.centres[spare], place[key]) <= reach)
            if not choices:
                master = needs[key]
                label = "SDFHx1 flops" if master == "register" else master
                raise SystemExit(f"spares: the patch needs {len(by_type[master])} {label} within {reach:g} um "
                                 f"of the pins they join, and the clusters within that reach hold too few free "
                                 f"once the other cells are placed ({key[key.index(':') + 1:]} has none left)")
            exact = [item for item in choices if layout.netlist.cells[item[1]][0] == needs[key]
                     or key.startswith("register:")]
            ranked = (len(choices), exact[0] if exact else choices[0])
            if best is None or ranked < best[0]:
                best = (ranked, key)
        (count, (span, spare)), key = best
        assigned[key] = spare
        taken.add(spare)

    # Distance of each spare to the mean of the pins that it joins, the others placed
    spans = {}
    for key, spare in assigned.items():
        points = list(fixed_points.get(key, [])) + [layout.centres[assigned[other]] for other in links.get(key, ())]
        if points:
            mean = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            spans[key] = distance(layout.centres[spare], mean)
        else:
            spans[key] = 0.0

    write_edit(args, structure, layout, library, clusters, free, assigned, remap_cells, port_net,
               outputs, output_source, fits, spans, register_clock)


def write_edit(args, structure, layout, library, clusters, free, assigned, remap_cells, port_net,
               outputs, output_source, fits, spans, register_clock):
    prefix = args.name
    operations = []
    new_nets = []
    tie_high = args.tie_high.split()
    high_nets = {}

    def cluster_of(spare):
        return free[spare]

    def constant_net(value, spare):
        cluster = clusters[cluster_of(spare)]
        if value == "0":
            return cluster["tielo"]
        if cluster["tiehi"] is not None:
            return cluster["tiehi"]
        if cluster["tiehi_cell"] is None:
            raise SystemExit(f"spares: cluster {cluster_of(spare)} has no tie-high cell for a 1 on {spare}")
        if cluster_of(spare) not in high_nets:
            net = f"{prefix}_{cluster_of(spare)}_one"
            high_nets[cluster_of(spare)] = net
            new_nets.append(net)
            operations.append(("connect", cluster["tiehi_cell"], tie_high[1], "-", net))
        return high_nets[cluster_of(spare)]

    # Nets of the remapped module, named in the layout
    register_spare = {name: assigned[f"register:{name}"] for name in structure["registers"]}
    register_net = {}
    for name, register in structure["registers"].items():
        spare = register_spare[name]
        for pin, (kind, net) in register["pins"].items():
            if library[register["master"]]["pins"][pin]["direction"] == "output":
                existing = layout.netlist.cells[spare][1].get(pin)
                if existing is None:
                    existing = f"{prefix}_{spare}_{pin}"
                    new_nets.append(existing)
                    operations.append(("connect", spare, pin, "-", existing))
                register_net[net] = existing

    layout_net = {}
    counter = 0

    def net_for(net, spare):
        nonlocal counter
        if net in ("1'b0", "1'b1"):
            return constant_net(net[-1], spare)
        if net in port_net:
            kind, value = port_net[net]
            if kind == "start":
                return value
            return register_net[value]
        if net not in layout_net:
            layout_net[net] = f"{prefix}_n{counter}"
            counter += 1
            new_nets.append(layout_net[net])
        return layout_net[net]

    # Gates on spares: the spare's inputs leave the tie-low net
    rows = []
    for key, spare in sorted(assigned.items()):
        cluster = clusters[cluster_of(spare)]
        spare_master, spare_pins = layout.netlist.cells[spare]
        if key.startswith("register:"):
            name = key[9:]
            register = structure["registers"][name]
            kind, net = register["pins"]["D"]
            if kind == "const":
                source = constant_net(net, spare)
            elif kind == "start":
                source = net
            elif net in register_net:
                source = register_net[net]
            else:
                output = [port for port, value in outputs.items() if value == net][0]
                source = net_for(output_source[output], spare)
            operations.append(("connect", spare, "D", cluster["tielo"], source))
            rows.append((spare, spare_master, register["master"], name, spans[key]))
            continue
        name = key[5:]
        master, pins = remap_cells[name]
        _, pin_map, ties = fits(key, spare)
        for pin, net in sorted(pins.items()):
            info = library[master]["pins"][pin]
            target = pin if pin_map is None else pin_map.get(pin, pin)
            if info["direction"] == "output":
                operations.append(("connect", spare, target, "-", net_for(net, spare)))
            else:
                operations.append(("connect", spare, target, cluster["tielo"], net_for(net, spare)))
        for pin, value in sorted(ties.items()):
            if value:
                operations.append(("connect", spare, pin, cluster["tielo"], constant_net("1", spare)))
        rows.append((spare, spare_master, master, name, spans[key]))

    # Attached points move to their new sources.
    for sink, pin, old, kind, net in structure["attaches"]:
        if kind == "start":
            source = net
        elif kind == "const":
            raise SystemExit(f"spares: {sink}/{pin} becomes a constant, which the stage does not tie")
        elif net in register_net:
            source = register_net[net]
        else:
            output = [port for port, value in outputs.items() if value == net][0]
            source_net = output_source[output]
            if source_net in ("1'b0", "1'b1"):
                raise SystemExit(f"spares: {sink}/{pin} becomes a constant, which the stage does not tie")
            if source_net not in port_net and source_net not in layout_net:
                raise SystemExit(f"spares: output {output} of the remap has no driver")
            source = net_for(source_net, None)
        operations.append(("port" if sink == "port" else "connect", sink, pin, old, source))

    # Clock pins of the used spare flops, moved to the nearest leaf net of the branch that
    # their register needs
    clock_moves = []
    for name, register in sorted(structure["registers"].items()):
        spare = register_spare[name]
        wanted = register_clock[name]
        now = layout.netlist.cells[spare][1].get("CLK")
        root, gates, inverted = layout.clock_root(now)
        if (root, gates) == wanted:
            clock_moves.append((spare, now, now, 0.0))
            continue
        net, reach_um = layout.nearest_leaf(wanted, layout.centres[spare])
        if net is None:
            raise SystemExit(f"spares: no leaf net of the branch {wanted[0]} {' '.join(wanted[1]) or '(ungated)'} "
                             f"for {spare}")
        if reach_um > args.clock_reach_um:
            raise SystemExit(f"spares: the nearest leaf net of the branch {wanted[0]} "
                             f"{' '.join(wanted[1]) or '(ungated)'} is {reach_um:.1f} um from {spare}, "
                             f"beyond the clock reach of {args.clock_reach_um:g} um")
        operations.append(("connect", spare, "CLK", now, net))
        clock_moves.append((spare, now, net, reach_um))

    with open(args.edit, "w") as out:
        out.write(f"# Connections of the metal-only ECO, written by {os.path.relpath(__file__)}\n")
        for net in new_nets:
            out.write(f"meco_net {{{net}}}\n")
        for kind, inst, pin, old, new in operations:
            out.write(f"meco_{kind} {{{inst}}} {{{pin}}} {{{old}}} {{{new}}}\n")

    # The chain links into and out of a moved spare cross branches now, so its
    # SI net and its QN net are timed with the touched nets.
    with open(args.chain_nets, "w") as out:
        for spare, old, new, reach_um in clock_moves:
            if old != new:
                for pin in ("SI", "QN"):
                    net = layout.netlist.cells[spare][1].get(pin)
                    if net is not None:
                        out.write(f"{net}\n")

    with open(args.registers, "w") as out:
        for name, spare in sorted(register_spare.items()):
            out.write(f"{spare} {structure['registers'][name]['new_name']}\n")

    used = defaultdict(int)
    for spare, spare_master, *_ in rows:
        used[spare_master] += 1
    with open(args.report, "w") as out:
        out.write(f"reach_um {args.reach_um:g}\n")
        out.write(f"clusters {len(clusters)}\n")
        out.write(f"spares_free_before {len(free)}\n")
        out.write(f"spares_used {len(rows)}\n")
        for master, count in sorted(used.items()):
            out.write(f"spares_used_type {master} {count}\n")
        out.write(f"nets_new {len(new_nets)}\n")
        out.write(f"connections_changed {len(operations)}\n")
        out.write(f"spare_clocks_moved {sum(1 for _, old, new, _ in clock_moves if old != new)}\n")
        out.write("\nSpares used: spare, its type, the patch cell it takes, that cell's type, distance to the "
                  "mean of the pins it joins (um)\n")
        for spare, spare_master, master, name, span in sorted(rows):
            out.write(f"{spare:32s} {spare_master:24s} {name:40s} {master:24s} {span:7.1f}\n")
        out.write("\nClock pins of the used spare flops: spare, start net, net after the ECO, distance from "
                  "the spare to the nearest clock pin on that net (um)\n")
        for spare, old, new, reach_um in clock_moves:
            out.write(f"{spare:32s} {old:40s} {new:40s} {reach_um:7.1f}\n")
    print(f"spares: {len(rows)} spares used in {len({free[spare] for spare, *_ in rows})} clusters, "
          f"{len(operations)} connections, {len(new_nets)} new nets")


# simulate: the result against the new netlist on random values

class RoundModel(Model):
    """A model whose random values are drawn afresh for each round, apart from those of the derivation."""

    def __init__(self, netlist, library, width, holds, salt):
        self.salt = salt
        super().__init__(netlist, library, width, holds)

    def leaf_value(self, key):
        return super().leaf_value(self.salt + key)


def simulate(args):
    library = read_liberty(args.liberty)
    holds = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    result_netlist = Netlist(args.result)
    with open(args.registers) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                continue
            spare, name = words
            if spare not in result_netlist.cells or name in result_netlist.cells:
                raise SystemExit(f"simulate: cannot name {spare} as the new register {name}")
            result_netlist.cells[name] = result_netlist.cells.pop(spare)
    new_netlist = Netlist(args.new)

    # Rounds keep the memory of one round's values; each round draws new ones.
    differ = []
    compared = 0
    for round_index in range(args.rounds):
        salt = f"check {round_index}:"
        result = RoundModel(result_netlist, library, args.patterns, holds, salt)
        new = RoundModel(new_netlist, library, args.patterns, holds, salt)
        result_points = result.points()
        compared = 0
        for key, net in sorted(new.points().items()):
            if key.startswith("pin:") and key.endswith(("/SI", "/SE")):
                continue
            if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], glob) for glob in args.ignore_port):
                continue
            if key not in result_points:
                differ.append(f"{key} (missing)")
                continue
            compared += 1
            if new.value(net) != result.value(result_points[key]) and key not in differ:
                differ.append(key)
        print(f"simulate: round {round_index + 1} of {args.rounds}, {len(differ)} points differ so far")
    with open(args.report, "w") as out:
        out.write(f"simulated_patterns {args.patterns * args.rounds}\n")
        out.write(f"simulated_points {compared}\n")
        out.write(f"simulated_points_differ {len(differ)}\n")
        for key in differ:
            out.write(f"  {key}\n")
    if differ:
        raise SystemExit(f"simulate: {len(differ)} of {compared} points differ from the new netlist, "
                         f"first {differ[0]}")
    print(f"simulate: {compared} points equal the new netlist on {args.patterns * args.rounds} patterns")


# proof-inputs: the netlists of the equivalence proof

def proof_inputs(args):
    text = open(args.result).read()
    with open(args.registers) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                continue
            spare, name = words
            pattern = re.compile(rf"^(\s*\S+\s+)\\?{re.escape(spare)}(\s+\()", re.M)
            text, count = pattern.subn(lambda match: f"{match.group(1)}\\{name} {match.group(2)}", text)
            if count != 1:
                raise SystemExit(f"proof-inputs: found {count} instances {spare} in {args.result}")
    with open(args.candidate, "w") as out:
        out.write(text)

    # The new netlist's scan outputs become wires, as they are left out of the proof.
    text = open(args.new).read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise SystemExit(f"proof-inputs: {args.new} has no module {args.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.remove_output:
        if name not in ports:
            raise SystemExit(f"proof-inputs: {name} is not a port of {args.top}")
    kept = ",\n    ".join(port for port in ports if port not in args.remove_output)
    body = text[header.end():]
    for name in args.remove_output:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};",
                              body, flags=re.M)
        if count != 1:
            raise SystemExit(f"proof-inputs: found {count} declarations of output {name}")
    with open(args.golden, "w") as out:
        out.write(text[:header.start()] + f"module {args.top} (\n    {kept});" + body)
    with open(args.golden + ".boxes", "w") as out:
        out.write("// no black boxes\n")
    with open(args.findings, "w") as out:
        out.write("")
    print(f"proof-inputs: {args.candidate} with its spare flops named as the new registers, {args.golden}")


# unpatch: the result with every moved load put back on its old net, which is the patch
# without its points, for the proof's failing test

def unpatch(args):
    moved = []
    with open(args.edit) as handle:
        for line in handle:
            words = [word[1:-1] for word in re.findall(r"\{[^}]*\}", line)]
            if line.startswith("meco_connect") and len(words) == 4 and words[2] != "-" \
                    and not words[0].startswith("spare_"):
                moved.append(words)
    if not moved:
        raise SystemExit(f"unpatch: {args.edit} moves no load of the start netlist")
    put_back(args, moved, "loads")


def unclock(args):
    moved = []
    with open(args.edit) as handle:
        for line in handle:
            words = [word[1:-1] for word in re.findall(r"\{[^}]*\}", line)]
            if line.startswith("meco_connect") and len(words) == 4 and words[1] == "CLK" and words[2] != "-":
                moved.append(words)
    if not moved:
        raise SystemExit(f"unclock: {args.edit} moves no spare flop's clock pin")
    put_back(args, moved, "clock pins")


def put_back(args, moved, what):
    text = open(args.result).read()
    for inst, pin, old, new in moved:
        statement = re.compile(rf"^\s*\S+\s+\\?{re.escape(inst)}\s*\((.*?)\);", re.M | re.S)
        match = statement.search(text)
        if not match:
            raise SystemExit(f"{args.command}: no instance {inst} in {args.result}")
        plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", old)
        old_text = old if plain else f"\\{old} "
        body, count = re.subn(rf"\.{re.escape(pin)}\s*\(\s*\\?{re.escape(new)}\s*\)", f".{pin}({old_text})",
                              match.group(1))
        if count != 1:
            raise SystemExit(f"{args.command}: {inst} has {count} connections of {pin} to {new}")
        text = text[:match.start(1)] + body + text[match.end(1):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.command}: {len(moved)} {what} put back on their old nets, first {moved[0][0]}/{moved[0][1]} on {moved[0][2]}")


# clock-check: each used spare flop on the clock branch of the register that it stands for

class ClockTrace:
    """Drivers of a netlist's nets, for tracing clock pins back to their root."""

    clock_root = Layout.clock_root

    def __init__(self, path, library):
        self.library = library
        self.netlist = Netlist(path)
        self.driver = {}
        for name, (master, pins) in self.netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.netlist.resolve(net)
                pins[pin] = net
                info = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
                if info is not None and info["direction"] == "output":
                    self.driver[net] = (name, pin)

    def branch(self, inst):
        if inst not in self.netlist.cells:
            raise SystemExit(f"clock check: no instance {inst} in {self.netlist}")
        net = self.netlist.cells[inst][1].get("CLK")
        if net is None:
            raise SystemExit(f"clock check: {inst} has no clock pin connection")
        root, gates, inverted = self.clock_root(net)
        return root, gates, inverted

    def beside_registers(self, inst):
        """Whether the clock net of inst also clocks a register, rather than only clock gates."""
        net = self.netlist.cells[inst][1].get("CLK")
        for name, (master, pins) in self.netlist.cells.items():
            if name == inst or pins.get("CLK") != net:
                continue
            cell = self.library.get(master)
            if cell is not None and cell["state"] and "GCLK" not in cell["pins"]:
                return True
        return False


def clock_check(args):
    library = read_liberty(args.liberty)
    result = ClockTrace(args.result, library)
    new = ClockTrace(args.new, library)
    pairs = [line.split() for line in open(args.registers) if line.strip()]
    if not pairs:
        raise SystemExit(f"clock check: {args.registers} names no spare flop")
    wrong = 0
    for spare, register in pairs:
        found = result.branch(spare)
        wanted = new.branch(register)
        same = found[0] == wanted[0] and found[1] == wanted[1] and not found[2] and not wanted[2]
        leaf = result.beside_registers(spare)
        wrong += not (same and leaf)
        print(f"clock check: {spare} on {found[0]} {' '.join(found[1]) or '(ungated)'}, "
              f"{register} on {wanted[0]} {' '.join(wanted[1]) or '(ungated)'}: {'same' if same else 'DIFFERENT'} "
              f"branch, {'a leaf beside registers' if leaf else 'NOT beside any register'}")
    if wrong:
        raise SystemExit(f"clock check: {wrong} of {len(pairs)} used spare flops are on another branch than their register")
    print(f"clock check: {len(pairs)} used spare flops on their registers' branches")


# slack-table: touched nets before and after, at each grade

def slack_table(args):
    if not (len(args.period) == len(args.before) == len(args.after)) or not args.period:
        raise SystemExit("slack-table: give each --period its --before and --after")

    def read(path):
        rows = {}
        with open(path) as handle:
            header = handle.readline().split("\t")
            if header[:4] != ["net", "driver", "setup_ss_ps", "hold_ff_ps"]:
                raise SystemExit(f"slack-table: {path} has no header of touched nets")
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if len(words) != 4:
                    raise SystemExit(f"slack-table: {path}: cannot read '{line.rstrip()}'")
                rows[words[0]] = words[1:]
        if not rows:
            raise SystemExit(f"slack-table: {path} holds no net")
        return rows

    def number(text):
        try:
            return float(text)
        except ValueError:
            return None

    tables = [(period, read(before), read(after)) for period, before, after in zip(args.period, args.before, args.after)]
    nets = sorted(set().union(*[set(after) for _, _, after in tables]))
    summary = []
    lines = []
    for period, before, after in tables:
        # Worst slack through the touched nets before and after. A net's paths after the ECO
        # can include new ones (through a new load), so the two need not be of the same path.
        worst = {"setup_before": None, "setup_after": None, "hold_before": None, "hold_after": None}
        for net in nets:
            if net not in after or after[net][0] == "absent":
                raise SystemExit(f"slack-table: touched net {net} is missing from the result at {period} ps")
            for index, kind in ((1, "setup"), (2, "hold")):
                for when, row in (("before", before.get(net)), ("after", after[net])):
                    value = number(row[index]) if row else None
                    if value is None:
                        continue
                    key = f"{kind}_{when}"
                    worst[key] = value if worst[key] is None else min(worst[key], value)
        for key, value in worst.items():
            if value is None:
                raise SystemExit(f"slack-table: no {key} figure at {period} ps")
            summary.append(f"touched_{key}_ps {period} {value:.1f}")
    summary.insert(0, f"touched_nets {len(nets)}")
    header = "net".ljust(40) + "".join(f"  {period}: setup SS before/after  hold FF before/after" for period, _, _ in tables)
    lines.append(header)
    for net in nets:
        row = net.ljust(40)
        for period, before, after in tables:
            old = before.get(net, ["absent", "-", "-"])
            row += f"  {old[1]:>8s} {after[net][1]:>8s}       {old[2]:>8s} {after[net][2]:>8s}"
        lines.append(row)
    with open(args.out, "w") as out:
        out.write("\n".join(summary) + "\n\nSlack through each touched net (ps), before and after the ECO; a net that "
                  "the start lacks reads absent before\n" + "\n".join(lines) + "\n")
    print("\n".join(summary))


# inventory: spares used and free, by type and by cluster

def inventory(args):
    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)

    class Layout:
        pass

    layout = Layout()
    layout.netlist = netlist
    layout.library = library
    for name, (master, pins) in netlist.cells.items():
        for pin, net in list(pins.items()):
            pins[pin] = netlist.resolve(net) if net else net
    clusters, free = read_spares(layout, args.prefix, args.tie_low.split(), args.tie_high.split())
    by_type = defaultdict(lambda: [0, 0])
    by_cluster = defaultdict(lambda: [0, 0])
    used = []
    for cluster, content in sorted(clusters.items()):
        for name in content["spares"]:
            master = netlist.cells[name][0]
            index = 1 if name in free else 0
            by_type[master][index] += 1
            by_cluster[cluster][index] += 1
            if index == 0:
                used.append((name, master, cluster))
    total = len(free) + len(used)
    if total == 0:
        raise SystemExit(f"inventory: no spare named {args.prefix}* in {args.netlist}")
    with open(args.out, "w") as out:
        out.write(f"spares {total}\nspares_used {len(used)}\nspares_free {len(free)}\n")
        out.write(f"clusters {len(clusters)}\nclusters_touched {sum(1 for value in by_cluster.values() if value[0])}\n")
        out.write("\nBy type: used, free\n")
        for master, (count_used, count_free) in sorted(by_type.items()):
            out.write(f"{master:28s} {count_used:5d} {count_free:5d}\n")
        out.write("\nBy cluster: used, free\n")
        for cluster, (count_used, count_free) in sorted(by_cluster.items()):
            out.write(f"{cluster:16s} {count_used:5d} {count_free:5d}\n")
        out.write("\nUsed spares\n")
        for name, master, cluster in used:
            out.write(f"{name:32s} {master:24s} {cluster}\n")
    print(f"inventory: {len(used)} of {total} spares used, {len(free)} free")


# types: the gate types among the free spares, for the remap

def types(args):
    library = read_liberty(args.liberty)
    netlist = Netlist(args.start)
    found = set()
    for name, (master, pins) in netlist.cells.items():
        if not name.startswith(args.prefix) or master not in library or library[master]["state"]:
            continue
        cell = library[master]
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        if inputs and all(pins.get(pin) is None for pin in outputs):
            found.add(master)
    if not found:
        raise SystemExit(f"spares: no free spare gate named {args.prefix}* in {args.start}")
    with open(args.out, "w") as out:
        out.write(" ".join(sorted(found)) + "\n")
    print(f"spares: {len(found)} types of free spare gates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cone", help="the patch's gates as one Verilog module")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--patch", required=True)
    command.add_argument("--top", default="meco_patch")
    command.add_argument("--verilog", required=True)
    command.add_argument("--structure", required=True)
    command = commands.add_parser("assign", help="the remapped gates and new registers on free spares")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--structure", required=True)
    command.add_argument("--remap", required=True)
    command.add_argument("--start", required=True, help="netlist of the start layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--prefix", default="spare_")
    command.add_argument("--tie-low", required=True, help="'CELL PIN'")
    command.add_argument("--tie-high", required=True, help="'CELL PIN'")
    command.add_argument("--reach-um", type=float, required=True)
    command.add_argument("--clock-reach-um", type=float, required=True,
                         help="farthest a used spare flop's clock pin may move to a leaf net")
    command.add_argument("--moved-clocks-only", action="store_true",
                         help="leave out the spare flops already on a new register's branch")
    command.add_argument("--chain-nets", required=True, help="the SI and QN nets of spares whose clock moved")
    command.add_argument("--name", required=True, help="the ECO's name, which names its new nets")
    command.add_argument("--edit", required=True)
    command.add_argument("--registers", required=True, help="spare flop and new register, one pair a line")
    command.add_argument("--report", required=True)
    command = commands.add_parser("simulate", help="the result against the new netlist on random values")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--hold", action="append", default=[])
    command.add_argument("--ignore-port", action="append", default=[])
    command.add_argument("--patterns", type=int, default=131072, help="patterns of each round")
    command.add_argument("--rounds", type=int, default=4)
    command.add_argument("--report", required=True)
    command = commands.add_parser("proof-inputs", help="the netlists of the equivalence proof")
    command.add_argument("--result", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--remove-output", action="append", default=[])
    command.add_argument("--candidate", required=True)
    command.add_argument("--golden", required=True)
    command.add_argument("--findings", required=True)
    command = commands.add_parser("unpatch", help="the result with every moved load put back")
    command.add_argument("--result", required=True)
    command.add_argument("--edit", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("clock-check", help="used spare flops on their registers' clock branches")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--registers", required=True)
    command = commands.add_parser("unclock", help="the result with each moved spare clock pin put back")
    command.add_argument("--result", required=True)
    command.add_argument("--edit", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("slack-table", help="touched nets' slack before and after")
    command.add_argument("--period", action="append", default=[])
    command.add_argument("--before", action="append", default=[])
    command.add_argument("--after", action="append", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("inventory", help="spares used and free by type and cluster")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--prefix", default="spare_")
    command.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L L")
    command.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L H")
    command.add_argument("--out", required=True)
    command = commands.add_parser("types", help="the gate types of the free spares")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--start", required=True)
    command.add_argument("--prefix", default="spare_")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"cone": cone, "assign": assign, "simulate": simulate, "proof-inputs": proof_inputs,
     "types": types, "unpatch": unpatch, "slack-table": slack_table, "inventory": inventory,
     "clock-check": clock_check, "unclock": unclock}[args.command](args)


if __name__ == "__main__":
    main()
