# Scan chain by clock arrival, at the top and in the lane

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set tolerance $::env(LZD_SCAN_ORDER_TOLERANCE)
set reach [expr {$::env(LZD_SCAN_ORDER_REACH) * $scale}]

# Follow a net up through buffers and inverters to the pin that drives it, or to the input port that drives it
proc scan_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] ? "PORT" : "NULL"}] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

# Find the chain flops, each with its launch flop, leaving out the top's RTL head flop (SCAN_ORDER_HEAD)
set head [expr {[info exists ::env(SCAN_ORDER_HEAD)] ? $::env(SCAN_ORDER_HEAD) : ""}]
set flops {}
set launch {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$head ne "" && [string match $head [$inst getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq "NULL"} { error "scan order: nothing drives the scan input of [$inst getName]" }
  lappend flops $inst
  dict set launch [$inst getName] [expr {$source eq "PORT" ? "PORT" : [[$source getInst] getName]}]
}

# Keep both ends: the flop behind the chain's start (the lanes' chain at the top, scan_in in the lane) and the one
# that feeds scan_out
set first ""
set launched {}
foreach inst $flops {
  set name [dict get $launch [$inst getName]]
  set source [expr {$name eq "PORT" ? "NULL" : [$block findInst $name]}]
  if {$source eq "NULL" || [[$source getMaster] isBlock]} {
    if {$first ne ""} { error "scan order: the chain's start feeds both $first and [$inst getName]" }
    set first [$inst getName]
  } else {
    dict set launched [$source getName] 1
  }
}
set ends [lmap inst $flops { if {[dict exists $launched [$inst getName]]} continue; $inst getName }]
if {$first eq "" || [llength $ends] != 1} { error "scan order: the flops do not form one chain from its start" }
set last [lindex $ends 0]

# Measure each flop's clock and its arrival at FF, midway between early and late
proc arrival {inst} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins [$inst getName]/CLK]]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "scan order: no clock arrives at [$inst getName]"
  }
  list $clock [expr {($early + $late) / 2}]
}
set leaves {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [arrival $inst] clock time
  set entry [list [$inst getName] $x $y $time [[[$inst findITerm CLK] getNet] getName] $clock]
  dict set place [$inst getName] $entry
  if {[$inst getName] in [list $first $last]} continue
  dict lappend leaves [lindex $entry 4] $entry
}

# Count the hops between leaves whose capture flop is clocked later than its launch flop allows, their length, and
# the hops between clocks
proc hops {order place tolerance scale} {
  set late 0
  set length 0
  set crossings 0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    lassign [dict get $place $launch] -> x0 y0 a0 leaf0 clock0
    lassign [dict get $place $capture] -> x1 y1 a1 leaf1 clock1
    if {$leaf0 ne $leaf1 && $a1 > $a0 + $tolerance} { incr late }
    if {$clock0 ne $clock1} { incr crossings }
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  list $late [expr {$length / double($scale)}] $crossings
}
set old [list $last]
while {[lindex $old 0] ne $first && [llength $old] <= [llength $flops]} {
  set old [linsert $old 0 [dict get $launch [lindex $old 0]]]
}
if {[llength $old] != [llength $flops]} { error "scan order: the chain holds [llength $old] of [llength $flops] flops" }

# Pick the nearest entry clocked no later than the arrival plus the tolerance within the reach, else the nearest one.
# A hop beyond the reach loads the launch flop's functional output with a long wire, which costs more than the hold
# buffer that a short hop to a later leaf needs.
proc next_entry {entries x y limit reach} {
  set best -1
  set best_distance -1
  set nearest -1
  set nearest_distance -1
  set index 0
  foreach entry $entries {
    lassign $entry -> ex ey ea
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    if {$ea <= $limit && $distance <= $reach && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  expr {$best < 0 ? $nearest : $best}
}

# Walk the leaves from the first flop, each leaf's flops in one run. Each leaf stands for its latest flop at the
# corner of its box nearest the walk, so that a leaf is entered only when all of its flops are clocked early enough.
# Inside a leaf the flops go by distance alone, since the common path runs to the leaf's buffer and the leaf's own
# wire spreads its flops by well under the picosecond that a hop keeps above the hold margin at FF.
set boxes {}
dict for {leaf entries} $leaves {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  dict set boxes $leaf [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys] [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 3 }]] \
    [lindex $entries 0 5]]
}

# Keep each clock's flops in one run, from the first flop's clock to the last flop's, so that the chain crosses
# between clk and ctl_clk as few times as its ends allow
set first_clock [lindex [dict get $place $first] 5]
set last_clock [lindex [dict get $place $last] 5]
set domains [list $first_clock]
foreach entry [dict values $place] {
  set clock [lindex $entry 5]
  if {$clock ni $domains && $clock ne $last_clock} { lappend domains $clock }
}
if {$last_clock ni $domains} { lappend domains $last_clock }

lassign [dict get $place $first] -> x y now
set order [list $first]
while {[dict size $leaves]} {
  set domain ""
  foreach clock $domains {
    dict for {leaf box} $boxes { if {[lindex $box 5] eq $clock} { set domain $clock; break } }
    if {$domain ne ""} break
  }
  set summaries {}
  dict for {leaf box} $boxes {
    lassign $box x_min y_min x_max y_max latest clock
    if {$clock ne $domain} continue
    lappend summaries [list $leaf [expr {max($x_min, min($x_max, $x))}] [expr {max($y_min, min($y_max, $y))}] $latest]
  }
  set leaf [lindex $summaries [next_entry $summaries $x $y [expr {$now + $tolerance}] $reach] 0]
  set entries [dict get $leaves $leaf]
  dict unset leaves $leaf
  dict unset boxes $leaf
  set now [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 3 }]]
  while {[llength $entries]} {
    set index [next_entry $entries $x $y inf inf]
    lassign [lindex $entries $index] name x y
    lappend order $name
    set entries [lreplace $entries $index $index]
  }
}
lappend order $last

# Drop a buffer or inverter left without loads, and the ones before it
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} return
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Join each scan input in the new order to the output of the flop before it
set dropped [expr {[llength [$block getInsts]]}]
foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
  set input [[$block findInst $capture] findITerm SI]
  set net [$input getNet]
  $input disconnect
  drop_unloaded $net
  set output [[$block findInst $launch] findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set scan_net [odb::dbNet_create $block "${launch}_scan"]
    $output connect $scan_net
  }
  $input connect [$output getNet]
}
set dropped [expr {$dropped - [llength [$block getInsts]]}]

lassign [hops $old $place $tolerance $scale] old_late old_length old_crossings
lassign [hops $order $place $tolerance $scale] new_late new_length new_crossings
puts [format "scan order: %d flops on %d leaves, %d hops between leaves clocked late by more than %s ps (was %d), %.0f um of hops (was %.0f um), %d hops between clocks (was %d), %d buffers dropped" \
  [llength $order] [llength [lsort -unique [lmap name $order { lindex [dict get $place $name] 4 }]]] \
  $new_late $tolerance $old_late $new_length $old_length $new_crossings $old_crossings $dropped]
