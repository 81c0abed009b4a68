# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner's cells, with the SRAM last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)

# Read the RTL, finding each module in its own file
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$boxes {*}$::env(SYNTH_FILES)

# Keep every register of the RTL under its own name and polarity, so that the checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
