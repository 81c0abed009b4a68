#!/usr/bin/env python3
"""Global route against sign-off: wire capacitance and endpoint slack"""

import argparse
import hashlib
import os
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CAPACITANCE_UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "F": 1.0}


def fail(label, text):
    print(f"{label}: FAIL, {text}", flush=True)
    sys.exit(1)


def content_key(paths, settings):
    """Return a digest of the files' content and of the settings that change a session's result."""
    lines = []
    for path in paths:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            while block := handle.read(1 << 20):
                digest.update(block)
        lines.append(f"file\t{path}\t{digest.hexdigest()}")
    lines += [f"setting\t{name}\t{value}" for name, value in sorted(settings.items())]
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def session(args, label):
    """Run the global-route session unless its key matches the inputs; return the record and its SPEF."""
    args.out.mkdir(parents=True, exist_ok=True)
    record = args.out / "global_route.tsv"
    spef = args.out / "global_route.spef"
    inputs = [args.database, args.rc, args.sdc, *args.libs, HERE / "global_route.tcl"]
    for path in inputs:
        if not path.is_file():
            fail(label, f"missing input {path}")

    # Key the record on its inputs' content, because a restored build folder can hold changed files with old dates.
    settings = dict(GRT_DB=str(args.database), GRT_RC=str(args.rc), GRT_SDC=str(args.sdc),
                    GRT_LIBS=" ".join(str(p) for p in args.libs), GRT_SPEF=str(spef), GRT_OUT=str(record),
                    DESIGN_NAME=args.design, LZD_RC_STAGE="global_route")
    key = content_key(inputs, dict(settings, tool=args.tool))
    key_path = args.out / "global_route.key"
    stored = key_path.read_text().strip() if key_path.is_file() else None
    if not (record.is_file() and spef.is_file() and stored == key and record.read_text().endswith("done\n")):
        record.unlink(missing_ok=True)
        key_path.unlink(missing_ok=True)
        log = args.out / "global_route.log"
        print(f"{label}: estimating {args.database.name} from its global route, log {log}", flush=True)
        with open(log, "w") as handle:
            status = subprocess.run(args.tool.split() + [str(HERE / "global_route.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, **settings)).returncode
        if status != 0 or not record.is_file() or not spef.is_file():
            fail(label, f"the global-route session ended with status {status}, see {log}")
        key_path.write_text(key + "\n")
    lines = [line.split("\t") for line in record.read_text().splitlines()]
    if not lines or lines[-1] != ["done"]:
        fail(label, f"the record {record} is cut short")
    return lines, spef


def net_capacitance(path, label):
    """Return the total capacitance of every net of a SPEF file in farads, by name."""
    names = {}
    capacitance = {}
    unit = None
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET", "*R_NET"):
                section = words[0]
            if words[0] == "*C_UNIT":
                unit = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                if len(words) != 3:
                    fail(label, f"{path}: unparsed line {line.strip()!r}")
                name = names.get(words[1], words[1]).replace("\\", "")
                capacitance[name] = float(words[2])
    if unit is None or not capacitance:
        fail(label, f"{path}: no *C_UNIT or no net")
    return {name: value * unit for name, value in capacitance.items()}


def judge_wire_capacitance(args):
    label = "wire capacitance"
    _, estimate_path = session(args, label)
    if not args.extracted.is_file():
        fail(label, f"missing input {args.extracted}")
    print(f"{label}: reading {estimate_path} and {args.extracted}", flush=True)
    estimate = net_capacitance(estimate_path, label)
    extracted = net_capacitance(args.extracted, label)
    common = sorted(set(estimate) & set(extracted))
    if not common:
        fail(label, "the two SPEF files share no net")
    estimated_total = sum(estimate[name] for name in common)
    extracted_total = sum(extracted[name] for name in common)
    error = 100 * (estimated_total / extracted_total - 1)
    only_extracted = sum(value for name, value in extracted.items() if name not in estimate)
    print(f"{label}: {len(common)} nets in both, {len(estimate) - len(common)} only at global route, "
          f"{len(extracted) - len(common)} only extracted ({1e12 * only_extracted:.3f} pF)")

    # Show where the estimate differs most
    ratios = [estimate[name] / extracted[name] - 1 for name in common if extracted[name] > 1e-15]
    if ratios:
        quartiles = statistics.quantiles(ratios, n=4) if len(ratios) > 1 else [ratios[0]] * 3
        print(f"{label}: per net over 1 fF, error quartiles {100 * quartiles[0]:+.1f}% {100 * quartiles[1]:+.1f}% "
              f"{100 * quartiles[2]:+.1f}%")
    for name in sorted(common, key=lambda n: -abs(estimate[n] - extracted[n]))[:5]:
        print(f"{label}:   {name}: {1e15 * estimate[name]:.2f} fF estimated, {1e15 * extracted[name]:.2f} fF extracted")

    summary = (f"{1e12 * estimated_total:.3f} pF estimated at global route against {1e12 * extracted_total:.3f} pF "
               f"extracted, {error:+.2f}% (limit {args.limit_pct:g}%)")
    if abs(error) > args.limit_pct:
        fail(label, summary)
    print(f"{label}: PASS, {summary}")


def signoff_slacks(path, label):
    """Return sign-off's setup slack of each endpoint in seconds, from its timing record."""
    if not path.is_file():
        fail(label, f"missing input {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[1] == "max":
            if len(words) < 6:
                fail(label, f"{path}: unparsed line {line!r}")
            endpoint = words[5]
            slacks[endpoint] = min(slacks.get(endpoint, float("inf")), float(words[4]) * 1e-9)
    if not slacks:
        fail(label, f"{path} holds no setup slack")
    return slacks


def judge_endpoints(args):
    label = "endpoints"
    lines, _ = session(args, label)
    unit = next((float(line[1]) for line in lines if line[0] == "time_unit"), None)
    if unit is None:
        fail(label, "the global-route record has no time unit")
    routed = {line[1]: float(line[2]) * unit for line in lines if line[0] == "slack"}
    signed = signoff_slacks(args.signoff_timing, label)
    missing = [name for name in signed if name not in routed]

    # Take the worst endpoints of either side, among those that sign-off times
    known = [name for name in signed if name in routed]
    worst_routed = sorted(known, key=lambda n: routed[n])[:args.count]
    worst_signed = sorted(signed, key=lambda n: signed[n])[:args.count]
    chosen = list(dict.fromkeys(worst_routed + worst_signed))
    print(f"{label}: sign-off times {len(signed)} endpoints, {len(missing)} of them absent at global route; "
          f"comparing the worst {args.count} of each side, {len(chosen)} endpoints")
    rows = []
    for name in chosen:
        if name not in routed:
            rows.append((name, None, signed[name], None))
        else:
            rows.append((name, routed[name], signed[name], routed[name] - signed[name]))
    rows.sort(key=lambda row: -abs(row[3]) if row[3] is not None else -1e9)
    print(f"{label}: {'global route ps':>15} {'sign-off ps':>11} {'difference':>10}  endpoint")
    for name, route, sign, difference in rows[:10]:
        route_text = f"{1e12 * route:15.1f}" if route is not None else f"{'absent':>15}"
        difference_text = f"{1e12 * difference:10.1f}" if difference is not None else f"{'':10}"
        print(f"{label}: {route_text} {1e12 * sign:11.1f} {difference_text}  {name}")

    limit = args.limit_ps * 1e-12
    absent = [row for row in rows if row[3] is None]
    outside = [row for row in rows if row[3] is not None and abs(row[3]) > limit]
    differences = [abs(row[3]) for row in rows if row[3] is not None]
    summary = (f"{len(chosen)} endpoints, largest difference {1e12 * max(differences, default=0):.1f} ps, "
               f"mean {1e12 * statistics.fmean(differences) if differences else 0:.1f} ps (limit {args.limit_ps:g} ps)")
    if absent or outside:
        fail(label, f"{len(outside)} endpoints differ by more than {args.limit_ps:g} ps and {len(absent)} are absent "
             f"at global route; {summary}")
    print(f"{label}: PASS, {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--judge", choices=["wire_capacitance", "endpoints", "record"], required=True,
                        help="the figure to judge, or record to write the global-route record alone")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--database", type=Path, required=True, help="the level's database after global route")
    parser.add_argument("--rc", type=Path, required=True, help="the layer RC script that the flow used")
    parser.add_argument("--design", required=True,
                        help="the level's design name, by which the RC script picks its rows for global routes")
    parser.add_argument("--sdc", type=Path, required=True, help="the main mode's constraints")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="the slow corner's Liberty files")
    parser.add_argument("--extracted", type=Path, help="sign-off's SPEF at the slow corner")
    parser.add_argument("--signoff-timing", type=Path, help="sign-off's timing record of the main mode at the slow corner")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--limit-ps", type=float, default=25.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.judge == "record":
        session(args, "global route")
        print(f"global route: record {args.out / 'global_route.tsv'}")
    elif args.judge == "wire_capacitance":
        if args.extracted is None:
            fail("wire capacitance", "no extracted SPEF given")
        judge_wire_capacitance(args)
    else:
        if args.signoff_timing is None:
            fail("endpoints", "no sign-off timing record given")
        judge_endpoints(args)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("global route", f"crashed: {error!r}")
