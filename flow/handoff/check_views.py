#!/usr/bin/env python3
# Hand-off view checks

import argparse
import re
import sys


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def overlaps(rect, hole):
    return rect[0] < hole[2] and hole[0] < rect[2] and rect[1] < hole[3] and hole[1] < rect[3]


def check_abstract(path, level, keep_out):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\b(.*?)^END {re.escape(level)}\b", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no macro {level}")
    body = macro.group(1)

    # Count the pins and find the supplies
    pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M)
    power = [name for name, pin in pins if re.search(r"USE POWER", pin)]
    ground = [name for name, pin in pins if re.search(r"USE GROUND", pin)]
    signals = len(pins) - len(power) - len(ground)
    if not power or not ground:
        fail(f"{path} has no supply pins (power {power}, ground {ground})")
    if signals == 0:
        fail(f"{path} has no signal pins")

    # List the obstruction layers
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    if not obstruction:
        fail(f"{path} has no obstructions")
    layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1))))

    # Check that no shape or via enters a keep-out
    holes = [tuple(float(value) for value in line.split()) for line in open(keep_out) if line.strip()] if keep_out else []
    rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
    rects += [(float(x), float(y), float(x), float(y)) for x, y in re.findall(r"^\s*VIA\s+(\S+)\s+(\S+)\s+\S+\s*;", body, re.M)]
    for hole in holes:
        inside = [rect for rect in rects if overlaps(rect, hole)]
        if inside:
            fail(f"{path} has {len(inside)} shapes in the keep-out {hole}, such as {inside[0]}")
    print(f"handoff: {level} abstract has {signals} signal pins, supplies {' '.join(power + ground)}, "
          f"obstructions on {' '.join(layers)}, {len(holes)} keep-outs open")


def clock_to_output(path):
    # Find the largest clock-to-output delay of each output pin, over its rising_edge arcs
    delays = {}
    pin = None
    direction = None
    arc = None
    table = None
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match:
            direction = match.group(1)
            continue
        if re.match(r"\s*timing\s*\(", line):
            arc = None
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            arc = match.group(1)
            continue
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = direction == "output" and arc == "rising_edge"
            continue
        if table and re.search(r"\d", line) and not re.match(r"\s*index", line):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", line)]
            if numbers:
                delays[pin] = max(delays.get(pin, 0.0), max(numbers))
            if ")" in line and ";" in line:
                table = False
    return delays


def check_corners(slow, typical, fast, level):
    corners = {"SS": clock_to_output(slow), "TT": clock_to_output(typical), "FF": clock_to_output(fast)}
    for corner, delays in corners.items():
        if not delays:
            fail(f"{level} {corner} model has no clock-to-output arc")
    pins = set(corners["SS"])
    if set(corners["TT"]) != pins or set(corners["FF"]) != pins:
        fail(f"{level} models differ in their clocked outputs")

    # Require every clocked output to be slower at SS than at TT, and at TT than at FF
    wrong = [pin for pin in sorted(pins) if not corners["SS"][pin] > corners["TT"][pin] > corners["FF"][pin]]
    worst = {corner: max(delays.values()) for corner, delays in corners.items()}
    print(f"handoff: {level} largest clock-to-output table entry SS {worst['SS']:.1f}, TT {worst['TT']:.1f}, "
          f"FF {worst['FF']:.1f} ({len(pins)} clocked outputs)")
    if wrong:
        example = wrong[0]
        fail(f"{level} {len(wrong)} outputs are not ordered SS > TT > FF, such as {example} "
             f"({corners['SS'][example]}, {corners['TT'][example]}, {corners['FF'][example]})")


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--lef")
parser.add_argument("--keep-out", help="rectangles in microns, one a line, that the abstract must leave open")
parser.add_argument("--liberty", nargs=3, metavar=("SS", "TT", "FF"))
args = parser.parse_args()

if args.lef:
    check_abstract(args.lef, args.level, args.keep_out)
if args.liberty:
    check_corners(*args.liberty, args.level)
print(f"handoff: {args.level} views pass")
