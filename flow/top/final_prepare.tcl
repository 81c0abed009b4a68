# Top final report preparation

# Give M8 and M9 the resistance of the extraction rules, in kohm/um. The platform leaves them at zero, which stops the
# grid analysis of the final report, and the top's straps lie on both.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Drop the unit regions, which no step after this one needs. OpenROAD's check_placement stops on them with a vector
# range error, and sign-off runs it on the final layout.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Take the port budgets' reference again on the final extraction, once the report has read it. The constraints of
# this stage name the register taken at global route. The extraction is read again after the constraints, which reset
# the port loads.
if {[info commands ::read_extraction] eq ""} {
  rename ::read_spef ::read_extraction
  proc ::read_spef {args} {
    read_extraction {*}$args
    source $::env(LZD_ROOT)/flow/top/port_budgets.tcl
    read_extraction {*}$args
    source $::env(LZD_ROOT)/flow/top/lane_clocks.tcl
    report_lane_clocks final
  }
}
