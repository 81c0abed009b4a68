# Top floorplan additions

# Swap the flops for scan flops, before the regions take their members, since the swap makes new instances
source $::env(LZD_ROOT)/flow/scan/swap.tcl

# Keep the DMA quarter free, then give each unit its region
source $::env(TOP_FLOORPLAN_DIR)/keepout.tcl
source $::env(TOP_FLOORPLAN_DIR)/regions.tcl
source $::env(TOP_FLOORPLAN_DIR)/channels.tcl

# Apply the router's own settings of the top, which the database keeps for the later stages
source $::env(TOP_TOOL_SETTINGS)

# Leave scan_en's setup untimed in the flow, which still buffers it for load and slew. It switches at the 10 ns tester
# clock, where sign-off's shift mode times it with 7.5 ns to spare, while the flow's 1.25 ns clock would pad it to meet
# the lanes' timing models, which ask for it within 95 ps of the edge. Its hold is repaired once the tree is built.
set_false_path -setup -from [get_ports scan_en]
