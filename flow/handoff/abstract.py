#!/usr/bin/env python3
# Abstract with the keep-outs open

import argparse
import decimal
import re
import sys


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    if hx1 > x1:
        pieces.append((x1, max(y1, hy1), hx1, min(y2, hy2)))
    if hx2 < x2:
        pieces.append((hx2, max(y1, hy1), x2, min(y2, hy2)))
    return pieces


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--keep-out", required=True, help="rectangles in microns, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

holes = [tuple(decimal.Decimal(value) for value in line.split()) for line in open(args.keep_out) if line.strip()]
if any(len(hole) != 4 for hole in holes):
    print(f"handoff: FAIL {args.keep_out} holds a line that is not a rectangle")
    sys.exit(1)

# Cut every keep-out out of the obstructions, which the abstract writer draws over the whole die
lines = []
obstruction = False
cut = 0
for line in open(args.lef):
    if re.match(r"\s*OBS\b", line):
        obstruction = True
    elif obstruction and re.match(r"\s*END\b", line):
        obstruction = False
    match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not obstruction or not match:
        lines.append(line)
        continue
    pieces = [tuple(decimal.Decimal(value) for value in match.group(2, 3, 4, 5))]
    for hole in holes:
        pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
    if len(pieces) != 1 or pieces[0] != tuple(decimal.Decimal(value) for value in match.group(2, 3, 4, 5)):
        cut += 1
    lines.extend(f"{match.group(1)}RECT  {' '.join(str(value) for value in piece)} ;\n" for piece in pieces)

open(args.out, "w").writelines(lines)
print(f"handoff: {len(holes)} keep-outs cut from {cut} obstructions")
