#!/usr/bin/env python3
"""First layer RC table"""

import argparse
import csv
import re
from pathlib import Path

COLUMNS = ["layer", "r_kohm_per_um", "c_ff_per_um", "source"]


def read_platform(path):
    """Return the rows of set_layer_rc and set_wire_rc in the platform's RC script."""
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0]
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s+-(signal|clock)", line)
        resistance = re.search(r"-resistance\s+(\S+)", line)
        capacitance = re.search(r"-capacitance\s+(\S+)", line)
        if not (layer or wire) or not resistance:
            continue
        name = layer.group(1) if layer else wire.group(1)
        rows.append({
            "layer": name,
            "r_kohm_per_um": float(resistance.group(1)),
            "c_ff_per_um": float(capacitance.group(1)) if capacitance else 0.0,
            "source": f"platform {path.name}",
        })
    return rows


def first_table(platform, layers, clock_layer):
    """Return the platform's rows for the routing layers and the signal wire, and the clock row from the clock layer."""
    rows = [row for row in read_platform(platform / "setRC.tcl") if row["layer"] in layers + ["signal"]]
    found = {row["layer"] for row in rows}
    missing = [name for name in layers + ["signal"] if name not in found]
    if missing:
        raise SystemExit(f"error: the platform gives no RC for {' '.join(missing)}")

    # The platform's clock wire (51 ohm/um) is far above every layer that the tree is routed on, so the clock takes the clock layer's values.
    clock = next(row for row in rows if row["layer"] == clock_layer)
    rows.append({**clock, "layer": "clock", "source": f"{clock['source']}, layer {clock_layer}"})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--clock-layer", default="M5")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # take the routing layers and the signal wire from the platform
    rows = first_table(args.platform, args.layers, args.clock_layer)

    # write the table
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"kit: {len(rows)} rows of layer RC in {args.out}")


if __name__ == "__main__":
    main()
