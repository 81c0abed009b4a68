#!/usr/bin/env python3
"""Top floorplan"""

import argparse
import json
import math
import re
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
LANE = "lzd_lane"

# Lane slots: column, row counted from the bottom, and the lane in it
LANE_SLOTS = [
    ("near_0", 0, 1, 0), ("near_1", 1, 1, 1), ("near_2", 2, 1, 2),
    ("far_0", 0, 0, 3), ("far_1", 1, 0, 4), ("far_2", 2, 0, 5),
    ("upper_near", 0, 2, 6), ("upper_far", 0, 3, 7),
]

# Pin groups: edge, layer, port patterns, start along the edge (um from the edge's origin), pitch in tracks
PIN_GROUPS = [
    ("core clock", "notch_bottom", "M5", ["clk"], 2.0, 1),
    ("decompressed stream", "notch_bottom", "M5", ["m_axis_*"], None, 20),
    ("compressed stream", "notch_left", "M4", ["s_axis_*"], None, 10),
    ("control", "left", "M4", ["s_axil_*"], None, 10),
    ("clocks, resets and scan", "left", "M4", ["ctl_clk", "rst_n", "ctl_rst_n", "scan_en", "scan_in", "scan_out"], None, 10),
]
PIN_LENGTH = 0.2
PIN_WIDTH = 0.024

