# Damaged copy of a placed lane

# Turn the first SRAM upside down, free it, and take one cell off its supply
read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(DAMAGE_TO)
