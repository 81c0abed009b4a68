#!/usr/bin/env python3
"""Floorplan check of the top"""

import argparse
import json
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROUTING_LAYERS = [f"M{i}" for i in range(1, 10)]
TOLERANCE = 0.05


class Def:
    """The parts of a DEF that the check reads, in um."""

    def __init__(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
        values = [int(v) / self.units for v in re.findall(r"-?\d+", points)]
        xs, ys = values[0::2], values[1::2]
        self.die = [min(xs), min(ys), max(xs), max(ys)]

        # components with their placement
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                name, master = statement.split()[1:3]
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")

        # pins, each with its layer and absolute box
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
            if layer and place:
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                px, py = int(place.group(1)), int(place.group(2))
                if place.group(3) not in ("N", "FN", "S", "FS"):
                    x0, y0, x1, y1 = y0, x0, y1, x1
                box = [px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1)]
                pin.update(layer=layer.group(1), box=[v / self.units for v in box])
            self.pins[name] = pin

        # blockages: placement boxes, and routing boxes by layer
        self.placement_blockages = []
        self.layer_blockages = {}
        for statement in self.section(text, "BLOCKAGES"):
            boxes = [[int(v) / self.units for v in box] for box in
                     re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
            layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
            if layer:
                self.layer_blockages.setdefault(layer.group(1), []).extend(boxes)
            elif re.match(r"-\s+PLACEMENT", statement):
                self.placement_blockages.extend(boxes)

        # supply wires and vias, as boxes by net
        self.special = {}
        for statement in self.section(text, "SPECIALNETS"):
            net = statement.split()[1]
            shapes = []
            for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
                match = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
                if not match:
                    continue
                layer, width, rest = match.group(1), int(match.group(2)) / self.units, match.group(3)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
                via = re.search(r"\)\s+(\w+)\s*$", rest.strip())
                coordinates = []
                for x, y in points:
                    x = coordinates[-1][0] if x == "*" else int(x) / self.units
                    y = coordinates[-1][1] if y == "*" else int(y) / self.units
                    coordinates.append((x, y))
                half = width / 2
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    shapes.append((layer, [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]))
                if via and len(coordinates) == 1:
                    x, y = coordinates[0]
                    shapes.append(("via", [x, y, x, y]))
            self.special[net] = shapes

        # groups of instances and their regions
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            name = statement.split()[1]
            self.regions[name] = [[int(v) / self.units for v in box] for box in
                                  re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        self.groups = {}
        for statement in self.section(text, "GROUPS"):
            words = statement.split("+")[0].split()
            region = re.search(r"\+\s+REGION\s+(\S+)", statement)
            self.groups[words[1]] = {"members": [unescape(w) for w in words[2:]],
                                     "region": region.group(1) if region else words[1]}

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def overlaps(a, b):
    """Whether two boxes share area, not only an edge."""
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and
            outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def matches(name, patterns):
    return any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), name) for p in patterns)


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, name, problems, passed):
        if problems:
            self.failures += 1
            print(f"check top floorplan: FAIL {name}: {len(problems)} problems")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"check top floorplan: {name}: {passed}")


