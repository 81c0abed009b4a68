# Top global route preparation

source $::env(LZD_ROOT)/flow/hooks/grt_prepare.tcl
source $::env(LZD_ROOT)/flow/top/regions.tcl

# Keep the clock trunks on the upper layers and the planned buses on their pairs in both routers
source $::env(LZD_ROOT)/flow/top/net_layers.tcl
keep_clock_trunks [ord::get_db_block] $::env(LZD_CLOCK_TRUNK_LAYERS)
plan_bus_layers [ord::get_db_block] $::env(LZD_BUS_LAYERS) $::env(LZD_BUS_LENGTH) \
  $::env(LZD_BUS_MAX_ENDS) $::env(LZD_BUS_SPACED)
