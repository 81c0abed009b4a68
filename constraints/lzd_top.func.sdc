# Top, functional mode

source /opt/signoff/sdc.tcl

proc top_inputs {patterns} { get_ports -filter "direction == input" $patterns }
proc top_outputs {patterns} { get_ports -filter "direction == output" $patterns }

# Core clock
set clk_period 1250
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock
# ctl_clk is clk divided by two at its source outside the block, so it is declared at its own port with twice the period, rising with clk at 0 ps.
create_clock -name ctl_clk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports ctl_clk]
set_clock_uncertainty -setup 40 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, which selects the functional path of every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Asynchronous resets
# rst_n and ctl_rst_n are asserted without a clock and reach only the reset synchronizers, so their wires are bounded to half a core cycle in place of a port budget.
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from [get_ports {rst_n ctl_rst_n}]
# The synchronizers release the resets on a clock edge, so the raw reset inputs have no hold check.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# Compressed stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [top_inputs s_axis_*]
set_input_delay {*}$core -min 0 [top_inputs s_axis_*]
set_output_delay {*}$core -max 500 [top_outputs s_axis_*]
set_output_delay {*}$core -min 0 [top_outputs s_axis_*]

# Decompressed stream
set_input_delay {*}$core -max 560 [top_inputs m_axis_*]
set_input_delay {*}$core -min 0 [top_inputs m_axis_*]
set_output_delay {*}$core -max 560 [top_outputs m_axis_*]
set_output_delay {*}$core -min 0 [top_outputs m_axis_*]

# Control registers
set control [at_mean_arrival ctl_clk]
set_input_delay {*}$control -max 1250 [top_inputs s_axil_*]
set_input_delay {*}$control -min 0 [top_inputs s_axil_*]
set_output_delay {*}$control -max 1250 [top_outputs s_axil_*]
set_output_delay {*}$control -min 0 [top_outputs s_axil_*]

# Scan ports carry no data in this mode, and the specification sets their budgets in the shift mode only. They keep
# the shift mode's share of its period, a quarter, to stay constrained. The lane's share of 0.65 that they had
# before set the top's worst path, scan_in through the hold buffers that the shift mode needs into scan_first_q
# (run signoff-3).
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
