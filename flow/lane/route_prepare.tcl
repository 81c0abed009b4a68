# Lane detailed route preparation

# Keep the clock trunks and the nets into the SRAMs on their layers, and the other long signal nets on the layer pair
# that global route gave them, so that the router lays the wire that the estimate at global route priced. The lane
# routes up to M6, which has no pair.
source $::env(LANE_TOOL_NET_LAYERS)
source $::env(LZD_ROOT)/flow/net_layers.tcl
set block [ord::get_db_block]
keep_clock_trunks $block $::env(LZD_CLOCK_TRUNK_LAYERS)
keep_guide_layers $block $::env(LZD_ROUTE_KEEP_LENGTH) $::env(LZD_ROUTE_KEEP_SHARE) {} {M2-M3 M4-M5 M6}
keep_block_inputs $block $::env(LZD_SRAM_INPUT_LAYERS)
