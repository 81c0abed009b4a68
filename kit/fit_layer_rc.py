#!/usr/bin/env python3
"""Layer RC fitted to extraction"""

import argparse
import csv
import sys
from pathlib import Path

import numpy as np

COLUMNS = ["layer", "r_kohm_per_um", "c_ff_per_um", "source"]


def read_table(path):
    with path.open() as stream:
        return {row["layer"]: row for row in csv.DictReader(stream)}


def read_samples(path, layers):
    lengths, capacitance, resistance = [], [], []
    with path.open() as stream:
        for row in csv.DictReader(stream):
            lengths.append([float(row.get(f"length_{layer}", 0) or 0) for layer in layers])
            capacitance.append(float(row["c_ff"]))
            resistance.append(float(row["r_kohm"]))
    return np.array(lengths), np.array(capacitance), np.array(resistance)


def fit(lengths, values, first):
    """Least squares per layer, held at or above a tenth of the first value."""
    solution, *_ = np.linalg.lstsq(lengths, values, rcond=None)
    return np.maximum(solution, 0.1 * first)


def mismatch(lengths, values, per_um):
    """Relative error of the total, the figure that the specification bounds."""
    return float((lengths @ per_um).sum() / values.sum() - 1.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", type=Path, required=True, help="the table to start from")
    parser.add_argument("--samples", type=Path, required=True, help="a row a net: net, length_M1 to length_M7 in um from the global route, "
                        "and the extracted wire c_ff and r_kohm without pins")
    parser.add_argument("--least-length", type=float, default=2000.0, help="um of wire that a layer needs to be fitted")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # read the first table and the samples
    table = read_table(args.first)
    layers = [name for name in table if name.startswith("M")]
    lengths, capacitance, resistance = read_samples(args.samples, layers)
    if not len(capacitance):
        sys.exit(f"error: {args.samples} holds no nets")

    # fit only the layers with enough wire, and hold the others at the first table
    used = lengths.sum(axis=0) >= args.least_length
    first_c = np.array([float(table[name]["c_ff_per_um"]) for name in layers])
    first_r = np.array([float(table[name]["r_kohm_per_um"]) for name in layers])
    fitted_c, fitted_r = first_c.copy(), first_r.copy()
    fixed_c = lengths[:, ~used] @ first_c[~used]
    fixed_r = lengths[:, ~used] @ first_r[~used]
    fitted_c[used] = fit(lengths[:, used], capacitance - fixed_c, first_c[used])
    fitted_r[used] = fit(lengths[:, used], resistance - fixed_r, first_r[used])

    # report the correlation before and after
    print(f"fit: {len(capacitance)} nets, layers fitted: {' '.join(n for n, u in zip(layers, used) if u)}")
    print(f"fit: total capacitance off by {100 * mismatch(lengths, capacitance, first_c):+.1f}% before, "
          f"{100 * mismatch(lengths, capacitance, fitted_c):+.1f}% after")
    print(f"fit: total resistance off by {100 * mismatch(lengths, resistance, first_r):+.1f}% before, "
          f"{100 * mismatch(lengths, resistance, fitted_r):+.1f}% after")

    # write the fitted table
    rows = []
    for index, name in enumerate(layers):
        source = f"fitted to {len(capacitance)} nets of {args.samples.name}" if used[index] else table[name]["source"]
        rows.append({"layer": name, "r_kohm_per_um": f"{fitted_r[index]:.6g}",
                     "c_ff_per_um": f"{fitted_c[index]:.6g}", "source": source})
    rows += [table[name] for name in table if not name.startswith("M")]
    with args.out.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"fit: table written to {args.out}")


if __name__ == "__main__":
    main()
