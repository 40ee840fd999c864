#!/usr/bin/env python3
"""Per-layer wire values for the estimates before routing, fitted to extraction of routed runs."""

import argparse
import csv
import lzma
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Nets shorter than this are mostly pin and via capacitance, and are left out of the fit,
# as the correlation check leaves them out.
MIN_NET_LENGTH_UM = 1.0

# A layer needs this much routed signal wire in every run to get a value.
MIN_LAYER_LENGTH_UM = 1000.0


class FitError(Exception):
    pass


def read_directions(lef):
    directions = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer in LAYERS:
            directions[layer] = words[1]
        elif words[:1] == ["END"]:
            layer = None
    missing = [layer for layer in LAYERS if layer not in directions]
    if missing:
        raise FitError(f"{lef}: no direction for {', '.join(missing)}")
    return directions


def read_nets(path):
    """One run's table, plain or xz, whose lines that start with # are its header."""
    opener = lzma.open if path.endswith(".xz") else open
    with opener(path, "rt", newline="") as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise FitError(f"{path}: no nets")
    try:
        lengths = np.array([[float(row[f"length_{layer}_um"]) for layer in LAYERS] for row in rows])
        vias = np.array([[float(row[f"vias_{cut}"]) for cut in CUTS] for row in rows])
        resistance = np.array([float(row["resistance_ohm"]) for row in rows])
        capacitance = np.array([float(row["capacitance_ff"]) for row in rows])
        kind = np.array([row["kind"] for row in rows])
    except (KeyError, ValueError, TypeError) as error:
        raise FitError(f"{path}: cannot read a net line ({error})")
    if not set(kind) <= {"signal", "clock"}:
        raise FitError(f"{path}: unknown net kind among {sorted(set(kind))}")
    return {"lengths": lengths, "vias": vias, "resistance": resistance, "capacitance": capacitance, "kind": kind}


def pool(runs, kind):
    chosen = [(run["kind"] == kind) & (run["lengths"].sum(axis=1) >= MIN_NET_LENGTH_UM) for run in runs]
    return {key: np.concatenate([run[key][mask] for run, mask in zip(runs, chosen)])
            for key in ("lengths", "vias", "resistance", "capacitance")}


def least_squares(columns, target):
    solution, _, rank, _ = np.linalg.lstsq(columns, target, rcond=None)
    if rank < columns.shape[1]:
        raise FitError("the fit is underdetermined")
    return solution


def fit_layers(nets, layers):
    """Resistance on length per layer and count per cut; capacitance on length per layer alone.

    The estimates before routing give vias no capacitance, so the layer values carry it. With a term of its own
    for the vias, M2 and M3 traded up to 6% between runs of one flow, since short pin-access wires and their vias
    rise together; without it they stay within 4% of the pooled value."""
    index = [LAYERS.index(layer) for layer in layers]
    lengths = nets["lengths"][:, index]
    r_fit = least_squares(np.hstack([lengths, nets["vias"]]), nets["resistance"])
    c_fit = least_squares(lengths, nets["capacitance"])
    layer_values = {layer: (r_fit[position], c_fit[position]) for position, layer in enumerate(layers)}
    via_values = {cut: r_fit[len(layers) + position] for position, cut in enumerate(CUTS)}
    return layer_values, via_values


def fit_clock(nets):
    """One capacitance per length over all clock wire, which carries that of the vias as well."""
    length = nets["lengths"].sum(axis=1, keepdims=True)
    c_fit = least_squares(length, nets["capacitance"])
    return c_fit[0]


