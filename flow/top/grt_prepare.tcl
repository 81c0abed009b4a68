# Top global route preparation

source $::env(LZD_ROOT)/flow/hooks/grt_prepare.tcl
source $::env(LZD_ROOT)/flow/top/regions.tcl

# Keep the clock trunks on the upper layers and the planned buses on their pairs in both routers
source $::env(LZD_ROOT)/flow/top/net_layers.tcl
keep_clock_trunks [ord::get_db_block] $::env(LZD_CLOCK_TRUNK_LAYERS)
plan_bus_layers [ord::get_db_block] $::env(LZD_BUS_LAYERS) $::env(LZD_BUS_LENGTH) \
  $::env(LZD_BUS_MAX_ENDS) $::env(LZD_BUS_SPACED)

# Take the port budgets' reference again once the first estimate from global route exists, ahead of the repairs. The
# constraints that the stage reads name the tree stage's register, which lay 7.1 ps from the mean at SS in run
# signoff-4. The parasitics are estimated again after the constraints, which reset the port loads.
if {[info commands ::estimate_parasitics_from_layout] eq ""} {
  rename ::estimate_parasitics ::estimate_parasitics_from_layout
  proc ::estimate_parasitics {args} {
    estimate_parasitics_from_layout {*}$args
    if {"-global_routing" ni $args || [info exists ::routed_budgets]} return
    set ::routed_budgets 1
    source $::env(LZD_ROOT)/flow/top/port_budgets.tcl
    estimate_parasitics_from_layout {*}$args
    source $::env(LZD_ROOT)/flow/top/lane_clocks.tcl
    report_lane_clocks "global route"
  }
}
