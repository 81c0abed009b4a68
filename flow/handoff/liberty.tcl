# Hand-off timing view

# Read the routed level with one corner's cells
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# Read sign-off's extraction before the constraints, so that the port budgets count from the mean clock arrival
# on the extracted tree, as sign-off counts them
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints without their port drivers, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min

# Write this corner's model
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)
puts "handoff: $level $corner timing model written"
