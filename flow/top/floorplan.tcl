# Top floorplan additions

# Swap the flops for scan flops, before the regions take their members, since the swap makes new instances
source $::env(LZD_ROOT)/flow/scan/swap.tcl

# Keep the DMA quarter free, then give each unit its region
source $::env(TOP_FLOORPLAN_DIR)/keepout.tcl
source $::env(TOP_FLOORPLAN_DIR)/regions.tcl
source $::env(TOP_FLOORPLAN_DIR)/channels.tcl
