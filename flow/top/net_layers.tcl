# Routing layers that both routers keep

source $::env(TOP_TOOL_NET_LAYERS)

source $::env(LZD_ROOT)/flow/net_layers.tcl

# Put every bit of the planned interface buses on its pair, before global route, so that both routers and the
# estimate see one pair for each bus. A bit's route runs through repair buffers and inverters, so the plan follows the
# chain from the bus's pin to the first logic cell at each end. An entry is a pair and one or two pin patterns, and
# with two, the chain must end on both. The first entry that matches wins. Chains with more ends than a bus bit has
# are broadcast trees (scan_en reaches 12,135 pins through 907 nets), which stay free, and so do the chains' short
# nets, which lie inside a unit.
proc repeater {inst} {
  regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

proc chain_nets {net} {
  set found [list $net]
  set seen [dict create [$net getName] 1]
  set ends {}
  for {set index 0} {$index < [llength $found]} {incr index} {
    set current [lindex $found $index]
    foreach bterm [$current getBTerms] { lappend ends [$bterm getName] }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![repeater $inst]} {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND}} continue
        set next [$other getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]] || [$next getSigType] ne "SIGNAL"} continue
        dict set seen [$next getName] 1
        lappend found $next
      }
    }
  }
  return [list $found $ends]
}

proc plan_bus_layers {block plan min_length max_ends spaced} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  set spread {}
  set done [dict create]
  set planned [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} continue
    lassign [chain_nets $net] nets ends
    foreach member $nets { dict set done [$member getName] 1 }
    if {[llength $ends] > $max_ends} continue

    # Take the first entry that names a pin of the chain
    set layers ""
    foreach entry $plan {
      set patterns [lassign [split $entry :] pair]
      set matched 1
      foreach pattern $patterns {
        if {[lsearch -glob $ends $pattern] < 0} { set matched 0 }
      }
      if {$matched} { set layers $pair; break }
    }
    if {$layers eq ""} continue
    set apart 0
    foreach pattern $spaced {
      if {[lsearch -glob $ends $pattern] >= 0} { set apart 1 }
    }
    foreach member $nets {
      set box [$member getTermBBox]
      if {[$box dx] + [$box dy] < $min_length * $dbu} continue

      # Leave free a spaced bus's segment that runs along a row of lanes rather than over one. Its only horizontal
      # layer in M6-M7 is M6, and spaced segments along the 10 um channel between the far and near lanes shorted there.
      if {$apart && [$box dy] < $min_length * $dbu} continue
      dict lappend groups $layers [$member getName]
      dict set planned [$member getName] $layers
      if {$apart} { lappend spread [$member getName] }
    }
  }
  dict for {layers names} $groups {
    keep_net_layers $layers [get_nets $names]
    puts "route: [llength $names] nets of the planned buses on $layers"
  }

  # Leave a free track beside each bit of the spaced buses on M6 and M7. Bits of the far lanes that lie side by side
  # there were extracted at up to twice their estimate, mostly coupling to the neighbours on either side.
  if {[llength $spread]} {
    if {[$block findNonDefaultRule bus_spaced] eq "NULL"} {
      create_ndr -name bus_spaced -spacing {M6:0.064 M7:0.064}
    }
    foreach name $spread { assign_ndr -ndr bus_spaced -net $name }
    puts "route: [llength $spread] nets of the planned buses spaced on M6 and M7"
  }
  return $planned
}
