#!/usr/bin/env python3
"""Four-state simulation of a level after reset"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LABEL = "four-state"
CONTROL_PATTERNS = ["*valid", "*ready", "*tlast", "*tuser", "*bresp", "*rresp", "scan_out"]
CORE_PERIOD_NS = 1.25


def stream_driver(case, count):
    """Return the testbench lines that send the first packets of a test case and count the output packets."""
    if case is None:
        return "", ""
    return f"""
  // compressed stream from the test case
  logic [31:0] case_index [0:4095];
  logic [7:0] case_in [0:1048575];
  int packets;
  int packets_out = 0;

  // a beat is taken at the rising edge after a falling edge that sees it valid, since tready stays high
  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) packets_out <= packets_out + 1;
  end

  task automatic send_case();
    $readmemh("{case}.idx.hex", case_index);
    $readmemh("{case}.in.hex", case_in);
    packets = int'(case_index[0]) < {count} ? int'(case_index[0]) : {count};
    for (int packet = 0; packet < packets; packet++) begin
      int start = int'(case_index[1 + 6 * packet]);
      int length = int'(case_index[2 + 6 * packet]);
      for (int offset = 0; offset < length; offset += 16) begin
        bit accepted = 1'b0;
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tlast = offset + 16 >= length;
        for (int lane = 0; lane < 16; lane++) begin
          s_axis_tdata[8 * lane +: 8] = offset + lane < length ? case_in[start + offset + lane] : 8'h00;
          s_axis_tkeep[lane] = offset + lane < length;
        end
        while (!accepted && cycle < limit) begin
          #(SETTLE);
          accepted = s_axis_tready === 1'b1;
          @(negedge clk);
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    end
    while (packets_out < packets && cycle < limit) @(negedge clk);
    $display("four-state: %0d of %0d packets came out", packets_out, packets);
    if (packets_out < packets) failures++;
  endtask
