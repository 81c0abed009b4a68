# Clock tree completion and repair

set block [ord::get_db_block]
set clock_cells [concat $::env(CTS_BUF_LIST) $::env(LZD_CLOCK_INVERTERS)]

# Walk the clock network from the root through buffers, inverters and clock gates, and note for each buffer or
# inverter whether a clock gate lies above it and whether its output is inverted
proc clock_network {net gated inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
    set below [expr {$gated || [string match ICG* $master]}]
    set flipped [expr {$inverted != [regexp {^(INV|CKINV)} $master]}]
    if {![string match ICG* $master]} { lappend found [list $inst $below $flipped] }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_network [$output getNet] $below $flipped]
      }
    }
  }
  return $found
}

# Refuse a buffer or inverter on the clock network that is not on the kit's clock lists
set clock_net [$block findNet [lindex $::lzd_sram_clocks 0 2]]
set network [clock_network $clock_net 0 0]
foreach entry $network {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] getName] ni $clock_cells} {
    error "clock tree: [$inst getName] is a [[$inst getMaster] getName], which is not an LVT clock cell"
  }
}
puts "clock tree: [llength $network] buffers and inverters, all of them LVT clock cells"

# Find the leaves outside the clock gates, the buffers that drive registers with the clock upright
set leaves {}
foreach entry $network {
  lassign $entry inst gated inverted
  if {$gated || $inverted || ![string match BUF* [[$inst getMaster] getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ni $clock_cells} { lappend leaves $inst; break }
    }
  }
}
set leaves [lsort -unique $leaves]

# Give each SRAM clock pin a buffer of its own beside the nearest leaf, on the leaf's input net, so that it is clocked
# with the registers around it. The buffer is a strong one, because the SRAM's clock pin alone loads it with 25 fF.
set count 0
foreach entry $::lzd_sram_clocks {
  lassign $entry inst_name pin_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm $pin_name]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  set master [[ord::get_db] findMaster $::env(LZD_SRAM_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { [$buffer findITerm A] connect [$iterm getNet] }
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer above the SRAM's clock pin, clear of the SRAM's halo
  set halo [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {[[$sram getBBox] yMax] + $halo}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name/$pin_name on [$buffer getName], beside [$best getName] at [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um"
  incr count
}
global_connect

# Read the constraints again now that the tree is built, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LZD_SDC)
source $::env(LZD_ROOT)/flow/hooks/scan_free.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Start scan_en at the registers' mean arrival, as sign-off's shift mode does. From the ideal clock edge, hold repair
# would put a delay line as long as the tree on it.
unset_input_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]

# Legalize the SRAM clock buffers
detailed_placement
estimate_parasitics -placement

# Order the scan chain by clock arrival on the built tree, and buffer the new hops to the slew, load and length limits
source $::env(LZD_ROOT)/flow/scan/order.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup to the clock tree stage's margin and hold to the hold margin, at both corners
source $::env(LZD_ROOT)/flow/hooks/port_nets.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(LZD_CTS_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Record the repaired figures in place of those from before the repair
report_metrics 4 "cts final"
