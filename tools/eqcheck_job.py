#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import re
from pathlib import Path


def drop_ports(text, ports):
    """Turn output ports of the top module into plain wires."""
    for port in ports:
        text = re.sub(rf"(module\s+\w+\s*\([^;]*?)\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
        text = re.sub(rf"^(\s*)output\s+{port}\s*;", rf"\1wire {port};", text, count=1, flags=re.M)
    return re.sub(r",\s*\)\s*;", ");", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--drop", nargs="*", default=[], help="scan outputs, which the reference lacks")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0, such as scan_en")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--findings", type=Path, help="the reference's findings, whose open values decide golden_x")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--out", type=Path, required=True, help="the job's folder; its inputs lie in in/")
    args = parser.parse_args()

    # copy the candidate without its scan outputs
    (args.out / "in" / "net.v").write_text(drop_ports(args.netlist.read_text(), args.drop))

    # let an open value of the reference take any value, as the reference's own notes ask, and say which
    golden_x = "free"
    if args.findings:
        open_values = [line.strip() for line in args.findings.read_text().splitlines()
                       if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
        if open_values:
            golden_x = "dont_care"
            print(f"eqcheck job: the reference leaves values open, so golden_x is dont_care: {', '.join(open_values)}")

    # write the job
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.hold:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in args.hold) + "}")
    (args.out / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck job: {args.out / 'job.yaml'}")


if __name__ == "__main__":
    main()
