# Top, scan shift mode

source /opt/signoff/sdc.tcl

proc top_inputs {patterns} { get_ports -filter "direction == input" $patterns }
proc top_outputs {patterns} { get_ports -filter "direction == output" $patterns }

# Tester clock
# The tester drives clk and ctl_clk with one 100 MHz clock, so both clocks are in phase and timed together.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $clk_period [get_ports ctl_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en switches between shift and capture at this clock, so it is timed from its port with the shift budget
# below and not held by case analysis. Capture paths are then timed at the tester's period too.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Asynchronous resets
# rst_n and ctl_rst_n are asserted without a clock and reach only the reset synchronizers, so their wires keep the functional mode's bound of 625 ps in place of a port budget.
set_max_delay -ignore_clock_latency 625 -from [get_ports {rst_n ctl_rst_n}]
# The synchronizers release the resets on a clock edge, so the raw reset inputs have no hold check.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# Port budgets, counted from the mean clock arrival
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Streams and scan
set_input_delay {*}$core -max 2500 [top_inputs {s_axis_* m_axis_* scan_*}]
set_input_delay {*}$core -min 0 [top_inputs {s_axis_* m_axis_* scan_*}]
set_output_delay {*}$core -max 2500 [top_outputs {s_axis_* m_axis_* scan_*}]
set_output_delay {*}$core -min 0 [top_outputs {s_axis_* m_axis_* scan_*}]

# Control registers
set_input_delay {*}$control -max 2500 [top_inputs s_axil_*]
set_input_delay {*}$control -min 0 [top_inputs s_axil_*]
set_output_delay {*}$control -max 2500 [top_outputs s_axil_*]
set_output_delay {*}$control -min 0 [top_outputs s_axil_*]
