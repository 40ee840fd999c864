#!/usr/bin/env python3
"""Metal-only ECO: the smallest patch at rectification points of the start netlist.

Both netlists are simulated on the same values of their registers, macro
outputs and inputs, and the points whose values differ have changed. Rather
than copy the new synthesis's logic behind each changed point, we look for a
net of the start netlist (or a part of its loads) that, gated with the output
of a new register or of a start net, makes every changed point take its new
value and leaves every other point as it was. The points are taken one at a
time, the one that mends most changed points first and, among those, the one
with most setup slack. The patterns test a gate only where they carry its
change to a point, so a solver (z3 by default) confirms each chosen gate on
every point behind it, and a gate that it refuses gives way to the next.
New registers are copied from the new netlist with the logic in front of
them, down to start nets of equal value. The result is written as the
stage's patch, and the equivalence proof of the stage judges it.
"""

import argparse
import fnmatch
import os
import re
import subprocess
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
SOLVER_OPERATIONS = {"or": "(or {p} {g})", "and_not": "(and {p} (not {g}))", "and": "(and {p} {g})",
                     "or_not": "(or {p} (not {g}))"}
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


class Term:
    """A Boolean term in SMT-LIB, built by evaluating a cell's compiled function on terms."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(item):
        if isinstance(item, Term):
            return item
        if item == 0:
            return Term("false")
        raise SystemExit(f"rectify: a cell function gave {item!r}, which has no term")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other).text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other).text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    def __invert__(self):
        return Term(f"(not {self.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Formula:
    """Nets of the start and new models as solver terms. A leaf is named by the key from
    which the models draw its random values, so both netlists share their registers,
    inputs and macro outputs exactly as the simulation pairs them."""

    def __init__(self):
        self.lines = []
        self.names = {}
        self.leaves = {}
        self.count = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def define(self, text):
        self.count += 1
        name = f"t{self.count}"
        self.lines.append(f"(define-fun {name} () Bool {text})")
        return name

    def cell(self, model, master, pin, source):
        code, inputs = model._function(master, pin)
        env = {input_pin: Term(source(input_pin)) for input_pin in inputs}
        return self.define(Term.of(eval(code, {"ALL": Term("true")}, {"v": env})).text)

    # Same leaves as Model._leaf
    def leaf_term(self, model, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if net in model.netlist.ports and model.netlist.ports[net] == "input":
            if net in model.holds:
                return "true" if model.holds[net] else "false"
            return self.leaf("port:" + net)
        if net not in model.driver:
            return self.leaf("undriven:" + net)
        name, pin = model.driver[net]
        if model.is_state(model.netlist.cells[name][0]):
            return self.leaf(f"state:{name}/{pin}")
        return None

    def net(self, model, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            leaf = self.leaf_term(model, current)
            if leaf is not None:
                self.names[(tag, current)] = leaf
                stack.pop()
                continue
            name, pin = model.driver[current]
            master, pins = model.netlist.cells[name]
            _, inputs = model._function(master, pin)
            missing = [pins[item] for item in inputs if pins.get(item) is not None and (tag, pins[item]) not in self.names]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 ** 6:
                    raise SystemExit("rectify: combinational loop")
                continue
            self.names[(tag, current)] = self.cell(
                model, master, pin, lambda item: self.names[(tag, pins[item])] if pins.get(item) is not None else "false")
            stack.pop()
        return self.names[(tag, net)]


def solve(solver, lines, goals, timeout_s):
    """Each goal (a, b) as sat, unsat or unknown: whether a and b can differ."""
    script = [f"(set-option :timeout {int(timeout_s * 1000)})"] + lines
    for first, second in goals:
        script.append(f"(push 1) (assert (not (= {first} {second}))) (check-sat) (pop 1)")
    try:
        run = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True,
                             text=True, timeout=timeout_s * (len(goals) + 1) + 60)
    except FileNotFoundError:
        raise SystemExit(f"rectify: the solver {solver} is not there, so no point can be confirmed")
    except subprocess.TimeoutExpired:
        raise SystemExit(f"rectify: the solver ran out of time on {len(goals)} goals")
    answers = run.stdout.split()
    if run.returncode != 0 or len(answers) != len(goals) or any(word not in ("sat", "unsat", "unknown")
                                                                for word in answers):
        message = (run.stdout + run.stderr).strip().splitlines()
        raise SystemExit(f"rectify: the solver gave {len(answers)} answers to {len(goals)} goals, exit "
                         f"{run.returncode}: {' | '.join(message[:3])}")
    return answers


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
    parser.add_argument("--solver", default="z3", help="SMT-LIB solver that confirms each point")
    parser.add_argument("--solver-timeout-s", type=float, default=60, help="time for one goal of the solver")
    parser.add_argument("--max-refused", type=int, default=64,
                        help="candidates that the solver may refuse for one point before the derivation stops")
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
        mended = []
        for key in keys:
            name, pin = ("port", key[5:]) if key.startswith("port:") else key[4:].rsplit("/", 1)
            point_net = start_points[key]
            if (name, pin) in replaced:
                result = replaced[(name, pin)]
            else:
                result = values.get(point_net, start.value(point_net))
            good = result == compared[key]
            if key in changed and good:
                mended.append(key)
            elif key not in changed and not good:
                return None
        return (len(mended), len(keys), mended) if mended else None

    # The patterns judge a gate only where they carry its change to a point, and a point
    # that they never reach that way is not checked at all. So the solver confirms each
    # chosen gate on every point behind it: a point that the gate mends on the patterns
    # must equal the new netlist's, and every other point, compared or not, must keep its
    # function. Points that still differ are left to later points. Returns the points
    # that can differ, those left undecided, and the goals proved.
    def confirm(net, sinks, gate_net, operation, mended, without_gate=False):
        order, reached = design.fanout(sinks, args.cone_limit)
        if order is None:
            return [], ["cone"], 0
        formula = Formula()
        old = formula.net(start, "b", net)
        if without_gate:
            point = old
        else:
            gate = formula.net(start, "b", gate_net)
            point = formula.define(SOLVER_OPERATIONS[operation].format(p=old, g=gate))
        moved = set(sinks)
        after = {}
        for name in order:
            master, pins = start.netlist.cells[name]

            def source(input_pin):
                if (name, input_pin) in moved:
                    return point
                input_net = pins.get(input_pin)
                if input_net is None:
                    return "false"
                return after[input_net] if input_net in after else formula.net(start, "b", input_net)
            for pin, output in design.output_pins(name):
                if output is not None:
                    after[output] = formula.cell(start, master, pin, source)
        goals = []
        labels = []
        for name, pin in sorted(reached):
            key = f"port:{pin}" if name == "port" else f"pin:{name}/{pin}"
            if key in changed and key not in mended:
                continue
            point_net = start.port_nets[pin] if name == "port" else start.netlist.cells[name][1][pin]
            if (name, pin) in moved:
                result = point
            else:
                result = after[point_net] if point_net in after else formula.net(start, "b", point_net)
            if key in mended:
                expected = formula.net(new, "n", new_points[key])
            else:
                expected = formula.net(start, "b", point_net)
            if result != expected:
                goals.append((result, expected))
                labels.append(key)
        if not goals:
            return [], [], 0
        answers = solve(args.solver, formula.lines, goals, args.solver_timeout_s)
        differ = [label for label, answer in zip(labels, answers) if answer == "sat"]
        undecided = [label for label, answer in zip(labels, answers) if answer == "unknown"]
        return differ, undecided, len(goals)

    # Points, one at a time
    design = Design(start, library)
    chosen = []
    rounds = []
    refused = []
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
        candidates = []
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
                        score = (judged[0], slack.get(net, 0.0), -len(sinks), -start.levels.get(net, 0), net)
                        candidates.append((score, net, variant, sinks, gate_net, operation))
        if not candidates:
            raise SystemExit(f"rectify: no single net gated with a new register mends any of {len(changed)} "
                             f"changed points (first {changed[0]}); {tried} gates tried")

        # Best first; a candidate that the solver refuses gives way to the next.
        candidates.sort(key=lambda item: item[0], reverse=True)
        accepted = None
        seen = set()
        refused_now = []
        for score, net, variant, sinks, gate_net, operation in candidates:

            # Loads that the point mends as well without are left on the old net.
            mended = score[0]
            sinks = list(sinks)
            for sink in sorted(sinks):
                if len(sinks) == 1:
                    break
                fewer = [item for item in sinks if item != sink]
                judged = judge(net, fewer, gates[gate_net], operation, changed)
                if judged is not None and judged[0] >= mended:
                    sinks = fewer
                    variant = "part"
            identity = (net, tuple(sorted(sinks)), gate_net, operation)
            if identity in seen:
                continue
            seen.add(identity)
            mended, observed, mended_keys = judge(net, sinks, gates[gate_net], operation, changed)
            differ, undecided, goals = confirm(net, sinks, gate_net, operation, set(mended_keys))
            if not differ and not undecided:
                accepted = (net, variant, sinks, gate_net, operation, mended, observed, mended_keys, goals)
                break
            reason = (f"{len(differ)} points can differ, first {differ[0]}" if differ
                      else f"{len(undecided)} points undecided, first {undecided[0]}")
            refused_now.append({"round": len(chosen), "net": net, "loads": len(sinks), "gate": gate_net,
                                "operation": operation, "mended": mended, "reason": reason, "differ": differ})
            print(f"rectify: point {len(chosen)}: candidate {net} ({len(sinks)} loads) {operation} {gate_net}, "
                  f"mended {mended} of {len(changed)} on the patterns, refused: {reason}")
            if len(refused_now) >= args.max_refused:
                break
        refused.extend(refused_now)
        if accepted is None:
            raise SystemExit(f"rectify: the solver refused {len(refused_now)} candidates for point {len(chosen)} "
                             f"and none is left to try; {len(changed)} points differ, first {changed[0]}")
        net, variant, sinks, gate_net, operation, mended, observed, mended_keys, goals = accepted

        # The same goals with the gate taken out must fail, or the proof shows nothing.
        differ, undecided, _ = confirm(net, sinks, gate_net, operation, set(mended_keys), without_gate=True)
        if not differ:
            raise SystemExit(f"rectify: the solver passed point {len(chosen)} ({net}) without its gate")
        print(f"rectify: point {len(chosen)}: {net} without its gate is refused, as it must be: "
              f"{len(differ)} points can differ, first {differ[0]}")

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
                       "level": start.levels.get(net, 0), "master": master, "inverted": inverted,
                       "proved": goals, "refused": len(refused_now)})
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
        out.write(f"candidates refused {len(refused)}\n")
        out.write("\nRectification points: net, loads moved, gate, points mended of those still changed, "
                  "setup slack of the net (ps), logic level, gates tried, goals that the solver proved, "
                  "candidates that it refused before\n")
        for index, point in enumerate(chosen):
            operation = {"or": "OR", "and_not": "AND NOT", "and": "AND", "or_not": "OR NOT"}[point["operation"]]
            slack_text = "-" if point["slack"] is None else f"{point['slack']:.1f}"
            place = locations.get(start.driver[point["net"]][0]) if point["net"] in start.driver else None
            out.write(f"point {index} net {point['net']} loads {len(point['sinks'])} ({point['variant']}) "
                      f"new = net {operation} {point['gate']} mended {point['mended']} of {point['changed_before']} "
                      f"slack {slack_text} level {point['level']} tried {point['tried']} "
                      f"proved {point['proved']} refused {point['refused']} driver_at {place}\n")
            for sink_name, sink_pin in sorted(point["sinks"]):
                out.write(f"  load {sink_name}/{sink_pin}\n")
        out.write("\nCandidates refused by the solver: point, net, loads, gate, points mended on the patterns, "
                  "and the first 20 points that can differ\n")
        for item in refused:
            operation = {"or": "OR", "and_not": "AND NOT", "and": "AND", "or_not": "OR NOT"}[item["operation"]]
            out.write(f"point {item['round']} net {item['net']} loads {item['loads']} new = net {operation} "
                      f"{item['gate']} mended {item['mended']}: {item['reason']}\n")
            for key in item["differ"][:20]:
                out.write(f"  {key}\n")
            if len(item["differ"]) > 20:
                out.write(f"  and {len(item['differ']) - 20} more\n")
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
