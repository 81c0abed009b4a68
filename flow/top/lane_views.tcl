# Lane views for the top

# Read the lane at one corner
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
source $::env(VIEWS_RC)
set corner $::env(VIEWS_CORNER)

# Estimate the wires once the cells are placed
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { set placed 0; break }
}
if {$placed} { estimate_parasitics -placement }

# Write the abstract from the slow session, and the timing model of this corner
# The SDC has no set_driving_cell, because the model would count the clock port's driver into every arc.
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/lzd_lane.lef }
write_timing_model -library_name lzd_lane_$corner -cell_name lzd_lane $::env(VIEWS_OUT)/lzd_lane.$corner.lib
puts "lane views: $corner written, cells placed $placed"
