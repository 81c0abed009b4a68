# Lane global route preparation

source $::env(LZD_ROOT)/flow/hooks/grt_prepare.tcl

# Price the global routes with the lane's own layer rows (kit/layer_rc_lane.csv). The stages before, the clock tree's
# among them, keep the table's rows, which the tree was built on.
set ::env(LZD_RC_STAGE) global_route
source $::env(PLATFORM_DIR)/setRC.tcl

# The hold repair after global route keeps off the input port nets, as the tree stage's does
source $::env(LZD_ROOT)/flow/hooks/port_nets.tcl

# Keep the clock trunks and the nets into the SRAMs on their layers in both routers
source $::env(LANE_TOOL_NET_LAYERS)
source $::env(LZD_ROOT)/flow/net_layers.tcl
keep_clock_trunks [ord::get_db_block] $::env(LZD_CLOCK_TRUNK_LAYERS)
keep_block_inputs [ord::get_db_block] $::env(LZD_SRAM_INPUT_LAYERS)
