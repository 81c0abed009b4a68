# Top clock tree completion and repair

set block [ord::get_db_block]
set clock_cells $::env(LZD_CLOCK_CELLS)

# Walk a clock network through buffers, inverters and clock gates, and return the buffers and inverters
proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} { lappend found $inst }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_buffers [$output getNet]]
      }
    }
  }
  return $found
}

# Refuse a buffer or inverter on either tree that is not on the kit's clock lists
foreach port {clk ctl_clk} {
  set network [clock_buffers [[$block findBTerm $port] getNet]]
  foreach inst $network {
    if {[[$inst getMaster] getName] ni $clock_cells} {
      error "clock tree: [$inst getName] is a [[$inst getMaster] getName], which is not an LVT clock cell"
    }
  }
  puts "clock tree: $port has [llength $network] buffers and inverters, all of them LVT clock cells"
}

# Read the constraints again now that the tree is built, so that the port budgets count from the registers' mean arrival
source $::env(LZD_ROOT)/flow/top/port_budgets.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Move each buffer that feeds a lane alone beside the lane's clock pin. The tree builder fed one lane across 50 um of
# channel, which later legalization stretched to 79 um and 82 ps of slew at SS.
set scale [$block getDbUnitsPerMicron]
set moved 0
foreach inst [clock_buffers [[$block findBTerm clk] getNet]] {
  set loads {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  lassign [lrange [[lindex $loads 0] getAvgXY] 1 2] x y
  lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $::env(LZD_CLOCK_LANE_REACH) * $scale} continue
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock tree: $moved lane clock buffers moved to their pins"
detailed_placement
estimate_parasitics -placement

# Upsize the tree's buffers whose loads see a slew over the aim at the slow corner, one size a round. The tree builder
# sizes some cells for shorter wires than the estimate then finds.
set sizes [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $::env(CTS_BUF_LIST)]
for {set round 1} {$round <= $::env(LZD_CLOCK_SLEW_ROUNDS)} {incr round} {
  set upsized 0
  foreach inst [clock_buffers [[$block findBTerm clk] getNet]] {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::env(LZD_CLOCK_SLEW)} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    incr upsized
  }
  puts "clock tree: round $round upsized $upsized buffers"
  if {!$upsized} break
  estimate_parasitics -placement
}

# Delay the root of ctl_clk by a chain of buffers until its registers are clocked with those of clk at both corners.
# The tree builder balances each clock on its own, and the smaller control tree would otherwise be early, which costs
# hold on every path between the two. The chain's small cells speed up more at FF than clk's loaded trunk, and routing
# slows that trunk, so the chain stops where the larger offset at either corner is least once the drift that routing
# adds at each corner is counted.
proc control_offsets {} {
  list [expr {[mean_clock_arrival ctl_clk slow] - [mean_clock_arrival clk slow]}] \
    [expr {[mean_clock_arrival ctl_clk fast] - [mean_clock_arrival clk fast]}]
}
proc routed_offset {slow fast} {
  expr {max(abs($slow + $::env(LZD_CLOCK_DRIFT_SLOW)), abs($fast + $::env(LZD_CLOCK_DRIFT_FAST)))}
}
lassign [control_offsets] slow fast
puts [format "clock tree: ctl_clk from clk %.1f ps at SS and %.1f ps at FF" $slow $fast]
set master [[ord::get_db] findMaster $::env(LZD_CLOCK_DELAY_BUFFER)]
set port_net [[$block findBTerm ctl_clk] getNet]
set step_slow 0.0
set step_fast 0.0
set count 0
while {$count < $::env(LZD_CLOCK_DELAY_LIMIT)} {
  # Stop once the next buffer, at the last one's steps, would leave the routed offset no smaller
  if {$count == 0} {
    if {$slow + $::env(LZD_CLOCK_DRIFT_SLOW) + $fast + $::env(LZD_CLOCK_DRIFT_FAST) >= 0} break
  } elseif {[routed_offset [expr {$slow + $step_slow}] [expr {$fast + $step_fast}]] >= [routed_offset $slow $fast]} {
    break
  }

  # Put the buffer between the port and all that it drove, beside the first load
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffer [odb::dbInst_create $block $master "ctl_clk_delay_$count"]
  set net [odb::dbNet_create $block "ctl_clk_delayed_$count"]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [lrange [[lindex $loads 0] getAvgXY] 1 2] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count

  # Measure the new offsets, and take the buffer's own delay at each corner from the step it made
  estimate_parasitics -placement
  lassign [control_offsets] new_slow new_fast
  set step_slow [expr {$new_slow - $slow}]
  set step_fast [expr {$new_fast - $fast}]
  set slow $new_slow
  set fast $new_fast
}
puts [format "clock tree: %d delay buffers at the root of ctl_clk, which then arrives %.1f ps from clk at SS and %.1f ps at FF, %.1f ps at most once routed" \
  $count $slow $fast [routed_offset $slow $fast]]
