#!/usr/bin/env python3
"""Layer RC fitted to extraction"""

import argparse
import csv
import sys
from collections import deque
from pathlib import Path

import numpy as np

from layer_rc import COLUMNS, first_table

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


class Network:
    """One net of a SPEF file: its pins, node capacitance (fF, coupling counted to ground) and resistors (ohm)."""
    __slots__ = ("total", "pins", "caps", "resistors")

    def __init__(self, total):
        self.total = total
        self.pins = []
        self.caps = {}
        self.resistors = []


def read_spef(path):
    """Return the network of every net of a SPEF file, by net name."""
    names, networks = {}, {}
    capacitance_unit = resistance_unit = None
    section = network = None

    def node(token):
        token = token.replace("\\", "")
        if not token.startswith("*"):
            return token
        prefix, colon, suffix = token.partition(":")
        return names.get(prefix, prefix) + colon + suffix

    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "*NAME_MAP" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
                continue
            if key.startswith("*") and not key[1:2].isdigit():
                if key == "*C_UNIT":
                    capacitance_unit = float(words[1]) * UNITS[words[2].upper()] / 1e-15
                elif key == "*R_UNIT":
                    resistance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*D_NET":
                    network = Network(float(words[2]) * capacitance_unit)
                    networks[node(words[1])] = network
                    section = None
                elif key in ("*I", "*P") and section == "*CONN":
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    network.pins.append((node(words[1]), key, words[2], cell))
                else:
                    section = key
                continue
            if section == "*CAP":
                first = node(words[1])
                network.caps[first] = network.caps.get(first, 0.0) + float(words[-1]) * capacitance_unit
            elif section == "*RES":
                network.resistors.append((node(words[1]), node(words[2]), float(words[3]) * resistance_unit))
    if capacitance_unit is None or resistance_unit is None or not networks:
        sys.exit(f"error: {path} has no *C_UNIT, no *R_UNIT or no net")
    return networks


def summed(network):
    return sum(ohms for _, _, ohms in network.resistors)


def read_pin_caps(path):
    caps = {}
    for line in path.read_text().splitlines():
        cell, pin, value = line.split()
        caps[(cell, pin)] = float(value)
    return caps


def tree(network):
    """Order the nodes from the driver; return the order and each node's parent and resistance, or None."""
    drivers = [pin for pin, kind, direction, _ in network.pins if (kind, direction) in (("*I", "O"), ("*P", "I"))]
    if len(drivers) != 1:
        return None
    neighbours = {}
    for first, second, ohms in network.resistors:
        neighbours.setdefault(first, []).append((second, ohms))
        neighbours.setdefault(second, []).append((first, ohms))
    order, parent = [drivers[0]], {drivers[0]: (None, 0.0)}
    queue = deque(order)
    while queue:
        current = queue.popleft()
        for other, ohms in neighbours.get(current, []):
            if other not in parent:
                parent[other] = (current, ohms)
                order.append(other)
                queue.append(other)
    return order, parent


def loads(network, pin_caps):
    """Return the load pins and their input capacitance (fF); ports count as no load."""
    return {pin: pin_caps.get((cell, pin.rpartition(":")[2]), 0.0) if kind == "*I" else 0.0
            for pin, kind, direction, cell in network.pins if (kind, direction) in (("*I", "I"), ("*P", "O"))}


