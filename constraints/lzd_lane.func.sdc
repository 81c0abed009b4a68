# Lane, functional mode

source /opt/signoff/sdc.tcl

proc lane_inputs {patterns} { get_ports -filter "direction == input" $patterns }
proc lane_outputs {patterns} { get_ports -filter "direction == output" $patterns }

# Core clock
set clk_period 1250
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only. Its delays are scaled to SS (late) and FF (early) by the clock-to-output ratio
# of the kit's DFFHQNx1 between its corner views, with the 5% on-chip variation on top, and its setup check by the
# SS ratio; its hold check keeps its typical value. kit/sram_derate.py derives the factors and checks these lines.
set_timing_derate -late 1.60 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.67 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.52 -cell_check [get_lib_cells */fakeram_256x128]

# Hold scan_en low, which selects the functional path of every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $clk_period}]

# Dispatch and status
set_input_delay {*}$outside -max $budget [lane_inputs dsp_*]
set_input_delay {*}$outside -min 0 [lane_inputs dsp_*]
set_output_delay {*}$outside -max $budget [lane_outputs {dsp_* sts_*}]
set_output_delay {*}$outside -min 0 [lane_outputs {dsp_* sts_*}]

# Window requests and responses
set_input_delay {*}$outside -max $budget [lane_inputs {hrd_* hwr_* hrsp_*}]
set_input_delay {*}$outside -min 0 [lane_inputs {hrd_* hwr_* hrsp_*}]
set_output_delay {*}$outside -max $budget [lane_outputs {hrd_* hwr_*}]
set_output_delay {*}$outside -min 0 [lane_outputs {hrd_* hwr_*}]

# Bank service
set_input_delay {*}$outside -max $budget [lane_inputs {brd_* bwr_* brsp_*}]
set_input_delay {*}$outside -min 0 [lane_inputs {brd_* bwr_* brsp_*}]
set_output_delay {*}$outside -max $budget [lane_outputs {brd_* bwr_* brsp_* bptr_*}]
set_output_delay {*}$outside -min 0 [lane_outputs {brd_* bwr_* brsp_* bptr_*}]

# Reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in}]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
