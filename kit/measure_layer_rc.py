#!/usr/bin/env python3
"""Layer RC measured on the routed layout"""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

from fit_layer_rc import UNITS

HERE = Path(__file__).resolve().parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


class Net:
    __slots__ = ("total", "coupling", "resistance", "resistors")

    def __init__(self, total):
        self.total = total
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = []


def read_spef(path, keep=False):
    """Return every net's total and coupling capacitance (fF), summed resistance and, kept, resistor values (ohm), by name."""
    print(f"measure: reading {path}", flush=True)
    names, nets = {}, {}
    capacitance_unit = resistance_unit = None
    section = net = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "*NAME_MAP" and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
                continue
            if key.startswith("*") and not key[1:2].isdigit():
                if key == "*C_UNIT":
                    capacitance_unit = float(words[1]) * UNITS[words[2].upper()] / 1e-15
                elif key == "*R_UNIT":
                    resistance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*D_NET":
                    net = Net(float(words[2]) * capacitance_unit)
                    nets[names.get(words[1], words[1]).replace("\\", "")] = net
                    section = None
                else:
                    section = key
                continue
            if section == "*CAP" and len(words) == 4:
                net.coupling += float(words[3]) * capacitance_unit
            elif section == "*RES":
                ohms = float(words[3]) * resistance_unit
                net.resistance += ohms
                if keep:
                    net.resistors.append(ohms)
    if capacitance_unit is None or resistance_unit is None or not nets:
        sys.exit(f"error: {path} has no *C_UNIT, no *R_UNIT or no net")
    return nets


def read_tsv(path):
    with open(path) as stream:
        return {row[next(iter(row))]: row for row in csv.DictReader(stream, delimiter="\t")}


def read_cut_resistance(path):
    """Return sign-off's cut resistance (ohm) by cut layer, from its extraction script."""
    text = Path(path).read_text()
    found = re.search(r"cuts \[list ([^\]]*)\]", text)
    if not found:
        sys.exit(f"error: no cut resistances in {path}")
    words = found.group(1).replace('"', "").split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def read_table(path):
    """Return the layer R (kohm/um) and C (fF/um) of a setRC script, by layer."""
    table = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            table[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return table


def read_rules(path):
    """Return the rules' resistance (kohm/um) of each metal at its first width and no neighbour."""
    rules, lines = {}, Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        found = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if found and f"M{found.group(1)}" not in rules:
            rules[f"M{found.group(1)}"] = float(lines[index + 2].split()[-1])
    return rules


def run_session(args, level, step, out, environment, source):
    """Run the Tcl session of one step."""
    log = out / f"{step}.log"
    print(f"measure: {level}: {step} session, log {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(args.tool.split() + [str(HERE / "measure_layer_rc.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, MEASURE_STEP=step, MEASURE_OUT=str(out),
                                                                   **environment)).returncode
    if status != 0 or not log.read_text().rstrip().endswith("measure: done"):
        sys.exit(f"error: {level}: {step} session ended with status {status}, see {log}")


def lstsq(columns, values):
    solution, *_ = np.linalg.lstsq(columns, values, rcond=None)
    return solution


