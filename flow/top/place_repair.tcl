# Top setup repair at placement

source $::env(LZD_ROOT)/flow/hooks/place_repair.tcl

# Record the repaired figures in place of those from before the repair
report_metrics 3 "detailed place" true false