def wire_delays(networks, pin_caps):
    """Return the Elmore delay (ps) from the driver to every load pin of every net, by net and pin."""
    delays = {}
    for name, network in networks.items():
        shape = tree(network)
        if shape is None:
            continue
        order, parent = shape
        pins = loads(network, pin_caps)
        downstream = {node: network.caps.get(node, 0.0) + pins.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        arrival = {order[0]: 0.0}
        for node in order[1:]:
            above, ohms = parent[node]
            arrival[node] = arrival[above] + 1e-3 * ohms * downstream[node]
        for pin in pins:
            if pin in arrival:
                delays[(name, pin)] = arrival[pin]
    return delays


def fit(columns, values, first, sizes, share):
    """Least squares per layer, held at or above a tenth of the first value.

    Each sample's error is taken to grow with the square root of its size, as a sum of independent errors along the wire
    would. Without that weight the longest nets set the fit, and the short nets that make up most timing paths come out
    about 10% high. Each sample's share then gives every level the same total weight, so that the top's many nets do not
    set the lane's values.
    """
    weight = np.sqrt(share / np.maximum(sizes, 1e-3 * sizes.max()))
    solution, *_ = np.linalg.lstsq(columns * weight[:, None], values * weight, rcond=None)
    return np.maximum(solution, 0.1 * first)


def shares(counts):
    """Return each sample's share, so that every level's samples weigh the same in total."""
    total = sum(counts)
    return np.concatenate([np.full(count, total / (len(counts) * count)) for count in counts])


def describe(label, estimate, extracted, least, unit):
    total = estimate.sum() / extracted.sum() - 1.0
    chosen = extracted >= least
    quartiles = np.percentile(estimate[chosen] / extracted[chosen] - 1.0, [25, 50, 75])
    rms = np.sqrt(np.mean((estimate - extracted) ** 2))
    print(f"fit: {label}: total {estimate.sum():.1f} against {extracted.sum():.1f} {unit} extracted, {100 * total:+.2f}%, "
          f"residual {rms:.3g} {unit} rms, quartiles {' '.join(f'{100 * q:+.1f}%' for q in quartiles)}")


def read_level(samples, extracted_path, layers):
    """Return a level's nets with their lengths by layer, extracted capacitance and resistances, and the SPEF files."""
    print(f"fit: reading {extracted_path}", flush=True)
    extracted = read_spef(extracted_path)

    # Read the estimates that price one layer at 1 fF/um, so that each net's capacitance there is its length on that layer
    print(f"fit: reading the lengths in {samples}", flush=True)
    vias = read_spef(samples / "global_route.vias.spef")
    nets = sorted(name for name in vias if name in extracted)
    print(f"fit: {len(nets)} nets in both, {len(vias) - len(nets)} only at global route, "
          f"{len(extracted) - len(nets)} only extracted")
    if len(nets) < 0.999 * max(len(vias), len(extracted)):
        sys.exit(f"error: the global route in {samples} and {extracted_path} are not of the same layout")
    length_c = np.zeros((len(nets), len(layers)))
    length_r = np.zeros((len(nets), len(layers)))
    for column, layer in enumerate(layers):
        priced = read_spef(samples / f"global_route.{layer}.spef")
        length_c[:, column] = [priced[name].total - vias[name].total for name in nets]
        length_r[:, column] = [(summed(priced[name]) - summed(vias[name])) / 1e3 for name in nets]
    return {
        "samples": samples, "extracted": extracted, "vias": vias, "nets": nets,
        "length_c": length_c, "length_r": length_r,
        "capacitance": np.array([extracted[name].total for name in nets]),
        "resistance": np.array([summed(extracted[name]) for name in nets]),
        "via_resistance": np.array([summed(vias[name]) for name in nets]),
    }


def level_delays(level, layers, used):
    """Return a level's Elmore delays at every load pin: extracted, vias only, and the part of each fitted layer at 1 kohm/um."""
    samples = level["samples"]
    pin_caps = read_pin_caps(samples / "pin_caps.txt")
    routed = wire_delays(level["extracted"], pin_caps)
    base = wire_delays(read_spef(samples / "delay.vias.spef"), pin_caps)
    pins = [key for key in base if key in routed]
    by_layer = np.zeros((len(pins), len(layers)))
    for column, layer in enumerate(layers):
        if used[column]:
            priced = wire_delays(read_spef(samples / f"delay.{layer}.spef"), pin_caps)
            by_layer[:, column] = [priced[key] - base[key] for key in pins]
    print(f"fit: {samples.name}: {len(pins)} load pins", flush=True)
    return by_layer, np.array([base[key] for key in pins]), np.array([routed[key] for key in pins])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--step", choices=["capacitance", "table"], required=True,
                        help="fit the capacitance for the delay samples, or fit the whole table from both samples")
    parser.add_argument("--platform", type=Path, required=True, help="the installed platform, for the rows that are not fitted")
    parser.add_argument("--level", nargs="+", required=True, help="the levels fitted together")
    parser.add_argument("--samples", type=Path, nargs="+", required=True,
                        help="the folder that layer_rc_samples.tcl wrote, one a level")
    parser.add_argument("--extracted", type=Path, nargs="+", required=True, help="sign-off's SPEF of the same layout, one a level")
    parser.add_argument("--run", nargs="+", help="the run whose layout and extraction are fitted, one a level")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--clock-layer", default="M5")
    parser.add_argument("--least-length", type=float, default=2000.0, help="um of wire that a row needs to be fitted")
    parser.add_argument("--record", type=Path, help="CSV of the samples, a row a net")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    layers = args.layers
    if not len(args.level) == len(args.samples) == len(args.extracted):
        parser.error("give one --samples and one --extracted for each --level")
    if args.step == "table" and not (args.run and len(args.run) == len(args.level) and args.out):
        parser.error("the table needs one --run for each --level, and --out")

    # read every level and stack their nets
    levels = [read_level(samples, extracted, layers) for samples, extracted in zip(args.samples, args.extracted)]
    length_c = np.vstack([level["length_c"] for level in levels])
    length_r = np.vstack([level["length_r"] for level in levels])
    capacitance = np.concatenate([level["capacitance"] for level in levels])
    resistance = np.concatenate([level["resistance"] for level in levels])
    via_resistance = np.concatenate([level["via_resistance"] for level in levels])
    net_count = len(capacitance)
    net_share = shares([len(level["nets"]) for level in levels])

    # fit the capacitance of the layers with enough wire, and keep the platform's values for the others
    first = {row["layer"]: row for row in first_table(args.platform, layers, args.clock_layer)}
    first_c = np.array([float(first[name]["c_ff_per_um"]) for name in layers])
    first_r = np.array([float(first[name]["r_kohm_per_um"]) for name in layers])
    used = length_c.sum(axis=0) >= args.least_length
    fitted_c, fitted_r = first_c.copy(), first_r.copy()
    fitted_c[used] = fit(length_c[:, used], capacitance - length_c[:, ~used] @ first_c[~used], first_c[used], capacitance, net_share)
    wire = dict(zip(layers, length_c.sum(axis=0)))
    for name, level in zip(args.level, levels):
        level_wire = level["length_c"].sum(axis=0)
        print(f"fit: {name}: global route wire " + ", ".join(f"{layer} {value:.0f} um" for layer, value in zip(layers, level_wire)))
    print(f"fit: layers fitted: {' '.join(n for n, u in zip(layers, used) if u)}")
    for name, level in zip(args.level, levels):
        describe(f"{name} capacitance before", level["length_c"] @ first_c, level["capacitance"], 1.0, "fF")
        describe(f"{name} capacitance after", level["length_c"] @ fitted_c, level["capacitance"], 1.0, "fF")

    # hand the fitted capacitance to every level's delay samples
    if args.step == "capacitance":
        values = " ".join(f"{name} {value:.6g}" for name, value in zip(layers, fitted_c))
        fitted = " ".join(name for name, flag in zip(layers, used) if flag)
        for level in levels:
            (level["samples"] / "capacitance.tcl").write_text(
                f"set fitted_capacitance [dict create {values}]\nset fitted_layers {{{fitted}}}\n")
            print(f"fit: capacitance for the delay samples in {level['samples'] / 'capacitance.tcl'}")
        return

    # fit the resistance of each layer to the summed resistance of the nets, less the estimate's own vias
    fitted_r[used] = fit(length_r[:, used], (resistance - via_resistance) / 1e3 - length_r[:, ~used] @ first_r[~used], first_r[used],
                         resistance, net_share)
    describe("summed resistance before", 1e3 * length_r @ first_r + via_resistance, resistance, 100.0, "ohm")
    describe("summed resistance after", 1e3 * length_r @ fitted_r + via_resistance, resistance, 100.0, "ohm")

    # Scale the resistance of every fitted layer by one factor, fitted to the wire delays at the load pins. The router
    # reaches the pins with short branches and via stacks that the estimate places elsewhere in its tree, so equal
    # sums of resistance still give unequal delays. One factor keeps the layers in the proportions that the sums give.
    print("fit: wire delays at every load pin", flush=True)
    delays = [level_delays(level, layers, used) for level in levels]
    by_layer = np.vstack([part[0] for part in delays])
    via_delay = np.concatenate([part[1] for part in delays])
    targets = np.concatenate([part[2] for part in delays])
    pin_count = len(targets)
    summed_r = fitted_r.copy()
    pin_share = shares([len(part[2]) for part in delays])
    factor = fit((by_layer @ fitted_r)[:, None], targets - via_delay, np.ones(1), targets, pin_share)[0]
    print(f"fit: {pin_count} load pins, resistance factor {factor:.3f}")
    fitted_r[used] *= factor
    for name, (level_by_layer, level_vias, level_targets) in zip(args.level, delays):
        describe(f"{name} wire delay at the platform resistance", level_by_layer @ first_r + level_vias, level_targets, 0.5, "ps")
        describe(f"{name} wire delay at the summed resistance", level_by_layer @ summed_r + level_vias, level_targets, 0.5, "ps")
        describe(f"{name} wire delay after", level_by_layer @ fitted_r + level_vias, level_targets, 0.5, "ps")

    # Fit the clock row to the clock nets at placement, the only estimate that takes it, by their totals. Vias are left
    # out of the resistance because they stand mostly at the pins, where a resistance spread along the wire would
    # overstate the delay.
    clock_length_c, clock_length_r, clock_c, clock_r, signal_length, signal_c, clock_sets = [], [], [], [], [], [], []
    for level in levels:
        placement = read_spef(level["samples"] / "placement.spef")
        clocks = set((level["samples"] / "clock_nets.txt").read_text().split())
        clock_sets.append(clocks)
        extracted, vias = level["extracted"], level["vias"]
        for name in level["nets"]:
            if name not in placement:
                continue
            if name in clocks:
                clock_length_c.append(placement[name].total)
                clock_length_r.append(summed(placement[name]) / 1e3)
                clock_c.append(extracted[name].total)
                clock_r.append(summed(extracted[name]) - summed(vias[name]))
            else:
                signal_length.append(placement[name].total)
                signal_c.append(extracted[name].total)
    if not clock_c:
        sys.exit("error: no clock net is both estimated at placement and extracted")
    clock_length_c, clock_c, signal_length, signal_c = map(np.array, (clock_length_c, clock_c, signal_length, signal_c))
    clock_row = {"r_kohm_per_um": sum(clock_r) / sum(clock_length_r) / 1e3, "c_ff_per_um": clock_c.sum() / clock_length_c.sum()}
    print(f"fit: {len(clock_c)} clock nets, {clock_length_c.sum():.0f} um at placement")
    describe("clock capacitance before", clock_length_c * float(first["clock"]["c_ff_per_um"]), clock_c, 1.0, "fF")
    describe("clock capacitance after", clock_length_c * clock_row["c_ff_per_um"], clock_c, 1.0, "fF")

    # show the signal wire at placement, which keeps the platform's row
    describe("signal capacitance at placement", signal_length * float(first["signal"]["c_ff_per_um"]), signal_c, 1.0, "fF")

    # keep the samples
    if args.record:
        with args.record.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "net", "clock"] + [f"length_{name}" for name in layers] + ["c_ff"])
            for name, level, clocks in zip(args.level, levels, clock_sets):
                for index, net in enumerate(level["nets"]):
                    writer.writerow([name, net, int(net in clocks)] + [f"{value:.3f}" for value in level["length_c"][index]]
                                    + [f"{level['capacitance'][index]:.4f}"])

    # write the table
    runs = " and ".join(args.run)
    rows = []
    for index, name in enumerate(layers):
        source = f"fitted to {net_count} nets and {pin_count} load pins of {runs}"
        rows.append({"layer": name, "r_kohm_per_um": f"{fitted_r[index]:.6g}", "c_ff_per_um": f"{fitted_c[index]:.6g}",
                     "source": source if used[index] else f"{first[name]['source']}, {wire[name]:.0f} um in {runs}"})
    rows.append(first["signal"])
    rows.append({"layer": "clock", "r_kohm_per_um": f"{clock_row['r_kohm_per_um']:.6g}",
                 "c_ff_per_um": f"{clock_row['c_ff_per_um']:.6g}",
                 "source": f"fitted to {len(clock_c)} clock nets of {runs} at placement"})
    inputs = " and ".join(f"of {level} in run {run}" for level, run in zip(args.level, args.run))
    with args.out.open("w", newline="") as stream:
        stream.write(f"# Generated by kit/fit_layer_rc.py (make kit-rc-fit) from the global route and the sign-off extraction "
                     f"{inputs}. Do not edit.\n")
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"fit: table written to {args.out}")


if __name__ == "__main__":
    main()
