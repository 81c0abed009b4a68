# Setup repair at placement

# Bar the kit's removed cells, which this step of the flow does not do itself
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup to the placement stage's margin, then legalize the cells that moved
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(LZD_PLACE_MARGIN) -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
