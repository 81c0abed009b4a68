# Top level sign-off after ECO 1

include = ["signoff/lzd_top_eco1.limits.toml", "signoff/lzd_top.power.toml"]
design = "designs/lzd_top_eco1.json"

# ctl_clk is clk divided by two at its source, and the tester drives both in phase in shift
related_clocks = [["clk", "ctl_clk"]]

# The ECO's build folder, and the base's routed top that it starts from
[vars]
build = "build/eco1"
base = "build/top"

[files]
synth = "$build/synth/lzd_top.v"
def = "$build/final/lzd_top.def"
gds = "$build/final/lzd_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.v"]

# The routed lane, as the top's flow places it
[[macro]]
name = "lzd_lane"
lef = "build/lane/views/lzd_lane.lef"
gds = "build/lane/final/lzd_lane.gds"
lib = { slow = "build/lane/views/lzd_lane.slow.lib", typical = "build/lane/views/lzd_lane.typical.lib", fast = "build/lane/views/lzd_lane.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lzd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_top.shift.sdc"]

# The specification budgets the scan ports in the shift mode only. In func, where they carry no data, they keep the
# shift mode's share of the period, a quarter each way, as the SDC gives it, and like the clocks and resets the same
# driver as every other input.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own flops join the chain behind the lanes after the first global placement"

# The resets are asserted without a clock and reach only the two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the core and control domains, released through DFFASRHQNx1 synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "the synchronizers are kept out of the chains, so the resets reach them alone in shift too"

# The bump sources are committed so that the configuration reads without a layout
[[rebuilt]]
committed = "signoff/lzd_top.power.toml"
built = "$base/floorplan/power_sources.toml"

# The registers are word aligned, and only CONTROL bits 1:0 and ERROR bit 31 can be written, so the write data of
# bits 30:2 and the strobes of bytes 1 and 2 have nothing to write (interface specification, Registers)
[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[2]", "s_axil_wdata[3]",
  "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]",
  "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wstrb[1]", "s_axil_wstrb[2]",
]
reason = "AXI4-Lite address bits 1:0 of word-aligned registers, and write data and strobes of bits that no register holds"


# The base's routed top, of which only the patch's cells and the wiring around them may change. Fill is not
# compared by placement, so the fill that the wider cells take needs no entry.
[frozen]
start = "$base/final/lzd_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_058382_", "_058383_"]
reason = "ECO 1 replaces the NAND2 and the AOI21 that form the error registers' clear and record terms with an AOI22 and an AOI221 that add the counters' clear pulse"

# The logical patch replaces two cells and changes the pins of seven nets. The new cells are two sites wider than
# the old ones, so the legalizer may place them one row further out, and the router rebuilds the wiring of every net
# that crosses rows 370.98 to 372.33 um between x = 10.854 and 12.15 um in the base: 62 nets.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62

# A record condition that keeps the old clear term alone, with the new term in the clear branch only (review E3).
# It passes every case in which ERROR.VALID is 0 before the CLEAR.
[[fault]]
patch = "eco/eco1/faults/record_condition.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
name = "record_condition_unit"
patch = "eco/eco1/faults/record_condition.patch"
command = "make eco1-unit-csr"
says = "older error held: ERROR reads 0x00000000, expected 0x80000309"
