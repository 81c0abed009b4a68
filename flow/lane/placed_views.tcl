# Lane views from the placed lane

# Read the placed lane with one corner's cells, on ideal clocks and estimated wires
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
set corner $::env(VIEWS_CORNER)
read_sdc $::env(VIEWS_SDC)
source $::env(VIEWS_RC)
estimate_parasitics -placement

# Write this corner's timing model, and the abstract from the slow session
write_timing_model -library_name lzd_lane_$corner -cell_name lzd_lane $::env(VIEWS_OUT)/lzd_lane.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/lzd_lane.lef
}
puts "placed lane views: $corner written"
