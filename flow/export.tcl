# Placed design for the checks

# Write the DEF and the netlist of a saved stage
read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_NETLIST)
