# Top detailed route preparation

set block [ord::get_db_block]

# Pull the DMA quarter's blockage back by two tracks from a notch edge on each layer whose stream pins end on that
# edge. The router counts a pin that abuts a blockage as a short and an end-of-line fault (296 of each in the first
# routed trial), and one track still broke the spacing of the wide pins. The strip left free holds no wire with its
# spacing, and the final DEF drops the blockages.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set left 0
  set bottom 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        if {[$pin getTechLayer] ne $layer} continue
        if {[$pin xMax] == $x0 && [$pin yMin] >= $y0 && [$pin yMax] <= $y1} { set left 1 }
        if {[$pin yMax] == $y0 && [$pin xMin] >= $x0 && [$pin xMax] <= $x1} { set bottom 1 }
      }
    }
  }
  if {!$left && !$bottom} continue
  set pitch [expr {2 * [$layer getPitch]}]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [expr {$x0 + $left * $pitch}] [expr {$y0 + $bottom * $pitch}] $x1 $y1
  puts "route: [$layer getName] blockage pulled back by [expr {$pitch / double([$block getDbUnitsPerMicron])}] um from the notch's [expr {$left ? "left" : "bottom"}] edge"
}

# Keep the clock trunks, the planned buses and the other long signal nets on the layers that global route gave them
source $::env(LZD_ROOT)/flow/top/net_layers.tcl
keep_clock_trunks $block $::env(LZD_CLOCK_TRUNK_LAYERS)
set planned [plan_bus_layers $block $::env(LZD_BUS_LAYERS) $::env(LZD_BUS_LENGTH) \
  $::env(LZD_BUS_MAX_ENDS) $::env(LZD_BUS_SPACED)]
keep_guide_layers $block $::env(LZD_ROUTE_KEEP_LENGTH) $::env(LZD_ROUTE_KEEP_SHARE) $planned
