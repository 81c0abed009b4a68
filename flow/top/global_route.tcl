# Top global route trial on the placed database

foreach lib $::env(ROUTE_LIBS) { read_liberty $lib }
read_db $::env(ROUTE_DB)
read_sdc $::env(ROUTE_SDC)
source $::env(ROUTE_RC)

# Route the placed design as the flow's global router will, on M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $::env(ROUTE_OUT)/congestion.rpt -allow_congestion -verbose

# Report the overflow and the timing on the routed estimate
estimate_parasitics -global_routing
puts [format "global route: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
