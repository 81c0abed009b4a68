#!/usr/bin/env python3
"""Workload run of the testbench on the synthesized netlists"""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LABEL = "netlist workload"
FIGURES = ("output_bytes", "input_bytes", "cycles")
LANE_INSTANCE = re.compile(r"^u_lane_(\d+)$")


def case_totals(case):
    """Input and output bytes of every packet of a test case, from its index file."""
    words = [int(line, 16) for line in Path(f"{case}.idx.hex").read_text().split()]
    packets = words[0]
    entries = [words[1 + 6 * packet:7 + 6 * packet] for packet in range(packets)]
    return sum(entry[1] for entry in entries), sum(entry[4] for entry in entries)


def run_line(runs, test):
    """Plusargs of one line of the bench's run list."""
    for line in Path(runs).read_text().splitlines():
        words = line.split()
        if words and words[0] == f"+test={test}":
            return words
    netlist.fail(LABEL, f"{runs} has no run +test={test}")


def probe(lanes):
    """Write a module that prints every beat at the ports and every dispatch and end at the lanes' ports."""
    events = []
    for lane in lanes:
        port = f"lzd_tb.dut.u_lane_{lane}"
        events.append(f"    if ({port}.dsp_valid === 1'b1 && {port}.dsp_ready === 1'b1)\n"
                      f"      $display(\"TRACE %0d dispatch {lane} %0d\", cycle, {port}.dsp_chunk);")
        events.append(f"    if ({port}.sts_valid === 1'b1)\n"
                      f"      $display(\"TRACE %0d end {lane} %0d\", cycle, {port}.sts_code);")
    newline = "\n"
    return f"""// Port trace of the workload run, written by checks/netlist_workload.py
`timescale 1ns/1ps
module netlist_workload_probe;
  longint cycle = 0;

  // sample at the falling edge, as the testbench's own monitor does
  always @(negedge lzd_tb.clk) begin
    cycle++;
    if (lzd_tb.s_axis_tvalid === 1'b1 && lzd_tb.s_axis_tready === 1'b1)
      $display("TRACE %0d in %0d", cycle, $countones(lzd_tb.s_axis_tkeep));
    if (lzd_tb.m_axis_tvalid === 1'b1 && lzd_tb.m_axis_tready === 1'b1)
      $display("TRACE %0d out %0d", cycle, $countones(lzd_tb.m_axis_tkeep));
{newline.join(events)}
  end
endmodule
"""


def snapshot(path, out):
    """Copy an input into the run's folder, so that a rebuild during the run can't change it."""
    copy = out / "inputs" / path.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(path, copy)
    digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:16]
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
    print(f"{LABEL}: {path} written {stamp} UTC, sha256 {digest}", flush=True)
    return copy


def simulate(command, files, plusargs, out, name, root):
    """Run the bench from a folder that sees the repository's test cases; return the log and the time taken."""
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    cases = folder / "tests"
    if not cases.exists():
        cases.symlink_to(root / "tests")
    listing = folder / "files.f"
    listing.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    full = command.split() + [str(listing.resolve())] + plusargs
    print(f"{LABEL}: {name} run: {' '.join(full)}", flush=True)
    log = folder / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(full, stdout=handle, stderr=subprocess.STDOUT, cwd=folder).returncode
    seconds = time.monotonic() - start
    return status, log.read_text(errors="replace"), seconds, log


def judge_run(name, status, log, path):
    """Figures and trace of a run, which must end in BENCH PASS as the bench's own rule asks."""
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if status != 0 or failures or not lines or lines[-1] != "BENCH PASS":
        for line in failures[:10]:
            print(f"  {line}")
        netlist.fail(LABEL, f"the {name} run did not pass (status {status}, {len(failures)} failure lines), "
                     f"so its figures are no measure, see {path}")
    figures = dict((key, int(value)) for key, value in re.findall(r"^FIGURE (\w+) (\d+)$", log, re.M))
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        netlist.fail(LABEL, f"the {name} run printed no figure {' '.join(missing)}, see {path}")
    trace = [line.split(" ", 1)[1] for line in lines if line.startswith("TRACE ")]
    return figures, trace


