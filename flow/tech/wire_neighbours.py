#!/usr/bin/env python3
"""Signal wire beside clock wire per layer, and capacitance per um fitted near and far from it."""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Signal wire counts as near a clock wire where the clock wire runs on one of the
# two tracks either side of it. The upper levels of the tree keep double spacing,
# which blocks the track next to them, so their nearest signal neighbour sits two
# tracks away. The first track alone would see the leaf wires only.
NEAR_TRACKS = 2

# Nets shorter than this are mostly pin and via capacitance, as in the layer RC check
MIN_NET_LENGTH_UM = 1.0

# A layer gets separate near and far values only with this much near wire on this many nets
MIN_NEAR_LENGTH_UM = 300.0
MIN_NEAR_NETS = 50

# Net length classes of the mix table, in um
LENGTH_CLASSES = [1.0, 5.0, 20.0, 50.0, float("inf")]


class NeighbourError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise NeighbourError(f"cannot read {path} ({error.strerror})")
    if not rows:
        raise NeighbourError(f"{path}: no lines")
    return rows


def read_layers(path):
    layers = {}
    for row in read_table(path):
        try:
            tracks = np.array([int(value) for value in row["tracks"].split(",")], dtype=np.int64)
            layers[row["layer"]] = {
                "horizontal": row["direction"] == "HORIZONTAL",
                "units": int(row["dbu_per_um"]),
                "pitch": int(row["pitch_dbu"]),
                "tracks": tracks,
            }
        except (KeyError, ValueError) as error:
            raise NeighbourError(f"{path}: cannot read layer {row.get('layer')} ({error})")
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise NeighbourError(f"{path}: no tracks for {', '.join(missing)}")
    return layers


def read_pieces(path):
    try:
        data = np.loadtxt(path, delimiter="\t", skiprows=1, dtype=str, ndmin=2)
    except (OSError, ValueError) as error:
        raise NeighbourError(f"cannot read {path} ({error})")
    if data.shape[0] == 0 or data.shape[1] != 6:
        raise NeighbourError(f"{path}: no wire pieces")
    try:
        net = data[:, 0].astype(np.int64)
        box = data[:, 2:].astype(np.int64)
    except ValueError as error:
        raise NeighbourError(f"{path}: cannot read a piece ({error})")
    return net, data[:, 1], box


def nearest_track(tracks, coordinate):
    index = np.clip(np.searchsorted(tracks, coordinate), 1, len(tracks) - 1)
    lower = tracks[index - 1]
    upper = tracks[index]
    index = np.where(coordinate - lower <= upper - coordinate, index - 1, index)
    return index, np.abs(coordinate - tracks[index])


def centre_lines(box, horizontal):
    """Track coordinate, start and end of each piece's centre line along the given axis."""
    if horizontal:
        low, high, side_low, side_high = box[:, 0], box[:, 2], box[:, 1], box[:, 3]
    else:
        low, high, side_low, side_high = box[:, 1], box[:, 3], box[:, 0], box[:, 2]
    width = side_high - side_low
    return (side_low + side_high) // 2, low + width // 2, high - width // 2


