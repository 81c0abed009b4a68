# Top placement report

set failures {}
proc fail {text} { lappend ::failures $text; puts "report place: FAIL $text" }

# Read the placed design and one mode's constraints at the slow corner
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
with_output_to_variable messages { read_sdc $::env(REPORT_SDC) }
puts $messages
source $::env(REPORT_RC)
estimate_parasitics -placement
set mode [lindex [split [file tail $::env(REPORT_SDC)] .] 1]

# Refuse constraints that match nothing, unconstrained endpoints, unclocked registers and loops
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { fail "$mode: $line" }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $report] ne ""} { fail "$mode: check_setup reports\n$report" }

# Refuse supply pins off their nets
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open }
  }
}
if {$open} { fail "$open supply pins off their nets" }
if {[catch { check_placement -verbose } result]} { fail "placement: $result" }

# Report the slow corner's timing of this mode
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set scale [$block getDbUnitsPerMicron]
puts [format "report place: %s cells %d, area %.0f um2" $mode $cells [expr {$area / $scale / $scale}]]
puts [format "report place: %s WNS %.1f ps, TNS %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

if {[llength $failures]} {
  puts "report place: [llength $failures] failures in $mode"
  exit 1
}
puts "report place: $mode pass"