def lane_summary(trace, first_in):
    """Chunks, busy cycles and the last end of each lane, from the trace."""
    started = {}
    busy = {}
    chunks = {}
    last_end = 0
    for line in trace:
        words = line.split()
        cycle, kind = int(words[0]), words[1]
        if kind == "dispatch":
            started[words[2]] = cycle
        elif kind == "end" and words[2] in started:
            lane = words[2]
            busy[lane] = busy.get(lane, 0) + cycle - started.pop(lane)
            chunks[lane] = chunks.get(lane, 0) + 1
            last_end = max(last_end, cycle - first_in)
    return chunks, busy, last_end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True, help="the top's synthesized netlist")
    parser.add_argument("--lane-netlist", type=Path, required=True, help="the lane's synthesized netlist")
    parser.add_argument("--macro-model", type=Path, nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--package", type=Path, required=True, help="the design's package, which the bench imports")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True, help="RTL and models of the reference run")
    parser.add_argument("--bench", type=Path, nargs="+", required=True, help="the testbench's files")
    parser.add_argument("--runs", type=Path, required=True, help="the bench's run list")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="1.25")
    parser.add_argument("--case", type=Path, required=True, help="the run's test case, as tests/cases/NAME")
    parser.add_argument("--expect", nargs="*", default=[], metavar="FIGURE=VALUE",
                        help="figures that the netlist run must also give")
    parser.add_argument("--simulator", required=True, help="command that simulates a file list with the bench's top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent

    # Take the inputs
    expected = {}
    for item in args.expect:
        key, _, value = item.partition("=")
        if key not in FIGURES or not value.isdigit():
            netlist.fail(LABEL, f"--expect {item} is not FIGURE=VALUE with FIGURE one of {' '.join(FIGURES)}")
        expected[key] = int(value)
    inputs = [args.top_netlist, args.lane_netlist, args.package, *args.macro_model, *args.rtl, *args.bench, args.runs]
    for path in inputs + [Path(f"{args.case}.idx.hex")]:
        if not path.is_file():
            netlist.fail(LABEL, f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    top_netlist = snapshot(args.top_netlist, args.out)
    lane_netlist = snapshot(args.lane_netlist, args.out)
    try:
        modules = netlist.read_netlists([top_netlist, lane_netlist])
        for name in ("lzd_top", "lzd_lane"):
            if name not in modules:
                netlist.fail(LABEL, f"the netlists hold no module {name}")
        cells = netlist.cell_files(modules, args.cell_models, args.out, netlist.defined_modules(args.macro_model))
    except netlist.NetlistError as error:
        netlist.fail(LABEL, str(error))
    lanes = sorted(int(match.group(1)) for master, name in modules["lzd_top"].instances
                   if master == "lzd_lane" and (match := LANE_INSTANCE.match(name)))
    if not lanes:
        netlist.fail(LABEL, "the top's netlist places no lzd_lane named u_lane_N")
    print(f"{LABEL}: lzd_top places {len(lanes)} lanes, each the lane's netlist", flush=True)
    input_bytes, output_bytes = case_totals(args.case)
    plusargs = run_line(args.runs, args.test) + [f"+period_ns={args.period_ns}"]
    probe_file = args.out / "probe.sv"
    probe_file.write_text(probe(lanes))

    # Run the bench on the RTL and on the netlists
    bench = [str(p) for p in [*args.bench, probe_file]]
    runs = {
        "rtl": [str(p) for p in args.rtl] + bench,
        "netlist": cells + [str(p) for p in [*args.macro_model, args.package, top_netlist, lane_netlist]] + bench,
    }
    results = {}
    for name, files in runs.items():
        status, log, seconds, path = simulate(args.simulator, files, plusargs, args.out, name, root)
        figures, trace = judge_run(name, status, log, path)
        results[name] = figures, trace
        print(f"{LABEL}: {name} run passed in {seconds:.0f} s: {figures['output_bytes']} bytes out, "
              f"{figures['input_bytes']} in, {figures['cycles']} cycles, "
              f"{figures['output_bytes'] / figures['cycles']:.3f} byte a cycle, {len(trace)} trace lines", flush=True)

    # Judge the netlist's figures and trace
    figures, trace = results["netlist"]
    reference, reference_trace = results["rtl"]
    for key in FIGURES:
        print(f"FIGURE {key} {figures[key]}")
    if (figures["input_bytes"], figures["output_bytes"]) != (input_bytes, output_bytes):
        netlist.fail(LABEL, f"the netlist run moved {figures['input_bytes']} bytes in and {figures['output_bytes']} out, "
                     f"but the case holds {input_bytes} and {output_bytes}")
    for key, value in expected.items():
        if figures[key] != value:
            netlist.fail(LABEL, f"the netlist run gives {key} {figures[key]}, expected {value}")
    if trace != reference_trace:
        index = next((i for i, (a, b) in enumerate(zip(trace, reference_trace)) if a != b),
                     min(len(trace), len(reference_trace)))
        netlist.fail(LABEL, f"the netlist's trace leaves the RTL's at line {index + 1} of {len(reference_trace)}: "
                     f"netlist {trace[index] if index < len(trace) else 'ends'}, "
                     f"RTL {reference_trace[index] if index < len(reference_trace) else 'ends'} "
                     f"(a netlist older than the RTL gives this too)")
    first_in = int(trace[0].split()[0]) if trace else 0
    chunks, busy, last_end = lane_summary(trace, first_in)
    span = figures["cycles"]
    for lane in sorted(busy, key=int):
        print(f"{LABEL}: lane {lane}: {chunks[lane]} chunks, busy {busy[lane]} cycles, {100 * busy[lane] / span:.1f}% "
              f"of the run")
    print(f"{LABEL}: last chunk ended {last_end} cycles after the first input beat, {span - last_end} before the last "
          f"output beat")
    print(f"{LABEL}: PASS, {figures['output_bytes']} bytes out in {span} cycles, "
          f"{figures['output_bytes'] / span:.3f} byte a cycle, the RTL's figures exactly, with {len(trace)} beats, "
          f"dispatches and ends in the same cycles")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        netlist.fail(LABEL, f"crashed: {error!r}")
