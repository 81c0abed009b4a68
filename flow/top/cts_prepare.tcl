# Top clock tree preparation

# Bar the kit's removed cells
set_dont_use $::env(DONT_USE_CELLS)

# Build both trees from their roots with the kit's LVT clock cells alone
set_cts_config -root_buf $::env(LZD_CLOCK_ROOT_BUFFER) -buf_list $::env(CTS_BUF_LIST)

# Release the unit regions while the tree is built, and keep them to restore afterwards. As fences they keep every
# other cell out, and the tree's leaves were then legalized at a region's edge, up to 40 um from their registers, with
# 84 ps of slew at SS.
set block [ord::get_db_block]
set ::lzd_regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set members [lmap inst [$group getInsts] { $inst getName }]
  lappend ::lzd_regions [list [$region getName] [$region getRegionType] $boxes [$group getName] $members]
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "clock tree: [llength $::lzd_regions] regions released"

# List the lanes' clock pins, which stay on the tree. The tree builder reads each lane's insertion delay from the
# max_clock_tree_path arc of its timing model, so the lane's registers line up with the top's.
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "clock tree: [$inst getName] has no clock" }
  incr lanes
}
puts "clock tree: $lanes lanes on the tree of clk"

# Ask the tree for each lane's clock pin ahead of the top's registers by the lane lead. The tree builds the latency
# as skew and removes it, and the tree stage's repair then checks every lane against its target.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_latency -$::env(LZD_LANE_CLOCK_LEAD) [get_pins [$inst getName]/clk]
  }
}
