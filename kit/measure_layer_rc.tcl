# Routed and global-route wire by layer

set out $::env(MEASURE_OUT)
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}

# Read a dict entry, or nothing
proc value_of {values key fallback} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $fallback}]
}

# Count the cuts of a via, tech or block
proc cut_count {via} {
  set count 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} { incr count }
  }
  return [expr {max($count, 1)}]
}

if {$::env(MEASURE_STEP) eq "routed"} {
  # Read the routed DEF into a new database, because sign-off writes its database in an older schema that the router
  # refuses to read.
  puts "measure: reading $::env(MEASURE_DEF)"
  foreach lef $::env(MEASURE_LEFS) { read_lef $lef }
  read_def $::env(MEASURE_DEF)
  set block [ord::get_db_block]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

  # Walk every net's wire: length by layer, by rule, and vias and cuts by cut layer
  set stream [open $out/routed.tsv w]
  puts $stream [join [concat net type pins [lmap l $layers {string cat length_ $l}] [lmap l $layers {string cat rule_ $l}] \
    [lmap c $cuts {string cat vias_ $c}] [lmap c $cuts {string cat cuts_ $c}]] \t]
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [dict create]
    set ruled [dict create]
    set vias [dict create]
    set cut_total [dict create]
    $decoder begin $wire
    set previous {}
    set layer {}
    set rule 0
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      switch -- $op {
        0 - 1 - 2 {
          set layer [[$decoder getLayer] getName]
          set previous {}
          set rule 0
        }
        4 - 5 {
          set point [$decoder getPoint]
          if {$previous ne {}} {
            set step [expr {$scale * (abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]))}]
            dict set length $layer [expr {[value_of $length $layer 0] + $step}]
            if {$rule} { dict set ruled $layer [expr {[value_of $ruled $layer 0] + $step}] }
          }
          set previous [lrange $point 0 1]
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set name [$via getName]
          if {![info exists cut_layer($name)]} {
            set cut_layer($name) [[[$via getBottomLayer] getUpperLayer] getName]
            set cut_number($name) [cut_count $via]
          }
          dict incr vias $cut_layer($name)
          dict incr cut_total $cut_layer($name) $cut_number($name)
          set layer [[$decoder getLayer] getName]
        }
        11 { set rule 1 }
      }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set row [list [$net getName] [$net getSigType] $pins]
    foreach l $layers { lappend row [format %.4f [value_of $length $l 0]] }
    foreach l $layers { lappend row [format %.4f [value_of $ruled $l 0]] }
    foreach c $cuts { lappend row [value_of $vias $c 0] }
    foreach c $cuts { lappend row [value_of $cut_total $c 0] }
    puts $stream [join $row \t]
    incr count
  }
  close $stream
  puts "measure: $count routed nets"
} else {
  puts "measure: reading $::env(MEASURE_DB)"
  foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
  read_db $::env(MEASURE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(MEASURE_SDC)
  set_propagated_clock [all_clocks]
  source $::env(MEASURE_RC)
  set block [ord::get_db_block]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

  # Sum the guide boxes, each less one gcell of its short side, by layer
  set stream [open $out/guides.tsv w]
  puts $stream [join [concat net [lmap l $layers {string cat guide_ $l}]] \t]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set length [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      set name [[$guide getLayer] getName]
      dict set length $name [expr {[value_of $length $name 0] + $scale * $long}]
    }
    if {[dict size $length] == 0} continue
    set row [list [$net getName]]
    foreach l $layers { lappend row [format %.4f [value_of $length $l 0]] }
    puts $stream [join $row \t]
  }
  close $stream

  # Price one layer at 1 kohm/um and 1 fF/um, or one cut layer at 1 kohm, and all else at nothing, so that each net's
  # capacitance and summed resistance give its length there or its via count. Zero values are refused, hence 1e-10.
  # Length is taken from both, because the estimate puts less of the wire into resistance than into capacitance.
  proc price {layers cuts layer cut} {
    foreach l [lrange $layers 0 6] {
      set value [expr {$l eq $layer ? 1 : 1e-10}]
      set_layer_rc -layer $l -resistance $value -capacitance $value
    }
    foreach c $cuts { set_layer_rc -via $c -resistance [expr {$c eq $cut ? 1 : 1e-10}] }
  }
  set pricing {}
  foreach l [lrange $layers 0 6] { lappend pricing $l none }
  foreach c $cuts { lappend pricing none $c }
  lappend pricing none none
  set index 0
  foreach {layer cut} $pricing {
    price $layers $cuts $layer $cut
    estimate_parasitics -global_routing -spef_file $out/estimate.$index.spef
    puts "measure: estimate $index priced on layer $layer and cut $cut"
    incr index
  }
}
puts "measure: done"
