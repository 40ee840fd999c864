#!/usr/bin/env python3
"""Metal-only ECO: the smallest patch at rectification points of the start netlist.

Both netlists are simulated on the same values of their registers, macro
outputs and inputs, and the points whose values differ have changed. Rather
than copy the new synthesis's logic behind each changed point, we look for a
net of the start netlist (or a part of its loads) that, gated with the output
of a new register or of a start net, makes every changed point take its new
value and leaves every other point as it was. The points are taken one at a
time, the one that mends most changed points first and, among those, the one
with most setup slack. New registers are copied from the new netlist with the
logic in front of them, down to start nets of equal value. The result is
written as the stage's patch, and the equivalence proof of the stage judges it.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "functional_eco"))
from derive_patch import (Model, Netlist, is_buffer, read_liberty, read_locations,  # noqa: E402
                          read_scenarios, tcl_word)


# Gates of a point: the old value of the point's net p and a gating value g
OPERATIONS = {
    "or": (lambda p, g, mask: p | g, "OR2x2_ASAP7_75t_L", False),
    "and_not": (lambda p, g, mask: p & ~g & mask, "AND2x2_ASAP7_75t_L", True),
    "and": (lambda p, g, mask: p & g, "AND2x2_ASAP7_75t_L", False),
    "or_not": (lambda p, g, mask: (p | ~g) & mask, "OR2x2_ASAP7_75t_L", True),
}
INVERTER = "INVx1_ASAP7_75t_L"


def safe(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


def read_slack(path):
    """Lines of 'net slack_ps' from the start layout's timing."""
    slack = {}
    if not path:
        return slack
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise SystemExit(f"rectify: {path}:{number}: cannot read '{line.rstrip()}'")
            try:
                slack[words[0]] = float(words[1])
            except ValueError:
                raise SystemExit(f"rectify: {path}:{number}: '{words[1]}' is not a slack")
    if not slack:
        raise SystemExit(f"rectify: {path} holds no slack")
    return slack