def weighted(values, weights, layers):
    total = sum(weights[layer] for layer in layers)
    return sum(values[layer] * weights[layer] for layer in layers) / total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=NETS_TSV",
                        help="a routed run and the per-net table that the correlation check wrote for it")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer directions")
    parser.add_argument("--signal-layers", default="M2-M7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    match = re.fullmatch(r"M(\d)-M(\d)", args.signal_layers)
    if not match:
        raise FitError(f"cannot read the signal layer range '{args.signal_layers}'")
    layers = [f"M{index}" for index in range(int(match[1]), int(match[2]) + 1)]
    directions = read_directions(args.lef)

    names = []
    sources = []
    runs = []
    for item in args.run:
        name, _, path = item.partition("=")
        if not name or not path:
            raise FitError(f"--run wants NAME=NETS_TSV, not '{item}'")
        names.append(name)
        sources.append(f"{name} ({path})")
        runs.append(read_nets(path))

    # Every run on its own, to show how far the values move between routings
    per_run = []
    for name, run in zip(names, runs):
        nets = pool([run], "signal")
        length = nets["lengths"].sum(axis=0)
        thin = [layer for layer in layers if length[LAYERS.index(layer)] < MIN_LAYER_LENGTH_UM]
        if thin:
            raise FitError(f"run {name}: too little routed signal wire on {', '.join(thin)}")
        outside = [layer for layer in LAYERS if layer not in layers and length[LAYERS.index(layer)] > 0]
        if outside:
            raise FitError(f"run {name}: routed signal wire on {', '.join(outside)}, outside {args.signal_layers}")
        per_run.append(fit_layers(nets, layers)[0])

    signal = pool(runs, "signal")
    layer_values, via_values = fit_layers(signal, layers)
    signal_length = dict(zip(LAYERS, signal["lengths"].sum(axis=0)))
    clock = pool(runs, "clock")
    clock_length = dict(zip(LAYERS, clock["lengths"].sum(axis=0)))
    if sum(clock_length.values()) < MIN_LAYER_LENGTH_UM:
        raise FitError("too little routed clock wire for a fit")
    clock_c = fit_clock(clock)
    clock_r = weighted({layer: layer_values[layer][0] for layer in layers}, clock_length, layers)

    horizontal = [layer for layer in layers if directions[layer] == "HORIZONTAL"]
    vertical = [layer for layer in layers if directions[layer] == "VERTICAL"]
    resistance = {layer: layer_values[layer][0] for layer in layers}
    capacitance = {layer: layer_values[layer][1] for layer in layers}

    # Values go out in kohm and fF per um, the units of the slow corner's Liberty.
    lines = [
        "# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit",
        *[f"# Run {source}" for source in sources],
        f"# Fit: least squares over every routed signal net of at least {MIN_NET_LENGTH_UM:g} um of all runs together,",
        "# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer",
        "# alone, since the estimates give vias no capacitance",
        "#",
        "# Each run on its own, then all together, with the routed signal wire of all runs",
        f"# {'layer':6s}{'R ohm/um':>{7 * len(runs) + 9}s}{'C fF/um':>{7 * len(runs) + 9}s}{'wire um':>10s}",
    ]
    for layer in layers:
        r_runs = "".join(f"{values[layer][0]:7.2f}" for values in per_run)
        c_runs = "".join(f"{values[layer][1]:7.4f}" for values in per_run)
        lines.append(f"# {layer:6s}{r_runs}  {resistance[layer]:7.2f}{c_runs}  {capacitance[layer]:7.4f}"
                     f"{signal_length[layer]:10.0f}")
    lines.append("")
    lines.append("# Signal layers")
    for layer in LAYERS:
        if layer not in layers:
            lines.append(f"# {layer} carries no routed signal wire and gets no value.")
    for layer in layers:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1000.0:.5E} "
                     f"-capacitance {capacitance[layer]:.5E}")
    lines.append("")
    lines.append("# Vias")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {via_values[cut] / 1000.0:.5E}")
    lines.append("")
    lines.append("# Wires before layer assignment, weighted by routed length in each direction")
    lines.append("set_wire_rc -signal "
                 f"-h_resistance {weighted(resistance, signal_length, horizontal) / 1000.0:.5E} "
                 f"-h_capacitance {weighted(capacitance, signal_length, horizontal):.5E} "
                 f"-v_resistance {weighted(resistance, signal_length, vertical) / 1000.0:.5E} "
                 f"-v_capacitance {weighted(capacitance, signal_length, vertical):.5E}")
    lines.append("")
    lines.append("# Clock wires keep a wider spacing on the upper levels of the tree, so their")
    lines.append("# capacitance is fitted on clock nets alone.")
    lines.append(f"set_wire_rc -clock -resistance {clock_r / 1000.0:.5E} -capacitance {clock_c:.5E}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"layer rc: {len(signal['resistance'])} signal nets and {len(clock['resistance'])} clock nets "
          f"from {len(runs)} runs written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FitError, OSError) as error:
        print(f"layer rc: {error}", file=sys.stderr)
        sys.exit(1)
