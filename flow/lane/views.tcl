# Lane views for the top

# Read the routed lane with one corner's cells
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
set corner $::env(VIEWS_CORNER)

# Read the constraints of the built tree, with scan_en released as in the flow, so that the model keeps the scan
# paths as well. The file has no set_driving_cell, which the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(VIEWS_SCAN_FREE)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_OUT)/lzd_lane.$corner.spef
read_spef $::env(VIEWS_OUT)/lzd_lane.$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write this corner's timing model
write_timing_model -library_name lzd_lane_$corner -cell_name lzd_lane $::env(VIEWS_OUT)/lzd_lane.$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/lzd_lane.lef
}
puts "lane views: $corner written"
