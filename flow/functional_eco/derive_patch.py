#!/usr/bin/env python3
"""Functional patch between a start netlist and a resynthesized one.

Both netlists are simulated on the same random values of their registers,
macro outputs and inputs. A point (an output port, a register or clock-gate
input, a macro input) whose values differ has changed. The new netlist's
logic behind each changed point is copied, down to nets whose values some
start net already carries, and the point is attached to the copy.

With --new-registers a register of the new netlist that the start lacks is
copied as well, with its clock pin on the start net of equal value, and with
--tie-constants a constant is written as such rather than taken from a start
net that happens to carry it. --reuse-port-feeds lets the copy load a net that
feeds an output port's buffer where no other start net carries the value.
"""

import argparse
import fnmatch
import hashlib
import math
import re
import sys
from collections import defaultdict


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if depth == 1 or (cell is not None and depth >= cell_depth):
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                    if match and depth == 1:
                        cell = {"pins": {}, "state": False}
                        cells[match.group(1)] = cell
                        cell_depth = depth + 1
                    elif cell is not None:
                        match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                        if match and depth == cell_depth:
                            pin = {"direction": None, "function": None, "bus": match.group(1) == "bus"}
                            cell["pins"][match.group(2)] = pin
                            pin_depth = depth + 1
                        elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped) \
                                or stripped.startswith("clock_gating_integrated_cell"):
                            cell["state"] = True
                        elif pin is not None and depth == pin_depth:
                            match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                            if match:
                                pin["direction"] = match.group(1)
                            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                            if match:
                                pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if cell is not None and depth < cell_depth:
                    cell = None
                    pin = None
                if pin is not None and depth < pin_depth:
                    pin = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\d", text)
    out = []
    names = []
    for token in tokens:
        if token in ("!",):
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("ALL")
        elif token == "'":
            raise ValueError(f"postfix negation in '{text}'")
        else:
            out.append(f"v[{token!r}]")
            names.append(token)
    return compile(" ".join(out), text, "eval"), names


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ]+|\d+|[()\[\]{}.,;:=]")


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # port bit name -> direction
        self.cells = {}          # instance -> (master, {pin: net})
        self.aliases = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def statement():
            nonlocal position
            start = position
            while tokens[position] != ";":
                position += 1
            position += 1
            return tokens[start:position - 1]

        ranges = {}
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                statement()
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                parts = statement()[1:]
                width = None
                if parts and parts[0] == "[":
                    msb, lsb = int(parts[1]), int(parts[3])
                    width = (msb, lsb)
                    parts = parts[5:]
                for name in (plain(part) for part in parts if part != ","):
                    if word == "wire":
                        if width:
                            ranges[name] = width
                        continue
                    if width:
                        ranges[name] = width
                        for bit in range(min(width), max(width) + 1):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
            elif word == "assign":
                parts = statement()[1:]
                equal = parts.index("=")
                left = self._expression(parts[:equal])
                right = self._expression(parts[equal + 1:])
                if len(left) != 1 or len(right) != 1:
                    raise ValueError(f"{path}: assign of a bus is not handled: {' '.join(parts)}")
                self.aliases[left[0]] = right[0]
            else:
                parts = statement()
                master, name = parts[0], plain(parts[1])
                if parts[2] != "(":
                    raise ValueError(f"{path}: unexpected statement at {master} {name}")
                pins = {}
                index = 3
                while index < len(parts) - 1:
                    if parts[index] == ",":
                        index += 1
                        continue
                    if parts[index] != ".":
                        raise ValueError(f"{path}: positional connection on {name}")
                    pin = plain(parts[index + 1])
                    depth = 0
                    end = index + 2
                    while True:
                        if parts[end] == "(":
                            depth += 1
                        elif parts[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    bits = self._expression(parts[index + 3:end])
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                    index = end + 1
                self.cells[name] = (master, pins)

    @staticmethod
    def _expression(parts):
        if not parts:
            return [None]
        if parts[0] == "{":
            bits = []
            inner = parts[1:-1]
            group = []
            for part in inner + [","]:
                if part == ",":
                    bits.extend(Netlist._expression(group))
                    group = []
                else:
                    group.append(part)
            return bits
        if re.match(r"\d+'", parts[0]):
            value = parts[0].split("'")[1][1:]
            return [f"1'b{bit}" for bit in value]
        name = plain(parts[0])
        if len(parts) == 4 and parts[1] == "[":
            return [f"{name}[{parts[2]}]"]
        if len(parts) != 1:
            raise ValueError(f"unhandled expression {' '.join(parts)}")
        return [name]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


class Model:
    """A netlist with drivers, loads and simulated values."""

    def __init__(self, netlist, library, width, holds):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.holds = holds
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = {}
        for port, direction in netlist.ports.items():
            self.port_nets[port] = netlist.resolve(port)
        for name, (master, pins) in list(netlist.cells.items()):
            cell = library.get(master)
            if cell is None and not pins:
                del netlist.cells[name]
                continue
            if cell is None:
                raise SystemExit(f"derive: {netlist.path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.resolve(net)
                pins[pin] = net
                base = pin.split("[")[0]
                info = cell["pins"].get(pin) or cell["pins"].get(base)
                if info is None:
                    raise SystemExit(f"derive: {master} has no pin {pin} ({name})")
                if info["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.levels = {}
        self.compiled = {}

    def is_state(self, master):
        cell = self.library[master]
        return cell["state"] or all(info["function"] is None for info in cell["pins"].values()
                                    if info["direction"] == "output")

    # With weighted patterns, each eighth of the patterns draws its leaves with
    # its own chance of a 1 (1/2, 1/8, 7/8, 1/64, 63/64, 1/4, 3/4, 1/2), so
    # that a wide compare (a 32-bit field equal to 0, say) is true in some
    # patterns and its logic shows as changed.
    weighted = False
    WEIGHTS = [(1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or"), (2, "and"), (2, "or"), (1, "and")]

    def random_word(self, key):
        digest = hashlib.blake2b(key.encode(), digest_size=64).digest()
        stream = b""
        counter = 0
        while len(stream) * 8 < self.width:
            stream += hashlib.blake2b(digest + counter.to_bytes(4, "little"), digest_size=64).digest()
            counter += 1
        return int.from_bytes(stream, "little") & self.mask

    # Scenarios: shares of the patterns in which named registers hold given
    # values, for changes whose logic random values seldom reach (a CONFIG
    # that passes every check, say). Each is (first, last, rules), where a
    # rule is (pattern of the register's name, index range or None, value).
    scenarios = []

    def scenario_value(self, key, value):
        if not self.scenarios or not key.startswith("state:"):
            return value
        name, pin = key[6:].rsplit("/", 1)
        name = name.lstrip("\\").strip().split("$")[0]
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        for first, last, rules in self.scenarios:
            bit = None
            for pattern, span, rule_value in rules:
                if span is None:
                    if pattern.fullmatch(name):
                        bit = rule_value
                elif index is not None and pattern.fullmatch(base) and span[1] <= index <= span[0]:
                    bit = (rule_value >> (index - span[1])) & 1
            if bit is None:
                continue
            if pin.startswith("QN"):
                bit ^= 1
            share = ((1 << (last - first)) - 1) << first
            value = (value | share) if bit else (value & ~share)
        return value & self.mask

    def leaf_value(self, key):
        return self.scenario_value(key, self.weighted_value(key))

    def weighted_value(self, key):
        if not self.weighted:
            return self.random_word(key)
        words = [self.random_word(f"{key}#{index}") for index in range(6)]
        segment = self.width // len(self.WEIGHTS)
        value = 0
        for index, (count, kind) in enumerate(self.WEIGHTS):
            combined = words[0]
            for word in words[1:count]:
                combined = combined & word if kind == "and" else combined | word
            high = self.mask if index == len(self.WEIGHTS) - 1 else (1 << (segment * (index + 1))) - 1
            value |= combined & high & ~((1 << (segment * index)) - 1)
        return value & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self._leaf(current)
            if result is not None:
                self.values[current] = result
                self.levels[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            code, inputs = self._function(master, pin)
            missing = [pins.get(input_pin) for input_pin in inputs if pins.get(input_pin) not in self.values]
            missing = [item for item in missing if item is not None]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 ** 6:
                    raise SystemExit("derive: combinational loop")
                continue
            env = {}
            for input_pin in inputs:
                input_net = pins.get(input_pin)
                env[input_pin] = self.values[input_net] if input_net is not None else 0
            self.values[current] = eval(code, {"ALL": self.mask}, {"v": env}) & self.mask
            self.levels[current] = 1 + max([self.levels.get(pins.get(input_pin), 0) for input_pin in inputs] + [0])
            stack.pop()
        return self.values[net]

    def _leaf(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            if net in self.holds:
                return self.mask if self.holds[net] else 0
            return self.leaf_value("port:" + net)
        if net not in self.driver:
            return self.leaf_value("undriven:" + net)
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if self.is_state(master):
            return self.leaf_value(f"state:{name}/{pin}")
        return None

    def _function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[master]["pins"][pin]["function"])
        return self.compiled[key]

    def points(self):
        """Output ports and the inputs of registers, clock gates and macros."""
        points = {}
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[f"port:{port}"] = self.port_nets[port]
        for name, (master, pins) in self.netlist.cells.items():
            if not self.is_state(master):
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                info = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
                if info["direction"] == "input" and net is not None:
                    points[f"pin:{name}/{pin}"] = net
        return points


def is_buffer(library, master):
    cell = library[master]
    outputs = [info for info in cell["pins"].values() if info["direction"] == "output"]
    return len(outputs) == 1 and outputs[0]["function"] is not None \
        and re.fullmatch(r"\(?\s*[A-Za-z0-9_]+\s*\)?", outputs[0]["function"]) is not None \
        and not cell["state"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 in both netlists")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports (glob) that layout rewires, such as scan outputs")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--new-registers", action="store_true",
                        help="copy registers that the start lacks instead of stopping")
    parser.add_argument("--reuse-port-feeds", action="store_true",
                        help="take a net that feeds an output port's buffer where no other net has the value")
    parser.add_argument("--tie-constants", action="store_true",
                        help="write constant inputs as 0 or 1, not as start nets of that value")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scenarios", help="file of pattern shares in which named registers hold given values")
    parser.add_argument("--weighted", action="store_true",
                        help="draw each eighth of the patterns with its own chance of a 1")
    args = parser.parse_args()
    Model.weighted = args.weighted
    if args.scenarios:
        Model.scenarios = read_scenarios(args.scenarios, args.patterns)

    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)

    library = read_liberty(args.liberty)
    start = Model(Netlist(args.start), library, args.patterns, holds)
    new = Model(Netlist(args.new), library, args.patterns, holds)
    locations = read_locations(args.def_file)

    # Points in both netlists, compared
    start_points = start.points()
    new_points = new.points()
    only_new = sorted(set(new_points) - set(start_points))
    changed = []
    compared = 0
    for key, net in sorted(new_points.items()):
        if key not in start_points:
            continue
        if key.startswith("pin:") and key.endswith(("/SI", "/SE")):
            continue
        if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], glob) for glob in args.ignore_port):
            continue
        compared += 1
        if new.value(net) != start.value(start_points[key]):
            changed.append(key)
    new_registers = set()
    if args.new_registers:
        for key in only_new:
            name = key[4:].rsplit("/", 1)[0] if key.startswith("pin:") else None
            master = new.netlist.cells[name][0] if name in new.netlist.cells else None
            if master is None or not library[master]["state"] or not re.match(r"DFF|SDF", master):
                raise SystemExit(f"derive: new point {key} is not on a register")
            new_registers.add(name)
        only_new = []
    if only_new:
        raise SystemExit(f"derive: points of the new netlist missing from the start: {only_new[:10]}")
    if not changed:
        raise SystemExit("derive: no point changed, so the new netlist asks for no patch")

    # Where each point is attached in the start design: through the buffers that
    # the layout added, as long as each feeds only the next
    attach = {}
    downstream = set()
    for key in changed:
        net = start_points[key]
        if key.startswith("port:"):
            sink = ("port", key[5:])
        else:
            sink = tuple(key[4:].rsplit("/", 1))
        downstream.add(net)
        while net in start.driver:
            name, pin = start.driver[net]
            master, pins = start.netlist.cells[name]
            if not is_buffer(library, master):
                break
            inputs = [pin_name for pin_name, info in library[master]["pins"].items()
                      if info["direction"] == "input"]
            source = pins[inputs[0]]
            if len(start.loads[source]) != 1 or source in start.port_nets.values():
                break
            downstream.add(net)
            sink = (name, inputs[0])
            net = source
        attach[key] = (sink, net)

    # Start nets by value, for reuse
    by_value = defaultdict(list)
    output_port_nets = {net for port, net in start.port_nets.items() if start.netlist.ports[port] == "output"}
    old_nets = {net for sink, net in attach.values()}

    # Nets that feed an output port's buffer are left alone, so that the port's
    # own path takes no new load.
    port_feeds = set()
    for net in output_port_nets:
        if net in start.driver:
            name, pin = start.driver[net]
            master, pins = start.netlist.cells[name]
            if is_buffer(library, master):
                port_feeds.update(input_net for input_pin, input_net in pins.items() if input_pin != pin)
    port_feed_values = defaultdict(list)
    for net in list(start.driver) + [net for port, net in start.port_nets.items()]:
        if net in output_port_nets:
            continue
        if net in port_feeds and net not in old_nets:
            port_feed_values[start.value(net)].append(net)
            continue
        by_value[start.value(net)].append(net)

    # The new logic, copied down to reusable nets
    cells = {}
    connections = []
    net_names = {}

    def choose(candidates, near):
        usable = [net for net in candidates if net not in downstream]
        if not usable:
            return None

        # The shallowest copy first, since a net can carry the same value at the
        # end of a long path; then the nearest.
        def distance(net):
            place = net_location(start, locations, net)
            level = start.levels.get(net, 0)
            if place is None or near is None:
                return (level, 1, 0, net)
            return (level, 0, abs(place[0] - near[0]) + abs(place[1] - near[1]), net)
        return min(usable, key=distance)

    def copy(net, near):
        if net in net_names:
            return net_names[net]
        value = new.value(net)
        if args.tie_constants and value in (0, new.mask):
            net_names[net] = ("const", "1" if value else "0")
            return net_names[net]
        reuse = choose(by_value.get(value, []), near)
        if reuse is None and args.reuse_port_feeds:
            reuse = choose(port_feed_values.get(value, []), near)
        if reuse is not None:
            net_names[net] = ("start", reuse)
            return net_names[net]
        if net not in new.driver:
            raise SystemExit(f"derive: new net {net} has no driver and no start net carries its value")
        name, pin = new.driver[net]
        master, pins = new.netlist.cells[name]

        # Buffers are left to the layout's repair, which sees where the loads are.
        if is_buffer(library, master):
            inputs = [pin_name for pin_name, info in library[master]["pins"].items()
                      if info["direction"] == "input"]
            net_names[net] = copy(pins[inputs[0]], near)
            return net_names[net]
        if new.is_state(master) and name not in new_registers:
            raise SystemExit(f"derive: register or macro {name} of the new netlist is not in the start")
        cell_name = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"
        net_name = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"
        net_names[net] = ("new", net_name)
        cells[cell_name] = master
        connections.append((cell_name, pin, net_names[net]))
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin or library[master]["pins"][input_pin]["direction"] == "output":
                continue
            connections.append((cell_name, input_pin, copy(input_net, near)))
        return net_names[net]

    patches = []
    for key in changed:
        sink, old_net = attach[key]
        near = sink_location(locations, sink)
        source = copy(new_points[key], near)
        if source == ("start", old_net):
            continue
        patches.append((key, sink, old_net, source))

    write_tcl(args.tcl, cells, connections, patches, start,
              {f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}": name for name in new_registers})
    write_report(args.report, args, compared, changed, cells, connections, patches, start, new_registers)


def read_scenarios(path, width):
    """Lines of 'SHARE NAME=VALUE ...': SHARE a fraction of the patterns (1/64),
    NAME a register as the RTL names it, with * for any text, or a bus range
    (u_tracker.h1_header[11:8]=5). Later rules of a line win. The shares are
    taken from the top of the patterns down."""
    scenarios = []
    last = width
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            top, _, bottom = words[0].partition("/")
            try:
                share = int(width * int(top) / int(bottom or 1))
            except ValueError:
                raise SystemExit(f"derive: {path}:{number}: '{words[0]}' is not a share such as 1/64")
            rules = []
            for word in words[1:]:
                match = re.fullmatch(r"([^=\[]+(?:\[[^\]:]*\][^=\[]*)*?)(?:\[(\d+):(\d+)\])?=(0x[0-9a-fA-F]+|\d+)", word)
                if not match:
                    raise SystemExit(f"derive: {path}:{number}: cannot read '{word}'")
                name, high, low, value = match.groups()
                pattern = re.compile(".*".join(re.escape(part) for part in name.split("*")))
                span = (int(high), int(low)) if high is not None else None
                rules.append((pattern, span, int(value, 0)))
            if share <= 0 or last - share < 0:
                raise SystemExit(f"derive: {path}:{number}: the shares take more than every pattern")
            scenarios.append((last - share, last, rules))
            last -= share
    return scenarios


def read_locations(path):
    locations = {}
    in_components = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
            if match:
                pending = match.group(1).replace("\\", "")
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and pending is not None:
                locations[pending] = (int(match.group(2)), int(match.group(3)))
                pending = None
    return locations


def net_location(model, locations, net):
    if net in model.driver:
        return locations.get(model.driver[net][0])
    return None


def sink_location(locations, sink):
    if sink[0] == "port":
        return None
    return locations.get(sink[0])


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, cells, connections, patches, start, registers=None):
    with open(path, "w") as out:
        out.write("# Functional patch, written by flow/functional_eco/derive_patch.py\n")
        out.write("# cells: name master\n")
        for name, master in sorted(cells.items()):
            out.write(f"patch_cell {tcl_word(name)} {master}\n")
        for name, original in sorted((registers or {}).items()):
            out.write(f"# new register {tcl_word(name)} {tcl_word(original)}\n")
        out.write("# connections of the new cells: cell pin start|new net, or const 0|1\n")
        for cell, pin, (kind, net) in connections:
            out.write(f"patch_connect {tcl_word(cell)} {pin} {kind} {tcl_word(net)}\n")
        out.write("# points: sink (instance pin, or port name), its old net, and the net that now drives it\n")
        for key, sink, old_net, (kind, net) in patches:
            out.write(f"patch_attach {tcl_word(sink[0])} {tcl_word(sink[1])} {tcl_word(old_net)} "
                      f"{kind} {tcl_word(net)}\n")


def write_report(path, args, compared, changed, cells, connections, patches, start, new_registers=()):
    masters = defaultdict(int)
    for master in cells.values():
        masters[master] += 1
    reused = sorted({net for _, _, (kind, net) in connections if kind == "start"})
    with open(path, "w") as out:
        out.write(f"start netlist      {args.start}\n")
        out.write(f"new netlist        {args.new}\n")
        out.write(f"patterns           {args.patterns}\n")
        out.write(f"held               {' '.join(args.hold) or 'none'}\n")
        out.write(f"ports left out     {' '.join(args.ignore_port) or 'none'}\n")
        out.write(f"points compared    {compared}\n")
        out.write(f"points changed     {len(changed)}\n")
        out.write(f"points attached    {len(patches)}\n")
        if args.new_registers:
            out.write(f"new registers      {len(new_registers)}\n")
            for name in sorted(new_registers):
                out.write(f"  {name}\n")
        out.write(f"cells added        {len(cells)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master:28s} {count}\n")
        out.write(f"start nets reused  {len(reused)}\n")
        for net in reused:
            loads = sum(1 for _, _, (kind, name) in connections if kind == "start" and name == net)
            out.write(f"  {net} {loads}\n")
        out.write("changed points\n")
        for key in changed:
            out.write(f"  {key}\n")
    print(f"derive: {compared} points compared, {len(changed)} changed, {len(cells)} cells to add, "
          f"{len(reused)} start nets reused")


if __name__ == "__main__":
    main()
