#!/usr/bin/env python3
"""Flat timing and clock arrival across the levels"""

import argparse
import hashlib
import os
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNER_FILES = {"slow": "SS", "fast": "FF"}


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


def session(args, mode, corner, label):
    """Run one mode at one corner, unless its key matches the inputs; return the record's lines."""
    record = args.out / f"{mode}_{corner}.tsv"
    sdc = dict(pair.split("=", 1) for pair in args.sdc)[mode]
    libs = args.libs_slow if corner == "slow" else args.libs_fast
    top_spef = args.top_parasitics / f"{CORNER_FILES[corner]}.spef"
    block_spef = args.block_parasitics / f"{CORNER_FILES[corner]}.spef"
    inputs = [args.top_netlist, args.block_netlist, top_spef, block_spef, Path(sdc), *map(Path, libs),
              HERE / "flat_timing.tcl"]
    for path in inputs:
        if not path.is_file():
            fail(label, f"missing input {path}")

    # Key the record on its inputs' content, because a restored build folder can hold changed files with old dates.
    settings = dict(FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(record), FLAT_LIBS=" ".join(libs),
                    FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_BLOCK_NETLIST=str(args.block_netlist),
                    FLAT_TOP=args.top, FLAT_BLOCK=args.block, FLAT_BLOCK_CLOCK=args.block_clock,
                    FLAT_TOP_SPEF=str(top_spef), FLAT_BLOCK_SPEF=str(block_spef), FLAT_SDC=sdc,
                    FLAT_REGISTER_CELLS=args.register_cells)
    key = content_key(inputs, dict(settings, tool=args.tool))
    key_path = args.out / f"{mode}_{corner}.key"
    stored = key_path.read_text().strip() if key_path.is_file() else None
    if not (record.is_file() and stored == key and record.read_text().endswith("done\n")):
        environment = dict(os.environ, **settings)
        record.unlink(missing_ok=True)
        key_path.unlink(missing_ok=True)
        log = args.out / f"{mode}_{corner}.log"
        print(f"{label}: timing {mode} at the {corner} corner, log {log}", flush=True)
        with open(log, "w") as handle:
            status = subprocess.run(args.tool.split() + [str(HERE / "flat_timing.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment).returncode
        if status != 0 or not record.is_file():
            fail(label, f"the {mode} session at the {corner} corner ended with status {status}, see {log}")
        key_path.write_text(key + "\n")
    lines = [line.split("\t") for line in record.read_text().splitlines()]
    if not lines or lines[-1] != ["done"]:
        fail(label, f"the record {record} is cut short")
    unit = next((float(line[1]) for line in lines if line[0] == "time_unit"), None)
    if unit is None:
        fail(label, f"the record {record} has no time unit")
    annotation = next((line for line in lines if line[0] == "annotation"), None)
    if annotation is None:
        fail(label, f"the record {record} has no parasitic annotation count")
    if int(annotation[1]) or int(annotation[2]):
        fail(label, f"{mode} at the {corner} corner: {annotation[2]} loaded drivers have no wires and {annotation[1]} "
             f"have only some, for example {annotation[3] if len(annotation) > 3 else 'none named'}")
    return lines, unit / 1e-12


def judge_timing(args):
    label = "flat timing"
    rows = []
    for mode in [pair.split("=", 1)[0] for pair in args.sdc]:
        for corner in ("slow", "fast"):
            lines, scale = session(args, mode, corner, label)
            period = next((scale * float(line[2]) for line in lines if line[0] == "period"), None)
            slacks = {line[1]: scale * float(line[2]) for line in lines if line[0] == "slack"}
            if period is None or set(slacks) != {"setup", "hold"}:
                fail(label, f"the {mode} record at the {corner} corner has no period or slack")
            for check in ("setup", "hold"):
                rows.append((mode, corner, check, slacks[check], period))

    print(f"{label}: {'mode':6} {'corner':6} {'check':6} {'slack ps':>9} {'period ps':>9}")
    for mode, corner, check, slack, period in rows:
        print(f"{label}: {mode:6} {corner:6} {check:6} {slack:9.1f} {period:9.0f}")
    worst = min(rows, key=lambda row: row[3])
    failed = [row for row in rows if row[3] < 0]
    if failed:
        fail(label, f"{len(failed)} of {len(rows)} checks miss, worst {worst[2]} in {worst[0]} at the {worst[1]} corner "
             f"by {-worst[3]:.1f} ps against a period of {worst[4]:.0f} ps")
    print(f"{label}: PASS, setup and hold met flat in {len(rows)} checks, worst {worst[3]:.1f} ps "
          f"({worst[2]}, {worst[0]}, {worst[1]})")


def judge_clocks(args):
    label = "clock levels"
    mode = args.sdc[0].split("=", 1)[0]
    failures = []
    for corner in ("slow", "fast"):
        lines, scale = session(args, mode, corner, label)
        period = next((scale * float(line[2]) for line in lines if line[0] == "period"), None)
        if period is None:
            fail(label, f"the {mode} record at the {corner} corner has no period")
        limit = args.skew_limit_pct / 100 * period
        pins = {line[1]: scale * (float(line[2]) + float(line[3])) / 2 for line in lines if line[0] == "block_pin"}
        groups = {}
        for line in lines:
            if line[0] != "arrival":
                continue
            clock, pin, time = line[1], line[2], scale * float(line[3])
            copy = pin.split("/", 1)[0] if "/" in pin and pin.split("/", 1)[0] in pins else "top"
            groups.setdefault((clock, copy), []).append(time)
        if not pins or ("clk", "top") not in groups:
            fail(label, f"the {mode} record at the {corner} corner has no block or top registers on clk")

        # Compare each copy's registers and each other clock with the top's registers on clk
        reference = statistics.fmean(groups[("clk", "top")])
        every = [time for (clock, _), times in groups.items() if clock == "clk" for time in times]
        print(f"{label}: {corner} corner, top registers on clk: {len(groups[('clk', 'top')])}, mean arrival "
              f"{reference:.1f} ps; limit {limit:.1f} ps ({args.skew_limit_pct:g}% of {period:.0f} ps)")
        print(f"{label}: {'group':10} {'clock':8} {'regs':>6} {'pin':>7} {'min':>7} {'mean':>7} {'max':>7} {'offset':>7}")
        for (clock, copy), times in sorted(groups.items()):
            if (clock, copy) == ("clk", "top"):
                continue
            mean = statistics.fmean(times)
            offset = mean - reference
            pin = f"{pins[copy]:7.1f}" if copy in pins else f"{'':7}"
            print(f"{label}: {copy:10} {clock:8} {len(times):6d} {pin} {min(times):7.1f} {mean:7.1f} {max(times):7.1f} "
                  f"{offset:7.1f}")
            if abs(offset) > limit:
                failures.append(f"{copy} on {clock} at the {corner} corner is {offset:+.1f} ps from the top's mean")
        print(f"{label}: {corner} corner, insertion on clk {min(every):.1f} to {max(every):.1f} ps, "
              f"skew {max(every) - min(every):.1f} ps over {len(every)} registers of both levels")
    if failures:
        fail(label, f"{len(failures)} groups outside the limit: " + "; ".join(failures[:8]))
    print(f"{label}: PASS, every copy's registers and every clock within {args.skew_limit_pct:g}% of the period "
          f"of the top's mean arrival on clk, at both corners")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--judge", choices=["timing", "clocks"], required=True)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top", default="lzd_top")
    parser.add_argument("--block", default="lzd_lane")
    parser.add_argument("--block-clock", default="clk")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--block-netlist", type=Path, required=True)
    parser.add_argument("--top-parasitics", type=Path, required=True, help="folder of the top's CORNER.spef")
    parser.add_argument("--block-parasitics", type=Path, required=True, help="folder of the block's CORNER.spef")
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, the main mode first")
    parser.add_argument("--register-cells", default="*_ASAP7_75t_*", help="masters whose clock pins count")
    parser.add_argument("--skew-limit-pct", type=float, default=5.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    if args.judge == "timing":
        judge_timing(args)
    else:
        judge_clocks(args)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("flat timing", f"crashed: {error!r}")
