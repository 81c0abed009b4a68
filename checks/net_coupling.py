#!/usr/bin/env python3
"""Extracted capacitance of the top's long nets by part and neighbour, against the estimate at global route"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bus_layers import CUTS, LAYERS, PAIRS, PAIR_NAMES, read_def  # noqa: E402
from global_route import net_capacitance  # noqa: E402

TABLE = {}
CLASSES = ["same bus", "other bus", "own bit", "clock", "other signal"]


def fail(text):
    print(f"net coupling: FAIL, {text}", flush=True)
    sys.exit(1)


def read_table(path):
    """Return the capacitance in fF/um of each layer from the layer RC script."""
    table = {}
    for line in open(path):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
            table[words[2]] = float(words[words.index("-capacitance") + 1])
    return table


def read_spef(path):
    """Return each net's total, ground and coupling capacitance in fF and its coupling by neighbour net."""
    names = {}
    nets = {}
    pin_net = {}
    couplings = defaultdict(lambda: defaultdict(float))
    scale = None
    section = None
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = head
            elif head == "*D_NET":
                section = "*D_NET"
                current = words[1]
                nets[current] = [float(words[2]), 0.0, 0.0]
            elif head in ("*CONN", "*CAP", "*RES", "*END"):
                section = head
            elif section == "*NAME_MAP" and len(words) == 2:
                names[head] = words[1].replace("\\", "")
            elif section == "*CONN" and head in ("*I", "*P"):
                pin_net[words[1]] = current
            elif section == "*CAP":
                if len(words) == 3:
                    nets[current][1] += float(words[2])
                elif len(words) == 4:
                    nets[current][2] += float(words[3])
                    couplings[current][words[1], words[2]] += float(words[3])
    if scale is None:
        fail(f"{path}: no *C_UNIT")

    # Resolve each coupling's far node to its net
    def owner(node):
        if node in pin_net:
            return pin_net[node]
        index = node.split(":")[0]
        return index if index in nets else None

    totals = {}
    neighbours = {}
    for index, (total, ground, coupling) in nets.items():
        name = names.get(index, index)
        totals[name] = (total * scale, ground * scale, coupling * scale)
        merged = defaultdict(float)
        for (first, second), value in couplings.get(index, {}).items():
            # Either node of a coupling entry may be this net's
            other = owner(second)
            if other == index:
                other = owner(first)
            merged[names.get(other, other) if other else "?"] += value * scale
        neighbours[name] = merged
    return totals, neighbours


