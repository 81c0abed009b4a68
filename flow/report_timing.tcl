# Timing report of a saved stage

# Read the design at one corner with one mode's constraints
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
estimate_parasitics -placement

# Summarize setup and hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# List the worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