# Units of the top and the instance patterns that find them
UNITS = {
    "parser": ["u_parser.*"],
    "xbar": ["u_xbar.*", "u_arbiter.*"],
    "drain": ["u_drain.*"],
    "csr": ["u_csr.*"],
}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def lef_macros(paths):
    """Return {macro: (width, height, text)} of LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), match.group(2))
    return macros


def lane_pin_edge(width, height, text):
    """Return the edge that holds every signal pin of the lane, and the layers of those pins."""
    edges = Counter()
    layers = set()
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-\d.\s]+);", body):
            x0, y0, x1, y1 = map(float, rect.split())
            layers.add(layer)
            if abs(y1 - height) < 0.01:
                edges["top"] += 1
            elif abs(y0) < 0.01:
                edges["bottom"] += 1
            else:
                edges["side"] += 1
    if len(edges) != 1:
        raise SystemExit(f"error: the lane's signal pins are not on one edge: {dict(edges)}")
    return next(iter(edges)), sorted(layers)


def netlist_parts(path):
    """Return the port bits, the instance names by master and the masters of a flat netlist."""
    text = Path(path).read_text()
    top = re.search(r"^module\s+lzd_top\b(.*?)^endmodule", text, re.M | re.S)
    if not top:
        raise SystemExit(f"error: {path} has no module lzd_top")
    body = top.group(1)
    bits = []
    for declaration in re.findall(r"^\s*(?:input|output)\b([^;]*);", body, re.M):
        match = re.match(r"\s*(?:wire\s*|logic\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)", declaration)
        high, low, names = match.groups()
        for name in [n.strip().lstrip("\\") for n in names.split(",")]:
            if high is None:
                bits.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                bits += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
    instances = []
    nets = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        instances.append((master, name))
        nets[name] = set(re.findall(r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)", " ".join(re.findall(r"\.\w+\s*\(([^()]*)\)", connections))))
    return bits, instances, nets


def unit_members(instances, nets, units, fanout=40, rounds=12):
    """Return {instance: unit}, naming the units' registers by pattern and each other cell after the unit that most of
    its neighbours on small nets belong to."""
    unit_of = {}
    for master, name in instances:
        for unit, patterns in units.items():
            if matches(name, patterns):
                unit_of[name] = unit
                break
    loads = {}
    for name, connected in nets.items():
        for net in connected:
            loads.setdefault(net, []).append(name)
    neighbours = {}
    for net, members in loads.items():
        if len(members) > fanout:
            continue
        for name in members:
            neighbours.setdefault(name, set()).update(members)
    for _ in range(rounds):
        found = {}
        for master, name in instances:
            if name in unit_of or name not in neighbours:
                continue
            votes = Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            # break ties by name, so that every run gives the same members
            if votes:
                found[name] = max(sorted(votes.items()), key=lambda vote: vote[1])[0]
        if not found:
            break
        unit_of.update(found)
    return unit_of


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def matches(name, patterns):
    return any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*").replace("?", "."), name) for p in patterns)


def tracks(first, count, pitch):
    """Return count track positions from first on, pitch tracks apart."""
    index = math.ceil((first - TRACK_OFFSET) / TRACK_PITCH)
    return [round(TRACK_OFFSET + (index + i * pitch) * TRACK_PITCH, 4) for i in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and of the lane")
    parser.add_argument("--channel", type=float, default=10.0, help="channel beside each lane in um")
    parser.add_argument("--spine", type=float, default=120.96, help="spine height left of the notch's inner corner in um")
    parser.add_argument("--spine-right", type=float, default=None,
                        help="spine height under the notch in um (default: half the left one)")
    # The crossbar and the arbiter get no region: fenced, around the inner corner or along the whole spine, they missed
    # setup by 460 to 610 ps at placement and overflowed global route (runs top-rtl-1 and unit-regions-1)
    parser.add_argument("--regions", default="csr,drain,parser", help="units that get a region, comma separated")
    # The regions take their units' registers alone. Joining the logic between them by connection congested global
    # route at the parser's region and, with the drain's, overflowed it (record unit-regions-1).
    parser.add_argument("--joined", default="",
                        help="units whose region also takes the logic between their registers, found by connection")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core in um")
    parser.add_argument("--region-density", type=float, default=0.12, help="cell area over region area of each unit")
    parser.add_argument("--xbar-density", type=float, default=0.12, help="cell area over region area of the crossbar")
    parser.add_argument("--xbar-region", choices=["corner", "spine"], default="corner",
                        help="crossbar region around the inner corner only, or along the whole spine and its channels")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # read the lane's abstract and the netlist
    macros = lef_macros(args.lef)
    if LANE not in macros:
        raise SystemExit(f"error: no LEF of {LANE}")
    lane_width, lane_height, lane_text = macros[LANE]
    edge, pin_layers = lane_pin_edge(lane_width, lane_height, lane_text)
    if edge == "side":
        raise SystemExit("error: the lane's pins must be on its top or bottom edge")
    below, above = ("R0", "MX") if edge == "top" else ("MX", "R0")
    bits, instances, nets = netlist_parts(args.netlist)
    lanes = sorted((name for master, name in instances if master == LANE), key=natural)
    if lanes != [f"u_lane_{i}" for i in range(len(LANE_SLOTS))]:
        raise SystemExit(f"error: expected u_lane_0 to u_lane_{len(LANE_SLOTS) - 1}, the netlist has {' '.join(lanes)}")
    missing = sorted({master for master, _ in instances if master not in macros})
    if missing:
        raise SystemExit(f"error: no LEF size for {' '.join(missing[:5])}")

    # set the columns: three lanes and four channels across
    channel = args.channel
    column_x = [snap_up(channel, 8 * SITE_WIDTH)]
    for _ in range(2):
        column_x.append(snap_up(column_x[-1] + lane_width + channel, 8 * SITE_WIDTH))
    die_width = snap_up(column_x[2] + lane_width + channel, 2 * SITE_WIDTH)

    # set the rows: two lanes, the spine under the notch up to the mid-line, the rest of the left spine, two lanes
    row_pair = 2 * ROW_HEIGHT
    right_spine = snap(args.spine_right if args.spine_right is not None else args.spine / 2, row_pair)
    left_spine = snap(args.spine, row_pair)
    if left_spine < right_spine:
        raise SystemExit("error: the spine under the notch may not be taller than the one left of it")
    half_spine = right_spine
    row_y = [snap_up(channel, row_pair)]
    row_y.append(snap_up(row_y[0] + lane_height + channel, row_pair))
    spine_bottom = snap_up(row_y[1] + lane_height + channel, row_pair)
    middle = round(spine_bottom + right_spine, 4)
    spine_top = round(spine_bottom + left_spine, 4)
    row_y.append(snap_up(spine_top + channel, row_pair))
    row_y.append(snap_up(row_y[2] + lane_height + channel, row_pair))
    die_height = round(max(2 * middle, snap_up(row_y[3] + lane_height + channel, row_pair)), 4)
    notch_x = round(die_width / 2, 4)
    die = [0.0, 0.0, die_width, die_height]
    if row_y[3] + lane_height > die_height:
        raise SystemExit("error: the upper lanes do not fit under the die's top edge")

    # cut the core to the L, a margin inside the die and the notch
    margin = args.margin
    inner_x = snap(notch_x - margin, SITE_WIDTH)
    inner_y = snap(middle - margin, ROW_HEIGHT)
    right = snap(die_width - margin, SITE_WIDTH)
    top = snap(die_height - margin, ROW_HEIGHT)
    core = [(margin, margin), (right, margin), (right, inner_y), (inner_x, inner_y), (inner_x, top), (margin, top)]

    # place the lanes, ports towards the spine
    slots = {}
    for label, column, row, lane in LANE_SLOTS:
        slots[f"u_lane_{lane}"] = {"slot": label, "x": column_x[column], "y": row_y[row],
                                   "orientation": below if row < 2 else above}

    # sort the ports into their groups
    placed = set()
    members_of = {}
    for label, edge_name, layer, patterns, start, pitch in PIN_GROUPS:
        members = []
        for pattern in patterns:
            chosen = sorted((b for b in bits if b not in placed and matches(re.sub(r"\[\d+\]$", "", b), [pattern])), key=natural)
            members += chosen
            placed.update(chosen)
        if not members:
            raise SystemExit(f"error: no port for the {label} pins")
        members_of[label] = members

    # measure the units' cells, their logic joined by connection, and size a region for each at the region density
    logic_of = unit_members([(m, n) for m, n in instances if m != LANE], nets, UNITS)
    logic_areas = Counter()
    for master, name in instances:
        if name in logic_of:
            logic_areas[logic_of[name]] += macros[master][0] * macros[master][1]
    joined = [u for u in args.joined.split(",") if u]
    unit_of = {name: unit for name, unit in logic_of.items() if unit in joined or matches(name, UNITS[unit])}
    areas = Counter()
    counts = Counter()
    for master, name in instances:
        if name in unit_of:
            areas[unit_of[name]] += macros[master][0] * macros[master][1]
            counts[unit_of[name]] += 1
    cell_area = sum(macros[m][0] * macros[m][1] for m, _ in instances if m != LANE)
    lane_area = len(lanes) * lane_width * lane_height

    # size a region's width for its unit's cells at the region density
    def width_for(unit, height, least=10.0):
        return max(least, areas[unit] / args.region_density / height)

    # control registers: the spine's left end
    spine_height = spine_top - spine_bottom
    csr_width = snap(width_for("csr", spine_height), SITE_WIDTH)
    regions = {"csr": [[margin, spine_bottom, margin + csr_width, spine_top]]}

    # crossbar: around the inner corner, full spine height on the left and the lower half under the notch
    drain_group = next(g for g in PIN_GROUPS if g[0] == "decompressed stream")
    drain_pins = len(members_of[drain_group[0]]) * drain_group[5] * TRACK_PITCH + 4.0
    # size it for all of its logic, which placement gathers around the corner even without a region
    xbar_width = snap(logic_areas["xbar"] / args.xbar_density / (1.5 * spine_height), SITE_WIDTH)
    widest = snap(min(notch_x - margin - csr_width - channel, right - notch_x - drain_pins), SITE_WIDTH)
    if xbar_width > widest:
        print(f"floorplan: the crossbar's region is held to {widest:g} um on each side of the corner, "
              f"so its density is {logic_areas['xbar'] / (1.5 * spine_height * widest):.2f}")
        xbar_width = widest
    regions["xbar"] = [[notch_x - xbar_width, spine_bottom, notch_x, spine_top],
                       [notch_x, spine_bottom, notch_x + xbar_width, middle]]

    # drain: under the notch's bottom edge, right of the crossbar, and as wide as its pins
    drain_x = notch_x + xbar_width

    # widen the crossbar's region to the whole spine and the channels along the lanes' port edges, because its queues
    # and checks serve every lane's pins. The control registers and the drain keep their boxes.
    near_top = row_y[1] + lane_height
    strip_x = column_x[0] + lane_width + channel
    if args.xbar_region == "spine":
        regions["xbar"] = [[margin + csr_width, near_top, notch_x, spine_top],
                           [notch_x, near_top, drain_x, middle],
                           [drain_x, near_top, right, spine_bottom],
                           [margin + csr_width, spine_top, strip_x, row_y[2]]]
    drain_width = snap(max(width_for("drain", half_spine), drain_pins), SITE_WIDTH)
    regions["drain"] = [[drain_x, spine_bottom, min(drain_x + drain_width, right), middle]]

    # parser: the strip between the upper lanes and the notch's left edge, from the spine up
    strip_width = inner_x - strip_x
    parser_height = snap(max(10.0, areas["parser"] / args.region_density / strip_width), ROW_HEIGHT)
    regions["parser"] = [[strip_x, spine_top, inner_x, min(spine_top + parser_height, top)]]
    chosen = [u for u in args.regions.split(",") if u]
    unknown = [u for u in chosen if u not in UNITS]
    if unknown:
        raise SystemExit(f"error: no unit {' '.join(unknown)}")
    regions = {unit: [[round(v, 4) for v in box] for box in boxes] for unit, boxes in regions.items() if unit in chosen}

    # place the pins, group by group, along their edges; the left edge's groups are centred on the spine
    left_span = sum(len(members_of[g[0]]) * g[5] * TRACK_PITCH for g in PIN_GROUPS if g[1] == "left")
    left_next = middle - left_span / 2
    pins = []
    groups = []
    for label, edge_name, layer, patterns, start, pitch in PIN_GROUPS:
        members = members_of[label]
        span = len(members) * pitch * TRACK_PITCH
        if edge_name == "notch_bottom":
            first = notch_x + start if start is not None else drain_x + 2.0
            limit = die_width - margin
        elif edge_name == "notch_left":
            first = spine_top + 2.0
            limit = die_height - margin
        else:
            first = left_next
            left_next += span
            limit = spine_top + channel
        if first + span > limit:
            raise SystemExit(f"error: the {label} pins do not fit on the {edge_name} edge")
        positions = tracks(first, len(members), pitch)
        for name, position in zip(members, positions):
            if edge_name == "notch_bottom":
                pins.append((label, name, layer, position, middle - PIN_LENGTH / 2, [PIN_WIDTH, PIN_LENGTH]))
            elif edge_name == "notch_left":
                pins.append((label, name, layer, notch_x - PIN_LENGTH / 2, position, [PIN_LENGTH, PIN_WIDTH]))
            else:
                pins.append((label, name, layer, 0.0, position, None))
        groups.append({"name": label, "edge": edge_name, "layer": layer, "first": positions[0], "last": positions[-1],
                       "count": len(members), "patterns": patterns})
    unplaced = [b for b in bits if b not in placed]
    if unplaced:
        raise SystemExit(f"error: no pin group for {' '.join(unplaced[:5])}")

    # write the die and core for the flow
    polygon = " ".join(f"{x:g} {y:g}" for x, y in core)
    # cut the rows beside each lane across the widest side channel, so that no buffer is legalized into one
    side_channels = [column_x[0], column_x[1] - column_x[0] - lane_width, column_x[2] - column_x[1] - lane_width,
                     die_width - column_x[2] - lane_width]
    rows_halo = snap_up(max(side_channels) + ROW_HEIGHT, SITE_WIDTH)
    (args.out / "floorplan.mk").write_text(
        f"TOP_DIE_AREA := 0 0 {die_width:g} 0 {die_width:g} {die_height:g} 0 {die_height:g}\n"
        f"TOP_CORE_AREA := {polygon}\n"
        f"TOP_ROWS_HALO_X := {rows_halo:g}\n")

    # write the lane placement, which finds the lanes by name and master
    lines = ["# Lane placement", "", "set block [ord::get_db_block]", ""]
    for name, place in slots.items():
        lines.append(f"# Place {name} in slot {place['slot']}")
        lines.append(f"set inst [$block findInst {name}]")
        lines.append(f"if {{$inst eq \"NULL\" || [[$inst getMaster] getName] ne \"{LANE}\"}} {{ error \"no lane {name}\" }}")
        lines.append(f"place_macro -macro_name {name} -location {{{place['x']} {place['y']}}} -orientation {place['orientation']}")
        lines.append("$inst setPlacementStatus FIRM")
        lines.append("")
    (args.out / "macros.tcl").write_text("\n".join(lines))

    # write the pin placement
    lines = ["# Pin placement", ""]
    for group in groups:
        lines.append(f"# Place the {group['name']} pins on the {group['edge'].replace('_', ' ')} edge")
        for label, name, layer, x, y, size in pins:
            if label != group["name"]:
                continue
            # pins on the notch lie inside the die, so they keep their place and size
            option = f"-pin_size {{{size[0]} {size[1]}}}" if size else "-force_to_die_boundary"
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} {option}")
        lines.append("")
    (args.out / "pins.tcl").write_text("\n".join(lines))

    # write the keep-out of the DMA quarter
    quarter = [notch_x, middle, die_width, die_height]
    lines = ["# DMA quarter keep-out", "", "set block [ord::get_db_block]", "set scale [$block getDbUnitsPerMicron]",
             f"set quarter [lmap value {{{' '.join(f'{v:g}' for v in quarter)}}} {{ expr {{round($value * $scale)}} }}]", "",
             "# Block placement over the quarter",
             "set blockage [odb::dbBlockage_create $block {*}$quarter]", "",
             "# Block every routing layer over the quarter",
             "foreach layer [[ord::get_db_tech] getLayers] {",
             "  if {[$layer getType] ne \"ROUTING\"} continue",
             "  odb::dbObstruction_create $block $layer {*}$quarter",
             "}", ""]
    (args.out / "keepout.tcl").write_text("\n".join(lines))

    # write the soft blockages of the channels between a far and a near lane, where the pins of both meet
    channels = []
    boxes = {name: [p["x"], p["y"], p["x"] + lane_width, p["y"] + lane_height] for name, p in slots.items()}
    names = sorted(boxes, key=natural)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) - max(a[0], b[0]) > 1.0 and 0 < max(b[1] - a[3], a[1] - b[3]) <= 2 * channel:
                y0, y1 = sorted([a[3], b[1]] if b[1] > a[3] else [b[3], a[1]])
                channels.append([round(v, 4) for v in (max(a[0], b[0]), y0, min(a[2], b[2]), y1)])
    lines = ["# Channel blockages", "",
             "# Keep placement out of the channels between stacked lanes, because the pins of both lanes need their tracks.",
             "# The blockages are soft, so the taps there stay legal and legalization may still use the rows."]
    for box in channels:
        lines.append(f"create_blockage -region {{{' '.join(f'{v:g}' for v in box)}}} -soft")

    # block the lower metals in the gaps between lane columns beside each lane, so that long vertical routes from the
    # far lanes to the spine run on M7 over the near lanes, as planned. On M3 in a gap, where no row gives a repeater
    # a place, a 155 um net reached 382 ps of slew at SS.
    gaps = []
    for row in (0, 1):
        bottom, top_edge = row_y[row], round(row_y[row] + lane_height, 4)
        for left, right_column in ((column_x[0], column_x[1]), (column_x[1], column_x[2])):
            gaps.append([round(left + lane_width, 4), bottom, right_column, top_edge])
    lines += ["", "# Keep M2 to M6 out of the gaps between lane columns beside the lanes, so that vertical routes take M7",
              "set block [ord::get_db_block]", "set scale [$block getDbUnitsPerMicron]",
              "foreach layer {M2 M3 M4 M5 M6} {",
              "  set layer [[ord::get_db_tech] findLayer $layer]"]
    for box in gaps:
        coordinates = " ".join(f"[expr {{round({v:g} * $scale)}}]" for v in box)
        lines.append(f"  odb::dbObstruction_create $block $layer {coordinates}")
    lines.append("}")
    (args.out / "channels.tcl").write_text("\n".join(lines) + "\n")

    # write the unit regions, which find their members by name
    lines = ["# Unit regions", "", "set block [ord::get_db_block]", "set scale [$block getDbUnitsPerMicron]", ""]
    for unit, boxes in regions.items():
        lines.append(f"# Keep the {unit} in its region")
        lines.append(f"set region [odb::dbRegion_create $block {unit}]")
        for box in boxes:
            coordinates = " ".join(f"[expr {{round({v:g} * $scale)}}]" for v in box)
            lines.append(f"odb::dbBox_create $region {coordinates}")
        lines.append(f"set group [odb::dbGroup_create $region {unit}]")
        members = sorted((name for name, owner in unit_of.items() if owner == unit), key=natural)
        (args.out / f"{unit}.members").write_text("\n".join(members) + "\n")
        lines.append("set members 0")
        lines.append("set missing 0")
        lines.append(f"set file [open $::env(TOP_FLOORPLAN_DIR)/{unit}.members]")
        lines.append("foreach name [split [string trim [read $file]] \\n] {")
        lines.append("  set inst [$block findInst $name]")
        lines.append("  if {$inst eq \"NULL\"} { incr missing; continue }")
        lines.append("  $group addInst $inst")
        lines.append("  incr members")
        lines.append("}")
        lines.append("close $file")
        lines.append(f"if {{!$members}} {{ error \"region {unit}: no member of the unit found\" }}")
        lines.append(f"puts \"region {unit}: $members instances, $missing not found\"")
        lines.append("")
    (args.out / "regions.tcl").write_text("\n".join(lines))

    # record the floorplan for the checks and the documents
    l_area = die_width * die_height - (die_width - notch_x) * (die_height - middle)
    core_area = polygon_area(core)
    record = {
        "die": die, "core": core, "notch": [notch_x, middle], "quarter": quarter, "channel": channel,
        "lane": {"master": LANE, "size": [lane_width, lane_height], "pin_edge": edge, "pin_layers": pin_layers,
                 "below": below, "above": above},
        "slots": slots, "columns": column_x, "rows": row_y,
        "spine": {"bottom": spine_bottom, "middle": middle, "top": spine_top,
                  "boxes": [[0.0, spine_bottom, notch_x, spine_top], [notch_x, spine_bottom, die_width, middle]]},
        "strip": [strip_x, spine_top, notch_x, die_height],
        "regions": regions, "channel_blockages": channels, "column_gap_blockages": gaps, "rows_halo_x": rows_halo, "units": {u: {"cells": counts[u], "area": round(areas[u], 2), "patterns": UNITS[u]} for u in UNITS},
        "pin_groups": groups,
        "cell_area": round(cell_area, 2), "lane_area": round(lane_area, 2),
        "l_area": round(l_area, 2), "core_area": round(core_area, 2),
        "utilization_l": round((cell_area + lane_area) / l_area, 4),
        "utilization_core": round((cell_area + lane_area) / core_area, 4),
    }
    (args.out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")

    print(f"floorplan: die {die_width:g} x {die_height:g} um, notch corner at ({notch_x:g}, {middle:g}), "
          f"spine {spine_bottom:g} to {spine_top:g} um")
    print(f"floorplan: lanes {lane_width:g} x {lane_height:g} um, pins on the {edge} edge, {below} below and {above} above")
    print(f"floorplan: {len(instances) - len(lanes)} cells of {cell_area:.0f} um2, L area {l_area:.0f} um2, "
          f"utilization {100 * record['utilization_l']:.1f}% of the L")
    for unit in UNITS:
        print(f"floorplan: {unit} {counts[unit]} cells, {areas[unit]:.0f} um2, region {regions.get(unit, 'none')}")


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


if __name__ == "__main__":
    main()
