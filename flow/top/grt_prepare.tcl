# Top global route preparation

source $::env(LZD_ROOT)/flow/hooks/grt_prepare.tcl
source $::env(LZD_ROOT)/flow/top/regions.tcl

# Keep the clock trunks on the upper layers in both routers
source $::env(LZD_ROOT)/flow/top/net_layers.tcl
keep_clock_trunks [ord::get_db_block] $::env(LZD_CLOCK_TRUNK_LAYERS)
