# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid on the rails and M7 to M9, kept to the L by the core and the quarter's blockages
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $::env(TOP_GRID_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $::env(TOP_GRID_RAIL_PITCH) -offset 0 -followpins
foreach layer {M7 M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $::env(TOP_GRID_${layer}_WIDTH) -spacing $::env(TOP_GRID_${layer}_SPACING) \
    -pitch $::env(TOP_GRID_${layer}_PITCH) -offset $::env(TOP_GRID_${layer}_OFFSET)
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $::env(TOP_GRID_CUT_PITCH_M6_M7)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(TOP_GRID_CUT_PITCH_M8_M9)

# Join each lane's M6 supply pins to the M7 straps over it
# The vias between M6 and M7 are spread to the cut pitch, because the stock array breaks the V6 spacing rule.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells lzd_lane -orient {R0 MX}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $::env(TOP_GRID_CUT_PITCH_M6_M7)
