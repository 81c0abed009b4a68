#!/usr/bin/env python3
"""Signal and clock wire RC at placement"""

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLASSES = [(0, 50), (50, 150), (150, 300), (300, None)]
COLUMNS = ["level", "wire", "r_kohm_per_um", "c_ff_per_um", "length_um", "nets", "source"]


def fail(text):
    print(f"placement rc: FAIL, {text}", flush=True)
    sys.exit(1)


def class_name(low, high):
    return f"{low}+" if high is None else f"{low}-{high}"


def read_layer_rows(path):
    """Return R and C per um of each routing layer of the layer RC table."""
    rows = {}
    with path.open() as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            rows[row["layer"]] = (float(row["r_kohm_per_um"]), float(row["c_ff_per_um"]))
    missing = [layer for layer in LAYERS if layer not in rows]
    if missing:
        fail(f"{path} gives no row for {' '.join(missing)}")
    return rows


def measure(tool, database, out):
    """Run the measuring session on one routed database and return its record."""
    if not database.is_file():
        fail(f"missing database {database}")
    log = out.with_suffix(".log")
    print(f"placement rc: measuring {database}, log {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(tool.split() + [str(HERE / "placement_rc.tcl")], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, PLACEMENT_RC_DB=str(database), PLACEMENT_RC_OUT=str(out))).returncode
    if status != 0 or not out.is_file():
        fail(f"the measuring session ended with status {status}, see {log}")
    return out


def split(record):
    """Return routed length by kind, span class and layer, and the net count of each class."""
    lengths, nets = {}, {}
    with record.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            span = float(row["span_um"])
            low, high = next(bounds for bounds in CLASSES if bounds[1] is None or span < bounds[1])
            key = (row["kind"], class_name(low, high))
            layers = lengths.setdefault(key, dict.fromkeys(LAYERS, 0.0))
            for layer in LAYERS:
                layers[layer] += float(row[f"length_{layer}"])
            nets[key] = nets.get(key, 0) + 1
    if not lengths:
        fail(f"{record} holds no routed net")
    return lengths, nets


def weighted(lengths, classes, rc):
    """Return length-weighted R and C per um, the length and the layers' length over the given classes."""
    layers = dict.fromkeys(LAYERS, 0.0)
    for name in classes:
        for layer, length in lengths.get(name, {}).items():
            layers[layer] += length
    total = sum(layers.values())
    if total <= 0:
        return None
    resistance = sum(rc[layer][0] * length for layer, length in layers.items()) / total
    capacitance = sum(rc[layer][1] * length for layer, length in layers.items()) / total
    return resistance, capacitance, total, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="session command that reads a database and runs a script")
    parser.add_argument("--level", nargs="+", required=True)
    parser.add_argument("--database", nargs="+", type=Path, required=True, help="routed database of each level")
    parser.add_argument("--table", type=Path, required=True, help="layer RC table with the rows M2 to M7")
    parser.add_argument("--run", required=True, help="the run that routed the databases")
    parser.add_argument("--signal-from", type=float, default=50.0, help="shortest span (um) of the signal nets priced")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if len(args.level) != len(args.database):
        fail(f"{len(args.level)} levels but {len(args.database)} databases")
    if args.signal_from not in [low for low, _ in CLASSES]:
        fail(f"--signal-from {args.signal_from:g} is not the lower bound of a span class")

    rc = read_layer_rows(args.table)
    args.work.mkdir(parents=True, exist_ok=True)
    rows = []
    for level, database in zip(args.level, args.database):
        lengths, nets = split(measure(args.tool, database, args.work / f"{level}.tsv"))

        # Print the split by kind and span class
        for kind in ("signal", "clock"):
            for low, high in CLASSES:
                name = class_name(low, high)
                result = weighted(lengths, [(kind, name)], rc)
                if result is None:
                    continue
                total, layers = result[2], result[3]
                shares = " ".join(f"{layer} {100 * length / total:.1f}" for layer, length in layers.items())
                print(f"placement rc: {level} {kind} {name} um, {nets[(kind, name)]} nets, {total:.0f} um: {shares} %")

        # Price signal wire by the long nets, and clock wire by every clock net
        long_classes = [class_name(low, high) for low, high in CLASSES if low >= args.signal_from]
        chosen = {
            "signal": ([("signal", name) for name in long_classes], f"signal nets of {args.signal_from:g} um span and more"),
            "clock": ([("clock", class_name(low, high)) for low, high in CLASSES], "every clock net"),
        }
        for wire, (classes, text) in chosen.items():
            result = weighted(lengths, classes, rc)
            if result is None:
                fail(f"{level} has no routed wire in {text}")
            resistance, capacitance, total, _ = result
            count = sum(nets.get(name, 0) for name in classes)
            rows.append({"level": level, "wire": wire, "r_kohm_per_um": f"{resistance:.5g}",
                         "c_ff_per_um": f"{capacitance:.5g}", "length_um": f"{total:.0f}", "nets": count,
                         "source": f"routed layer split of {text}, {args.run}, rows M2-M7 of {args.table.name}"})
            print(f"placement rc: {level} {wire} {resistance:.5g} kohm/um, {capacitance:.5g} fF/um over {total:.0f} um")

    # Write the table
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w", newline="") as stream:
        stream.write(f"# Generated by kit/placement_rc.py (make kit-placement-rc) from the routed databases of run "
                     f"{args.run} and {args.table.name}. Do not edit.\n")
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"placement rc: {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
