# Top scan chain by location

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Place the cells roughly, unless a placement exists already
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon]
}

# Find the end of the lanes' chain, which the RTL puts in series behind its own first flop
set lanes {}
set lane_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lzd_lane"} continue
  lappend lanes $inst
  set net [[$inst findITerm scan_in] getNet]
  if {$net ne "NULL"} { lappend lane_inputs [$net getName] }
}
if {[llength $lanes] != 8} { error "scan chain: expected eight lanes, found [llength $lanes]" }
set ends {}
foreach inst $lanes {
  set net [[$inst findITerm scan_out] getNet]
  if {$net eq "NULL"} { error "scan chain: [$inst getName] drives no scan net" }
  if {[$net getName] ni $lane_inputs} { lappend ends $net }
}
if {[llength $ends] != 1} { error "scan chain: the lanes form [llength $ends] chains, not one" }
set lane_end [lindex $ends 0]
if {[llength [$lane_end getBTerms]]} { error "scan chain: scan_out comes straight from a lane" }

# Collect the top's scan flops but the RTL's first one, each at its centre
set head_pattern $::env(TOP_SCAN_HEAD)
set band [expr {round($::env(TOP_SCAN_BAND_UM) * $scale)}]
set top [[$block getDieArea] yMax]
set entries {}
set heads 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] isConnected]} { error "scan chain: [$inst getName] has its scan input connected already" }
  if {[string match $head_pattern [$inst getName]]} {
    # The RTL's first flop takes scan_in on D, so its scan input joins that net.
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr heads
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($top - $y) / $band}]
  lappend entries [list $row [expr {$row % 2 ? -$x : $x}] $inst $x $y]
}
if {$heads != 1} { error "scan chain: $heads flops match $head_pattern, not one" }

# Order them in bands from the top down, each band in the other direction
set chain [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
if {![llength $chain]} { error "scan chain: no scan flops" }

# Start next to the lanes' last scan output and end next to scan_out
proc nearest {chain x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $chain {
    set distance [expr {abs([lindex $entry 3] - $x) + abs([lindex $entry 4] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
set driver [$lane_end getFirstOutput]
lassign [$driver getAvgXY] found x y
set first [nearest $chain $x $y]
set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
set box [[$block findBTerm scan_out] getBBox]
set last [expr {[nearest [lrange $chain 1 end] [$box xMin] [$box yMin]] + 1}]
set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

# Splice the flops between the lanes' last scan output and the logic that it fed
set loads {}
foreach iterm [$lane_end getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
foreach iterm $loads { $iterm disconnect }
set previous $lane_end
foreach entry $chain {
  set inst [lindex $entry 2]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $previous
  }
}
foreach iterm $loads { $iterm connect $previous }
puts "scan chain: [llength $chain] top flops after the lanes' chain, before [llength $loads] loads of [$lane_end getName]"