def gaps(lane, name, boxes, die, limit):
    """Return the gap in front of each side of a lane to the nearest lane, logic area or die edge."""
    found = {}
    x0, y0, x1, y1 = lane
    for side in ("left", "right", "bottom", "top"):
        best = {"left": x0 - die[0], "right": die[2] - x1, "bottom": y0 - die[1], "top": die[3] - y1}[side]
        what = "die edge"
        for other, box in boxes.items():
            if other == name:
                continue
            if side in ("left", "right"):
                facing = box[1] < y1 - 1e-6 and y0 < box[3] - 1e-6
                distance = x0 - box[2] if side == "left" else box[0] - x1
            else:
                facing = box[0] < x1 - 1e-6 and x0 < box[2] - 1e-6
                distance = y0 - box[3] if side == "bottom" else box[1] - y1
            if facing and -1e-6 <= distance < best:
                best, what = distance, other
        found[side] = (round(best, 3), what)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True, help="the floorplan generator's record")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and of the lane")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel beside a lane in um")
    parser.add_argument("--corner-distance", type=float, default=10.0, help="farthest clk pin from the inner corner in um")
    parser.add_argument("--top-layer", default="M7", help="highest signal layer")
    parser.add_argument("--placed", action="store_true", help="also hold each unit's cells to its region")
    args = parser.parse_args()

    design = Def(args.def_file.read_text())
    plan = json.loads(args.floorplan.read_text())
    sizes = lef_sizes(args.lef)
    check = Check()
    print(f"check top floorplan: {args.def_file.name}, {len(design.components)} components, {len(design.pins)} pins")
    notch_x, notch_y = plan["notch"]
    quarter = plan["quarter"]
    die = design.die

    # Outline: the die and the quarter as planned
    problems = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(die, plan["die"])):
        problems.append(f"die {die} is not the planned {plan['die']}")
    expected_quarter = [die[0] + (die[2] - die[0]) / 2, die[1] + (die[3] - die[1]) / 2, die[2], die[3]]
    if any(abs(a - b) > TOLERANCE for a, b in zip(quarter, expected_quarter)):
        problems.append(f"the DMA quarter {quarter} is not the die's upper-right quarter {expected_quarter}")
    check.judge("outline", problems, f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, notch corner at ({notch_x:g}, {notch_y:g})")

    # Lanes: eight, fixed, R0 below the spine and MX above it
    problems = []
    lane_master = plan["lane"]["master"]
    lane_width, lane_height = sizes[lane_master]
    lanes = {}
    for name, (master, x, y, orient, status) in design.components.items():
        if master != lane_master:
            continue
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        orientation = ORIENTATIONS.get(orient, orient)
        width, height = (lane_height, lane_width) if "90" in orientation else (lane_width, lane_height)
        lanes[name] = [x, y, x + width, y + height]
        if status != "FIXED":
            problems.append(f"{name} is {status}, not fixed")
        if y + height <= plan["spine"]["bottom"] + TOLERANCE:
            wanted = plan["lane"]["below"]
        elif y >= plan["spine"]["top"] - TOLERANCE:
            wanted = plan["lane"]["above"]
        else:
            problems.append(f"{name} at ({x:g}, {y:g}) reaches into the spine")
            continue
        if orientation != wanted:
            problems.append(f"{name} at ({x:g}, {y:g}) is {orientation}, not {wanted}")
    if len(lanes) != 8:
        problems.append(f"{len(lanes)} lanes, not eight")
    below = sum(1 for box in lanes.values() if box[3] <= plan["spine"]["bottom"] + TOLERANCE)
    check.judge("lanes", problems, f"{len(lanes)} lanes, {below} below the spine ({plan['lane']['below']}), "
                f"{len(lanes) - below} above it ({plan['lane']['above']})")

    # Channels: the gap in front of every side of every lane, to a lane, the spine, the parser strip or the die edge
    problems = []
    obstacles = dict(lanes)
    for index, box in enumerate(plan["spine"]["boxes"]):
        obstacles[f"spine {index}"] = box
    obstacles["parser strip"] = plan["strip"]
    obstacles["DMA quarter"] = quarter
    widest = 0.0
    for name, box in sorted(lanes.items()):
        for side, (gap, what) in gaps(box, name, obstacles, die, args.channel_limit).items():
            widest = max(widest, gap)
            if gap > args.channel_limit + 1e-6:
                problems.append(f"{name} {side}: {gap:g} um to {what}")
    check.judge("channels", problems, f"widest {widest:g} um, limit {args.channel_limit:g} um")

    # DMA quarter: blocked for placement and on every routing layer, and free of cells, pins and grid
    problems = []
    if not any(covers(box, quarter) for box in design.placement_blockages):
        problems.append("no placement blockage covers the quarter")
    for layer in ROUTING_LAYERS:
        if not any(covers(box, quarter) for box in design.layer_blockages.get(layer, [])):
            problems.append(f"no {layer} blockage covers the quarter")
    for name, (master, x, y, orient, status) in design.components.items():
        if x is None or master not in sizes:
            continue
        width, height = sizes[master]
        if "90" in ORIENTATIONS.get(orient, orient):
            width, height = height, width
        if overlaps([x, y, x + width, y + height], quarter):
            problems.append(f"cell {name} ({master}) lies in the quarter")
    for name, pin in design.pins.items():
        if pin["box"] and overlaps(pin["box"], quarter):
            problems.append(f"pin {name} lies in the quarter")
    shapes = 0
    for net, wires in design.special.items():
        for layer, box in wires:
            shapes += 1
            inside = (quarter[0] < box[0] < quarter[2] and quarter[1] < box[1] < quarter[3]) if layer == "via" else overlaps(box, quarter)
            if inside:
                problems.append(f"{net} {layer} shape {box} lies in the quarter")
    check.judge("DMA quarter", problems, f"blocked on {len(ROUTING_LAYERS)} layers, free of cells, pins and {shapes} supply shapes")

    # Pins: each group on its edge and layer, clk near the inner corner, nothing above the top signal layer
    problems = []
    layers = ROUTING_LAYERS[:ROUTING_LAYERS.index(args.top_layer) + 1]
    grouped = 0
    for group in plan["pin_groups"]:
        members = [name for name in design.pins if matches(re.sub(r"\[\d+\]$", "", name), group["patterns"])]
        if not members:
            problems.append(f"no pin of the {group['name']}")
        for name in members:
            pin = design.pins[name]
            grouped += 1
            if pin["box"] is None:
                problems.append(f"{name} is not placed")
                continue
            x0, y0, x1, y1 = pin["box"]
            if pin["layer"] != group["layer"] or pin["layer"] not in layers:
                problems.append(f"{name} is on {pin['layer']}, not {group['layer']}")
            if group["edge"] == "notch_left":
                on_edge = abs(x1 - notch_x) <= TOLERANCE and y0 >= notch_y - TOLERANCE
            elif group["edge"] == "notch_bottom":
                on_edge = abs(y1 - notch_y) <= TOLERANCE and x0 >= notch_x - TOLERANCE
            else:
                on_edge = abs(x0 - die[0]) <= TOLERANCE
            if not on_edge:
                problems.append(f"{name} at {pin['box']} is off the {group['edge'].replace('_', ' ')} edge")
            if name == "clk":
                distance = abs((x0 + x1) / 2 - notch_x) + abs((y0 + y1) / 2 - notch_y)
                if distance > args.corner_distance:
                    problems.append(f"clk is {distance:.1f} um from the inner corner")
    signal_pins = [n for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")]
    if grouped != len(signal_pins):
        problems.append(f"{len(signal_pins) - grouped} pins in no group")
    check.judge("pins", problems, f"{grouped} pins on their edges, up to {args.top_layer}")

    # Regions: every unit's cells inside its region, once placed
    if args.placed:
        problems = []
        counted = {}
        for unit, info in plan["units"].items():
            if unit not in plan["regions"]:
                continue
            boxes = design.regions.get(unit) or plan["regions"][unit]
            members = [n for n in design.components if matches(n, info["patterns"])]
            counted[unit] = len(members)
            if not members:
                problems.append(f"no cell of the {unit}")
            for name in members:
                master, x, y, orient, status = design.components[name]
                width, height = sizes.get(master, (0.0, 0.0))
                box = [x, y, x + width, y + height]
                if not any(covers(region, box) for region in boxes):
                    problems.append(f"{name} at ({x:g}, {y:g}) is outside the {unit} region")
        check.judge("regions", problems, ", ".join(f"{unit} {count}" for unit, count in counted.items()))

    # Figures: cells, area and utilization on the L
    cells = [(n, m) for n, (m, *_rest) in design.components.items() if m != lane_master and not PHYSICAL.match(m)]
    cell_area = sum(sizes[m][0] * sizes[m][1] for _, m in cells if m in sizes)
    all_area = sum(sizes[m][0] * sizes[m][1] for m, *_rest in design.components.values() if m in sizes and not m.startswith(("FILLER", "DECAP")))
    l_area = plan["l_area"]
    print(f"check top floorplan: figures: {len(cells)} cells of {cell_area:.0f} um2, {len(lanes)} lanes of "
          f"{lane_width * lane_height:.0f} um2, utilization {100 * all_area / l_area:.1f}% of the L ({l_area:.0f} um2), "
          f"{100 * all_area / plan['core_area']:.1f}% of the core")

    if check.failures:
        print(f"check top floorplan: {check.failures} checks failed")
        sys.exit(1)
    print("check top floorplan: pass")


if __name__ == "__main__":
    main()