class Design:
    """The start netlist as it is patched, with the points of the comparison."""

    def __init__(self, model, library):
        self.model = model
        self.library = library
        self.mask = model.mask
        self.combinational = {}
        self.outputs = {}
        self.output_ports = defaultdict(list)
        for port, net in model.port_nets.items():
            if model.netlist.ports[port] == "output":
                self.output_ports[net].append(port)
        for name, (master, pins) in model.netlist.cells.items():
            if not model.is_state(master):
                self.combinational[name] = master

    def output_pins(self, name):
        """Every output pin of a cell with its net; a full adder has two."""
        if name not in self.outputs:
            master, pins = self.model.netlist.cells[name]
            self.outputs[name] = [(pin, pins.get(pin)) for pin, info in self.library[master]["pins"].items()
                                  if info["direction"] == "output"]
        return self.outputs[name]

    def evaluate_cell(self, name, pin, values, replaced):
        """The value of one output of a cell whose input nets may carry replaced values."""
        master, pins = self.model.netlist.cells[name]
        code, inputs = self.model._function(master, pin)
        env = {}
        for input_pin in inputs:
            net = pins.get(input_pin)
            key = (name, input_pin)
            if key in replaced:
                env[input_pin] = replaced[key]
            elif net is None:
                env[input_pin] = 0
            elif net in values:
                env[input_pin] = values[net]
            else:
                env[input_pin] = self.model.value(net)
        return eval(code, {"ALL": self.mask}, {"v": env}) & self.mask

    def fanout(self, sinks, limit):
        """Combinational cells behind a set of sink pins, in level order, and the state pins reached."""
        cells = set()
        state_pins = set()
        stack = list(sinks)
        while stack:
            name, pin = stack.pop()
            if name == "port" or name not in self.combinational:
                state_pins.add((name, pin))
                continue
            if name in cells:
                continue
            cells.add(name)
            if len(cells) > limit:
                return None, None
            for _, net in self.output_pins(name):
                if net is None:
                    continue
                for load in self.model.loads.get(net, []):
                    stack.append(load)
                for port in self.output_ports.get(net, []):
                    state_pins.add(("port", port))

        def level(name):
            return max([self.model.levels.get(net, 0) for _, net in self.output_pins(name) if net] + [0])
        return sorted(cells, key=level), state_pins

    def evaluate(self, order, values, replaced):
        for name in order:
            for pin, net in self.output_pins(name):
                if net is not None:
                    values[net] = self.evaluate_cell(name, pin, values, replaced)
        return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 in both netlists")
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--weighted", action="store_true")
    parser.add_argument("--scenarios")
    parser.add_argument("--slack", help="setup slack of start nets (ps), 'net slack' a line")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-points", type=int, default=8)
    parser.add_argument("--cone-limit", type=int, default=4000,
                        help="largest fanout, in cells, of a candidate net")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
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
    slack = read_slack(args.slack)
    locations = read_locations(args.def_file)
    mask = start.mask

    # Points of both netlists
    start_points = start.points()
    new_points = new.points()
    compared = {}
    for key, net in sorted(new_points.items()):
        if key not in start_points:
            continue
        if key.startswith("pin:") and key.endswith(("/SI", "/SE")):
            continue
        if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], glob) for glob in args.ignore_port):
            continue
        compared[key] = new.value(net)

    # New registers: every point of the new netlist that the start lacks must be on one.
    new_registers = {}
    for key in sorted(set(new_points) - set(start_points)):
        name = key[4:].rsplit("/", 1)[0] if key.startswith("pin:") else None
        master = new.netlist.cells[name][0] if name in new.netlist.cells else None
        if master is None or not library[master]["state"] or not re.match(r"DFF", master):
            raise SystemExit(f"rectify: new point {key} is not on a flop")
        new_registers[name] = master
    if any(name in start.netlist.cells for name in new_registers):
        raise SystemExit("rectify: a new register's name is taken in the start netlist")

    # Their outputs join the start netlist as they are, with the same values.
    register_outputs = {}
    for name, master in new_registers.items():
        pins = new.netlist.cells[name][1]
        for pin, info in library[master]["pins"].items():
            if info["direction"] == "output" and pins.get(pin):
                register_outputs[f"{args.prefix}_{safe(name)}_{pin}"] = (name, pin, new.value(pins[pin]))

    def point_value(key):
        return start.value(start_points[key])

    def differing():
        return sorted(key for key, value in compared.items() if point_value(key) != value)

    changed_first = differing()
    if not changed_first and not new_registers:
        raise SystemExit("rectify: no point changed, so the new netlist asks for no patch")

    # Copy of the new registers' input logic, down to start nets of equal value
    by_value = defaultdict(list)
    output_port_nets = {net for port, net in start.port_nets.items() if start.netlist.ports[port] == "output"}
    for net in start.driver:
        if net not in output_port_nets:
            by_value[start.value(net)].append(net)
    cells = {}
    connections = []
    net_names = {}

    def rank(net):
        name, pin = start.driver[net]
        master = start.netlist.cells[name][0]
        if start.is_state(master):
            drive = 0.5
        else:
            match = re.search(r"x(\d+)(?:p(\d+))?_", master)
            drive = float(f"{match.group(1)}.{match.group(2) or 0}") if match else 1.0
        return (-drive, start.levels.get(net, 0), net)

    def copy(net):
        if net in net_names:
            return net_names[net]
        value = new.value(net)
        if value in (0, mask):
            net_names[net] = ("const", "1" if value else "0")
            return net_names[net]
        # The new logic's loads can sit far from the net that it reads, so the net with the
        # strongest driver is taken, its complement through an inverter of the patch where that
        # drives harder. A register's output counts as the weakest, since its own paths slow too.
        direct = min(by_value.get(value, []), key=rank, default=None)
        complement = min(by_value.get(mask ^ value, []), key=rank, default=None)
        if complement is not None and (direct is None or rank(complement)[0] < rank(direct)[0]):
            cell = f"{args.prefix}_not_{safe(complement)}"
            net_names[net] = ("new", f"{args.prefix}_not_{safe(complement)}")
            cells[cell] = INVERTER
            connections.append((cell, "A", ("start", complement)))
            connections.append((cell, "Y", net_names[net]))
            return net_names[net]
        if direct is not None:
            net_names[net] = ("start", direct)
            return net_names[net]
        if net not in new.driver:
            raise SystemExit(f"rectify: new net {net} has no driver and no start net carries its value")
        name, pin = new.driver[net]
        master, pins = new.netlist.cells[name]
        if new.is_state(master):
            raise SystemExit(f"rectify: the logic of a new register reads register {name}, which the start lacks")
        if is_buffer(library, master):
            inputs = [item for item, info in library[master]["pins"].items() if info["direction"] == "input"]
            net_names[net] = copy(pins[inputs[0]])
            return net_names[net]
        cell = f"{args.prefix}_{safe(name)}"
        net_names[net] = ("new", f"{args.prefix}_{safe(net)}")
        cells[cell] = master
        connections.append((cell, pin, net_names[net]))
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin or library[master]["pins"][input_pin]["direction"] == "output":
                continue
            connections.append((cell, input_pin, copy(input_net)))
        return net_names[net]

    register_cells = {}
    for name, master in sorted(new_registers.items()):
        cell = f"{args.prefix}_{safe(name)}"
        register_cells[cell] = name
        cells[cell] = master
        for pin, net in sorted(new.netlist.cells[name][1].items()):
            info = library[master]["pins"][pin]
            if info["direction"] == "output":
                connections.append((cell, pin, ("new", f"{args.prefix}_{safe(name)}_{pin}")))
            else:
                connections.append((cell, pin, copy(net)))

    # Gating values: the new registers' outputs. The registers join the start
    # model under their new names, so that their outputs draw the same values.
    gates = {net: value for net, (_, _, value) in register_outputs.items()}
    if not gates:
        raise SystemExit("rectify: the change has no new register, so there is no gating value")
    for net, (name, pin, _) in register_outputs.items():
        start.netlist.cells.setdefault(name, (new_registers[name], {}))[1][pin] = net
        start.driver[net] = (name, pin)

    # A gate on some loads of a net: the changed points that it mends among those that it
    # reaches, or None when it mends none or breaks a point that was right.
    def judge(net, sinks, gate_value, operation, changed):
        order, reached = design.fanout(sinks, args.cone_limit)
        if order is None:
            return None
        keys = []
        for name, pin in reached:
            key = f"port:{pin}" if name == "port" else f"pin:{name}/{pin}"
            if key in compared:
                keys.append(key)
        if not any(key in changed for key in keys):
            return None
        old = start.value(net)
        value = OPERATIONS[operation][0](old, gate_value, mask)
        if value == old:
            return None
        replaced = {sink: value for sink in sinks}
        values = design.evaluate(order, {}, replaced)
        mended = 0
        for key in keys:
            name, pin = ("port", key[5:]) if key.startswith("port:") else key[4:].rsplit("/", 1)
            point_net = start_points[key]
            if (name, pin) in replaced:
                result = replaced[(name, pin)]
            else:
                result = values.get(point_net, start.value(point_net))
            good = result == compared[key]
            if key in changed and good:
                mended += 1
            elif key not in changed and not good:
                return None
        return (mended, len(keys)) if mended else None

    # Points, one at a time
    design = Design(start, library)
    chosen = []
    rounds = []
    while True:
        start.values.clear()
        start.levels.clear()
        changed = differing()
        if chosen:
            chosen[-1]["mended"] = chosen[-1]["changed_before"] - len(changed)
        if not changed:
            break
        if len(chosen) >= args.max_points:
            raise SystemExit(f"rectify: {len(changed)} points still differ after {len(chosen)} rectification "
                             f"points, first {changed[0]}")
        for net in list(start.driver):
            start.value(net)
        changed_nets = {start_points[key] for key in changed}

        # Nets in front of the changed points, back to registers and inputs
        behind = set()
        stack = list(changed_nets)
        while stack:
            net = stack.pop()
            if net in behind:
                continue
            behind.add(net)
            if net not in start.driver:
                continue
            name, _ = start.driver[net]
            if name not in design.combinational:
                continue
            for pin, input_net in start.netlist.cells[name][1].items():
                if input_net and library[start.netlist.cells[name][0]]["pins"][pin]["direction"] == "input":
                    stack.append(input_net)
        changed_pins = set()
        for key in changed:
            if key.startswith("pin:"):
                changed_pins.add(tuple(key[4:].rsplit("/", 1)))
            else:
                changed_pins.add(("port", key[5:]))

        input_port_nets = {net for port, net in start.port_nets.items() if start.netlist.ports[port] == "input"}
        best = None
        tried = 0
        for net in sorted(behind):
            if net in ("1'b0", "1'b1") or net not in start.driver and net not in input_port_nets:
                continue
            loads = list(start.loads.get(net, []))
            port_sinks = [("port", port) for port in design.output_ports.get(net, [])]
            all_sinks = loads + port_sinks
            if not all_sinks:
                continue

            # The whole net, and the loads that lead to a changed point alone
            variants = [("all", all_sinks)]
            leading = [] if len(all_sinks) <= 32 else None
            for sink in all_sinks if leading is not None else []:
                order, reached = design.fanout([sink], args.cone_limit)
                if order is None:
                    leading = None
                    break
                if reached & changed_pins:
                    leading.append(sink)
            if leading and len(leading) < len(all_sinks):
                variants.append(("part", leading))
            for variant, sinks in variants:
                for gate_net, gate_value in gates.items():
                    for operation in OPERATIONS:
                        tried += 1
                        judged = judge(net, sinks, gate_value, operation, changed)
                        if judged is None:
                            continue
                        mended, observed = judged
                        score = (mended, slack.get(net, 0.0), -len(sinks), -start.levels.get(net, 0), net)
                        if best is None or score > best[0]:
                            best = (score, net, variant, sinks, gate_net, operation, mended, observed)
        if best is None:
            raise SystemExit(f"rectify: no single net gated with a new register mends any of {len(changed)} "
                             f"changed points (first {changed[0]}); {tried} gates tried")

        # Loads that the point mends as well without are left on the old net.
        score, net, variant, sinks, gate_net, operation, mended, observed = best
        sinks = list(sinks)
        for sink in sorted(sinks):
            if len(sinks) == 1:
                break
            fewer = [item for item in sinks if item != sink]
            judged = judge(net, fewer, gates[gate_net], operation, changed)
            if judged is not None and judged[0] >= mended:
                sinks = fewer
                variant = "part"

        # The chosen point joins the start netlist, so that the next round sees it.
        _, master, inverted = OPERATIONS[operation]
        index = len(chosen)
        point_net = f"{args.prefix}_point{index}"
        point_cell = f"{args.prefix}_point{index}_gate"
        gate_input = gate_net
        if inverted:
            inverter = f"{args.prefix}_point{index}_inv"
            gate_input = f"{args.prefix}_point{index}_gate_not"
            cells[inverter] = INVERTER
            connections.append((inverter, "A", ("new", gate_net)))
            connections.append((inverter, "Y", ("new", gate_input)))
        cells[point_cell] = master
        connections.append((point_cell, "A", ("start", net)))
        connections.append((point_cell, "B", ("new", gate_input)))
        connections.append((point_cell, "Y", ("new", point_net)))
        chosen.append({"net": net, "variant": variant, "sinks": sinks, "gate": gate_net, "operation": operation,
                       "cell": point_cell, "point_net": point_net, "mended": mended, "observed": observed,
                       "slack": slack.get(net), "changed_before": len(changed), "tried": tried,
                       "level": start.levels.get(net, 0), "master": master, "inverted": inverted})
        rounds.append((len(changed), mended, tried))

        # Patch the model: the gate on the register output, then the sinks moved
        source = gate_net
        if inverted:
            start.netlist.cells[f"{point_cell}_model_inv"] = (INVERTER, {"A": gate_net, "Y": gate_input})
            start.driver[gate_input] = (f"{point_cell}_model_inv", "Y")
            source = gate_input
        start.netlist.cells[point_cell] = (master, {"A": net, "B": source, "Y": point_net})
        start.driver[point_net] = (point_cell, "Y")
        start.loads[net].append((point_cell, "A"))
        start.loads[source].append((point_cell, "B"))
        for sink_name, sink_pin in sinks:
            if sink_name == "port":
                raise SystemExit(f"rectify: point {net} drives port {sink_pin}, which the stage does not move")
            start.netlist.cells[sink_name][1][sink_pin] = point_net
            start.loads[net].remove((sink_name, sink_pin))
            start.loads[point_net].append((sink_name, sink_pin))
            for key in list(start_points):
                if key == f"pin:{sink_name}/{sink_pin}":
                    start_points[key] = point_net
        design = Design(start, library)

    # The registers' input logic must give the new values too.
    for cell, name in register_cells.items():
        for pin, net in new.netlist.cells[name][1].items():
            info = library[new_registers[name]]["pins"][pin]
            if info["direction"] != "input" or pin == "CLK":
                continue
            kind, source = net_names[net] if net in net_names else ("", "")
            if kind == "start" and start.value(source) != new.value(net):
                raise SystemExit(f"rectify: {source} differs from the new {name}/{pin}")

    with open(args.tcl, "w") as out:
        out.write(f"# Metal-only ECO patch at rectification points, written by flow/metal_eco/{os.path.basename(__file__)}\n")
        out.write("# cells: name master\n")
        for cell, master in sorted(cells.items()):
            out.write(f"patch_cell {tcl_word(cell)} {master}\n")
        for cell, name in sorted(register_cells.items()):
            out.write(f"# new register {tcl_word(cell)} {tcl_word(name)}\n")
        out.write("# connections of the new cells: cell pin start|new net, or const 0|1\n")
        for cell, pin, (kind, net) in connections:
            out.write(f"patch_connect {tcl_word(cell)} {pin} {kind} {tcl_word(net)}\n")
        out.write("# points: sink (instance pin), its old net, and the net that now drives it\n")
        for point in chosen:
            for sink_name, sink_pin in sorted(point["sinks"]):
                out.write(f"patch_attach {tcl_word(sink_name)} {tcl_word(sink_pin)} {tcl_word(point['net'])} "
                          f"new {tcl_word(point['point_net'])}\n")

    masters = defaultdict(int)
    for master in cells.values():
        masters[master] += 1
    with open(args.report, "w") as out:
        out.write("method             rectification points\n")
        out.write(f"start netlist      {args.start}\n")
        out.write(f"new netlist        {args.new}\n")
        out.write(f"patterns           {args.patterns}\n")
        out.write(f"held               {' '.join(args.hold) or 'none'}\n")
        out.write(f"ports left out     {' '.join(args.ignore_port) or 'none'}\n")
        out.write(f"points compared    {len(compared)}\n")
        out.write(f"points changed     {len(changed_first)}\n")
        out.write(f"points attached    {sum(len(point['sinks']) for point in chosen)}\n")
        out.write(f"rectification points {len(chosen)}\n")
        out.write(f"new registers      {len(new_registers)}\n")
        for name in sorted(new_registers):
            out.write(f"  {name}\n")
        out.write(f"cells added        {len(cells)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master:28s} {count}\n")
        out.write("\nRectification points: net, loads moved, gate, points mended of those still changed, "
                  "setup slack of the net (ps), logic level, gates tried\n")
        for index, point in enumerate(chosen):
            operation = {"or": "OR", "and_not": "AND NOT", "and": "AND", "or_not": "OR NOT"}[point["operation"]]
            slack_text = "-" if point["slack"] is None else f"{point['slack']:.1f}"
            place = locations.get(start.driver[point["net"]][0]) if point["net"] in start.driver else None
            out.write(f"point {index} net {point['net']} loads {len(point['sinks'])} ({point['variant']}) "
                      f"new = net {operation} {point['gate']} mended {point['mended']} of {point['changed_before']} "
                      f"slack {slack_text} level {point['level']} tried {point['tried']} "
                      f"driver_at {place}\n")
            for sink_name, sink_pin in sorted(point["sinks"]):
                out.write(f"  load {sink_name}/{sink_pin}\n")
        out.write("\nchanged points\n")
        for key in changed_first:
            out.write(f"  {key}\n")
    print(f"rectify: {len(compared)} points compared, {len(changed_first)} changed, {len(chosen)} rectification "
          f"points, {len(cells)} cells")
    for index, point in enumerate(chosen):
        print(f"rectify: point {index}: {point['net']} ({len(point['sinks'])} loads) {point['operation']} "
              f"{point['gate']}, mended {point['mended']} of {point['changed_before']}")


if __name__ == "__main__":
    main()
