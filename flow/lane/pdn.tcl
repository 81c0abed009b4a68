# Lane power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid up to M6, whose straps are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch $::env(LANE_GRID_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch $::env(LANE_GRID_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_GRID_M5_WIDTH) -spacing $::env(LANE_GRID_M5_SPACING) \
  -pitch $::env(LANE_GRID_M5_PITCH) -offset $::env(LANE_GRID_M5_OFFSET)
add_pdn_stripe -grid lane -layer M6 -width $::env(LANE_GRID_M6_WIDTH) -spacing $::env(LANE_GRID_M6_SPACING) \
  -pitch $::env(LANE_GRID_M6_PITCH) -offset $::env(LANE_GRID_M6_OFFSET)
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Cross each SRAM's M4 supply bars with M5 straps, kept inside the bars, which stop 48 nm short of the macro's sides
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width $::env(LANE_GRID_M5_WIDTH) -spacing $::env(LANE_GRID_M5_SPACING) \
  -pitch $::env(LANE_GRID_SRAM_PITCH) -offset $::env(LANE_GRID_SRAM_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
