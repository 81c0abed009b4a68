# Placement checks

set failures {}
proc fail {text} { lappend ::failures $text; puts "check place: FAIL $text" }

# Read the placed design and one mode's constraints
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
puts $messages
source $::env(CHECK_RC)
estimate_parasitics -placement
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Refuse constraints that match nothing
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { fail "$mode: $line" }
}

# Refuse unconstrained endpoints, unclocked registers and loops
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $report] ne ""} { fail "$mode: check_setup reports\n$report" }

# Check each macro: placed and fixed, inside the core, upright or mirrored about the y axis, apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is placed [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check place: [expr {[llength $boxes] / 2}] macros"

# Check that every supply pin is on a supply net, and that both grids hold together
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins off their nets" }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } result]} { fail "grid $net: $result" }
}

# Check that the placement is legal
if {[catch { check_placement -verbose } result]} { fail "placement: $result" }

# Report the timing of this mode at the slow corner
report_worst_slack -max
report_tns

if {[llength $failures]} {
  puts "check place: [llength $failures] failures in $mode"
  exit 1
}
puts "check place: $mode pass"
