# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(ECO_PATCH)

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Note every net's pins before the edit, to find the nets that it touches
proc pin_map {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lrange [$iterm getAvgXY] 1 2]
    }]]
  }
  return $pins
}

remove_fillers
set before [pin_map $block]
global_route -start_incremental

# Check each point against the routed database before it is changed
# The patch names the routed netlist's own nets, so each one must still be driven and loaded as the patch read it.
set edits {}
set index 0
foreach point [dict get $patch points] {
  set net [$block findNet [dict get $point net]]
  if {$net eq "NULL"} { fail "net [dict get $point net] is not in the routed database" }
  set driver [$block findInst [dict get $point driver]]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne [dict get $point driver_master]} {
    fail "the driver of [dict get $point net] is not [dict get $point driver_master] [dict get $point driver]"
  }
  set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm getNet] eq $net ? $iterm : [continue]} }] 0]
  if {$output eq "" || ![$output isOutputSignal]} { fail "[dict get $point driver] does not drive [dict get $point net]" }
  foreach load [dict get $point moved_loads] {
    set iterm [$block findITerm "[dict get $load instance]/[dict get $load pin]"]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      fail "[dict get $load instance]/[dict get $load pin] is not a load of [dict get $point net]"
    }
  }

  # Take each input from the net of the patch's function nearest to the cell, among the nets already driven there
  set center [inst_center $driver]
  set inputs {}
  dict for {pin names} [dict get $point inputs] {
    set best ""
    set best_distance 0
    foreach name $names {
      set source [$block findNet $name]
      if {$source eq "NULL"} continue
      set distance 1e12
      foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [inst_center [$iterm getInst]] x y
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      }
      foreach bterm [$source getBTerms] { set distance 1e12 }
      if {$best eq "" || $distance < $best_distance} {
        set best $source
        set best_distance $distance
      }
    }
    if {$best eq ""} { fail "no net of the patch's function for [dict get $point master]/$pin" }
    dict set inputs $pin $best
  }
  lappend edits [list $point $net $driver $center $inputs]
}

# Make each point: a new cell drives the point's moved loads, and a cell with no other load is removed
# A replaced cell's output net is kept, so that its loads need no new connection.
set new_cells {}
foreach edit $edits {
  lassign $edit point net driver center inputs
  set master [[ord::get_db] findMaster [dict get $point master]]
  if {$master eq "NULL"} { fail "no master [dict get $point master]" }
  set name "eco1_[incr index]"
  set cell [odb::dbInst_create $block $master $name]
  lappend new_cells $cell
  dict for {pin source} $inputs {
    [$cell findITerm $pin] connect $source
  }
  if {[dict get $point replaced]} {
    set output_net $net
    puts "eco: $name [dict get $point master] replaces [$driver getName] [[$driver getMaster] getName] on [$net getName]"
    odb::dbInst_destroy $driver
  } else {
    set output_net [odb::dbNet_create $block "${name}_y"]
    foreach load [dict get $point moved_loads] {
      set iterm [$block findITerm "[dict get $load instance]/[dict get $load pin]"]
      $iterm disconnect
      $iterm connect $output_net
    }
    puts "eco: $name [dict get $point master] takes [llength [dict get $point moved_loads]] load(s) of [$net getName]"
  }
  [$cell findITerm [dict get $point output]] connect $output_net
  $cell setLocation [expr {[lindex $center 0] - [$master getWidth] / 2}] [expr {[lindex $center 1] - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  foreach {pin source} $inputs { puts "eco:   $pin from [$source getName]" }
}
global_connect

# Place the new cells with every other cell fixed
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts "eco: [$cell getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
check_placement -verbose

# Find the nets whose pins changed or moved
set after [pin_map $block]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched $name
}
puts "eco: [llength $touched] nets changed: [lsort $touched]"

# Report slew, load and timing on the changed nets, on placement's estimate, before they are routed
estimate_parasitics -placement
foreach name $touched {
  report_net -digits 3 $name
  report_check_types -max_slew -max_capacitance -max_fanout -verbose -net [get_nets $name]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach cell $new_cells {
  report_checks -through [get_cells [$cell getName]] -path_delay max -format full_clock_expanded -digits 1
  report_checks -through [get_cells [$cell getName]] -path_delay min -format full_clock_expanded -digits 1
}

# Route the changed nets again, with the rest of the wiring kept
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Repair antennas on the new wiring, and route what the repair changed
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations net(s) over the ratio"
  if {$violations == 0} break
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt -verbose 1
}

# Fill the free sites again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the routed change on the router's estimate
estimate_parasitics -global_routing
foreach cell $new_cells {
  report_checks -through [get_cells [$cell getName]] -path_delay max -digits 1
  report_checks -through [get_cells [$cell getName]] -path_delay min -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
