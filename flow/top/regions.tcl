# Unit regions for cells added after placement

# Add each cell that stands in a unit's region and belongs to no group to that region's group, so that legalization
# keeps it beside the nets that it serves. The regions are fences, and repair buffers outside their groups were
# legalized in lines along the region edges, where global routing then asked for ten times the tracks there.
proc ::join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    lappend regions $group [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {group boxes} $regions {
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
  if {$joined} { puts "regions: $joined new cells joined the regions that they stand in" }
}

# Join them before every legalization of this stage
if {[info commands ::place_in_regions] eq ""} {
  rename ::detailed_placement ::place_in_regions
  proc ::detailed_placement {args} {
    join_regions
    place_in_regions {*}$args
  }
}
