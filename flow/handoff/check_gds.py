#!/usr/bin/env python3
# Hand-off GDS check

import argparse
import fnmatch
import sys

import klayout.db as kdb


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"),
                    help="a merged block and the number of its placements in the top")
parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds} has {len(tops)} top cells ({', '.join(tops[:5])}), not {args.top} alone")
top = layout.cell(args.top)

# Find the cells that the top uses but that hold nothing
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
missing = sorted(set(empty) - set(allowed))
if missing:
    fail(f"{args.gds} has {len(missing)} empty cells, such as {', '.join(missing[:5])}")
if allowed:
    print(f"handoff: {args.top} GDS leaves {', '.join(sorted(allowed))} empty, as the kit gives no layout for it")

# Count the placements of each merged block
for name, count in args.block:
    cell = layout.cell(name)
    if cell is None:
        fail(f"{args.gds} has no cell {name}")
    if cell.child_cells() == 0:
        fail(f"{args.gds} holds {name} as an empty cell")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
    if placed != int(count):
        fail(f"{args.gds} places {name} {placed} times, not {count}")
    print(f"handoff: {args.top} GDS holds {name} {placed} times, with {cell.child_cells()} cells of its own")

print(f"handoff: {args.top} GDS passes, {len(list(top.called_cells()))} cells below the top")
