# Flat timing across the levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [open $::env(FLAT_OUT) w]
proc record {args} { puts $::out [join $args \t]; flush $::out }
puts "flat timing: $mode at $corner"

# Read the corner's cells and macros, then both levels' netlists
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(FLAT_TOP)

# Find the copies of the block
set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)"]
if {![llength $blocks]} { error "flat timing: $::env(FLAT_TOP) holds no $::env(FLAT_BLOCK)" }
set names [lsort [lmap block $blocks { get_full_name $block }]]
puts "flat timing: [llength $names] copies of $::env(FLAT_BLOCK): $names"

# Annotate the top's wires and each copy's own
proc annotate {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $::names { read_spef -path $name $::env(FLAT_BLOCK_SPEF) }
}
annotate

# Read the mode's constraints on the built tree
# The SDC sets port loads, which are timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
annotate

# Count the drivers whose loads got no wires, which would time the design optimistically
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set partial 0
set bare {}
foreach line [split $text \n] {
  if {[regexp {Found (\d+) unannotated} $line]} { set section unannotated; continue }
  if {[regexp {Found (\d+) partially} $line -> partial]} { set section partial; continue }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} continue
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  set loads -1
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    } else {
      # An output left open, such as a full adder's CON, drives nothing
      set loads 0
    }
  }
  if {$loads != 0} { lappend bare $name }
}
record annotation $partial [llength $bare] [join [lrange $bare 0 4] " "]
puts "flat timing: [llength $bare] loaded drivers without wires, $partial partly without"

# Report slack against the period
record time_unit [sta::unit_scale time]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
record period [get_full_name $clock] $period
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  record slack $check $slack
  puts "flat timing: $mode $corner $check worst slack [format %.1f $slack] against a period of [format %.0f $period]"
  report_checks -path_delay $side -group_path_count 3 -format end
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1
}

# Clock arrival at every register, midway between early and late
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set registers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    # Skip the SRAMs, which are no sinks of the tree
    if {![string match $::env(FLAT_REGISTER_CELLS) [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    record arrival $name [get_full_name $pin] [expr {($early + $late) / 2.0}]
    incr registers
  }
  puts "flat timing: $registers registers on $name"
}

# Clock arrival at each copy's clock pin
foreach name $::names {
  foreach pin [get_pins $name/$::env(FLAT_BLOCK_CLOCK)] {
    record block_pin $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}
record done
close $out
