#!/usr/bin/env python3
"""Scan shift through the chain of a level"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LABEL = "scan shift"
SCAN_FLOP = re.compile(r"^SDF")
SHIFT_PERIOD_NS = 10


def chain_length(modules, name):
    """Scan flops of a module, those of its blocks included."""
    module = modules[name]
    length = module.count(SCAN_FLOP)
    for master, _ in module.instances:
        if master in modules:
            length += chain_length(modules, master)
    return length


def testbench(module, length, cycles, seed, args):
    """Write a testbench that shifts a random pattern in and records what comes out."""
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in args.clocks:
            value = "shift_clock"
        elif port == args.scan_in:
            value = "scan_in"
        elif port == args.scan_out:
            value = "scan_out"
        elif port == args.scan_enable:
            value = "1'b1"
        elif direction != "input":
            value = ""
        elif port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    for port in (args.scan_in, args.scan_out, args.scan_enable):
        if port not in module.ports:
            netlist.fail(LABEL, f"{module.name} has no port {port}")
    missing = [c for c in args.clocks if c not in module.ports]
    if len(missing) == len(args.clocks):
        netlist.fail(LABEL, f"{module.name} has none of the clocks {' '.join(args.clocks)}")
    half = SHIFT_PERIOD_NS / 2
    joined = ",\n".join(connections)
    return f"""// Scan shift testbench, written by checks/scan_shift.py
`timescale 1ns/1ps
module tb;
  localparam int CYCLES = {cycles};
  logic shift_clock = 1'b0;
  logic scan_in = 1'b0;
  wire scan_out;
  logic [31:0] state = 32'd{seed};
  logic shifted_in [CYCLES];
  logic shifted_out [CYCLES];
  integer file;

  {module.name} dut (
{joined}
  );

  always #{half} shift_clock = ~shift_clock;

  initial begin
    // Shift the pattern in, one bit a cycle, and sample the output after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[0];
      shifted_in[cycle] = scan_in;
      @(posedge shift_clock);
      @(negedge shift_clock);
      shifted_out[cycle] = scan_out;
      if (cycle % 2000 == 1999) $display("scan shift: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Record both sequences
    file = $fopen("shift.txt", "w");
    $fwrite(file, "in ");
    for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(file, "%b", shifted_in[cycle]);
    $fwrite(file, "\\nout ");
    for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(file, "%b", shifted_out[cycle]);
    $fwrite(file, "\\n");
    $fclose(file);
    $display("scan shift: recorded {length} flops, %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def delay_of(shifted_in, shifted_out):
    """Return the delay and polarity at which the output repeats the input exactly, or None."""
    for delay in range(1, len(shifted_in) - 31):
        tail = shifted_out[delay - 1:]
        head = shifted_in[:len(tail)]
        if "x" in tail or "z" in tail:
            continue
        if tail == head:
            return delay, "straight"
        if tail == head.translate(str.maketrans("01", "10")):
            return delay, "inverted"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="the level's final netlist")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--block", type=Path, nargs="*", default=[], help="netlists of the hardened blocks inside it")
    parser.add_argument("--macro-model", type=Path, nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that simulates a file list with the top tb")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ctl_clk"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--extra", type=int, default=64, help="bits shifted beyond the chain's length")
    parser.add_argument("--seed", type=int, default=0x5CA7, help="nonzero start of the pattern generator")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not 0 < args.seed < 1 << 32:
        netlist.fail(LABEL, f"the seed {args.seed} is not a nonzero 32-bit value")

    # Read the level and its blocks
    inputs = [args.netlist, *args.block, *args.macro_model]
    for path in inputs:
        if not path.is_file():
            netlist.fail(LABEL, f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"{LABEL}: reading {' '.join(str(p) for p in [args.netlist, *args.block])}", flush=True)
    try:
        modules = netlist.read_netlists([args.netlist, *args.block])
        if args.top not in modules:
            netlist.fail(LABEL, f"{args.netlist} has no module {args.top}")
        cells = netlist.cell_files(modules, args.cell_models, args.out, netlist.defined_modules(args.macro_model))
    except netlist.NetlistError as error:
        netlist.fail(LABEL, str(error))
    length = chain_length(modules, args.top)
    if not length:
        netlist.fail(LABEL, f"{args.top} has no scan flop")
    blocks = [f"{master} {name}" for master, name in modules[args.top].instances if master in modules]
    inside = length - modules[args.top].count(SCAN_FLOP)
    print(f"{LABEL}: {args.top} holds {length} scan flops, {inside} of them in {len(blocks)} block instances" if blocks
          else f"{LABEL}: {args.top} holds {length} scan flops", flush=True)

    # Shift a pattern longer than the chain
    cycles = length + args.extra
    bench = args.out / "tb_scan_shift.sv"
    bench.write_text(testbench(modules[args.top], length, cycles, args.seed, args))
    shift = args.out / "shift.txt"
    shift.unlink(missing_ok=True)
    print(f"{LABEL}: shifting {cycles} bits at {SHIFT_PERIOD_NS} ns with {args.scan_enable} = 1", flush=True)
    status, log = netlist.simulate(args.simulator, cells + [str(p) for p in args.macro_model] +
                                   [str(args.netlist)] + [str(p) for p in args.block] + [str(bench)],
                                   args.out, "simulation")
    if status != 0 or not shift.is_file():
        print(log[-3000:])
        netlist.fail(LABEL, f"the simulation ended with status {status}, see {args.out / 'simulation.log'}")

    # Find where the pattern comes out
    records = dict(line.split(" ", 1) for line in shift.read_text().split("\n") if line)
    shifted_in, shifted_out = records.get("in", ""), records.get("out", "")
    if len(shifted_in) != cycles or len(shifted_out) != cycles:
        netlist.fail(LABEL, f"the record holds {len(shifted_in)} and {len(shifted_out)} bits, not {cycles}")
    unknown = sum(1 for bit in shifted_out[length - 1:] if bit not in "01")
    found = delay_of(shifted_in, shifted_out)
    if found is None:
        netlist.fail(LABEL, f"{args.top}: the pattern never comes out of {args.scan_out} "
                     f"({unknown} unknown bits after {length} cycles)")
    delay, polarity = found
    if delay != length:
        netlist.fail(LABEL, f"{args.top}: the pattern comes out after {delay} cycles, {polarity}, "
                     f"but the level holds {length} scan flops")
    print(f"{LABEL}: PASS, {args.top}: {cycles} bits came out of {args.scan_out} {polarity} after exactly "
          f"{length} cycles, the level's count of scan flops")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        netlist.fail(LABEL, f"crashed: {error!r}")
