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

# Repair setup alone at global route, and leave hold to the tree stage before it and to the ECO on sign-off's
# extraction after it. The estimate from global route reads the drain's clock branch 30 to 40 ps late against
# sign-off (its trunks' global routes drop to M2 where the router keeps them on M6), where the tree stage's reads it
# within 5 ps. Hold repair here padded 408 ends against that skew, three buffers of them on the path that then had
# sign-off's worst setup slack, and sign-off's hold stays met without them (record top-trials-1).
if {[info commands ::repair_timing_all] eq ""} {
  rename ::repair_timing ::repair_timing_all
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-hold" ni $args && "-recover_power" ni $args} { set args [linsert $args 0 -setup] }
    repair_timing_all {*}$args
  }
}
