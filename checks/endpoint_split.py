#!/usr/bin/env python3
"""Endpoint differences between global route and sign-off, split by cause"""

import argparse
import os
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from global_route import content_key, net_capacitance, signoff_slacks  # noqa: E402

HERE = Path(__file__).resolve().parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PAIRS = [("M1", "M2", "M3"), ("M4", "M5"), ("M6", "M7")]


def fail(text):
    print(f"split: FAIL, {text}", flush=True)
    sys.exit(1)


def chosen_endpoints(record, signoff_timing, count):
    """Return the endpoints that the correlation check compares: the worst of either side."""
    lines = [line.split("\t") for line in record.read_text().splitlines()]
    unit = next(float(line[1]) for line in lines if line[0] == "time_unit")
    routed = {line[1]: float(line[2]) * unit for line in lines if line[0] == "slack"}
    signed = signoff_slacks(signoff_timing, "split")
    known = [name for name in signed if name in routed]
    worst_routed = sorted(known, key=lambda n: routed[n])[:count]
    worst_signed = sorted(signed, key=lambda n: signed[n])[:count]
    return list(dict.fromkeys(worst_routed + worst_signed)), routed, signed


def routed_lengths(def_path, nets):
    """Return each named net's routed length by layer in um, from the DEF's regular wiring."""
    lengths = {name: defaultdict(float) for name in nets}
    units = None
    in_nets = False
    current = None
    layer = None
    last = None
    with open(def_path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not in_nets:
                continue
            if words[0] == "-":
                current = words[1].replace("\\", "")
                current = current if current in lengths else None
                layer = last = None
                continue
            if current is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "(" and layer is None:
                    index = words.index(")", index) + 1
                    continue
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" and last else float(x) if x != "*" else 0.0
                    y = last[1] if y == "*" and last else float(y) if y != "*" else 0.0
                    if last is not None and layer is not None:
                        lengths[current][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    index = words.index(")", index) + 1
                    continue
                if word in ("RECT", "VIRTUAL"):
                    last = None
                index += 1
    if units is None:
        fail(f"{def_path}: no UNITS")
    return lengths


def estimated_lengths(folder, nets):
    """Return each named net's estimated length by layer in um, from the sessions' one-layer SPEF files."""
    base = net_capacitance(folder / "length.none.spef", "split")
    lengths = {name: {} for name in nets}
    for layer in LAYERS:
        path = folder / f"length.{layer}.spef"
        if not path.is_file():
            continue
        values = net_capacitance(path, "split")
        for name in nets:
            if name in values:
                lengths[name][layer] = max(0.0, (values[name] - base.get(name, 0.0)) * 1e15)
    return lengths


def read_split(path):
    """Return the path rows and points of the session, by pass and endpoint."""
    lines = [line.split("\t") for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["done"]:
        fail(f"{path} is cut short")
    unit = next(float(line[1]) for line in lines if line[0] == "time_unit")
    paths, points, absent = {}, defaultdict(list), set()
    for line in lines:
        if line[0] == "path":
            _, step, name, start, slack, launch, arrival, capture, crpr, margin, required, period = line
            paths[step, name] = dict(start=start, slack=float(slack), launch=float(launch) * unit,
                                     arrival=float(arrival), capture=float(capture), crpr=float(crpr),
                                     margin=float(margin), required=float(required), period=float(period))
        elif line[0] == "point":
            _, step, name, pin, direction, net, arrival = line
            points[step, name].append((pin, direction, net, float(arrival) * unit))
        elif line[0] == "absent":
            absent.add((line[1], line[2]))
    return paths, points, absent


def stages(points, launch):
    """Return (net, delay) for each stage of a path: from the driving cell's input, or the launch, to the next input."""
    result = []
    start = launch
    for index in range(1, len(points)):
        pin, direction, net, arrival = points[index]
        if direction == "input" or index == len(points) - 1:
            result.append((net, arrival - start))
            start = arrival
    return result


def classify(estimate, routed):
    """Name the cause that separates a net's estimate from its routed wire."""
    estimated_total = sum(estimate.values())
    routed_total = sum(routed.values())
    if routed_total < 1 and estimated_total < 1:
        return "short"
    moved = sum(abs(sum(estimate.get(layer, 0.0) for layer in pair) - sum(routed.get(layer, 0.0) for layer in pair))
                for pair in PAIRS) / 2
    if moved > max(5.0, 0.25 * max(estimated_total, routed_total)):
        return "layer"
    if abs(routed_total - estimated_total) > max(5.0, 0.2 * estimated_total):
        return "length"
    return "density"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--rc", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--libs", type=Path, nargs="+", required=True)
    parser.add_argument("--extracted", type=Path, required=True, help="sign-off's SPEF at the slow corner")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--record", type=Path, required=True, help="the correlation check's global-route record")
    parser.add_argument("--signoff-timing", type=Path, required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit-ps", type=float, default=25.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.database, args.rc, args.sdc, *args.libs, args.extracted, args.def_path, args.record,
                 args.signoff_timing]:
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # Choose the endpoints as the correlation check does
    endpoints, routed, signed = chosen_endpoints(args.record, args.signoff_timing, args.count)
    chosen = "\n".join(endpoints) + "\n"
    if not (args.out / "endpoints.txt").is_file() or (args.out / "endpoints.txt").read_text() != chosen:
        (args.out / "endpoints.txt").write_text(chosen)
    print(f"split: {len(endpoints)} endpoints", flush=True)

    # Time them on both parasitics in one session
    record = args.out / "split.tsv"
    inputs = [args.database, args.rc, args.sdc, *args.libs, args.extracted, args.out / "endpoints.txt",
              HERE / "endpoint_split.tcl"]
    settings = dict(SPLIT_DB=str(args.database), SPLIT_RC=str(args.rc), SPLIT_SDC=str(args.sdc),
                    SPLIT_LIBS=" ".join(str(p) for p in args.libs), SPLIT_SPEF=str(args.extracted),
                    SPLIT_ENDPOINTS=str(args.out / "endpoints.txt"), SPLIT_OUT=str(args.out),
                    SPLIT_LAYERS=" ".join(LAYERS))
    key = content_key(inputs, dict(settings, tool=args.tool))
    key_path = args.out / "split.key"
    stored = key_path.read_text().strip() if key_path.is_file() else None
    if not (record.is_file() and stored == key and record.read_text().endswith("done\n")):
        key_path.unlink(missing_ok=True)
        log = args.out / "split.log"
        print(f"split: timing the endpoints, log {log}", flush=True)
        with open(log, "w") as handle:
            status = subprocess.run(args.tool.split() + [str(HERE / "endpoint_split.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, **settings)).returncode
        if status != 0:
            fail(f"the session ended with status {status}, see {log}")
        key_path.write_text(key + "\n")
    paths, points, absent = read_split(record)

    # Gather the nets of every data path, and measure them
    nets = set()
    for (step, name), rows in points.items():
        nets.update(net for _, _, net, _ in rows if net)
    print(f"split: {len(nets)} nets on the data paths; reading lengths and capacitance", flush=True)
    estimate_lengths = estimated_lengths(args.out, nets)
    wire_lengths = routed_lengths(args.def_path, nets)
    estimate_caps = net_capacitance(args.out / "estimate.spef", "split")
    extracted_caps = net_capacitance(args.extracted, "split")

    # Split each endpoint's difference along sign-off's worst path, timed on both parasitics. The path that is
    # worst at global route can differ, and the gap between the two at global route is the path change.
    rows = []
    net_rows = {}
    for name in endpoints:
        needed = [("estimate", name), ("estimate_signoff", name), ("signoff", name)]
        if any(key not in paths for key in needed):
            rows.append(dict(name=name, absent=True))
            continue
        route, first, second = (paths[key] for key in needed)
        rows.append(dict(name=name, start=second["start"], same=route["start"] == second["start"],
                         route=route["slack"], estimate=first["slack"], extracted=second["slack"],
                         signed=signed.get(name), launch=first["launch"] - second["launch"],
                         capture=first["capture"] - second["capture"], crpr=first["crpr"] - second["crpr"],
                         margin=first["margin"] - second["margin"],
                         data=(first["arrival"] - second["arrival"]) - (first["launch"] - second["launch"])))

        # Give each stage's change to the net that it drives
        second_stages = {}
        for net, delay in stages(points["signoff", name], second["launch"]):
            second_stages[net] = second_stages.get(net, 0.0) + delay
        for net, delay in stages(points["estimate_signoff", name], first["launch"]):
            if net not in second_stages:
                continue
            kind = classify(estimate_lengths.get(net, {}), wire_lengths.get(net, {}))
            rows[-1].setdefault("nets", []).append((net, delay - second_stages[net], kind))
            net_rows[net] = (kind, estimate_lengths.get(net, {}), dict(wire_lengths.get(net, {})),
                             estimate_caps.get(net), extracted_caps.get(net))

    write_report(args, rows, net_rows)


def write_report(args, rows, net_rows):
    unit_ps = 1e12
    limit = args.limit_ps
    report = []
    valid = [row for row in rows if not row.get("absent")]

    # Check that the session's two timings agree with the check and sign-off
    agreement = [abs(row["extracted"] - row["signed"]) * unit_ps for row in valid if row["signed"] is not None]
    report.append(f"endpoints: {len(rows)}, {len(rows) - len(valid)} absent; extracted slack against sign-off's: "
                  f"largest difference {max(agreement):.1f} ps, median {statistics.median(agreement):.1f} ps")

    # Split each difference, global route less extracted, in ps; the data part is the arrival change
    def parts(row):
        clock = row["capture"] * unit_ps + row["crpr"] * unit_ps - row["launch"] * unit_ps
        data = -row["data"] * unit_ps
        margin = -row["margin"] * unit_ps
        total = (row["route"] - row["extracted"]) * unit_ps
        return clock, data, margin, total

    # Show how far the clock arrivals at global route stand from the extracted ones
    launches = [row["launch"] * unit_ps for row in valid]
    captures = [row["capture"] * unit_ps for row in valid]
    clocks = [parts(row)[0] for row in valid]
    report.append(f"clock at global route less extracted: launch median {statistics.median(launches):+.1f} ps "
                  f"(from {min(launches):+.1f} to {max(launches):+.1f}), capture median {statistics.median(captures):+.1f} ps "
                  f"(from {min(captures):+.1f} to {max(captures):+.1f}), clock part of slack median "
                  f"{statistics.median(clocks):+.1f} ps (from {min(clocks):+.1f} to {max(clocks):+.1f})")

    missing = [row for row in valid if abs((row["route"] - row["extracted"]) * unit_ps) > limit]
    report.append(f"endpoints over {limit:g} ps in the session: {len(missing)}")

    # Totals by class over the missing endpoints
    totals = defaultdict(float)
    counts = defaultdict(int)
    for row in missing:
        clock, data, margin, total = parts(row)
        nets = row.get("nets", [])
        by_kind = defaultdict(float)
        for net, change, kind in nets:
            by_kind[kind] -= change * unit_ps
        explained = sum(by_kind.values())
        by_kind["cell and slew"] = data - explained
        by_kind["path change"] = (row["route"] - row["estimate"]) * unit_ps
        by_kind["clock"] = clock
        by_kind["setup time"] = margin
        dominant = max(by_kind, key=lambda kind: abs(by_kind[kind]))
        counts[dominant] += 1
        for kind, value in by_kind.items():
            totals[kind] += value if total > 0 else -value
    report.append("class\tendpoints led\tps toward each difference, summed over the missing endpoints")
    for kind in sorted(totals, key=lambda kind: -abs(totals[kind])):
        report.append(f"{kind}\t{counts[kind]}\t{totals[kind]:.1f}")

    # The ten worst endpoints and their split
    report.append("endpoint\tglobal route\textracted\tdifference\tpath change\tlaunch\tcapture+crpr\tdata\tsetup\tlargest net")
    worst = sorted(valid, key=lambda row: -abs(row["route"] - row["extracted"]))[:10]
    for row in worst:
        clock, data, margin, total = parts(row)
        nets = sorted(row.get("nets", []), key=lambda item: -abs(item[1]))
        largest = f"{nets[0][0]} {-nets[0][1] * unit_ps:+.1f} ps ({nets[0][2]})" if nets else ""
        report.append(f"{row['name']}\t{row['route'] * unit_ps:.1f}\t{row['extracted'] * unit_ps:.1f}\t{total:+.1f}\t"
                      f"{(row['route'] - row['estimate']) * unit_ps:+.1f}\t{-row['launch'] * unit_ps:+.1f}\t"
                      f"{(row['capture'] + row['crpr']) * unit_ps:+.1f}\t{data:+.1f}\t{margin:+.1f}\t{largest}")

    # The nets that move the most endpoints
    weight = defaultdict(float)
    for row in missing:
        for net, change, kind in row.get("nets", []):
            weight[net] += abs(change) * unit_ps
    report.append("net\tclass\tsummed ps\testimated um by layer\trouted um by layer\testimated fF\textracted fF")
    for net in sorted(weight, key=lambda n: -weight[n])[:25]:
        kind, estimate, routed, estimate_cap, extracted_cap = net_rows[net]
        layers = lambda values: " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(values.items()) if value >= 1)
        report.append(f"{net}\t{kind}\t{weight[net]:.1f}\t{layers(estimate)}\t{layers(routed)}\t"
                      f"{(estimate_cap or 0) * 1e15:.2f}\t{(extracted_cap or 0) * 1e15:.2f}")

    text = "\n".join(report) + "\n"
    (args.out / "split.txt").write_text(text)
    print(text, end="")

    # Keep every row for the record
    with open(args.out / "endpoints.tsv", "w") as stream:
        stream.write("endpoint\tsign-off start\tsame start\tglobal route ps\tsign-off path at global route ps\t"
                     "extracted ps\tsign-off ps\tlaunch ps\tcapture ps\tcrpr ps\tsetup ps\tdata ps\n")
        for row in valid:
            clock, data, margin, total = parts(row)
            stream.write(f"{row['name']}\t{row['start']}\t{row['same']}\t{row['route'] * unit_ps:.1f}\t"
                         f"{row['estimate'] * unit_ps:.1f}\t"
                         f"{row['extracted'] * unit_ps:.1f}\t{(row['signed'] or 0) * unit_ps:.1f}\t"
                         f"{-row['launch'] * unit_ps:+.1f}\t{row['capture'] * unit_ps:+.1f}\t{row['crpr'] * unit_ps:+.1f}\t"
                         f"{margin:+.1f}\t{data:+.1f}\n")


if __name__ == "__main__":
    main()
