#!/usr/bin/env python3
"""Bump array of the top's grid, as supply sources for sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_top_floorplan import Def  # noqa: E402


def settings_of(path):
    return {k: float(v) for k, v in re.findall(r"^(\w+)\s*:?=\s*([-\d.]+)\s*$", Path(path).read_text(), re.M)}


def inside_l(box, core, quarter):
    """Whether a box lies on the L: inside the core's bounding box and clear of the DMA quarter."""
    xs = [x for x, _ in core]
    ys = [y for _, y in core]
    if box[0] < min(xs) or box[1] < min(ys) or box[2] > max(xs) or box[3] > max(ys):
        return False
    return not (box[0] < quarter[2] and quarter[0] < box[2] and box[1] < quarter[3] and quarter[1] < box[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the floorplan with its grid")
    parser.add_argument("--floorplan", type=Path, required=True, help="the floorplan generator's record")
    parser.add_argument("--grid", type=Path, required=True, help="the grid settings (make assignments)")
    parser.add_argument("--step", type=float, default=4.0, help="source points along a strap under a pad, in um")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    design = Def(args.def_file.read_text())
    plan = json.loads(args.floorplan.read_text())
    grid = settings_of(args.grid)
    pitch = grid["TOP_BUMP_PITCH"]
    pad = grid["TOP_BUMP_PAD"]
    width = grid["TOP_GRID_M9_WIDTH"]

    # find the M9 straps of each net
    straps = {}
    for net in ("VDD", "VSS"):
        straps[net] = [box for layer, box in design.special.get(net, []) if layer == "M9" and box[3] - box[1] > pad]
        if not straps[net]:
            sys.exit(f"bumps: no M9 strap on {net}")

    # lay the bumps on a lattice, each rail at the pitch and the two rails half a pitch apart in both directions
    core = plan["core"]
    quarter = plan["quarter"]
    x0 = min(x for x, _ in core) + pad / 2
    y0 = min(y for _, y in core) + pad / 2
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        row = 0
        while y0 + shift + row * pitch + pad / 2 <= max(y for _, y in core):
            y = y0 + shift + row * pitch
            column = 0
            while x0 + shift + column * pitch + pad / 2 <= max(x for x, _ in core):
                wanted = x0 + shift + column * pitch
                # centre the bump on the nearest strap of its net, and feed every strap of the net under the pad
                centre = min(straps[net], key=lambda b: abs((b[0] + b[2]) / 2 - wanted))
                x = (centre[0] + centre[2]) / 2
                box = [x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2]
                column += 1
                if not inside_l(box, core, quarter):
                    continue
                points = []
                for strap in straps[net]:
                    middle = (strap[0] + strap[2]) / 2
                    if abs(middle - x) > pad / 2 - width / 2 or strap[1] > box[1] or strap[3] < box[3]:
                        continue
                    step = box[1] + args.step / 2
                    while step < box[3]:
                        points.append(["M9", round(middle, 3), round(step, 3)])
                        step += args.step
                if points:
                    bumps[net] += 1
                    sources[net] += points
            row += 1

    # write the sources as sign-off's power table
    lines = ["# Supply sources: the bump array on M9, written by flow/top/bumps.py from the floorplan's grid", "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f"  {json.dumps(point)}," for point in sources[net]]
        lines.append("]")
    args.out.write_text("\n".join(lines) + "\n")
    for net in ("VDD", "VSS"):
        print(f"bumps: {net} {bumps[net]} bumps of {pad:g} um every {pitch:g} um, {len(sources[net])} source points")


if __name__ == "__main__":
    main()
