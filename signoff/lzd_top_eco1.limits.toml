# Piopio-LZD top level after ECO 1: the specification's limits, as for the top
kind = "block"
kit = "asap7"
# Planned size corrected at the first synthesis to about 54,000 cells (the crossbar's
# 64-bit write and response paths and its per-lane copy queues); the ceiling is twice that
cells = 108000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "throughput_bytes_per_cycle"
value = "bench_output_bytes / bench_cycles"
min = 0.6

[[goal]]
figure = "workload_ratio"
value = "bench_output_bytes / bench_input_bytes"
min = 2.45
max = 2.55

# Die outline at RTL freeze, 540.216 by 774.36 um
[[goal]]
figure = "die_area_um2"
max = 418330
