# Wire estimate and endpoint slack at global route

puts "global route: reading $::env(GRT_DB)"
foreach lib $::env(GRT_LIBS) { read_liberty $lib }
read_db $::env(GRT_DB)
source $::env(GRT_RC)

# Time the main mode on the built tree, as the flow did at this stage
set ::clock_tree_built 1
read_sdc $::env(GRT_SDC)
set_propagated_clock [all_clocks]

# Estimate the wires from the global route, and keep the estimate as SPEF
estimate_parasitics -global_routing -spef_file $::env(GRT_SPEF)
report_worst_slack -max

# Record the setup slack of every register input, SRAM inputs included, every clock gate's enables and every
# output port. Sign-off times the gates' enables too, and a gate is no register.
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
  if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} { lappend gate_pins $pin }
}
set out [open $::env(GRT_OUT) w]
puts $out "time_unit\t[sta::unit_scale time]"
set count 0
foreach pin [concat [all_registers -data_pins] $gate_pins [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string match *INF* $slack]} continue
  puts $out "slack\t[get_full_name $pin]\t$slack"
  incr count
}
puts $out "worst\t[worst_slack -max]"
puts $out done
close $out
puts "global route: $count endpoints recorded"