def read_bits(path):
    """Return each routed net's bus and bit from the census."""
    bus_of, bit_of = {}, {}
    lines = open(path).read().splitlines()
    columns = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(columns, line.split("\t")))
        if row["bus"] in ("scan_en",) or row["bus"].endswith("/scan_en"):
            continue
        for net in row["nets"].split(","):
            if net:
                bus_of.setdefault(net, row["bus"])
                bit_of.setdefault(net, row["bit"])
    return bus_of, bit_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", type=Path, required=True, help="sign-off's SPEF at SS")
    parser.add_argument("--estimate", type=Path, required=True, help="the correlation check's SPEF at global route")
    parser.add_argument("--lengths", type=Path, required=True, help="folder of the census's length.LAYER.spef files")
    parser.add_argument("--bits", type=Path, required=True, help="the census's bits.tsv")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--rc", type=Path, required=True, help="the layer RC script")
    parser.add_argument("--threshold", type=float, default=20.0, help="fF")
    parser.add_argument("--listed", type=int, default=20)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.extracted, args.estimate, args.bits, args.def_path, args.rc):
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    table = read_table(args.rc)

    print(f"net coupling: reading {args.extracted}", flush=True)
    extracted, neighbours = read_spef(args.extracted)
    print(f"net coupling: {len(extracted)} nets extracted; reading {args.estimate}", flush=True)
    estimate = {name: value * 1e15 for name, value in net_capacitance(args.estimate, "net coupling").items()}
    base = net_capacitance(args.lengths / "length.none.spef", "net coupling")
    estimate_lengths = defaultdict(dict)
    for layer in LAYERS:
        values = net_capacitance(args.lengths / f"length.{layer}.spef", "net coupling")
        for name, value in values.items():
            estimate_lengths[name][layer] = max(0.0, (value - base.get(name, 0.0)) * 1e15)
    print(f"net coupling: reading {args.def_path}", flush=True)
    routed = read_def(args.def_path, CUTS)
    bus_of, bit_of = read_bits(args.bits)
    clocks = {name for name, use in routed["use"].items() if use == "CLOCK"}

    # Choose the nets: every net over the threshold, and those that the wire capacitance check lists first
    common = [name for name in extracted if name in estimate]
    listed = sorted(common, key=lambda n: -abs(estimate[n] - extracted[n][0]))[:args.listed]
    chosen = sorted({n for n in common if extracted[n][0] > args.threshold} | set(listed),
                    key=lambda n: -extracted[n][0])
    print(f"net coupling: {len(chosen)} nets chosen, {sum(1 for n in chosen if extracted[n][0] > args.threshold)} "
          f"over {args.threshold:g} fF", flush=True)

    def split(name):
        parts = dict.fromkeys(CLASSES, 0.0)
        for other, value in neighbours[name].items():
            if other in clocks:
                parts["clock"] += value
            elif name in bus_of and bit_of.get(other) == bit_of[name]:
                parts["own bit"] += value
            elif name in bus_of and bus_of.get(other) == bus_of[name]:
                parts["same bus"] += value
            elif other in bus_of:
                parts["other bus"] += value
            else:
                parts["other signal"] += value
        return parts

    def describe(name):
        wire = routed["lengths"].get(name, {})
        length = sum(wire.values())
        table_on_wire = sum(table.get(layer, 0.0) * value for layer, value in wire.items())
        estimate_length = sum(estimate_lengths[name].values())
        pairs = dict.fromkeys(PAIR_NAMES, 0.0)
        for layer, value in wire.items():
            if layer in PAIRS:
                pairs[PAIRS[layer]] += value
        main = max(PAIR_NAMES, key=lambda p: pairs[p]) if length else "none"
        total, ground, coupling = extracted[name]
        return dict(name=name, bus=bus_of.get(name, ""), wire=wire, length=length, vias=routed["vias"].get(name, 0),
                    total=total, ground=ground, coupling=coupling, parts=split(name), estimate=estimate[name],
                    estimate_length=estimate_length, estimate_layers=estimate_lengths[name],
                    table_on_wire=table_on_wire, main=main, main_share=pairs[main] / length if length else 0,
                    fanout=len(routed["pins"].get(name, [])))

    rows = [describe(name) for name in chosen]

    # Compare with nets of similar length on the same pair that have no bus neighbour
    reference = defaultdict(list)
    for name in common:
        if name in clocks or extracted[name][0] <= 0:
            continue
        wire = routed["lengths"].get(name)
        if not wire:
            continue
        length = sum(wire.values())
        if length < 20:
            continue
        row = describe(name)
        if row["main_share"] < 0.7:
            continue
        bus_part = row["parts"]["same bus"] + row["parts"]["other bus"]
        band = "20-50" if length < 50 else "50-100" if length < 100 else "100-200" if length < 200 else "200+"
        kind = "bus neighbours" if bus_part > 0.25 * row["coupling"] else "no bus neighbour"
        reference[row["main"], band, kind].append(row)

    # Write one row a net
    with open(args.out / "long_nets.tsv", "w") as stream:
        stream.write("net\tbus\tlength_um\t" + "\t".join(f"{l}_um" for l in LAYERS) + "\tvias\tfanout\t"
                     "extracted_fF\tground_fF\tcoupling_fF\t" + "\t".join(c.replace(" ", "_") + "_fF" for c in CLASSES)
                     + "\testimate_fF\testimate_um\ttable_on_routed_fF\tmain_pair\n")
        for row in rows:
            stream.write("\t".join([row["name"], row["bus"], f"{row['length']:.1f}"]
                                   + [f"{row['wire'].get(l, 0):.1f}" for l in LAYERS]
                                   + [str(row["vias"]), str(row["fanout"]), f"{row['total']:.2f}",
                                      f"{row['ground']:.2f}", f"{row['coupling']:.2f}"]
                                   + [f"{row['parts'][c]:.2f}" for c in CLASSES]
                                   + [f"{row['estimate']:.2f}", f"{row['estimate_length']:.1f}",
                                      f"{row['table_on_wire']:.2f}", row["main"]]) + "\n")

    # Sum the long nets
    lines = []
    over = [row for row in rows if row["total"] > args.threshold]
    for label, group in (("over threshold", over), ("listed first", [r for r in rows if r["name"] in listed])):
        extracted_sum = sum(r["total"] for r in group)
        estimate_sum = sum(r["estimate"] for r in group)
        table_sum = sum(r["table_on_wire"] for r in group)
        length_sum = sum(r["length"] for r in group)
        estimate_length_sum = sum(r["estimate_length"] for r in group)
        lines.append(f"{label}: {len(group)} nets, extracted {extracted_sum:.1f} fF, estimate {estimate_sum:.1f} fF "
                     f"({100 * (estimate_sum / extracted_sum - 1):+.1f}%), table on routed wire {table_sum:.1f} fF "
                     f"({100 * (table_sum / extracted_sum - 1):+.1f}%), routed {length_sum:.0f} um, estimated "
                     f"{estimate_length_sum:.0f} um")
        ground = sum(r["ground"] for r in group)
        coupling = sum(r["coupling"] for r in group)
        parts = {c: sum(r["parts"][c] for r in group) for c in CLASSES}
        lines.append(f"{label}: ground {ground:.1f} fF ({100 * ground / extracted_sum:.0f}%), coupling {coupling:.1f} "
                     f"fF, of which " + ", ".join(f"{c} {v:.1f}" for c, v in parts.items()))
    lines.append("")
    lines.append(f"{'pair':6} {'length':8} {'kind':17} {'nets':>5} {'fF/um':>6} {'ground':>6} {'coupl.':>6} "
                 f"{'table':>6} {'est/ext':>7}")
    for key in sorted(reference):
        group = reference[key]
        length = sum(r["length"] for r in group)
        lines.append(f"{key[0]:6} {key[1]:8} {key[2]:17} {len(group):5} {sum(r['total'] for r in group) / length:6.3f} "
                     f"{sum(r['ground'] for r in group) / length:6.3f} {sum(r['coupling'] for r in group) / length:6.3f} "
                     f"{sum(r['table_on_wire'] for r in group) / length:6.3f} "
                     f"{sum(r['estimate'] for r in group) / sum(r['total'] for r in group):7.3f}")
    (args.out / "long_nets.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"net coupling: {args.out / 'long_nets.tsv'}, {args.out / 'long_nets.txt'}")


if __name__ == "__main__":
    main()
