# Lane partition sign-off

include = ["signoff/lzd_lane.limits.toml", "flow/lane/power_sources.toml"]
design = "designs/lzd_lane.json"

[files]
synth = "build/lane/synth/lzd_lane.v"
def = "build/lane/final/lzd_lane.def"
gds = "build/lane/final/lzd_lane.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/lzd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The lane keeps 35% of the period between pin and register, so the
# outside gets the other 65% each way (specification, Timing budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8125]
output_ns = [0.0, 0.8125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The supply sources are committed so that the configuration reads without a layout
[[rebuilt]]
committed = "flow/lane/power_sources.toml"
built = "build/lane/signoff/power_sources.toml"

