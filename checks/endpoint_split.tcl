# Endpoint slack split at global route and on the extraction

puts "split: reading $::env(SPLIT_DB)"
foreach lib $::env(SPLIT_LIBS) { read_liberty $lib }
read_db $::env(SPLIT_DB)
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]
source $::env(SPLIT_RC)
set out_dir $::env(SPLIT_OUT)
set layers $::env(SPLIT_LAYERS)

# Read the endpoints to split
set stream [open $::env(SPLIT_ENDPOINTS)]
set endpoints [split [string trim [read $stream]] "\n"]
close $stream

# Write the arrival at the clock pin of the path's first register, or 0 for a port
proc launch_latency {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set instance [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $instance] {
    if {[get_property $candidate is_clock]} {
      return [get_property $candidate arrival_max_rise]
    }
  }
  return 0
}

# Record the split of one path end and its points, with the net that each point drives or loads
proc record {stream pass name path_end} {
  set start [get_property $path_end startpoint]
  set launch [launch_latency $start]
  set arrival [$path_end data_arrival_time]
  set capture [$path_end target_clk_delay]
  set crpr [$path_end check_crpr]
  set margin [$path_end margin]
  set required [$path_end data_required_time]
  set period [$path_end target_clk_time]
  puts $stream [join [list path $pass $name [get_full_name $start] [$path_end slack] $launch $arrival $capture $crpr \
    $margin $required $period] "\t"]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net ""
    if {![get_property $pin is_port]} {
      set net [get_full_name [get_nets -of_objects $pin]]
    } else {
      set net [get_full_name $pin]
    }
    puts $stream [join [list point $pass $name [get_full_name $pin] [get_property $pin direction] $net \
      [get_property $point arrival]] "\t"]
  }
}

# Split each endpoint's worst path, or the path through the start given for it, and note each start
proc split_all {stream pass endpoints force_name found_name} {
  upvar $force_name force
  upvar $found_name found
  foreach name $endpoints {
    set pattern [string map {"\[" "\\\[" "\]" "\\\]"} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
    if {$pin eq ""} {
      puts $stream "absent\t$pass\t$name"
      continue
    }
    if {[info exists force($name)]} {
      set path_ends [find_timing_paths -through $force($name) -to $pin -path_delay max -group_path_count 1]
    } else {
      set path_ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    }
    if {[llength $path_ends] == 0} {
      puts $stream "absent\t$pass\t$name"
      continue
    }
    set path_end [lindex $path_ends 0]
    set found($name) [get_property $path_end startpoint]
    record $stream $pass $name $path_end
  }
}

set stream [open $out_dir/split.tsv w]
puts $stream "time_unit\t[sta::unit_scale time]"

# Time every endpoint on the global route's estimate
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
set estimate_worst [worst_slack -max]
puts "split: estimate, worst slack $estimate_worst"
array set none {}
array set route_starts {}
split_all $stream estimate $endpoints none route_starts

# Measure each net's length on each layer, as the estimate sees it, at 1 fF/um on that layer alone
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-10 -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
  }
  estimate_parasitics -global_routing -spef_file $out_dir/length.$layer.spef
}
foreach layer $layers { set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1e-10 }
estimate_parasitics -global_routing -spef_file $out_dir/length.none.spef
puts "split: lengths by layer written"

# Restore the estimate, so that a net that the extraction lacks keeps it
source $::env(SPLIT_RC)
estimate_parasitics -global_routing

# Time the same paths, and each endpoint's own worst path, on sign-off's extraction
read_spef $::env(SPLIT_SPEF)
puts "split: extracted, worst slack [worst_slack -max]"
array set ignored {}
split_all $stream extracted $endpoints route_starts ignored
array set signoff_starts {}
split_all $stream signoff $endpoints none signoff_starts

# Time sign-off's worst paths on the estimate again
source $::env(SPLIT_RC)
estimate_parasitics -global_routing
puts "split: estimate again, worst slack [worst_slack -max] (first $estimate_worst)"
split_all $stream estimate_signoff $endpoints signoff_starts ignored
puts $stream done
close $stream
puts "split: done"
