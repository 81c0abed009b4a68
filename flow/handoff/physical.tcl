# Hand-off netlists and abstract

read_db $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

# Find the physical-only masters, which have supply pins alone
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
puts "handoff: $level has [llength $physical] physical-only masters"

# Write the logical netlist and the one for LVS
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/$level.lvs.v
puts "handoff: $level netlists written"

# List the keep-outs, which are placement blockages that routing obstructions of the same outline close too
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set outlines {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set keep_out [open $::env(HANDOFF_KEEP_OUT) w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $outlines $outline]} {
    set microns [lmap value $outline {expr {double($value) / $micron}}]
    puts $keep_out $microns
    puts "handoff: $level keep-out $microns"
  }
}
close $keep_out

# Write the abstract, when the level has none yet. It closes each layer over the whole die, keep-outs included,
# so they are cut open afterwards.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: $level abstract written"
}
