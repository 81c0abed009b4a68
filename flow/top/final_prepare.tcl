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
