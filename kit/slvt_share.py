#!/usr/bin/env python3
"""SLVT share of a level"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(text):
    """Return the master of every component of a DEF."""
    section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)


def masters_of_verilog(text):
    """Return the master of every cell instance of a flat netlist."""
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="flat Verilog netlist or DEF")
    parser.add_argument("--cap", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    # count standard cells by threshold, physical cells left out
    text = args.design.read_text()
    masters = masters_of_def(text) if "COMPONENTS" in text else masters_of_verilog(text)
    counts = Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"error: no standard cells found in {args.design}")

    # judge the share against the cap
    share = 100.0 * counts["SL"] / total
    print(f"slvt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%), cap {args.cap:g}%")
    if share > args.cap:
        print(f"slvt: FAIL, the SLVT share of {args.design.name} is above {args.cap:g}%")
        sys.exit(1)
    print("slvt: pass")


if __name__ == "__main__":
    main()
