#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import json
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in box.groups()]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = statement.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|SHAPE\s+\w+)?\s+(M\d+)\s+\d+", "\n".join(self.section(text, "SPECIALNETS"))))
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count_x) * int(step_x)) / self.units))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def settings_of(path):
    """Read the make assignments of a flow configuration."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, name, problems, passed):
        if problems:
            self.failures += 1
            print(f"check floorplan: FAIL {name}: {len(problems)} problems")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"check floorplan: {name}: {passed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True, help="the floorplan generator's record")
    parser.add_argument("--config", type=Path, required=True, help="the flow settings of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--start-tolerance", type=float, default=1.0, help="points off the planned utilization at the start")
    parser.add_argument("--placed-growth", type=float, default=10.0, help="points that placement may add to the utilization")
    args = parser.parse_args()

    # read the placed design, the plan and the settings
    design = Def(args.def_file.read_text())
    plan = json.loads(args.floorplan.read_text())
    settings = settings_of(args.config)
    lef_sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            lef_sizes[name] = (float(width), float(height))
    sram_width, sram_height = plan["sram"]
    check = Check()
    print(f"check floorplan: {args.def_file.name}, {len(design.components)} components, {len(design.pins)} pins")

    # Utilization: cells, taps and macros over the core, at the start and after placement
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100 * (plan["cell_area"] + plan["macro_area"]) / core_area
    placed_area = 0.0
    for name, (master, *_rest) in design.components.items():
        if master in lef_sizes and not master.startswith(("FILLER", "DECAP")):
            width, height = lef_sizes[master]
            placed_area += width * height
    placed = 100 * placed_area / core_area
    problems = []
    if abs(start - 100 * plan["utilization"]) > args.start_tolerance:
        problems.append(f"start utilization {start:.1f}%, planned {100 * plan['utilization']:.0f}%")
    if placed > 100 * plan["utilization"] + args.placed_growth:
        problems.append(f"placed utilization {placed:.1f}% grew over {args.placed_growth:g} points")
    missing = sorted({master for master, *_ in design.components.values() if master not in lef_sizes})
    if missing:
        problems.append(f"no size for {' '.join(missing[:5])}")
    check.judge("utilization", problems, f"{start:.1f}% at the start, {placed:.1f}% placed")

    # Macros: each in its slot and orientation
    problems = []
    macros = {name: value for name, value in design.components.items() if value[0].startswith("fakeram")}
    taken = set()
    for name, (master, x, y, orient) in sorted(macros.items()):
        orientation = ORIENTATIONS.get(orient, orient)
        # place_macro moves a macro onto the routing tracks, by less than a track
        slot = None
        for label, place in plan["slots"].items():
            if x is not None and abs(place["x"] - x) < 0.1 and abs(place["y"] - y) < 0.1:
                slot = (label, place["orientation"])
        if orientation not in ("R0", "MY"):
            problems.append(f"{name} is placed {orientation}")
        if slot is None:
            problems.append(f"{name} at ({x}, {y}) is in no slot of the plan")
        elif slot[1] != orientation:
            problems.append(f"{name} in slot {slot[0]} faces {orientation}, planned {slot[1]}")
        else:
            taken.add(slot[0])
    if len(taken) != len(plan["slots"]):
        problems.append(f"slots left empty: {' '.join(sorted(set(plan['slots']) - taken))}")
    check.judge("macros", problems, f"{len(macros)} SRAMs in their slots, R0 or MY")

    # Keep-outs: no row and no cell within the halo of a macro
    halo = plan["halo"]
    problems = []
    boxes = []
    for name, (master, x, y, _) in macros.items():
        boxes.append((name, x - halo, y - halo, x + sram_width + halo, y + sram_height + halo))
    row_height = 0.27
    for x0, y0, x1 in design.rows:
        for name, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 1e-6 and bx0 + 1e-6 < x1 and y0 < by1 - 1e-6 and by0 + 1e-6 < y0 + row_height:
                problems.append(f"row at ({x0}, {y0}) enters the keep-out of {name}")
    for name, (master, x, y, _) in design.components.items():
        if x is None or master.startswith("fakeram") or master not in lef_sizes:
            continue
        width, height = lef_sizes[master]
        for macro, bx0, by0, bx1, by1 in boxes:
            if x < bx1 - 1e-6 and bx0 + 1e-6 < x + width and y < by1 - 1e-6 and by0 + 1e-6 < y + height:
                problems.append(f"{name} ({master}) lies in the keep-out of {macro}")
    check.judge("keep-outs", problems, f"rows and cells clear of {halo:g} um around each SRAM")

    # Pins: signal pins on the port edge, on the pin layer, each group within its span
    problems = []
    top = design.die[3]
    groups = plan["pin_groups"]
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        if pin["y"] is None:
            problems.append(f"{name} is not placed")
            continue
        if abs(pin["y"] - top) > 0.5:
            problems.append(f"{name} at y {pin['y']} is off the port edge (y {top})")
        if pin["layer"] != plan["pin_layer"]:
            problems.append(f"{name} is on {pin['layer']}, not {plan['pin_layer']}")
        member = plan["pin_members"].get(name)
        if member is not None:
            group = groups[member]
            if not group["x0"] <= pin["x"] <= group["x1"]:
                problems.append(f"{name} at x {pin['x']} is outside the {group['name']} span")
        if member is None:
            problems.append(f"{name} belongs to no pin group of the plan")
    check.judge("pins", problems, f"{len(signal)} signal pins on {plan['pin_layer']} along the top edge, by interface")

    # Supply pins: on the top grid layer of the level
    supply = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    problems = [f"{name} is on {pin['layer']}" for name, pin in supply.items() if pin["layer"] not in (None, settings.get("MAX_ROUTING_LAYER"))]
    check.judge("supply pins", problems, f"{len(supply)} supply pins on {settings.get('MAX_ROUTING_LAYER')}")

    # Routing layers: the settings, the grid and the pins stay within the level's layers
    problems = []
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (lowest, highest) != (plan["routing"][0], plan["routing"][1]):
        problems.append(f"the flow routes {lowest} to {highest}, planned {plan['routing'][0]} to {plan['routing'][1]}")
    level = int(plan["routing"][1][1:])
    above = sorted(layer for layer in design.special_layers if int(layer[1:]) > level)
    if above:
        problems.append(f"the grid uses {' '.join(above)}")
    check.judge("routing layers", problems, f"signals {lowest} to {highest}, grid up to {plan['routing'][1]}")

    # Scan: one chain from scan_in through every scan flop to scan_out, and no plain flop left
    problems = []
    driver = {}
    loads = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("use") in ("POWER", "GROUND"):
                    continue
                loads.setdefault(net, []).append(("PIN", pin))
                if pin == "scan_in":
                    driver[net] = ("PIN", pin)
            elif pin in ("QN", "Q", "Y", "CON", "SN", "GCLK", "H", "L"):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    scan_flops = {name for name, value in design.components.items() if value[0].startswith("SDFH")}
    plain = [name for name, value in design.components.items() if re.match(r"DFFHQ", value[0])]
    problems += [f"{name} is a plain flop left out of the chain" for name in plain]
    net_of = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of[term] = net
    def next_stop(net):
        """Follow buffers and inverters from a net to the scan inputs and ports that it reaches."""
        stops, pending = [], [net]
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                master = design.components.get(inst, ("",))[0]
                if inst == "PIN" or pin == "SI":
                    stops.append((inst, pin))
                elif re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return stops

    current = net_of.get(("PIN", "scan_in"))
    visited = []
    seen = set()
    while current is not None:
        stops = next_stop(current)
        if ("PIN", "scan_out") in stops:
            break
        nexts = [inst for inst, pin in stops if pin == "SI"]
        if len(nexts) != 1:
            problems.append(f"the chain forks or ends at net {current} after {len(visited)} flops ({len(nexts)} scan inputs)")
            break
        flop = nexts[0]
        if flop in seen:
            problems.append(f"the chain loops at {flop}")
            break
        seen.add(flop)
        visited.append(flop)
        current = net_of.get((flop, "QN"))
    else:
        problems.append("scan_in drives no chain")
    missed = scan_flops - seen
    if missed:
        problems.append(f"{len(missed)} scan flops are on no chain from scan_in, such as {sorted(missed)[0]}")
    for flop in visited:
        master = design.components[flop][0]
        if master.startswith("DFFASRHQN"):
            problems.append(f"synchronizer flop {flop} is on the chain")
    check.judge("scan", problems, f"one chain of {len(visited)} flops from scan_in to scan_out")

    if check.failures:
        print(f"check floorplan: {check.failures} checks failed")
        sys.exit(1)
    print("check floorplan: pass")


if __name__ == "__main__":
    main()
