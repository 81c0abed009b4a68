# Routing layers that both routers keep, at the top and in the lane. keep_net_layers comes from the router's own file.

# Put each clock net that drives only tree cells on the layers given. Global route laid the top's trunks on M4 and
# M5 and the router on M6 and M7, so the clock latency at global route ran 10 to 20 ps late against sign-off; in the
# lane it laid them on M3 to M5 and the router on M5 and M6.
proc keep_clock_trunks {block layers} {
  set tree_cells $::env(LZD_CLOCK_CELLS)
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[lsearch -exact $tree_cells [[[$iterm getInst] getMaster] getName]] < 0} { set trunk 0 }
    }
    if {$trunk && $loads > 0} { lappend trunks [$net getName] }
  }
  keep_net_layers $layers [get_nets $trunks]
  puts "route: [llength $trunks] clock trunks kept on $layers"
}

# Keep each long signal net on the layer pair that holds most of its global route. The router moves wire between
# pairs on about 40% of such nets, which the estimate at global route can't follow.
proc keep_guide_layers {block min_length min_share {planned {}} {pairs {M2-M3 M4-M5 M6-M7}}} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $planned [$net getName]]} continue

    # Sum the guides' lengths by pair
    set lengths {0 0 0}
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level < 2} continue
      set box [$guide getBox]
      set index [expr {($level - 2) / 2}]
      lset lengths $index [expr {[lindex $lengths $index] + max([$box dx], [$box dy])}]
    }
    set total [expr {[lindex $lengths 0] + [lindex $lengths 1] + [lindex $lengths 2]}]
    if {$total < $min_length * $dbu} continue

    # Keep the net to its main pair, if it has one
    set best 0
    foreach index {1 2} {
      if {[lindex $lengths $index] > [lindex $lengths $best]} { set best $index }
    }
    if {[lindex $lengths $best] < $min_share * $total} continue
    dict lappend groups [lindex $pairs $best] [$net getName]
  }
  dict for {layers names} $groups {
    keep_net_layers $layers [get_nets $names]
    puts "route: [llength $names] nets kept on $layers"
  }
}

# Keep each signal net that drives an input pin of a block (the lane's SRAMs) on the layers given, in both routers.
# Such a net enters its pin on M4, which the router may leave the range for.
proc keep_block_inputs {block layers} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend names [$net getName]; break }
    }
  }
  keep_net_layers $layers [get_nets $names]
  puts "route: [llength $names] nets into blocks kept on $layers"
}
