# Own power and area beside the blocks'

# Check the inputs
foreach name {SYNTH FINAL TABLE REPORT} {
  if {![info exists ::env(TOP_POWER_$name)]} { error "top power: TOP_POWER_$name is not set" }
  if {![file isfile $::env(TOP_POWER_$name)]} { error "top power: no file $::env(TOP_POWER_$name) (TOP_POWER_$name)" }
}

# Sort cells by kind and masters by family
source [file join [file dirname [info script]] cell_kinds.tcl]

proc value {name} {
  upvar 1 $name variable
  expr {[info exists variable] ? $variable : 0}
}

proc cell_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::scale / $::scale}
}

# Read the synthesized cells and their area
read_db $::env(TOP_POWER_SYNTH)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set design [$block getName]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind [$inst getName] [$master getName] [$master getType]]
  if {$kind in {block fill}} continue
  set ::synthesized([$inst getName]) 1
  set synth_area [expr {$synth_area + [cell_area $master]}]
}
ord::clear
puts [format "top power: %s synthesized, %d standard cells, %.1f um2" $design [array size ::synthesized] $synth_area]

# Sort the final cells
read_db $::env(TOP_POWER_FINAL)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "top power: [$block getName] in $::env(TOP_POWER_FINAL), $design after synthesis" }

# Use the cell growth script's kinds, where logic is rewritten logic and limit the slew, load and fanout buffers
set kinds {synthesized tie port limit rebuffer split logic hold clock other}
set families {sequential logic buffer inverter tie}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set kind [cell_kind [$inst getName] [$master getName] [$master getType]]
  set kind_of($name) $kind
  if {$kind eq "fill"} continue
  if {$kind eq "block"} {
    lappend blocks $name
    continue
  }
  set family_of($name) [master_family [$master getName]]
  foreach group [list $kind family:$family_of($name)] {
    incr count($group)
    set area($group) [expr {[value area($group)] + [cell_area $master]}]
  }
}
ord::clear
puts "top power: [llength $blocks] blocks, [array size family_of] own standard cells in the final layout, taps and fill aside"

# Add up sign-off's power of each instance
set table [open $::env(TOP_POWER_TABLE)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "top power: $::env(TOP_POWER_TABLE) is not a table of instance power (header: $header)"
}
set rows 0
set unknown 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage
  incr rows
  if {![info exists kind_of($name)]} {
    incr unknown
    continue
  }
  set kind $kind_of($name)
  set groups [expr {$kind eq "block" ? {blocks} : $kind eq "fill" ? {fill} : [list own $kind family:$family_of($name)]}]
  foreach group $groups {
    foreach {part value} [list internal $internal switching $switching leakage $leakage] {
      set power($group,$part) [expr {[value power($group,$part)] + $value * 1e3}]
    }
  }
}
close $table
if {$unknown} { error "top power: $unknown of $rows instances in $::env(TOP_POWER_TABLE) are not in $::env(TOP_POWER_FINAL)" }
puts "top power: $rows instances read from $::env(TOP_POWER_TABLE)"

# Read sign-off's totals
set file [open $::env(TOP_POWER_REPORT)]
set report [read $file]
close $file
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw} {
  if {![regexp "\"$figure\": (\[0-9.eE+-\]+)" $report -> value]} { error "top power: no $figure in $::env(TOP_POWER_REPORT)" }
  set signoff($figure) $value
}

# Check the table against the report
proc part {group name} {
  value ::power($group,$name)
}
proc group_total {group} {
  expr {[part $group internal] + [part $group switching] + [part $group leakage]}
}
set table_sum [expr {[group_total own] + [group_total blocks] + [group_total fill]}]
set report_sum [expr {$signoff(internal_power_mw) + $signoff(switching_power_mw) + $signoff(leakage_power_mw)}]
if {abs($table_sum - $report_sum) > 0.01} {
  error [format "top power: the table adds up to %.3f mW, the report's internal, switching and leakage to %.3f mW" $table_sum $report_sum]
}

# Blocks count with what the report adds to the table
set blocks_power [expr {$signoff(power_mw) - [group_total own] - [group_total fill]}]
set added [expr {$signoff(power_mw) - $table_sum}]
puts [format "top power: report total %.3f mW, table %.3f mW, %.3f mW added for the blocks" $signoff(power_mw) $table_sum $added]

# Report the split
set row "top power: %-22s %7s %10s %12s %12s %12s %12s"
puts [format $row group cells "area um2" "internal mW" "switching mW" "leakage mW" "total mW"]
puts [format $row total "" "" "" "" "" [format %.3f $signoff(power_mw)]]
puts [format $row "blocks ([llength $blocks])" "" "" [format %.3f [part blocks internal]] [format %.3f [part blocks switching]] \
  [format %.3f [part blocks leakage]] [format %.3f $blocks_power]]
set own_count [array size family_of]
set own_area [expr [join [lmap family $families { value area(family:$family) }] +]]
puts [format $row own $own_count [format %.1f $own_area] [format %.3f [part own internal]] [format %.3f [part own switching]] \
  [format %.3f [part own leakage]] [format %.3f [group_total own]]]
foreach {heading groups} [list "by kind" $kinds "by master" [lmap family $families { string cat family: $family }]] {
  puts "top power: own cells $heading"
  foreach group $groups {
    if {![info exists count($group)]} continue
    puts [format $row "  [string map {family: {}} $group]" $count($group) [format %.1f $area($group)] [format %.3f [part $group internal]] \
      [format %.3f [part $group switching]] [format %.3f [part $group leakage]] [format %.3f [group_total $group]]]
  }
}
puts [format "top power: own standard-cell area %.1f um2 synthesized, %.1f um2 final (%+.1f%%)" \
  $synth_area $own_area [expr {100.0 * ($own_area / $synth_area - 1)}]]