global_connect

# Hold each lane's registers within the target of the top registers' mean on clk at both corners. A lane that is
# early gets delay buffers on its clock pin, one at a time. A late lane stops the flow, because no delay at the lane
# can bring it back and the tree must be balanced again.
source $::env(LZD_ROOT)/flow/top/lane_clocks.tcl
set target $::env(LZD_LANE_CLOCK_TARGET)
set lane_buffers 0
foreach entry [report_lane_clocks tree] {
  lassign $entry lane slow fast
  set count 0
  while {min($slow, $fast) < -$target && $count < $::env(LZD_CLOCK_DELAY_LIMIT)} {
    # Put the buffer between the lane's clock pin and its net, beside the pin
    set pin [[$block findInst $lane] findITerm clk]
    set pin_net [$pin getNet]
    set buffer [odb::dbInst_create $block $master "${lane}_clk_delay_$count"]
    set net [odb::dbNet_create $block "${lane}_clk_delayed_$count"]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    lassign [lrange [$pin getAvgXY] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    incr lane_buffers

    # Measure the lane again
    estimate_parasitics -placement
    lassign [lsearch -index 0 -inline [lane_clock_offsets slow] $lane] - slow
    lassign [lsearch -index 0 -inline [lane_clock_offsets fast] $lane] - fast
    puts [format "lane clocks: %s after %d delay buffers %+.1f ps at SS and %+.1f ps at FF" $lane $count $slow $fast]
  }
  if {max(abs($slow), abs($fast)) > $target} {
    error [format "lane clocks: %s registers are clocked %+.1f ps at SS and %+.1f ps at FF from the top registers'\
      mean, outside the target of %.1f ps" $lane $slow $fast $target]
  }
}
puts "lane clocks: $lane_buffers delay buffers on the lanes' clock pins, every lane within $target ps at SS and FF"

# Restore the unit regions, and let every cell of the trees that stands in one join it
foreach entry $::lzd_regions {
  lassign $entry name type boxes group_name members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $group_name]
  foreach member $members { $group addInst [$block findInst $member] }
}
puts "clock tree: [llength $::lzd_regions] regions restored"
source $::env(LZD_ROOT)/flow/top/regions.tcl

# Legalize the delay buffers, then fix every cell of the trees, so that later legalization moves none of them
detailed_placement
foreach inst [concat [clock_buffers [[$block findBTerm clk] getNet]] [clock_buffers [[$block findBTerm ctl_clk] getNet]]] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Take the port budgets' reference again on the finished tree, which the moves, the upsizing and the delay chain
# above have changed, so that the repair and every later stage time the port paths from it
source $::env(LZD_ROOT)/flow/top/port_budgets.tcl
estimate_parasitics -placement

# Order the scan chain by clock arrival on the fixed tree
source $::env(LZD_ROOT)/flow/scan/order.tcl
estimate_parasitics -placement
report_worst_slack -max

# Buffer the scan hops whose new wire breaks the slew, load or length limits, as placement's repair did for the old order
repair_design
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap} -digits 1

# Report the tree and the slack before the repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap} -digits 1

# Repair setup to the clock tree stage's margin and hold to the hold margin, at both corners
set ::env(SETUP_SLACK_MARGIN) $::env(LZD_CTS_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Report the clock-pin slew of both trees at the slow corner, against the kit's limit
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {![sta::is_clock $pin]} continue
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set worst [expr {max($worst, [get_property [get_pins [$inst getName]/clk] slew_max])}] }
}
puts [format "clock tree: worst clock-pin slew %.1f ps" $worst]

# Record the repaired figures in place of those from before the repair
report_metrics 4 "cts final"
