#!/usr/bin/env python3
"""Cell count of a netlist against the plan"""

import argparse
import re
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--estimate", type=int, required=True, help="the plan's estimate")
    parser.add_argument("--planned", type=int, required=True, help="the locked planned cells")
    parser.add_argument("--allowance", type=float, default=1.5, help="share of the planned cells that a netlist may hold")
    args = parser.parse_args()

    # count instances by kind
    kinds = Counter()
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", args.netlist.read_text(), re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master.startswith("fakeram"):
            kinds["macro"] += 1
        elif "_ASAP7_" not in master:
            kinds["block"] += 1
        elif re.match(r"(S?DFF|SDF|ASYNC_DFF|DFFASR)", master):
            kinds["register"] += 1
        elif master.startswith("ICG"):
            kinds["clock gate"] += 1
        else:
            kinds["logic"] += 1
    cells = kinds["register"] + kinds["clock gate"] + kinds["logic"]

    # compare with the plan
    print(f"cells: {cells} ({kinds['register']} registers, {kinds['clock gate']} clock gates, {kinds['logic']} logic), "
          f"{kinds['macro']} macros, {kinds['block']} blocks")
    print(f"cells: {cells / args.estimate:.2f} times the estimate of {args.estimate}, "
          f"{cells / args.planned:.2f} times the planned {args.planned}")
    # Leave the verdict to sign-off's size check, which counts logic cells without buffers and ties.
    if cells > args.allowance * args.planned:
        print(f"cells: note, above {args.allowance:g} times the planned cells in all")


if __name__ == "__main__":
    main()
