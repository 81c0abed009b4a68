# Net dump for the bus census

puts "bus layers: reading $::env(BUS_DB)"
foreach lib $::env(BUS_LIBS) { read_liberty $lib }
read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Write each signal net with its guide length by routing level, its pins and its ports
set out [open $::env(BUS_OUT).part w]
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set name [$net getName]
  set lengths {0 0 0 0 0 0 0 0 0 0}
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    lset lengths $level [expr {[lindex $lengths $level] + max([$box dx], [$box dy])}]
  }
  set microns {}
  foreach length [lrange $lengths 1 7] { lappend microns [format %.3f [expr {$length / $dbu}]] }
  puts $out [join [concat [list net $name $type] $microns] "\t"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $out [join [list pin $name [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$iterm getIoType]] "\t"]
  }
  foreach bterm [$net getBTerms] {
    puts $out [join [list port $name [$bterm getName] [$bterm getIoType]] "\t"]
  }
  incr count
}
puts "bus layers: $count nets written"

# Measure the estimate's length of every net on each layer, at 1 fF/um on that layer alone
if {[info exists ::env(BUS_RC)] && $::env(BUS_RC) ne ""} {
  source $::env(BUS_RC)
  set layers {M1 M2 M3 M4 M5 M6 M7}
  foreach layer [concat $layers none] {
    foreach other $layers {
      set_layer_rc -layer $other -resistance 1e-10 -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
    }
    estimate_parasitics -global_routing -spef_file $::env(BUS_SPEF_DIR)/length.$layer.spef
    puts "bus layers: estimate lengths on $layer written"
  }
}
puts $out done
close $out
file rename -force $::env(BUS_OUT).part $::env(BUS_OUT)
puts "bus layers: done"