def measure_level(args, index):
    level = args.level[index]
    out = args.out / level
    out.mkdir(parents=True, exist_ok=True)
    run_session(args, level, "routed", out, {"MEASURE_DEF": str(args.routed_def[index]),
                                             "MEASURE_LEFS": " ".join(str(path) for path in args.lefs[index].split(","))},
                args.routed_def[index])
    run_session(args, level, "global_route", out, {"MEASURE_DB": str(args.grt_db[index]), "MEASURE_SDC": str(args.sdc[index]),
                                                   "MEASURE_LIBS": " ".join(args.libs[index].split(",")),
                                                   "MEASURE_RC": str(args.rc)}, args.grt_db[index])
    routed = read_tsv(out / "routed.tsv")
    guides = read_tsv(out / "guides.tsv")
    extracted = read_spef(args.extracted[index], keep=True)
    cut_ohms = read_cut_resistance(args.extraction_script[index])

    # Read the priced estimates: lengths from their capacitance, via counts from their resistance
    priced = [read_spef(out / f"estimate.{number}.spef") for number in range(16)]
    base = priced[15]

    # Keep the signal nets that are routed, extracted and estimated, and drop those with non-default rules
    signals = [name for name, row in routed.items() if row["type"] == "SIGNAL"]
    names = sorted(name for name in signals if name in extracted and name in base)
    if len(names) < 0.99 * len(signals):
        sys.exit(f"error: {level}: {len(signals) - len(names)} of {len(signals)} routed signal nets are not both extracted "
                 f"and estimated, so the inputs are not of one layout")
    ruled = [name for name in names if any(float(routed[name][f"rule_{layer}"]) > 0 for layer in LAYERS)]
    names = [name for name in names if name not in set(ruled)]
    print(f"measure: {level}: {len(names)} signal nets in all three, {len(ruled)} with non-default rules left out")

    length = np.array([[float(routed[name][f"length_{layer}"]) for layer in LAYERS] for name in names])
    vias = np.array([[int(routed[name][f"vias_{cut}"]) for cut in CUTS] for name in names])
    cut_count = np.array([[int(routed[name][f"cuts_{cut}"]) for cut in CUTS] for name in names])
    pins = np.array([int(routed[name]["pins"]) for name in names])
    estimate_length = np.array([[priced[number][name].total - base[name].total for number in range(7)] for name in names])
    estimate_length_r = np.array([[(priced[number][name].resistance - base[name].resistance) / 1e3 for number in range(7)]
                                  for name in names])
    estimate_vias = np.array([[(priced[7 + number][name].resistance - base[name].resistance) / 1e3
                               for number in range(8)] for name in names])
    guide_length = np.array([[float(guides[name][f"guide_{layer}"]) if name in guides else 0.0 for layer in LAYERS]
                             for name in names])
    total_c = np.array([extracted[name].total for name in names])
    coupling_c = np.array([extracted[name].coupling for name in names])
    total_r = np.array([extracted[name].resistance for name in names])

    # Count the resistors that are exactly one cut, or a stack of cuts of one value, against the routed vias
    values = sorted(set(cut_ohms[cut] for cut in CUTS))
    exact = {value: 0 for value in values}
    for name in names:
        for ohms in extracted[name].resistors:
            for value in values:
                ratio = ohms / value
                if abs(ratio - round(ratio)) < 1e-5 and 1 <= round(ratio) <= 4:
                    exact[value] += round(ratio)
                    break
    print(f"measure: {level}: via resistors by value against routed vias")
    print(f"  {'ohm':>6} {'cuts':<12} {'routed vias':>11} {'routed cuts':>11} {'exact resistors':>15} {'share':>6}")
    for value in values:
        group = [column for column, cut in enumerate(CUTS) if cut_ohms[cut] == value]
        routed_vias = int(vias[:, group].sum())
        routed_cuts = int(cut_count[:, group].sum())
        share = exact[value] / routed_vias if routed_vias else 0.0
        print(f"  {value:6.1f} {'-'.join(CUTS[c] for c in group[:1] + group[-1:]):<12} {routed_vias:11d} {routed_cuts:11d} "
              f"{exact[value]:15d} {100 * share:5.1f}%")

    # Take the vias off at their routed count and sign-off's value. OpenRCX merges most of them into the next wire
    # resistor, so they cannot be told apart by value.
    via_r = vias @ np.array([cut_ohms[cut] for cut in CUTS])
    wire_r = total_r - via_r

    # Fit per layer over every net, once plain and once with a term per pin for the access pieces
    used = [column for column, layer in enumerate(LAYERS) if length[:, column].sum() > 500.0]
    r_plain = np.full(len(LAYERS), np.nan)
    r_plain[used] = lstsq(length[:, used], wire_r) / 1e3
    with_pins = np.column_stack([length[:, used], pins])
    solution = lstsq(with_pins, wire_r)
    r_pins = np.full(len(LAYERS), np.nan)
    r_pins[used] = solution[:-1] / 1e3
    pin_ohms = solution[-1]
    c_total = np.full(len(LAYERS), np.nan)
    c_coupling = np.full(len(LAYERS), np.nan)
    solution = lstsq(np.column_stack([length[:, used], pins]), total_c)
    c_total[used] = solution[:-1]
    pin_ff = solution[-1]
    c_plain = np.full(len(LAYERS), np.nan)
    c_plain[used] = lstsq(length[:, used], total_c)
    c_coupling[used] = lstsq(np.column_stack([length[:, used], pins]), coupling_c)[:-1]

    # Fit C per layer once more on the lengths that global route prices, which is what the estimate multiplies
    priced_used = [column for column in used if estimate_length[:, column].sum() > 500.0]
    c_priced = np.full(len(LAYERS), np.nan)
    c_priced[priced_used] = lstsq(estimate_length[:, priced_used], total_c)

    # Check on nets that lie on one layer: 95% of their wire, 10 um or more
    single = {}
    for column in used:
        share = length[:, column] / np.maximum(length.sum(axis=1), 1e-9)
        chosen = (share >= 0.95) & (length[:, column] >= 10.0)
        if chosen.sum() >= 5:
            others = length[chosen] @ np.nan_to_num(r_pins) * 1e3 - length[chosen, column] * r_pins[column] * 1e3
            single[LAYERS[column]] = (int(chosen.sum()),
                                      (wire_r[chosen] - others - pin_ohms * pins[chosen]).sum() / length[chosen, column].sum() / 1e3)

    # Report the table of the level
    table = read_table(args.rc)
    rules = read_rules(args.rules)
    routed_total = length.sum(axis=0)
    estimate_total = estimate_length.sum(axis=0)
    estimate_total_r = estimate_length_r.sum(axis=0)
    print(f"\nmeasure: {level}: layer RC, {len(names)} signal nets, run {args.run}")
    print(f"  {'layer':<5} {'routed um':>10} {'R/um ext':>9} {'R/um +pin':>9} {'R/um tab':>9} {'R/um rul':>9} "
          f"{'one-layer':>15} {'C/um ext':>9} {'coupl.':>7} {'C/um tab':>9} {'GR C/rt':>8} {'GR R/rt':>8} {'guide/rt':>8}")
    rows = []
    for column, layer in enumerate(LAYERS):
        if column not in used:
            continue
        one = single.get(layer)
        one_text = f"{one[1]:.4f} ({one[0]})" if one else "-"
        ratio = estimate_total[column] / routed_total[column]
        guide_ratio = guide_length[:, column].sum() / routed_total[column]
        print(f"  {layer:<5} {routed_total[column]:10.0f} {r_plain[column]:9.4f} {r_pins[column]:9.4f} {table[layer][0]:9.4f} "
              f"{rules.get(layer, float('nan')):9.4f} {one_text:>15} {c_total[column]:9.4f} "
              f"{c_coupling[column] / c_total[column]:7.1%} {table[layer][1]:9.4f} {ratio:8.3f} "
              f"{estimate_total_r[column] / routed_total[column]:8.3f} {guide_ratio:8.3f}")
        rows.append({"level": level, "layer": layer, "routed_um": f"{routed_total[column]:.1f}",
                     "global_route_um": f"{estimate_total[column]:.1f}",
                     "global_route_r_um": f"{estimate_total_r[column]:.1f}", "guide_um": f"{guide_length[:, column].sum():.1f}",
                     "r_extracted": f"{r_plain[column]:.6g}", "r_extracted_pin_term": f"{r_pins[column]:.6g}",
                     "r_one_layer": f"{one[1]:.6g}" if one else "", "r_table": f"{table[layer][0]:.6g}",
                     "r_rules": f"{rules.get(layer, float('nan')):.6g}", "c_extracted": f"{c_total[column]:.6g}",
                     "c_extracted_plain": f"{c_plain[column]:.6g}",
                     "c_coupling": f"{c_coupling[column]:.6g}", "c_table": f"{table[layer][1]:.6g}",
                     "c_global_route": f"{c_priced[column]:.6g}"})
    print(f"  pin term: {pin_ohms:.2f} ohm and {pin_ff:.3f} fF a pin, {pins.sum()} pins; C/um without it "
          + " ".join(f"{LAYERS[c]} {c_plain[c]:.4f}" for c in used))
    print("  C/um fitted on global route's priced lengths " + " ".join(f"{LAYERS[c]} {c_priced[c]:.4f}" for c in priced_used))

    # Compare the vias of the estimate with the routed ones
    print(f"measure: {level}: vias by cut layer, routed against global route")
    print("  " + " ".join(f"{cut:>8}" for cut in CUTS))
    print("  " + " ".join(f"{value:8d}" for value in vias.sum(axis=0)) + "  routed")
    print("  " + " ".join(f"{value:8.0f}" for value in estimate_vias.sum(axis=0)) + "  global route")

    # Split the summed resistance of the nets: extracted against the table's estimate
    estimate_wire = estimate_length_r @ np.array([table[layer][0] for layer in LAYERS]) * 1e3
    estimate_via = estimate_vias @ np.array([1e3 * read_table_via(args.rc).get(cut, 0.0) for cut in CUTS])
    measured_wire = length[:, used] @ r_pins[used] * 1e3
    print(f"measure: {level}: summed resistance of all nets, kohm")
    print(f"  extracted {total_r.sum() / 1e3:.0f}: wire {wire_r.sum() / 1e3:.0f}, vias at routed count {via_r.sum() / 1e3:.0f}")
    print(f"  estimate  {(estimate_wire.sum() + estimate_via.sum()) / 1e3:.0f}: wire {estimate_wire.sum() / 1e3:.0f}, "
          f"vias {estimate_via.sum() / 1e3:.0f}")
    print(f"  measured layers on routed length {measured_wire.sum() / 1e3:.0f}, pin terms {pin_ohms * pins.sum() / 1e3:.0f}")
    at_rules = length[:, used] @ np.array([rules[LAYERS[c]] for c in used]) * 1e3 + via_r
    print(f"  routed length at the rules' R and routed vias at sign-off's cut R {at_rules.sum() / 1e3:.0f}, "
          f"{100 * (at_rules.sum() / total_r.sum() - 1):+.2f}% of extracted; per net over 100 ohm, quartiles "
          + " ".join(f"{100 * q:+.1f}%" for q in np.percentile((at_rules / total_r - 1)[total_r > 100], [25, 50, 75])))

    # Show what the fit's weighting does: resistance per layer over global-route length, plain and by 1/sqrt(size)
    estimate_based = lstsq(estimate_length_r[:, used], total_r - estimate_via) / 1e3
    weight = np.sqrt(1.0 / np.maximum(total_r, 1e-3 * total_r.max()))
    weighted = lstsq(estimate_length_r[:, used] * weight[:, None], (total_r - estimate_via) * weight) / 1e3
    print(f"measure: {level}: resistance per layer fitted on global-route length, less the estimate's vias")
    print("  " + " ".join(f"{LAYERS[c]:>8}" for c in used))
    print("  " + " ".join(f"{value:8.4f}" for value in estimate_based) + "  plain")
    print("  " + " ".join(f"{value:8.4f}" for value in weighted) + "  weighted as the fit")

    # Compare the estimate with the routed wire by net length, at the measured R
    print(f"measure: {level}: by routed net length, global route against routed, and summed R at the measured layer R")
    print(f"  {'routed um':>12} {'nets':>6} {'GR C len':>8} {'GR R len':>8} {'GR vias':>8} {'est. R':>8} {'est. R tab':>10}")
    net_length = length.sum(axis=1)
    measured_estimate = estimate_length_r[:, used] @ r_pins[used] * 1e3 + estimate_via
    for low, high in [(0, 5), (5, 20), (20, 50), (50, 200), (200, 1e9)]:
        chosen = (net_length >= low) & (net_length < high)
        if not chosen.any():
            continue
        band = f"{low:g}-{high:g}" if high < 1e9 else f"{low:g}-"
        print(f"  {band:>12} {chosen.sum():6d} {estimate_length[chosen].sum() / net_length[chosen].sum():8.3f} "
              f"{estimate_length_r[chosen].sum() / net_length[chosen].sum():8.3f} "
              f"{estimate_vias[chosen].sum() / vias[chosen].sum():8.3f} "
              f"{measured_estimate[chosen].sum() / total_r[chosen].sum():8.3f} "
              f"{(estimate_wire[chosen] + estimate_via[chosen]).sum() / total_r[chosen].sum():10.3f}")

    # Report the chosen nets
    for name in args.net:
        if name not in names:
            print(f"measure: {level}: net {name} not measured here")
            continue
        row = names.index(name)
        print(f"measure: {level}: net {name}")
        print("  length um   " + " ".join(f"{LAYERS[c]} {length[row, c]:.1f}/{estimate_length[row, c]:.1f}/"
                                          f"{estimate_length_r[row, c]:.1f}" for c in used if length[row, c] or estimate_length[row, c])
              + f"  total {length[row].sum():.1f} routed / {estimate_length[row].sum():.1f} global route C / "
              f"{estimate_length_r[row].sum():.1f} global route R")
        print("  vias        " + " ".join(f"{cut} {vias[row, c]}/{estimate_vias[row, c]:.0f}" for c, cut in enumerate(CUTS)
                                          if vias[row, c] or estimate_vias[row, c] > 0.5) + "  routed / global route")
        print(f"  extracted R {total_r[row]:.0f} ohm: vias {via_r[row]:.0f}, wire {wire_r[row]:.0f}; "
              f"C {total_c[row]:.2f} fF, coupling {coupling_c[row]:.2f} fF; {pins[row]} pins")
        print(f"  estimate R  {estimate_wire[row] + estimate_via[row]:.0f} ohm: vias {estimate_via[row]:.0f}, "
              f"wire {estimate_wire[row]:.0f}")
    return rows, {"pin_ohms": pin_ohms, "pin_ff": pin_ff}


