# Top ECO on the routed database

# The first round starts from the routed database, a later round from the last round's (LZD_ECO_FROM)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LZD_ECO_FROM).odb $::env(LZD_ECO_FROM).sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LZD_ROOT)/flow/top/regions.tcl
set block [ord::get_db_block]

# Time the routed top on sign-off's own extraction, one file a corner, since it finds slews that the flow's does not
foreach {corner file} $::env(LZD_ECO_PARASITICS) {
  read_spef -corner $corner $file
}

# Count the port budgets from the reference register that the mean arrival gives on this extraction
source $::env(LZD_ROOT)/flow/top/port_budgets.tcl
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Take the fillers out, and note every net's pins, to find the nets that the repair touches
remove_fillers
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [lrange [$iterm getAvgXY] 1 2] }]]
}

# Widen the nets whose slew fails, before and after the repair. They cross a channel between lane columns, where no
# row gives a repeater a place, and the wide widths of the technology cut their resistance about five times. A
# buffer that the repair adds leaves the long wire on the driver's side, so the net is widened before it too.
if {[$block findNonDefaultRule eco_wide] eq "NULL"} {
  create_ndr -name eco_wide -width {M2:0.09 M3:0.09 M4:0.12 M5:0.12 M6:0.16 M7:0.16} \
    -spacing {M2:0.072 M3:0.072 M4:0.072 M5:0.072 M6:0.072 M7:0.072}
}
set ::widened {}
proc widen_slew_violators {} {
  with_output_to_variable violators { report_check_types -max_slew -violators }
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net in $::widened} continue
    assign_ndr -ndr eco_wide -net $net
    lappend ::widened $net
  }
}
widen_slew_violators

# Repair only the nets that break a limit, and of their cells only the drivers. The repair then buffers such a net or
# sizes up its driver, and leaves every other net and cell as global route judged them. Left free, it also repaired
# nets within its margin and sized down the loads of slow nets (INVx13 to INVx1), which slowed the drain's skid paths
# from m_axis_tready by 140 ps after global route (run signoff-11, record top-trials-1).
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set repaired {}
set drivers {}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports $name] }
  set net [get_nets -of_objects $object]
  lappend repaired [get_full_name $net]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set repaired [lsort -unique $repaired]
set drivers [lsort -unique $drivers]
set kept_cells [get_cells *]
set kept_nets [get_nets *]
set_dont_touch $kept_cells
set_dont_touch $kept_nets
if {[llength $drivers]} { unset_dont_touch [get_cells $drivers] }
if {[llength $repaired]} { unset_dont_touch [get_nets $repaired] }
puts "eco: [llength $repaired] nets over a limit and [llength $drivers] drivers may change, every other net and cell is kept"

# Repair slew and load with a margin, then setup and hold to the route stage's margins, and legalize
global_route -start_incremental
repair_design -slew_margin $::env(LZD_ECO_SLEW_MARGIN) -cap_margin $::env(LZD_ECO_SLEW_MARGIN)
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets
widen_slew_violators
puts "eco: [llength $::widened] nets widened: $::widened"
repair_timing -setup -setup_margin $::env(LZD_ROUTE_MARGIN)
# Repair the ends that miss hold on sign-off's extraction, and pad none that meet it
repair_timing -hold -hold_margin $::env(LZD_ECO_HOLD_MARGIN) {*}$::env(TOP_TOOL_ECO_HOLD_FLAGS)
detailed_placement

# Drop the wires of every net whose pins changed or moved, and route those nets again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [lrange [$iterm getAvgXY] 1 2] }]]
  if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] eq $pins && [$net getName] ni $::widened} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill the free sites again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the stage
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
