# Lane, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clock
set clk_period 10000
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

# scan_en switches between shift and capture at this clock, so it is timed from its port with the shift budget
# below and not held by case analysis. Capture paths are then timed at the tester's period too.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $clk_period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
