# Routed wire by layer and span

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Read the routed database
puts "placement rc: reading $::env(PLACEMENT_RC_DB)"
read_db $::env(PLACEMENT_RC_DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Mark the clock ports' nets
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK"} { lappend clock_ports [[$bterm getNet] getName] }
}

# Walk every net: its pins' span and its routed length by layer
set stream [open $::env(PLACEMENT_RC_OUT) w]
puts $stream [join [concat net kind pins span_um [lmap layer $layers {string cat length_ $layer}]] \t]
set decoder [odb::dbWireDecoder]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set kind [expr {[$net getSigType] eq "CLOCK" || [$net getName] in $clock_ports ? "clock" : "signal"}]

  # Take the span as the half perimeter of the box around the pins' centres
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set span [expr {$scale * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

  # Sum the wire segments by layer
  foreach layer $layers { set length($layer) 0.0 }
  $decoder begin $wire
  set previous {}
  set layer {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$previous ne {}} {
          set length($layer) [expr {$length($layer) + $scale * (abs([lindex $point 0] - [lindex $previous 0]) \
            + abs([lindex $point 1] - [lindex $previous 1]))}]
        }
        set previous [lrange $point 0 1]
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  set row [list [$net getName] $kind [llength $xs] [format %.3f $span]]
  foreach layer $layers { lappend row [format %.3f $length($layer)] }
  puts $stream [join $row \t]
  incr count
}
close $stream
puts "placement rc: $count routed nets in $::env(PLACEMENT_RC_OUT)"
