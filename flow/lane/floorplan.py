#!/usr/bin/env python3
"""Lane floorplan"""

import argparse
import json
import math
import re
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_PITCH = 0.048
M5_OFFSET = 0.012
SRAM = "fakeram_256x128"

# Pin groups along the port edge, from left to right, each ending over the right edge of an SRAM slot
PIN_GROUPS = [
    ("control", ["rst_n", "scan_en", "scan_in", "scan_out", "dsp_*", "sts_*"], "P2"),
    ("window", ["clk", "hrd_*", "hwr_*", "hrsp_*"], "P3"),
    ("bank", ["brd_*", "bwr_*", "brsp_*", "bptr_*"], "H1"),
]


def lef_sizes(paths):
    """Return {macro: (width, height)} of LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    """Count the cell instances of a gate netlist by master."""
    masters = Counter()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(1)] += 1
    return masters


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def grid_straps(settings, core_x0, core_x1):
    """Return the x ranges that the M5 supply straps cover."""
    width = float(settings["LANE_GRID_M5_WIDTH"])
    spacing = float(settings["LANE_GRID_M5_SPACING"])
    pitch = float(settings["LANE_GRID_M5_PITCH"])
    start = core_x0 + float(settings["LANE_GRID_M5_OFFSET"])
    ranges = []
    while start < core_x1:
        ranges.append((start, start + 2 * width + spacing))
        start += pitch
    return ranges


def pin_tracks(x0, x1, count, straps, least_pitch):
    """Return count M5 track positions spread over [x0, x1], clear of the straps."""
    tracks = []
    index = math.ceil((x0 - M5_OFFSET) / M5_PITCH)
    while M5_OFFSET + index * M5_PITCH <= x1:
        x = round(M5_OFFSET + index * M5_PITCH, 4)
        if all(x < low - M5_PITCH or x > high + M5_PITCH for low, high in straps):
            tracks.append(x)
        index += 1
    step = len(tracks) / count
    if step * M5_PITCH < least_pitch:
        raise SystemExit(f"error: {count} pins do not fit between {x0:.2f} and {x1:.2f} um at {least_pitch} um")
    return [tracks[int(step * i + step / 2)] for i in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grid", required=True, help="the grid settings (make assignments)")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=160 / 142, help="width over height")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core in um")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core size in um, which then replaces the one sized from the cells")
    parser.add_argument("--halo", type=float, default=2.0, help="row keep-out around each SRAM in um")
    parser.add_argument("--least-channel", type=float, default=18.0, help="narrowest channel between SRAMs in um")
    parser.add_argument("--pin-pitch", type=float, default=0.096, help="least pitch of signal pins in um")
    parser.add_argument("--probability", default="*u_table*", help="instance pattern of the probability SRAMs")
    parser.add_argument("--history", default="*u_bank*", help="instance pattern of the history SRAMs")
    parser.add_argument("--routing", nargs=2, default=["M2", "M6"], help="lowest and highest signal layer")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    settings = dict(re.findall(r"^(\w+)\s*:?=\s*(\S+)", Path(args.grid).read_text(), re.M))

    # size the core from the synthesized cells and the SRAMs
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    missing = [name for name in masters if name not in sizes]
    if missing:
        raise SystemExit(f"error: no LEF size for {' '.join(sorted(missing)[:5])}")
    sram_width, sram_height = sizes[SRAM]
    macro_area = masters[SRAM] * sram_width * sram_height
    synthesized_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in masters.items() if name != SRAM)

    # count each plain flop at the size of its scan twin, which replaces it at the floorplan
    cell_area = 0.0
    for name, count in masters.items():
        twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)
        if name != SRAM:
            cell_area += count * sizes[twin][0] * sizes[twin][1]
    if masters[SRAM] != 6:
        raise SystemExit(f"error: the lane needs six {SRAM}, the netlist has {masters[SRAM]}")
    core_area = (cell_area + macro_area) / args.utilization
    width = math.sqrt(core_area * args.aspect)
    least_width = 6 * sram_width + 3 * args.least_channel
    width = max(width, least_width)
    core_width = snap(width, SITE_WIDTH)
    core_height = math.ceil(core_area / core_width / ROW_HEIGHT) * ROW_HEIGHT

    # keep a given core, which must lie on the site grid and hold the SRAM row
    if args.core:
        core_width, core_height = args.core
        if snap(core_width, SITE_WIDTH) != round(core_width, 4) or snap(core_height, ROW_HEIGHT) != round(core_height, 4):
            raise SystemExit(f"error: the core {core_width:g} x {core_height:g} um is off the site grid")
        if core_width < least_width:
            raise SystemExit(f"error: the core is narrower than the SRAM row's {least_width:g} um")
    if core_height < sram_height + 10 * ROW_HEIGHT:
        raise SystemExit("error: the core is too low for the SRAMs")
    core_x0 = core_y0 = args.margin
    core_x1 = round(core_x0 + core_width, 4)
    core_y1 = round(core_y0 + core_height, 4)
    die = (0.0, 0.0, round(core_x1 + args.margin, 4), round(core_y1 + args.margin, 4))

    # lay out the SRAM row: three channels, each faced by the pins of the two SRAMs beside it
    channel = snap((core_width - 6 * sram_width) / 3, SITE_WIDTH)
    slots = {}
    x = core_x0
    for name, orientation, gap in [("P0", "MY", channel), ("P1", "R0", 0), ("P2", "MY", channel),
                                   ("P3", "R0", 0), ("H0", "MY", channel), ("H1", "R0", 0)]:
        slots[name] = {"x": round(x, 4), "y": core_y0, "orientation": orientation}
        x += sram_width + gap
    # put the last SRAM flush with the core's right edge, so that no thin row is left beside it
    slots["H1"]["x"] = round(core_x1 - sram_width, 4)

    # spread each pin group over its SRAM slots, clear of the grid
    straps = grid_straps(settings, core_x0, core_x1)
    ports = [line.split(";")[0] for line in Path(args.netlist).read_text().split("endmodule")[0].splitlines()
             if re.match(r"\s*(input|output)\b", line)]
    bits = []
    for declaration in ports:
        match = re.match(r"\s*(?:input|output)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)", declaration)
        high, low, names = match.groups()
        for name in [n.strip().lstrip("\\") for n in names.split(",")]:
            if high is None:
                bits.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                bits += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
    groups = []
    placed = set()
    x0 = core_x0
    for label, patterns, last in PIN_GROUPS:
        members = []
        for pattern in patterns:
            regex = re.compile("^" + pattern.replace("*", ".*") + r"(\[\d+\])?$")
            chosen = sorted((bit for bit in bits if regex.match(bit) and bit not in placed),
                            key=lambda bit: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", bit)])
            members += chosen
            placed.update(chosen)
        x1 = round(slots[last]["x"] + sram_width, 4)
        tracks = pin_tracks(x0 + 1.0, x1 - 1.0, len(members), straps, args.pin_pitch)
        groups.append({"name": label, "x0": x0, "x1": x1, "pins": list(zip(members, tracks))})
        x0 = x1
    unplaced = [bit for bit in bits if bit not in placed]
    if unplaced:
        raise SystemExit(f"error: no pin group for {' '.join(unplaced[:5])}")

    # write the die for the flow
    (args.out / "floorplan.mk").write_text(
        f"LANE_DIE_AREA := {die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g}\n"
        f"LANE_CORE_AREA := {core_x0:g} {core_y0:g} {core_x1:g} {core_y1:g}\n")

    # write the SRAM placement, which finds the instances by their master and name
    lines = ["# SRAM placement", "", "set block [ord::get_db_block]", "set probability {}", "set history {}", "",
             "# Find the SRAMs",
             "foreach inst [$block getInsts] {",
             f"  if {{[[$inst getMaster] getName] ne \"{SRAM}\"}} continue",
             "  set name [$inst getName]",
             f"  if {{[string match {{{args.probability}}} $name]}} {{",
             "    lappend probability $name",
             f"  }} elseif {{[string match {{{args.history}}} $name]}} {{",
             "    lappend history $name",
             "  } else {",
             "    error \"SRAM $name is neither a probability nor a history SRAM\"",
             "  }",
             "}",
             "if {[llength $probability] != 4 || [llength $history] != 2} {",
             "  error \"expected four probability and two history SRAMs, found [llength $probability] and [llength $history]\"",
             "}", "",
             "# Place them facing their logic, and fix them"]
    order = [("probability", i, f"P{i}") for i in range(4)] + [("history", i, f"H{i}") for i in range(2)]
    for kind, index, slot in order:
        place = slots[slot]
        lines.append(f"set name [lindex [lsort -dictionary ${kind}] {index}]")
        lines.append(f"place_macro -macro_name $name -location {{{place['x']} {place['y']}}} -orientation {place['orientation']}")
        lines.append("[$block findInst $name] setPlacementStatus FIRM")
    (args.out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # write the pin placement
    lines = ["# Pin placement", ""]
    for group in groups:
        lines.append(f"# Place the {group['name']} pins")
        for name, x in group["pins"]:
            lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x} {die[3]}}} -force_to_die_boundary")
        lines.append("")
    (args.out / "pins.tcl").write_text("\n".join(lines))

    # record the floorplan for the checks and the documents
    record = {
        "die": die, "core": [core_x0, core_y0, core_x1, core_y1], "utilization": args.utilization,
        "synthesized_area": round(synthesized_area, 2), "cell_area": round(cell_area, 2), "macro_area": round(macro_area, 2), "channel": channel,
        "halo": args.halo, "slots": slots, "sram": [sram_width, sram_height],
        "pin_groups": [{"name": g["name"], "x0": g["x0"], "x1": g["x1"], "count": len(g["pins"])} for g in groups],
        "pin_members": {name: index for index, g in enumerate(groups) for name, _ in g["pins"]},
        "pin_layer": "M5", "pin_edge": "top", "routing": args.routing,
    }
    (args.out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")

    print(f"floorplan: cells {synthesized_area:.0f} um2 synthesized, {cell_area:.0f} um2 with scan flops, SRAMs {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um "
          f"({core_width * core_height:.0f} um2 at {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%)")
    print(f"floorplan: channels of {channel:.2f} um, {len(bits)} pins in {len(groups)} groups")


if __name__ == "__main__":
    main()
