# Top level sign-off

include = ["signoff/lzd_top.limits.toml", "signoff/lzd_top.power.toml"]
design = "designs/lzd_top.json"

# ctl_clk is clk divided by two at its source, and the tester drives both in phase in shift
related_clocks = [["clk", "ctl_clk"]]

# The top's build folder, which a trial names with -D build=FOLDER
[vars]
build = "build/top"

[files]
synth = "$build/synth/lzd_top.v"
def = "$build/final/lzd_top.def"
gds = "$build/final/lzd_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
built = "$build/floorplan/power_sources.toml"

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


# A new error in the cycle of a CONTROL.CLEAR is recorded also while ERROR holds an older one. The top's bench lands
# no error on that cycle. The control registers' unit bench does, with and without an older error, and so does the
# top's bench with the CLEAR cases added.
[[fault]]
name = "csr_record_condition_unit"
patch = "tests/faults/csr_record_condition.patch"
command = "make unit-top-csr"
says = "older error held: ERROR reads 0x00000000, expected 0x80000309"

[[fault]]
name = "csr_record_condition_clear_cases"
patch = "tests/faults/csr_record_condition.patch"
command = "make unit-top-clear"
says = "CLEAR in the cycle of a new error, step 8"
