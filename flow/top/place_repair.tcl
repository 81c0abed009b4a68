# Top setup repair at placement

# Count the clock tree's on-chip variation into the setup uncertainty, which the ideal clocks of this stage leave out.
# After the tree, a port path launches from its reference register's late arrival and is captured at the early
# arrival of a register near the mean, with no common part of the tree to take back, so it loses the late and early
# derates on the tree's mean latency. The clock tree stage reads the constraints again, which restores the
# constraints' own uncertainty.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {$::env(LZD_SETUP_UNCERTAINTY) + $::env(LZD_PLACE_TREE_OCV)}] $clock
}

source $::env(LZD_ROOT)/flow/hooks/place_repair.tcl

# Record the repaired figures in place of those from before the repair
report_metrics 3 "detailed place" true false