def spans(start, end, step):
    """Cells from start to end at the given step: the piece of each cell and its cell."""
    first = start // step
    count = np.maximum(end // step - first + 1, 1)
    piece = np.repeat(np.arange(len(start)), count)
    offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    return piece, first[piece] + offset


def samples(start, end, step):
    """About one point a step along each centre line, each standing for an equal part of its length."""
    length = end - start
    count = np.maximum(np.rint(length / step).astype(np.int64), 1)
    piece = np.repeat(np.arange(len(start)), count)
    index = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    position = start[piece] + (index + 0.5) * length[piece] / count[piece]
    return piece, position.astype(np.int64), (length / count)[piece]


def measure_layer(layer, below, above, net, kind_clock, box, is_layer, die):
    """Per piece of signal wire on the layer, in dbu: the parts near clock wire, those beside another net's
    wire on the next track (counted per side) and the points over or under clock wire on the layers either
    side."""
    horizontal = layer["horizontal"]
    tracks = layer["tracks"]
    step = layer["pitch"]
    size = box[:, 2:] - box[:, :2]
    along = size[:, 0] > size[:, 1] if horizontal else size[:, 1] > size[:, 0]
    across = size[:, 1] > size[:, 0] if horizontal else size[:, 0] > size[:, 1]
    columns = die // step + 2

    # Pieces in the layer's direction. Wrong-way jogs count as far.
    mine = np.flatnonzero(is_layer & along)
    track_position, start, end = centre_lines(box[mine], horizontal)
    row, off_track = nearest_track(tracks, track_position)

    # Net of every cell, and the clock cells
    owner = np.zeros((len(tracks), columns), dtype=np.int32)
    extent_low = box[mine, 0] if horizontal else box[mine, 1]
    extent_high = box[mine, 2] if horizontal else box[mine, 3]
    piece, column = spans(extent_low, extent_high, step)
    owner[row[piece], column] = net[mine][piece] + 1
    clock = np.zeros((len(tracks) + 2 * NEAR_TRACKS, columns), dtype=bool)
    on_clock = kind_clock[net[mine][piece]]
    clock[row[piece][on_clock] + NEAR_TRACKS, column[on_clock]] = True

    # Clock wire on the layers below and above, which run across this one
    crossing = np.zeros((len(tracks) + 1, columns), dtype=np.int32)
    for other_mask in (below, above):
        if other_mask is None:
            continue
        other_size = box[:, 2:] - box[:, :2]
        other_along = (other_size[:, 1] > other_size[:, 0]) if horizontal else (other_size[:, 0] > other_size[:, 1])
        chosen = np.flatnonzero(other_mask & other_along & kind_clock[net])
        if len(chosen) == 0:
            continue
        position, low, high = centre_lines(box[chosen], not horizontal)
        first = np.searchsorted(tracks, low, side="left")
        last = np.searchsorted(tracks, high, side="right")
        keep = last > first
        np.add.at(crossing, (first[keep], position[keep] // step), 1)
        np.add.at(crossing, (last[keep], position[keep] // step), -1)
    crossing = np.cumsum(crossing, axis=0)[:-1] > 0

    # Signal centre lines, point by point
    signal = ~kind_clock[net[mine]]
    point_piece, position, weight = samples(start[signal], end[signal], step)
    signal_pieces = np.flatnonzero(signal)
    point_row = row[signal_pieces][point_piece]
    point_column = position // step
    point_net = net[mine][signal_pieces][point_piece] + 1

    near_first = clock[point_row + NEAR_TRACKS - 1, point_column] | clock[point_row + NEAR_TRACKS + 1, point_column]
    near = near_first.copy()
    for distance in range(2, NEAR_TRACKS + 1):
        near |= clock[point_row + NEAR_TRACKS - distance, point_column]
        near |= clock[point_row + NEAR_TRACKS + distance, point_column]
    sides = np.zeros(len(point_row))
    for distance in (-1, 1):
        neighbour_row = point_row + distance
        inside = (neighbour_row >= 0) & (neighbour_row < len(tracks))
        neighbour = np.zeros(len(point_row), dtype=np.int32)
        neighbour[inside] = owner[neighbour_row[inside], point_column[inside]]
        sides += (neighbour != 0) & (neighbour != point_net)
    crossed = crossing[point_row, point_column]

    count = len(signal_pieces)
    result = {
        "near": np.bincount(point_piece, weights=weight * near, minlength=count),
        "near_first": np.bincount(point_piece, weights=weight * near_first, minlength=count),
        "sides": np.bincount(point_piece, weights=weight * sides, minlength=count),
        "crossings": np.bincount(point_piece, weights=crossed, minlength=count),
    }
    wrong_way = np.flatnonzero(is_layer & across & ~kind_clock[net])
    wrong_length = (np.abs(size[wrong_way, 0] - size[wrong_way, 1])).astype(float)
    off = off_track[signal_pieces] > step // 4
    return {
        "signal_net": net[mine][signal_pieces],
        **result,
        "wrong_way_length": wrong_length,
        "off_track_length": float((end - start)[signal_pieces][off].sum()),
        "clock_length": float((end - start)[~signal].sum()),
    }


def measure(folder):
    folder = Path(folder)
    layers = read_layers(folder / "layers.tsv")
    nets = read_table(folder / "nets.tsv")
    net_ids = np.array([int(row["net_id"]) for row in nets])
    if not np.array_equal(net_ids, np.arange(len(nets))):
        raise NeighbourError(f"{folder / 'nets.tsv'}: net ids are not 0 to {len(nets) - 1} in order")
    kind_clock = np.array([row["kind"] == "clock" for row in nets])
    if not kind_clock.any():
        raise NeighbourError(f"{folder / 'nets.tsv'}: no clock nets")
    net, layer_name, box = read_pieces(folder / "pieces.tsv")
    if net.max() >= len(nets):
        raise NeighbourError(f"{folder / 'pieces.tsv'}: a piece of net {net.max()}, which nets.tsv lacks")
    unknown = set(np.unique(layer_name)) - set(LAYERS)
    if unknown:
        raise NeighbourError(f"{folder / 'pieces.tsv'}: wire on {', '.join(sorted(unknown))}")
    if not kind_clock[net].any():
        raise NeighbourError(f"{folder / 'pieces.tsv'}: no routed clock wire")
    die = int(box.max()) + 1

    units = layers["M2"]["units"]
    size = len(nets)
    columns = {f"{quantity}_{layer}": np.zeros(size) for layer in LAYERS
               for quantity in ("length", "near", "near_first", "sides", "crossings")}
    summary = {}
    for index, name in enumerate(LAYERS):
        is_layer = layer_name == name
        below = layer_name == LAYERS[index - 1] if index > 0 else None
        above = layer_name == LAYERS[index + 1] if index + 1 < len(LAYERS) else None
        found = measure_layer(layers[name], below, above, net, kind_clock, box, is_layer, die)
        owner = found["signal_net"]
        for quantity in ("near", "near_first", "sides"):
            columns[f"{quantity}_{name}"] += np.bincount(owner, weights=found[quantity], minlength=size) / units
        columns[f"crossings_{name}"] += np.bincount(owner, weights=found["crossings"], minlength=size)

        # Centre-line length of every piece, as the layer RC check sums it
        size_of_piece = box[is_layer, 2:] - box[is_layer, :2]
        piece_length = np.abs(size_of_piece[:, 0] - size_of_piece[:, 1]).astype(float)
        columns[f"length_{name}"] += np.bincount(net[is_layer], weights=piece_length, minlength=size) / units
        summary[name] = {
            "wrong_way_um": found["wrong_way_length"].sum() / units,
            "off_track_um": found["off_track_length"] / units,
            "clock_um": found["clock_length"] / units,
        }

    table = {
        "net": [row["net"] for row in nets],
        "kind": np.array([row["kind"] for row in nets]),
        "rule": [row["rule"] for row in nets],
        **columns,
        **{f"vias_{cut}": np.array([int(row[f"vias_{cut}"]) for row in nets]) for cut in CUTS},
        "capacitance_ff": np.array([float(row["capacitance_ff"]) for row in nets]),
    }
    return table, summary


def write_net_table(path, table):
    names = list(table)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(names)
        for index in range(len(table["net"])):
            row = []
            for name in names:
                value = table[name][index]
                if name.startswith(("length_", "near_", "near_first_", "sides_")):
                    row.append(f"{value:.4f}")
                elif name.startswith(("crossings_", "vias_")):
                    row.append(f"{int(value)}")
                else:
                    row.append(value)
            writer.writerow(row)


def read_net_table(path):
    rows = read_table(path)
    try:
        table = {name: np.array([float(row[name]) for row in rows]) for name in rows[0]
                 if name not in ("net", "kind", "rule")}
    except ValueError as error:
        raise NeighbourError(f"{path}: cannot read a net line ({error})")
    table["net"] = [row["net"] for row in rows]
    table["kind"] = np.array([row["kind"] for row in rows])
    return table


def fit(columns, target):
    """Least squares without intercept, as the layer RC check fits, with standard errors and the
    covariance of the coefficients."""
    solution, _, rank, _ = np.linalg.lstsq(columns, target, rcond=None)
    if rank < columns.shape[1]:
        raise NeighbourError("the fit is underdetermined")
    residual = target - columns @ solution
    freedom = max(len(target) - columns.shape[1], 1)
    covariance = residual @ residual / freedom * np.linalg.inv(columns.T @ columns)
    return solution, np.sqrt(np.diag(covariance)), covariance


def chosen_nets(table):
    total = sum(table[f"length_{layer}"] for layer in LAYERS)
    return (table["kind"] == "signal") & (total >= MIN_NET_LENGTH_UM)


def fit_run(table):
    """Per layer: one value on all wire, then near and far values where the layer has the near wire for it."""
    chosen = chosen_nets(table)
    capacitance = table["capacitance_ff"][chosen]
    length = np.column_stack([table[f"length_{layer}"][chosen] for layer in FIT_LAYERS])
    single, single_error, single_covariance = fit(length, capacitance)

    columns = []
    names = []
    for layer in FIT_LAYERS:
        near = table[f"near_{layer}"][chosen]
        total = table[f"length_{layer}"][chosen]
        if near.sum() >= MIN_NEAR_LENGTH_UM and (near > 0).sum() >= MIN_NEAR_NETS:
            columns += [near, total - near]
            names += [(layer, "near"), (layer, "far")]
        else:
            columns.append(total)
            names.append((layer, "all"))
    split, split_error, _ = fit(np.column_stack(columns), capacitance)

    values = {}
    for position, layer in enumerate(FIT_LAYERS):
        wire = length[:, position].sum()
        near = table[f"near_{layer}"][chosen].sum()
        values[layer] = {
            "nets": int(chosen.sum()),
            "wire_um": wire,
            "near_share": near / wire,
            "near_first_share": table[f"near_first_{layer}"][chosen].sum() / wire,
            "sides": table[f"sides_{layer}"][chosen].sum() / wire,
            "crossings_per_100um": 100.0 * table[f"crossings_{layer}"][chosen].sum() / wire,
            "c_all": single[position],
            "c_all_error": single_error[position],
        }
        for kind in ("near", "far", "all"):
            if (layer, kind) in names:
                at = names.index((layer, kind))
                values[layer][f"c_{kind}_split"] = split[at]
                values[layer][f"c_{kind}_split_error"] = split_error[at]
    correlation = single_covariance / np.outer(single_error, single_error)
    return values, correlation


def print_run(name, values, summary):
    print(f"wire neighbours: {name}: {next(iter(values.values()))['nets']} signal nets of at least "
          f"{MIN_NET_LENGTH_UM:g} um; near means clock wire within {NEAR_TRACKS} tracks on the same layer")
    print("wire neighbours: layer  wire um  near %  first %  sides  cross/100um  C all (fF/um)      "
          "C near            C far             clock um")
    for layer, value in values.items():
        if "c_near_split" in value:
            split = (f"{value['c_near_split']:.4f} +-{value['c_near_split_error']:.4f}  "
                     f"{value['c_far_split']:.4f} +-{value['c_far_split_error']:.4f}")
        else:
            split = f"{'too little near wire':17s} {value['c_all_split']:.4f} +-{value['c_all_split_error']:.4f}"
        print(f"wire neighbours: {layer:5s} {value['wire_um']:8.0f}  {100 * value['near_share']:5.2f}   "
              f"{100 * value['near_first_share']:5.2f}  {value['sides']:5.3f}  {value['crossings_per_100um']:8.2f}     "
              f"{value['c_all']:.4f} +-{value['c_all_error']:.4f}  {split}  {summary[layer]['clock_um']:8.0f}")


def write_fit(path, name, values, summary):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["run", "layer", "signal_wire_um", "near_share_pct", "near_first_track_share_pct",
                         "occupied_sides", "clock_crossings_per_100um", "c_all_ff_per_um", "c_all_error",
                         "c_near_ff_per_um", "c_near_error", "c_far_ff_per_um", "c_far_error", "clock_wire_um",
                         "wrong_way_signal_um", "off_track_signal_um"])
        for layer, value in values.items():
            writer.writerow([name, layer, f"{value['wire_um']:.0f}", f"{100 * value['near_share']:.3f}",
                             f"{100 * value['near_first_share']:.3f}", f"{value['sides']:.4f}",
                             f"{value['crossings_per_100um']:.3f}", f"{value['c_all']:.5f}",
                             f"{value['c_all_error']:.5f}",
                             f"{value.get('c_near_split', float('nan')):.5f}",
                             f"{value.get('c_near_split_error', float('nan')):.5f}",
                             f"{value.get('c_far_split', value.get('c_all_split')):.5f}",
                             f"{value.get('c_far_split_error', value.get('c_all_split_error')):.5f}",
                             f"{summary[layer]['clock_um']:.0f}", f"{summary[layer]['wrong_way_um']:.1f}",
                             f"{summary[layer]['off_track_um']:.1f}"])


def command_measure(args):
    folder = Path(args.folder)
    table, summary = measure(folder)
    if args.check_nets:
        check_against(table, args.check_nets)
    write_net_table(folder / "neighbours.tsv", table)
    values, _ = fit_run(table)
    print_run(args.name, values, summary)
    write_fit(folder / "fit.tsv", args.name, values, summary)
    return 0


def check_against(table, path):
    """The layer RC check's own table of the same database must give every net the same lengths and
    capacitance, so that the near and far split adds up to the wire that the check fitted."""
    rows = {row["net"]: row for row in read_table(path)}
    if set(rows) != set(table["net"]):
        raise NeighbourError(f"{path}: its nets differ from the database's ({len(rows)} against {len(table['net'])})")
    worst = 0.0
    for index, name in enumerate(table["net"]):
        row = rows[name]
        for layer in LAYERS:
            worst = max(worst, abs(float(row[f"length_{layer}_um"]) - table[f"length_{layer}"][index]))
        if abs(float(row["capacitance_ff"]) - table["capacitance_ff"][index]) > 1e-6:
            raise NeighbourError(f"{path}: net {name} has another capacitance")
    if worst > 0.002:
        raise NeighbourError(f"{path}: wire lengths differ by up to {worst:.4f} um")
    print(f"wire neighbours: lengths and capacitance equal {path} for all {len(rows)} nets")


def read_model(path):
    """Per-layer capacitance of the wire model, fF/um."""
    values = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NeighbourError(f"cannot read {path} ({error.strerror})")
    for match in re.finditer(r"^set_layer_rc -layer (M\d) .*-capacitance (\S+)", text, re.MULTILINE):
        values[match[1]] = float(match[2])
    missing = [layer for layer in FIT_LAYERS if layer not in values]
    if missing:
        raise NeighbourError(f"{path}: no capacitance for {', '.join(missing)}")
    return values


def read_judge(path):
    """Per-layer capacitance deviation that the layer RC check printed, in %, against the model then in force."""
    values = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NeighbourError(f"cannot read {path} ({error.strerror})")
    for match in re.finditer(r"^rc correlation: (M\d)\s+\S+\s+\S+ \+-\s*\S+\s+\S+%\s+(\S+)\s+(\S+) \+-\s*\S+\s+(\S+)%",
                             text, re.MULTILINE):
        values[match[1]] = (float(match[2]), float(match[3]), float(match[4]))
    missing = [layer for layer in FIT_LAYERS if layer not in values]
    if missing:
        raise NeighbourError(f"{path}: no layer line for {', '.join(missing)}")
    return values


def run_arrays(table):
    chosen = chosen_nets(table)
    return {
        "length": np.column_stack([table[f"length_{layer}"][chosen] for layer in FIT_LAYERS]),
        "near": np.column_stack([table[f"near_{layer}"][chosen] for layer in FIT_LAYERS]),
        "sides": np.column_stack([table[f"sides_{layer}"][chosen] for layer in FIT_LAYERS]),
        "vias": np.column_stack([table[f"vias_{cut}"][chosen] for cut in CUTS]),
        "capacitance": table["capacitance_ff"][chosen],
    }


def deviation(model, value):
    return 100.0 * (model - value) / value


def write_tsv(path, generator, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {generator}\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def command_compare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    model = read_model(args.model)
    judges = {}
    for item in args.judge or []:
        name, _, path = item.partition("=")
        judges[name] = read_judge(path)
    names = []
    arrays = {}
    fits = {}
    for item in args.run:
        name, _, folder = item.partition("=")
        if not name or not folder:
            raise NeighbourError(f"--run wants NAME=FOLDER, not '{item}'")
        table = read_net_table(Path(folder) / "neighbours.tsv")
        if not (table["kind"] == "clock").any():
            raise NeighbourError(f"{folder}: no clock nets")
        names.append(name)
        arrays[name] = run_arrays(table)
        fits[name] = fit_run(table)
        fits[name][0]["clock_um"] = {layer: table[f"length_{layer}"][table["kind"] == "clock"].sum()
                                     for layer in FIT_LAYERS}
    if args.reference not in names:
        raise NeighbourError(f"the reference run {args.reference} is not among {', '.join(names)}")
    generator = f"written by flow/tech/wire_neighbours.py compare from the runs {', '.join(names)}"

    # Crowding model over every run: per layer a value per um of wire and one per um of occupied
    # neighbour track, then the single per-layer fit of what it predicts for each run's nets
    stacked = np.vstack([np.hstack([arrays[name]["length"], arrays[name]["sides"]]) for name in names])
    crowd, crowd_error, _ = fit(stacked, np.concatenate([arrays[name]["capacitance"] for name in names]))
    crowd_single = {}
    crowd_sources = {}
    for name in names:
        length = arrays[name]["length"]
        spread_by_side = np.linalg.lstsq(length, arrays[name]["sides"], rcond=None)[0]
        crowd_sources[name] = spread_by_side * crowd[len(FIT_LAYERS):][None, :]
        crowd_single[name] = crowd[:len(FIT_LAYERS)] + crowd_sources[name].sum(axis=1)

    # Per run and layer
    reference_values = fits[args.reference][0]
    layer_rows = []
    for name in names:
        values = fits[name][0]
        total_wire = sum(values[layer]["wire_um"] for layer in FIT_LAYERS)
        for position, layer in enumerate(FIT_LAYERS):
            value = values[layer]
            c_all = value["c_all"]
            near_part = 0.0
            if "c_near_split" in value:
                near_part = ((value["near_share"] - reference_values[layer]["near_share"])
                             * (value["c_near_split"] - value["c_far_split"]))
            crowd_part = crowd_single[name][position] - crowd_single[args.reference][position]
            judge = judges.get(name, {}).get(layer)
            layer_rows.append([
                name, layer, f"{value['wire_um']:.0f}", f"{100 * value['wire_um'] / total_wire:.2f}",
                f"{100 * value['near_share']:.2f}", f"{100 * value['near_first_share']:.2f}",
                f"{value['sides']:.3f}", f"{value['crossings_per_100um']:.1f}", f"{values['clock_um'][layer]:.0f}",
                f"{c_all:.4f}", f"{value['c_all_error']:.4f}",
                f"{value.get('c_near_split', float('nan')):.4f}", f"{value.get('c_near_split_error', float('nan')):.4f}",
                f"{value.get('c_far_split', value.get('c_all_split')):.4f}",
                f"{value.get('c_far_split_error', value.get('c_all_split_error')):.4f}",
                f"{model[layer]:.4f}", f"{deviation(model[layer], c_all):+.2f}",
                "" if judge is None else f"{judge[0]:.4f}", "" if judge is None else f"{judge[2]:+.1f}",
                f"{deviation(model[layer], c_all - near_part):+.2f}",
                f"{crowd_single[name][position]:.4f}",
                f"{deviation(model[layer], c_all - crowd_part):+.2f}",
            ])
    write_tsv(out / "layers.tsv", generator,
              ["run", "layer", "signal_wire_um", "layer_share_pct", "near_clock_pct", "near_first_track_pct",
               "occupied_sides", "clock_crossings_per_100um", "clock_wire_um", "c_ff_per_um", "c_error",
               "c_near_clock", "c_near_error", "c_far", "c_far_error", "c_model", "deviation_pct",
               "c_model_then", "deviation_then_pct", "deviation_near_held_pct", "c_crowding_model",
               "deviation_crowding_held_pct"], layer_rows)

    # Moves between runs, and the parts that the near-clock share and the crowding account for
    move_rows = []
    for pair in args.move:
        before, _, after = pair.partition(":")
        if before not in names or after not in names:
            raise NeighbourError(f"--move {pair}: both runs must be given with --run")
        for position, layer in enumerate(FIT_LAYERS):
            old = fits[before][0][layer]
            new = fits[after][0][layer]
            move = new["c_all"] - old["c_all"]
            near_part = float("nan")
            if "c_near_split" in new:
                near_part = (new["near_share"] - old["near_share"]) * (new["c_near_split"] - new["c_far_split"])
            sources = crowd_sources[after][position] - crowd_sources[before][position]
            move_rows.append([before, after, layer, f"{move:+.4f}", f"{100 * move / old['c_all']:+.2f}",
                              f"{near_part:+.4f}", f"{sources.sum():+.4f}",
                              *[f"{source:+.4f}" for source in sources]])
    write_tsv(out / "moves.tsv", generator,
              ["before", "after", "layer", "move_ff_per_um", "move_pct", "near_clock_part", "crowding_part",
               *[f"crowding_of_{layer}" for layer in FIT_LAYERS]], move_rows)

    # Mix of the routed signal wire and the collinearity of the layer columns
    run_rows = []
    edges = LENGTH_CLASSES
    for name in names:
        length = arrays[name]["length"]
        net_length = length.sum(axis=1)
        classes = np.digitize(net_length, edges[1:-1])
        by_class = [100 * net_length[classes == index].sum() / net_length.sum() for index in range(len(edges) - 1)]
        m2_by_class = [100 * length[classes == index, 0].sum() / length[:, 0].sum() for index in range(len(edges) - 1)]
        m6_by_class = [100 * length[classes == index, 4].sum() / length[:, 4].sum() for index in range(len(edges) - 1)]
        correlation = fits[name][1]
        lower_vias = arrays[name]["vias"][:, :2].sum() / length[:, 0].sum()
        values = fits[name][0]
        pairs = []
        for first, second in (("M2", "M3"), ("M6", "M7")):
            wire = values[first]["wire_um"] + values[second]["wire_um"]
            pairs.append((values[first]["c_all"] * values[first]["wire_um"]
                          + values[second]["c_all"] * values[second]["wire_um"]) / wire)
        run_rows.append([name, len(net_length), *[f"{value:.1f}" for value in by_class],
                         *[f"{value:.1f}" for value in m2_by_class], *[f"{value:.1f}" for value in m6_by_class],
                         f"{lower_vias:.3f}", f"{np.corrcoef(length[:, 0], length[:, 1])[0, 1]:.3f}",
                         f"{np.corrcoef(length[:, 4], length[:, 5])[0, 1]:.3f}",
                         f"{correlation[0, 1]:.3f}", f"{correlation[4, 5]:.3f}",
                         *[f"{value:.4f}" for value in pairs]])
    classes = [f"{edges[index]:g}_to_{edges[index + 1]:g}um" for index in range(len(edges) - 1)]
    write_tsv(out / "runs.tsv", generator,
              ["run", "signal_nets", *[f"wire_pct_{name}" for name in classes],
               *[f"m2_pct_{name}" for name in classes], *[f"m6_pct_{name}" for name in classes],
               "v1_v2_per_m2_um", "length_correlation_m2_m3", "length_correlation_m6_m7",
               "coefficient_correlation_m2_m3", "coefficient_correlation_m6_m7", "c_m2_m3_together",
               "c_m6_m7_together"], run_rows)

    # Pooled crowding model and the spread of each layer's value between runs, as fitted and as it predicts
    crowd_rows = []
    for position, layer in enumerate(FIT_LAYERS):
        single = np.array([fits[name][0][layer]["c_all"] for name in names])
        predicted = np.array([crowd_single[name][position] for name in names])
        own = []
        for name in names:
            sides = arrays[name]["sides"][:, position].sum() / arrays[name]["length"][:, position].sum()
            own.append(crowd[position] + crowd[len(FIT_LAYERS) + position] * sides)
        own = np.array(own)
        crowd_rows.append([layer, f"{crowd[position]:.4f}", f"{crowd_error[position]:.4f}",
                           f"{crowd[len(FIT_LAYERS) + position]:.4f}", f"{crowd_error[len(FIT_LAYERS) + position]:.4f}",
                           f"{100 * (single.max() - single.min()) / single.mean():.1f}",
                           f"{100 * (predicted.max() - predicted.min()) / predicted.mean():.1f}",
                           f"{np.abs(predicted - single).max():.4f}",
                           f"{100 * (own.max() - own.min()) / own.mean():.1f}"])
    write_tsv(out / "crowding.tsv", generator,
              ["layer", "c_per_um", "c_error", "c_per_um_of_occupied_side", "c_side_error", "spread_fitted_pct",
               "spread_predicted_pct", "largest_miss_ff_per_um", "spread_of_own_value_pct"], crowd_rows)

    for file in ("layers.tsv", "moves.tsv", "runs.tsv", "crowding.tsv"):
        print(f"wire neighbours: {out / file}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    measuring = commands.add_parser("measure", help="per-net table and fit of one routed run")
    measuring.add_argument("--folder", required=True, help="folder of flow/wire_neighbours.tcl's output")
    measuring.add_argument("--name", required=True, help="the run's name in the runs table")
    measuring.add_argument("--check-nets", help="the layer RC check's nets.tsv of the same database")
    comparing = commands.add_parser("compare", help="tables over several runs measured before")
    comparing.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER")
    comparing.add_argument("--reference", required=True, help="run whose near-clock share and crowding are held")
    comparing.add_argument("--model", required=True, help="the wire model, flow/layer_rc.tcl")
    comparing.add_argument("--judge", action="append", metavar="NAME=JUDGE_TXT",
                           help="the layer RC check's verdict on a run, with the model then in force")
    comparing.add_argument("--move", action="append", default=[], metavar="BEFORE:AFTER")
    comparing.add_argument("--out", required=True)
    args = parser.parse_args()
    return command_measure(args) if args.command == "measure" else command_compare(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NeighbourError as error:
        print(f"WIRE NEIGHBOURS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