def read_table_via(path):
    vias = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if found:
            vias[found.group(1)] = float(found.group(2))
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--level", nargs="+", required=True)
    parser.add_argument("--routed-def", type=Path, nargs="+", required=True, help="sign-off's routed DEF, one a level")
    parser.add_argument("--lefs", nargs="+", required=True, help="the LEF files of each level, comma-separated, one a level")
    parser.add_argument("--extracted", type=Path, nargs="+", required=True, help="sign-off's SPEF, one a level")
    parser.add_argument("--extraction-script", type=Path, nargs="+", required=True,
                        help="sign-off's extraction script, for the cut resistances, one a level")
    parser.add_argument("--grt-db", type=Path, nargs="+", required=True, help="the database after global route, one a level")
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, comma-separated, one a level")
    parser.add_argument("--rc", type=Path, required=True, help="the layer RC script of the estimate")
    parser.add_argument("--rules", type=Path, required=True, help="the extraction rules")
    parser.add_argument("--run", default="", help="the run that made the inputs")
    parser.add_argument("--net", nargs="*", default=[], help="nets to report one by one")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    lists = [args.routed_def, args.lefs, args.extracted, args.extraction_script, args.grt_db, args.sdc, args.libs]
    if any(len(values) != len(args.level) for values in lists):
        parser.error("give every per-level input once for each --level")

    rows = []
    for index in range(len(args.level)):
        level_rows, terms = measure_level(args, index)
        rows += [{**row, "pin_ohms": f"{terms['pin_ohms']:.4g}", "pin_ff": f"{terms['pin_ff']:.4g}"} for row in level_rows]
    with open(args.out / "layer_rc_measured.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"measure: table written to {args.out / 'layer_rc_measured.csv'}")


if __name__ == "__main__":
    main()