""", "    send_case();\n"


def register_driver():
    """Return the testbench lines of one AXI4-Lite read and one write on the control clock."""
    return """
  // register accesses on the control clock, each input sampled once it has settled after the falling edge
  task automatic read_register(input logic [7:0] address);
    int waited = 0;
    bit accepted = 1'b0;
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (!accepted && waited < 64) begin
      #(SETTLE);
      accepted = s_axil_arready === 1'b1;
      @(negedge ctl_clk);
      waited++;
    end
    s_axil_arvalid = 1'b0;
    #(SETTLE);
    while (s_axil_rvalid !== 1'b1 && waited < 64) begin
      @(negedge ctl_clk);
      #(SETTLE);
      waited++;
    end
    $display("four-state: read of 0x%02h gave %h, response %b", address, s_axil_rdata, s_axil_rresp);
    if (waited >= 64) failures++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    @(negedge ctl_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    while (!(address_taken && data_taken) && waited < 64) begin
      #(SETTLE);
      address_taken |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken |= s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge ctl_clk);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      waited++;
    end
    #(SETTLE);
    while (s_axil_bvalid !== 1'b1 && waited < 64) begin
      @(negedge ctl_clk);
      #(SETTLE);
      waited++;
    end
    $display("four-state: write of 0x%02h gave response %b", address, s_axil_bresp);
    if (waited >= 64) failures++;
  endtask
"""


def testbench(module, controls, args):
    ports = module.ports
    has = set(ports)
    declarations = []
    connections = []
    for port in ports:
        width = module.widths[port]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        direction = module.directions[port]
        if port in ("clk", "ctl_clk"):
            declarations.append(f"  logic {port} = 1'b0;")
        elif direction == "input":
            value = "'1" if port.endswith("rst_n") else "'0"
            declarations.append(f"  logic {vector}{port} = {value};")
        else:
            declarations.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")
    resets = [p for p in ports if p.endswith("rst_n") and module.directions[p] == "input"]
    readies = [p for p in ports if p.endswith("ready") and module.directions[p] == "input"]
    if "clk" not in has or not resets:
        netlist.fail(LABEL, f"{module.name} has no clk or no reset port")

    registers = all(p in has for p in ("s_axil_arvalid", "s_axil_awvalid", "ctl_clk"))
    stream = all(p in has for p in ("s_axis_tvalid", "m_axis_tvalid")) and args.case is not None
    stream_lines, stream_call = stream_driver(args.case.resolve() if stream else None, args.packets)
    register_lines = register_driver() if registers else ""
    register_calls = ("    read_register(8'h00);\n    write_register(8'h04, 32'h1);\n    read_register(8'h08);\n"
                      if registers else "")

    checks = []
    for index, port in enumerate(controls):
        checks.append(f"      if ($isunknown({port})) begin\n"
                      f"        if (unknown[{index}] == 0) first[{index}] = cycle;\n"
                      f"        unknown[{index}]++;\n      end")
    reports = [f'    $display("four-state: output {port} unknown in %0d cycles, first at cycle %0d", '
               f"unknown[{index}], first[{index}]);" for index, port in enumerate(controls)]
    half = CORE_PERIOD_NS / 2
    control_clock = (f"  initial begin\n    #{half};\n    forever begin\n      ctl_clk = ~ctl_clk;\n"
                     f"      #{CORE_PERIOD_NS};\n    end\n  end\n") if "ctl_clk" in has else ""
    newline = "\n"
    return f"""// Four-state testbench, written by checks/four_state.py
`timescale 1ns/1ps
module tb;
{newline.join(declarations)}
  localparam realtime SETTLE = 0.1;
  int cycle = 0;
  int limit = {args.cycles};
  int checking = 0;
  int failures = 0;
  int unknown [{len(controls)}];
  int first [{len(controls)}];

  {module.name} dut (
{("," + newline).join(connections)}
  );

  // core clock, and the control clock rising with every second core edge
  always #{half} clk = ~clk;
{control_clock}
  // count cycles and look at every control output once reset is released
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
{newline.join(checks)}
    end
  end
{register_lines}{stream_lines}
  initial begin
    // Hold every reset for the minimum length, then release them together
    {" ".join(f"{r} = 1'b0;" for r in resets)}
    repeat ({args.reset_cycles}) @(posedge clk);
    @(negedge clk);
    {" ".join(f"{r} = 1'b1;" for r in resets)}
    checking = 1;
    $display("four-state: resets released at cycle %0d", cycle);

    // Hold the ready inputs low while idle, so that a held valid shows a lost reset
    repeat ({args.idle_cycles}) @(posedge clk);
    @(negedge clk);
    {" ".join(f"{r} = '1;" for r in readies)}

    // Traffic where the level has the ports for it
{register_calls}{stream_call}    while (cycle < limit && cycle < {args.idle_cycles} + {args.reset_cycles} + 200) @(posedge clk);
    @(negedge clk);

    // Report
{newline.join(reports)}
    $display("four-state: checked {len(controls)} control outputs over %0d cycles, %0d traffic failures", cycle, failures);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="the level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", type=Path, nargs="*", default=[], help="netlists of the hardened blocks inside it")
    parser.add_argument("--macro-model", type=Path, nargs="*", default=[])
    parser.add_argument("--cell-models", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--controls", nargs="+", default=CONTROL_PATTERNS, help="patterns of the control outputs")
    parser.add_argument("--reset-cycles", type=int, default=16, help="core cycles of reset")
    parser.add_argument("--idle-cycles", type=int, default=50)
    parser.add_argument("--cycles", type=int, default=20000, help="longest run in core cycles")
    parser.add_argument("--case", type=Path, help="test case whose packets are sent, as tests/cases/NAME")
    parser.add_argument("--packets", type=int, default=3, help="packets of the test case that are sent")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read the level
    for path in [args.netlist, *args.block, *args.macro_model]:
        if not path.is_file():
            netlist.fail(LABEL, f"missing input {path}")
    if args.case is not None and not Path(f"{args.case}.idx.hex").is_file():
        netlist.fail(LABEL, f"missing test case {args.case}")
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"{LABEL}: reading {' '.join(str(p) for p in [args.netlist, *args.block])}", flush=True)
    try:
        modules = netlist.read_netlists([args.netlist, *args.block])
        if args.top not in modules:
            netlist.fail(LABEL, f"{args.netlist} has no module {args.top}")
        cells = netlist.cell_files(modules, args.cell_models, args.out, netlist.defined_modules(args.macro_model))
    except netlist.NetlistError as error:
        netlist.fail(LABEL, str(error))
    module = modules[args.top]
    outputs = [p for p in module.ports if module.directions[p] == "output"]
    controls = [p for p in outputs if any(fnmatch.fnmatchcase(p, pattern) for pattern in args.controls)]
    if not controls:
        netlist.fail(LABEL, f"{args.top} has no output that matches {' '.join(args.controls)}")
    print(f"{LABEL}: {len(controls)} control outputs: {' '.join(controls)}", flush=True)

    # Simulate from unknown state
    bench = args.out / "tb_four_state.sv"
    bench.write_text(testbench(module, controls, args))
    status, log = netlist.simulate(args.simulator, cells + [str(p) for p in args.macro_model] +
                                   [str(args.netlist)] + [str(p) for p in args.block] + [str(bench)],
                                   args.out, "simulation")
    for line in log.splitlines():
        if line.startswith(f"{LABEL}:") and "unknown in 0 cycles" not in line:
            print(line)
    summary = re.search(r"four-state: checked (\d+) control outputs over (\d+) cycles, (\d+) traffic failures", log)
    if status != 0 or not summary:
        print(log[-3000:])
        netlist.fail(LABEL, f"the simulation ended with status {status} and no summary, see {args.out / 'simulation.log'}")

    # Judge
    unknown = re.findall(r"four-state: output (\S+) unknown in (\d+) cycles, first at cycle (\d+)", log)
    if len(unknown) != len(controls):
        netlist.fail(LABEL, f"the simulation reported {len(unknown)} of {len(controls)} outputs")
    bad = [(port, int(count), int(first)) for port, count, first in unknown if int(count)]
    cycles = int(summary.group(2))
    if bad:
        listed = ", ".join(f"{port} ({count} cycles from cycle {first})" for port, count, first in bad)
        netlist.fail(LABEL, f"{args.top}: {len(bad)} of {len(controls)} control outputs unknown after reset: {listed}")
    if int(summary.group(3)):
        netlist.fail(LABEL, f"{args.top}: {summary.group(3)} register accesses or packets never completed")
    print(f"{LABEL}: PASS, {args.top}: {len(controls)} control outputs known in every cycle from the release of "
          f"reset to cycle {cycles}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        netlist.fail(LABEL, f"crashed: {error!r}")
