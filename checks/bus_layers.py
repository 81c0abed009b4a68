#!/usr/bin/env python3
"""Layer pairs of the top's interface buses at global route and as routed"""

import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


HERE = Path(__file__).resolve().parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PAIRS = {"M1": "M2-M3", "M2": "M2-M3", "M3": "M2-M3", "M4": "M4-M5", "M5": "M4-M5", "M6": "M6-M7", "M7": "M6-M7"}
PAIR_NAMES = ["M2-M3", "M4-M5", "M6-M7"]
HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
PASS_THROUGH = re.compile(r"^(BUF|INV)x")
LANE = re.compile(r"^u_lane_(\d+)$")
UNITS = ("u_xbar", "u_arbiter", "u_drain", "u_csr", "u_parser")

# Cross-sections of the spine and of the near lanes, in um (see the floorplan's outline)
CUTS = {
    "spine left of column 1": ("x", 181.899, 326.70, 447.66),
    "spine left of column 2": ("x", 358.587, 326.70, 387.18),
    "over u_lane_0": ("y", 242.46, 10.368, 176.742),
    "over u_lane_1": ("y", 242.46, 187.056, 353.430),
    "over u_lane_2": ("y", 242.46, 363.744, 530.118),
    "over u_lane_6": ("y", 531.90, 10.368, 176.742),
}


