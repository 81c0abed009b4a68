# Scan chain by location

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Place the cells roughly, unless a placement exists already
if {![info exists ::env(SCAN_BAND_UM)]} { error "scan stitch: SCAN_BAND_UM is not set" }
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon]
}

# Collect the scan flops with their centres
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set top [$core yMax]
set band [expr {round($::env(SCAN_BAND_UM) * $scale)}]
set left {}
set right {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($top - $y) / $band}]
  if {$x < $middle} {
    lappend left [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  } else {
    lappend right [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
  }
}

# Order them down the left half and up the right half, in bands that alternate direction
proc by_band {entries} { lsort -integer -index 0 [lsort -integer -index 1 $entries] }
set chain [lmap entry [concat [by_band $left] [by_band $right]] { lindex $entry 2 }]
if {![llength $chain]} { error "scan stitch: no scan flops" }

# Join scan_in, each flop's output to the next one's scan input, and the last output to scan_out
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan stitch: the design has no $name port" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
set previous [port_net $block scan_in]
foreach inst $chain {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $previous
  }
}

# Move scan_out to the last flop, and drop the tie, buffers or inverters that drove it before
set out_port [$block findBTerm scan_out]
set old [$out_port getNet]
$out_port disconnect
$out_port connect $previous
while {$old ne "NULL" && $old ne $previous && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
  set driver [[lindex [$old getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} break
  set input [$driver findITerm A]
  set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old
  set old $upstream
}
puts "scan stitch: one chain of [llength $chain] flops from scan_in to scan_out"
