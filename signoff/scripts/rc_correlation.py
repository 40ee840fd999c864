#!/usr/bin/env python3
"""Per-layer wire R and C and path slack of the routed block, the flow's estimate against extraction."""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# a layer needs this much routed wire, on this many nets, for a fit
MIN_LENGTH_UM = 1000.0
MIN_NETS = 100

# nets shorter than this are mostly pin and via capacitance
MIN_NET_LENGTH_UM = 1.0

# endpoints whose path differences are split into shares, the furthest apart first,
# and every endpoint beyond the limit
RECORDED_ENDPOINTS = 10


class CheckError(Exception):
    pass


def read_layer_rc(path):
    """Resistance (ohm/um) and capacitance (fF/um) per layer, and via resistance (ohm), from report_layer_rc."""
    text = Path(path).read_text()
    if "(kohm/um)" not in text or "(fF/um)" not in text or "(kohm)" not in text:
        raise CheckError(f"{path}: the units are not kohm/um, fF/um and kohm")
    layers = {}
    vias = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(M\d+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$", line)
        if match:
            layers[match[1]] = (1000.0 * float(match[2]), float(match[3]))
            continue
        match = re.match(r"^\s*(V\d+)\s*\|\s*(\S+)\s*$", line)
        if match:
            vias[match[1]] = 1000.0 * float(match[2])
    missing = [name for name in LAYERS if name not in layers] + [name for name in CUTS if name not in vias]
    if missing:
        raise CheckError(f"{path}: no values for {', '.join(missing)}")
    return layers, vias


def read_nets(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no nets")
    try:
        lengths = np.array([[float(row[f"length_{layer}_um"]) for layer in LAYERS] for row in rows])
        vias = np.array([[float(row[f"vias_{cut}"]) for cut in CUTS] for row in rows])
        resistance = np.array([float(row["resistance_ohm"]) for row in rows])
        capacitance = np.array([float(row["capacitance_ff"]) for row in rows])
        signal = np.array([row["kind"] == "signal" for row in rows])
    except (KeyError, ValueError, TypeError) as error:
        raise CheckError(f"{path}: cannot read a net line ({error})")
    return lengths, vias, resistance, capacitance, signal


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                slacks[row["endpoint"]] = float(row["slack_ps"])
            except (KeyError, ValueError, TypeError):
                raise CheckError(f"{path}: cannot read line {reader.line_num}")
    if not slacks:
        raise CheckError(f"{path}: no endpoints")
    return slacks


def fit(columns, target):
    """Least squares without intercept, with the standard error of each coefficient."""
    solution, _, rank, _ = np.linalg.lstsq(columns, target, rcond=None)
    if rank < columns.shape[1]:
        raise CheckError("the fit is underdetermined")
    residual = target - columns @ solution
    freedom = max(len(target) - columns.shape[1], 1)
    variance = residual @ residual / freedom
    error = np.sqrt(np.diag(variance * np.linalg.inv(columns.T @ columns)))
    spread = np.sqrt(residual @ residual / (target @ target))
    return solution, error, spread


def slack_comparison(estimate, extracted, paths):
    worst_estimate = sorted(estimate, key=estimate.get)[:paths]
    worst_extracted = sorted(extracted, key=extracted.get)[:paths]
    endpoints = sorted(set(worst_estimate) | set(worst_extracted), key=lambda name: extracted.get(name, 0.0))
    missing = [name for name in endpoints if name not in estimate or name not in extracted]
    if missing:
        raise CheckError(f"{len(missing)} endpoints are timed in one view only, such as {missing[0]}")
    return [(name, estimate[name], extracted[name], estimate[name] - extracted[name]) for name in endpoints]


def read_points(path):
    """Worst path of each recorded endpoint: (pin, arrival, required, net, wire fF) in path order, led by the
    launching register's clock pin, which has no required time."""
    paths = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no path points")
    try:
        for row in rows:
            wire = float(row["wire_ff"]) if row["wire_ff"] else None
            required = float(row["required_ps"]) if row["required_ps"] else None
            paths.setdefault(row["endpoint"], []).append(
                (row["pin"], float(row["arrival_ps"]), required, row["net"], wire))
    except (KeyError, ValueError) as error:
        raise CheckError(f"{path}: cannot read a point ({error})")
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def attribute(estimate, extracted):
    """Shares of one endpoint's difference: the launch (clock and clock-to-output), each driven net (its driver's
    delay and its wire), and the capture clock. Where the two views time different paths, the shares start at the
    first pin of their common end, and what lies before it is one share."""
    common = 0
    while (common < min(len(estimate), len(extracted))
           and estimate[-1 - common][0] == extracted[-1 - common][0]):
        common += 1
    if common == 0:
        return None
    same_path = common == len(estimate) == len(extracted)
    estimate = estimate[-common:]
    extracted = extracted[-common:]
    if same_path:
        first = "launch clock" if estimate[0][2] is None else "launch"
    else:
        first = f"before {estimate[0][0]} (paths differ)"
    shares = [(first, "", None, None, extracted[0][1] - estimate[0][1])]
    for index in range(1, len(estimate)):
        pin, arrival, _, net, _ = estimate[index]
        if net == "" and index + 1 < len(estimate):
            continue
        start = index - 1
        while start > 0 and instance_of(estimate[start][0]) == instance_of(pin):
            start -= 1
        following = index + 1 if index + 1 < len(estimate) else index
        delta = ((extracted[following][1] - extracted[start][1]) - (estimate[following][1] - estimate[start][1]))
        shares.append((net or pin, pin, estimate[index][4], extracted[index][4], delta))
    # a lower required time in the extracted view means the capture clock came earlier
    shares.append(("capture", "", None, None, estimate[-1][2] - extracted[-1][2]))
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the measure step")
    parser.add_argument("--rc-limit-pct", type=float, required=True)
    parser.add_argument("--slack-limit-ps", type=float, required=True)
    parser.add_argument("--paths", type=int, required=True)
    parser.add_argument("--fitted-out", help="writes the fitted set_layer_rc lines here")
    parser.add_argument("--refit", action="store_true", help="compare the slack of the fitted values too")
    args = parser.parse_args()
    run = Path(args.run)

    layer_range = (run / "signal_layers.txt").read_text().strip()
    match = re.fullmatch(r"M(\d)-M(\d)", layer_range)
    if not match:
        raise CheckError(f"cannot read the signal layer range '{layer_range}'")
    routed = [f"M{index}" for index in range(int(match[1]), int(match[2]) + 1)]

    flow_layers, flow_vias = read_layer_rc(run / "layer_rc.txt")
    lengths, vias, resistance, capacitance, signal = read_nets(run / "nets.tsv")

    # Fit
    #
    # Clock nets carry wider rules and are left out. Resistance is the sum of
    # every wire and via piece, so it is linear in length and via count.
    # Capacitance, couplings included, is fitted on length alone, as the
    # estimate gives vias no capacitance and its layer values must carry it.
    chosen = signal & (lengths.sum(axis=1) >= MIN_NET_LENGTH_UM)
    layer_length = lengths[chosen].sum(axis=0)
    layer_nets = (lengths[chosen] > 0).sum(axis=0)
    fitted_layers = [index for index, layer in enumerate(LAYERS)
                     if layer_length[index] >= MIN_LENGTH_UM and layer_nets[index] >= MIN_NETS]
    fitted_cuts = [index for index in range(len(CUTS)) if vias[chosen, index].sum() >= MIN_NETS]
    thin = [layer for layer in routed if LAYERS.index(layer) not in fitted_layers]
    if thin:
        raise CheckError(f"too little routed wire for a fit on {', '.join(thin)}")

    r_columns = np.hstack([lengths[chosen][:, fitted_layers], vias[chosen][:, fitted_cuts]])
    r_fit, r_error, r_spread = fit(r_columns, resistance[chosen])
    c_columns = lengths[chosen][:, fitted_layers]
    c_fit, c_error, c_spread = fit(c_columns, capacitance[chosen])

    print(f"rc correlation: {chosen.sum()} signal nets of at least {MIN_NET_LENGTH_UM:g} um, "
          f"{int(layer_length.sum())} um of wire; fit spread {100 * r_spread:.2f}% for R, {100 * c_spread:.1f}% for C")
    print("rc correlation: layer  R flow  R fit (ohm/um)  dev     C flow  C fit (fF/um)  dev     wire um   verdict")
    failed = 0
    table = []
    fitted_values = {}
    for position, index in enumerate(fitted_layers):
        layer = LAYERS[index]
        flow_r, flow_c = flow_layers[layer]
        r_value, c_value = r_fit[position], c_fit[position]
        r_dev = 100.0 * (flow_r - r_value) / r_value
        c_dev = 100.0 * (flow_c - c_value) / c_value
        fitted_values[layer] = (r_value, c_value)
        if layer in routed:
            good = abs(r_dev) <= args.rc_limit_pct and abs(c_dev) <= args.rc_limit_pct
            verdict = "pass" if good else "FAIL"
            failed += not good
        else:
            verdict = "outside the routing layers, not judged"
        table.append((layer, flow_r, r_value, r_error[position], r_dev, flow_c, c_value, c_error[position], c_dev,
                      layer_length[index], verdict))
        print(f"rc correlation: {layer:5s} {flow_r:7.2f} {r_value:7.2f} +-{r_error[position]:5.2f} {r_dev:+6.1f}%  "
              f"{flow_c:7.4f} {c_value:7.4f} +-{c_error[position]:6.4f} {c_dev:+6.1f}%  {layer_length[index]:9.0f}  {verdict}")
    for index, layer in enumerate(LAYERS):
        if index not in fitted_layers:
            print(f"rc correlation: {layer:5s} {layer_length[index]:.0f} um of routed signal wire, outside the routing "
                  f"layers {layer_range}, so neither the estimate nor extraction uses its values; not judged")
    for position, index in enumerate(fitted_cuts):
        cut = CUTS[index]
        value = r_fit[len(fitted_layers) + position]
        print(f"rc correlation: via {cut} flow {flow_vias[cut]:.2f} ohm, fit {value:.2f} ohm "
              f"({100.0 * (flow_vias[cut] - value) / value:+.1f}%)")

    with open(run / "rc_layers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "r_flow_ohm_per_um", "r_fit_ohm_per_um", "r_fit_error", "r_deviation_pct",
                         "c_flow_ff_per_um", "c_fit_ff_per_um", "c_fit_error", "c_deviation_pct", "wire_um", "verdict"])
        for row in table:
            writer.writerow([row[0]] + [f"{value:.5g}" for value in row[1:10]] + [row[10]])

    if args.fitted_out:
        with open(args.fitted_out, "w") as handle:
            handle.write("# Per-layer wire values fitted to extraction of the routed block, in kohm/um and fF/um\n")
            for layer in routed:
                r_value, c_value = fitted_values[layer]
                handle.write(f"set_layer_rc -layer {layer} -resistance {r_value / 1000.0:.5E} "
                             f"-capacitance {c_value:.5E}\n")

    # Path slack
    estimate = read_slacks(run / "slack_estimate.tsv")
    extracted = read_slacks(run / "slack_extracted.tsv")
    pairs = slack_comparison(estimate, extracted, args.paths)
    with open(run / "slack_paths.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "slack_estimate_ps", "slack_extracted_ps", "difference_ps"])
        for name, estimated, measured, difference in pairs:
            writer.writerow([name, f"{estimated:.2f}", f"{measured:.2f}", f"{difference:.2f}"])
    differences = np.array([pair[3] for pair in pairs])
    largest = max(pairs, key=lambda pair: abs(pair[3]))

    # Nets behind the endpoints beyond the limit, worst share first. The difference is the estimate's worst
    # slack less the extracted worst slack, so where it is negative the estimate's worst path reads at least as
    # low against its own extracted timing, and where it is positive the extracted worst path reads at least as
    # high on the estimate. That path is split into shares, timed in both views through the same drivers.
    estimate_paths = (read_points(run / "points_estimate.tsv"), read_points(run / "points_estimate_extracted.tsv"))
    extracted_paths = (read_points(run / "points_extracted_estimate.tsv"), read_points(run / "points_extracted.tsv"))
    lengths = {}
    with open(run / "nets.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            lengths[row["net"]] = " ".join(f"{layer}:{float(row[f'length_{layer}_um']):.0f}" for layer in LAYERS
                                           if float(row[f"length_{layer}_um"]) >= 1.0)
    beyond = [pair for pair in pairs if abs(pair[3]) > args.slack_limit_ps]
    recorded = sorted(pairs, key=lambda pair: -abs(pair[3]))[:max(RECORDED_ENDPOINTS, len(beyond))]
    unattributed = []
    with open(run / "outlier_nets.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["endpoint", "difference_ps", "path", "share", "driver_pin", "wire_estimate_ff",
                         "wire_extracted_ff", "share_ps", "layers_um"])
        for name, _, _, difference in recorded:
            label, (in_estimate, in_extraction) = (("estimate's worst", estimate_paths) if difference < 0
                                                   else ("extraction's worst", extracted_paths))
            shares = None
            if name in in_estimate and name in in_extraction:
                shares = attribute(in_estimate[name], in_extraction[name])
            if shares is None:
                unattributed.append(name)
                continue
            # a net that is slower when extracted adds to the difference
            for share, pin, wire_estimate, wire_extracted, delta in sorted(shares, key=lambda item: -abs(item[4])):
                if abs(delta) < 0.5:
                    continue
                writer.writerow([name, f"{difference:.2f}", label, share, pin,
                                 "" if wire_estimate is None else f"{wire_estimate:.2f}",
                                 "" if wire_extracted is None else f"{wire_extracted:.2f}", f"{delta:+.2f}",
                                 lengths.get(share, "")])
    print(f"rc correlation: shares of the {len(recorded)} endpoints furthest apart ({len(beyond)} beyond the limit) "
          f"in {run / 'outlier_nets.tsv'}"
          + (f"; {len(unattributed)} without a recorded path or a common end, such as {unattributed[0]}"
             if unattributed else ""))
    slack_good = abs(largest[3]) <= args.slack_limit_ps
    print(f"rc correlation: worst {args.paths} setup endpoints of each view, {len(pairs)} in all: estimate minus "
          f"extracted slack from {differences.min():+.1f} to {differences.max():+.1f} ps, mean {differences.mean():+.1f} ps")
    outside = int((np.abs(differences) > args.slack_limit_ps).sum())
    ranked = np.array(sorted(estimate.values())[:args.paths]) - np.array(sorted(extracted.values())[:args.paths])
    print(f"rc correlation: {outside} of {len(pairs)} endpoints differ by more than {args.slack_limit_ps:g} ps; "
          f"the n-th worst slacks of the two views differ by {ranked.min():+.1f} to {ranked.max():+.1f} ps")
    print(f"rc correlation: worst slack {min(estimate.values()):.1f} ps estimated, {min(extracted.values()):.1f} ps "
          f"extracted; largest difference {largest[3]:+.1f} ps at {largest[0]}, limit {args.slack_limit_ps:g} ps "
          f"{'pass' if slack_good else 'FAIL'}")
    failed += not slack_good

    if args.refit:
        refit = read_slacks(run / "slack_estimate_fitted.tsv")
        refit_pairs = slack_comparison(refit, extracted, args.paths)
        refit_differences = np.array([pair[3] for pair in refit_pairs])
        print(f"rc correlation: with the fitted values the same comparison gives {refit_differences.min():+.1f} to "
              f"{refit_differences.max():+.1f} ps, mean {refit_differences.mean():+.1f} ps (for information)")

    if failed:
        if args.fitted_out:
            print(f"rc correlation: fitted values for the flow in {args.fitted_out}")
        print(f"RC CORRELATION FAIL: {failed} of {len(routed) + 1} figures outside their limits")
        return 1
    print(f"RC CORRELATION PASS: {len(routed)} layers within {args.rc_limit_pct:g}%, "
          f"{args.paths} paths within {args.slack_limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"RC CORRELATION FAIL: {error}")
        sys.exit(1)