def fail(text):
    print(f"bus layers: FAIL, {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def run_session(args, out):
    """Dump the global-route database's nets, guides and estimate lengths by layer."""
    out.mkdir(parents=True, exist_ok=True)
    dump = out / "grt.tsv"
    inputs = [args.database, args.rc, HERE / "bus_layers.tcl", *args.libs]
    for path in inputs:
        if not path.is_file():
            fail(f"missing input {path}")
    log = out / "grt.log"
    print(f"bus layers: dumping {args.database}, log {log}", flush=True)
    environment = dict(os.environ, BUS_DB=str(args.database), BUS_LIBS=" ".join(str(p) for p in args.libs),
                       BUS_OUT=str(dump), BUS_RC=str(args.rc), BUS_SPEF_DIR=str(out))
    with open(log, "w") as handle:
        status = subprocess.run(args.tool.split() + [str(HERE / "bus_layers.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not dump.is_file():
        fail(f"the session ended with status {status}, see {log}")
    return dump


def read_dump(path):
    """Return the global-route netlist: nets with type and guide um by layer, pins and ports by net."""
    nets, pins, ports = {}, defaultdict(list), defaultdict(list)
    last = None
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        last = words[0]
        if words[0] == "net":
            nets[unescape(words[1])] = (words[2], dict(zip(LAYERS, map(float, words[3:10]))))
        elif words[0] == "pin":
            pins[unescape(words[1])].append((unescape(words[2]), words[3], words[4], words[5]))
        elif words[0] == "port":
            ports[unescape(words[1])].append((words[2], words[3]))
    if last != "done":
        fail(f"{path} is cut short")
    return nets, pins, ports


def read_def(path, cuts):
    """Return the routed netlist and wiring: pins, ports, use, um by layer, vias and cut crossings of each net."""
    units = None
    masters = {}
    tracks = defaultdict(list)
    pins, ports, use = defaultdict(list), defaultdict(list), {}
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    crossings = defaultdict(lambda: defaultdict(int))
    power = defaultdict(lambda: defaultdict(int))  # by strap width in database units
    section = None
    current = None
    statement = []

    def crossing(layer, a, b, width, target):
        if a[0] == b[0] and a[1] == b[1]:
            return
        for cut, (axis, position, low, high) in cuts.items():
            if axis == "x" and a[1] == b[1] and layer in HORIZONTAL:
                if min(a[0], b[0]) < position < max(a[0], b[0]) and low <= a[1] <= high:
                    target[cut, layer] += width
            elif axis == "y" and a[0] == b[0] and layer in VERTICAL:
                if min(a[1], b[1]) < position < max(a[1], b[1]) and low <= a[0] <= high:
                    target[cut, layer] += width

    def wiring(words, net, special):
        layer = None
        last = None
        width = 1
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = words[index + 1]
                last = None
                width = 1
                index += 2
                if special and index < len(words) and words[index].isdigit():
                    width = int(words[index])
                    index += 1
                continue
            if word == "(":
                end = words.index(")", index)
                if layer is None:
                    index = end + 1
                    continue
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                point = (x, y)
                if last is not None and layer is not None:
                    if special:
                        crossing(layer, last, point, 1, power[width])
                    else:
                        lengths[net][layer] += abs(x - last[0]) + abs(y - last[1])
                        crossing(layer, last, point, 1, crossings[net])
                last = point
                index = end + 1
                continue
            if word in ("RECT", "VIRTUAL", "+", "SHAPE", "STYLE", "MASK"):
                if word in ("RECT", "VIRTUAL"):
                    last = None
                index += 1
                continue
            if not special and layer is not None and last is not None and re.match(r"^[A-Za-z]", word):
                vias[net] += 1
            index += 1

    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "TRACKS":
                    tracks[words[8], words[1]].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[unescape(words[1])] = words[2]
            elif section == "NETS":
                current = unescape(words[1])
                index = 2
                use[current] = "SIGNAL"
                while index < len(words) and words[index] == "(":
                    end = words.index(")", index)
                    instance, pin = words[index + 1], words[index + 2]
                    if instance == "PIN":
                        ports[current].append(pin)
                    else:
                        instance = unescape(instance)
                        pins[current].append((instance, masters.get(instance, ""), pin))
                    index = end + 1
                if "USE" in words:
                    use[current] = words[words.index("USE") + 1]
                wiring(words[index:], current, False)
            elif section == "SPECIALNETS":
                wiring(words[2:], words[1], True)
    if units is None:
        fail(f"{path}: no UNITS")
    return dict(units=units, tracks=tracks, pins=pins, ports=ports, use=use, lengths=lengths, vias=vias,
                crossings=crossings, power=power)


def track_count(tracks, layer, axis, low, high, units):
    """Count the preferred-direction tracks of a layer whose position lies in [low, high] um."""
    count = 0
    for start, number, step in tracks.get((layer, "Y" if axis == "x" else "X"), []):
        first = max(0, -(-(low * units - start) // step))
        last = min(number - 1, (high * units - start) // step)
        count += max(0, int(last - first + 1))
    return count


def components(pins_of, nets_of_instance, seeds):
    """Return, for each seed net, the nets reached through buffers and inverters, and the other pins on them."""
    result = {}
    for seed in seeds:
        seen = {seed}
        frontier = [seed]
        ends = []
        while frontier:
            net = frontier.pop()
            for instance, master, pin in pins_of.get(net, []):
                if PASS_THROUGH.match(master):
                    for other in nets_of_instance.get(instance, []):
                        if other not in seen:
                            seen.add(other)
                            frontier.append(other)
                else:
                    ends.append((instance, master, pin))
        result[seed] = (seen, ends)
    return result


def index_instances(pins_of):
    nets_of_instance = defaultdict(list)
    for net, entries in pins_of.items():
        for instance, master, pin in entries:
            nets_of_instance[instance].append(net)
    return nets_of_instance


def unit_of(instance):
    match = LANE.match(instance)
    if match:
        return f"u_lane_{match.group(1)}"
    for unit in UNITS:
        if instance.startswith(unit + "."):
            return unit
    return "other"


def pair_lengths(lengths):
    shares = dict.fromkeys(PAIR_NAMES, 0.0)
    for layer, value in lengths.items():
        if layer in PAIRS:
            shares[PAIRS[layer]] += value
    return shares


def main_pair(shares):
    total = sum(shares.values())
    if total <= 0:
        return "none", 0.0
    best = max(PAIR_NAMES, key=lambda name: shares[name])
    return best, shares[best] / total


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def census(args):
    out = args.out
    dump = run_session(args, out)
    print(f"bus layers: reading {dump}", flush=True)
    nets, grt_pins, grt_ports = read_dump(dump)
    print(f"bus layers: {len(nets)} nets at global route; reading {args.def_path}", flush=True)
    routed = read_def(args.def_path, CUTS)
    print(f"bus layers: {len(routed['use'])} nets routed", flush=True)

    # Find the bits: every lane pin and top port net that is no clock, traced through buffers in both netlists
    grt_of = {net: [(i, m, p) for i, m, p, _ in entries] for net, entries in grt_pins.items()}
    grt_instances = index_instances(grt_of)
    routed_instances = index_instances(routed["pins"])
    directions = {}
    bits = []
    for net, entries in grt_pins.items():
        if nets[net][0] == "CLOCK":
            continue
        for instance, master, pin, direction in entries:
            if master == "lzd_lane":
                directions[pin] = direction
                bits.append((instance, pin, net))
    for net, entries in grt_ports.items():
        if nets.get(net, ("CLOCK",))[0] == "CLOCK":
            continue
        for port, direction in entries:
            directions[port] = direction
            bits.append(("port", port, net))
    routed_seed = {}
    for net, entries in routed["pins"].items():
        for instance, master, pin in entries:
            if master == "lzd_lane":
                routed_seed[instance, pin] = net
    for net, names in routed["ports"].items():
        for port in names:
            routed_seed["port", port] = net
    grt_chains = components(grt_of, grt_instances, {net for _, _, net in bits})
    routed_chains = components(routed["pins"], routed_instances, set(routed_seed.values()))
    print(f"bus layers: {len(bits)} bits traced through buffers and inverters", flush=True)

    # Measure each bit at global route (guides) and as routed (wire)
    rows = []
    for owner, pin, net in bits:
        grt_nets, grt_ends = grt_chains[net]
        routed_net = routed_seed.get((owner, pin))
        routed_nets, routed_ends = routed_chains.get(routed_net, (set(), []))
        guides = defaultdict(float)
        for name in grt_nets:
            for layer, value in nets[name][1].items():
                guides[layer] += value
        wire = defaultdict(float)
        for name in routed_nets:
            for layer, value in routed["lengths"][name].items():
                wire[layer] += value
        far = sorted({unit_of(i) for i, _, _ in routed_ends if not (i == owner)} - {"other"})
        lanes = sorted({i for i, m, p in routed_ends if m == "lzd_lane" and (i, p) != (owner, pin)})
        grt_shares, routed_shares = pair_lengths(guides), pair_lengths(wire)
        grt_pair, grt_share = main_pair(grt_shares)
        routed_pair, routed_share = main_pair(routed_shares)
        crossed = defaultdict(int)
        for name in routed_nets:
            for key, value in routed["crossings"][name].items():
                crossed[key] += value
        bus = f"{owner}/{bus_name(pin)}" if owner != "port" else bus_name(pin)
        rows.append(dict(bus=bus, owner=owner, pin=pin, direction=directions.get(pin, ""),
                         grt_nets=len(grt_nets), routed_nets=len(routed_nets), routed_names=sorted(routed_nets),
                         guide=sum(guides.values()), wire=sum(wire.values()), grt_shares=grt_shares,
                         routed_shares=routed_shares, grt_pair=grt_pair, grt_share=grt_share,
                         routed_pair=routed_pair, routed_share=routed_share, far=far, lanes=lanes,
                         crossed=dict(crossed)))
    return rows, routed, nets


def signoff_slacks(path, names):
    """Return the worst setup slack in ps at sign-off of paths that end at, or start from, each named pin."""
    worst = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack" or words[1] != "max" or words[2] != "setup":
            continue
        slack = float(words[4]) * 1000
        for point in words[5:7]:
            if point in names:
                worst[point] = min(worst.get(point, 1e9), slack)
    return worst


def write_census(args, rows, routed):
    out = args.out
    names = {(row["pin"] if row["owner"] == "port" else f"{row['owner']}/{row['pin']}") for row in rows}
    slacks = signoff_slacks(args.signoff_timing, names) if args.signoff_timing else {}

    # Write one row a bit
    with open(out / "bits.tsv", "w") as stream:
        stream.write("bus\tbit\tdirection\tgrt_nets\trouted_nets\tguide_um\twire_um\t"
                     + "\t".join(f"guide_{p}" for p in PAIR_NAMES) + "\t"
                     + "\t".join(f"wire_{p}" for p in PAIR_NAMES)
                     + "\tgrt_pair\trouted_pair\tfar_units\tslack_ps\tnets\n")
        for row in rows:
            name = row["pin"] if row["owner"] == "port" else f"{row['owner']}/{row['pin']}"
            slack = slacks.get(name)
            stream.write("\t".join([row["bus"], name, row["direction"], str(row["grt_nets"]), str(row["routed_nets"]),
                                    f"{row['guide']:.1f}", f"{row['wire']:.1f}"]
                                   + [f"{row['grt_shares'][p]:.1f}" for p in PAIR_NAMES]
                                   + [f"{row['routed_shares'][p]:.1f}" for p in PAIR_NAMES]
                                   + [row["grt_pair"], row["routed_pair"], ",".join(row["far"] + row["lanes"]),
                                      "" if slack is None else f"{slack:.1f}", ",".join(row["routed_names"])])
                         + "\n")

    # Sum the bits by bus
    buses = defaultdict(list)
    for row in rows:
        buses[row["bus"]].append(row)
    lines = []
    header = (f"{'bus':34} {'bits':>4} {'dir':>3} {'median um':>9} {'grt 23/45/67':>13} {'routed 23/45/67':>15} "
              f"{'changed':>7} {'wire % 23/45/67':>16} {'slack ps':>8}  far end")
    lines.append(header)
    summary = []
    for bus in sorted(buses, key=lambda b: (b.split("/")[0], b)):
        members = buses[bus]
        median = statistics.median(row["wire"] for row in members)
        grt = [sum(1 for row in members if row["grt_pair"] == p) for p in PAIR_NAMES]
        done = [sum(1 for row in members if row["routed_pair"] == p) for p in PAIR_NAMES]
        changed = sum(1 for row in members if row["grt_pair"] != row["routed_pair"])
        wire_total = sum(row["wire"] for row in members) or 1.0
        share = [100 * sum(row["routed_shares"][p] for row in members) / wire_total for p in PAIR_NAMES]
        found = [slacks[n] for n in ((row["pin"] if row["owner"] == "port" else f"{row['owner']}/{row['pin']}")
                                     for row in members) if n in slacks]
        slack = min(found) if found else None
        far = defaultdict(int)
        for row in members:
            for unit in row["far"] + row["lanes"]:
                far[unit] += 1
        far_text = ",".join(f"{unit}" for unit, _ in sorted(far.items(), key=lambda item: -item[1])[:2])
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "io"}.get(members[0]["direction"], "")
        lines.append(f"{bus:34} {len(members):4} {direction:>3} {median:9.1f} {'/'.join(map(str, grt)):>13} "
                     f"{'/'.join(map(str, done)):>15} {changed:7} {'/'.join(f'{v:.0f}' for v in share):>16} "
                     f"{'' if slack is None else f'{slack:.1f}':>8}  {far_text}")
        summary.append((bus, len(members), direction, median, grt, done, changed, share, slack, far_text))
    (out / "buses.txt").write_text("\n".join(lines) + "\n")

    # Count tracks and users of each cross-section
    cut_lines = [None]
    units = routed["units"]
    for cut, (axis, position, low, high) in CUTS.items():
        layers = sorted(HORIZONTAL if axis == "x" else VERTICAL)
        for layer in layers:
            tracks = track_count(routed["tracks"], layer, axis, low, high, units)
            signal = sum(values.get((cut, layer), 0) for values in routed["crossings"].values())
            bits = sum(1 for row in rows if row["crossed"].get((cut, layer), 0))
            cut_lines.append((cut, layer, tracks, signal, bits))
    return summary, cut_lines, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--database", type=Path, required=True, help="the top's database after global route")
    parser.add_argument("--rc", type=Path, required=True, help="the layer RC script that the flow used")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="the slow corner's Liberty files")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--signoff-timing", type=Path, help="sign-off's timing record of the main mode at SS")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.def_path.is_file():
        fail(f"missing input {args.def_path}")

    rows, routed, _ = census(args)
    summary, cut_rows, _ = write_census(args, rows, routed)
    print((args.out / "buses.txt").read_text(), end="")

    # Set each cross-section's tracks against its users. A strap takes the tracks that its width and half a pitch cover.
    pitches = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
    lines = [f"{'cross-section':26} {'layer':5} {'tracks':>6} {'power':>6} {'free':>6} {'signal':>6} "
             f"{'bus bits':>8} {'use %':>6}"]
    for cut, layer, tracks, signal, bits in cut_rows[1:]:
        pitch = pitches[layer]
        blocked = sum(values.get((cut, layer), 0) * -(-(width + pitch // 2) // pitch)
                      for width, values in routed["power"].items())
        free = tracks - blocked
        use = 100 * signal / free if free > 0 else 0
        lines.append(f"{cut:26} {layer:5} {tracks:6} {blocked:6} {free:6} {signal:6} {bits:8} {use:6.1f}")
    (args.out / "cross_sections.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"bus layers: {len(summary)} buses, {len(rows)} bits; {args.out / 'bits.tsv'}, "
          f"{args.out / 'buses.txt'}, {args.out / 'cross_sections.txt'}")


if __name__ == "__main__":
    main()
