# Lane clock arrival against the top's registers

source $::env(LZD_ROOT)/flow/top/clock_arrival.tcl

# Read the rising insertion tables of the lane's clk pin from its timing view, as slews, earliest and latest
proc lane_insertion_table {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "lane clocks: $liberty has no clk pin" }
  set table {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)}]
    if {![regexp -start $start $arc $text -> template values]} {
      error "lane clocks: $liberty has no $type arc on clk"
    }
    set index [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $index $text -> slews]} { error "lane clocks: $liberty has no template $template" }
    set slews [split $slews ,]
    lappend table [split $values ,]
  }
  return [list $slews {*}$table]
}

# Interpolate a one-dimensional table, holding the end values outside it
proc interpolate {index values x} {
  if {$x <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index $i-1]
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * (min($x, $x1) - $x0) / ($x1 - $x0)}]
    }
  }
}

# Offset of each lane's registers from the top registers' mean on clk at one corner, as {lane offset pin insertion}.
# The lane's registers are taken at the mean of the timing view's earliest and latest insertion at the pin's slew.
proc lane_clock_offsets {corner} {
  lassign $::lane_insertion($corner) slews earliest latest
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lzd_lane"} continue
    $inst getName
  }]] {
    lassign [pin_clock_rise [get_pins $inst/clk] clk $corner] arrival slew
    set insertion [expr {([interpolate $slews $earliest $slew] + [interpolate $slews $latest $slew]) / 2}]
    lappend offsets [list $inst [expr {$arrival + $insertion - $mean}] $arrival $insertion]
  }
  return $offsets
}

# Print every lane's offset at both corners, and return {lane slow fast} for each
proc report_lane_clocks {stage} {
  set result {}
  foreach slow [lane_clock_offsets slow] fast [lane_clock_offsets fast] {
    lassign $slow lane slow_offset slow_pin slow_insertion
    lassign $fast - fast_offset fast_pin fast_insertion
    puts [format "lane clocks: %s %s from clk's top mean %+.1f ps at SS and %+.1f ps at FF\
      (pin %.1f and %.1f ps, insertion %.1f and %.1f ps)" $stage $lane $slow_offset $fast_offset \
      $slow_pin $fast_pin $slow_insertion $fast_insertion]
    lappend result [list $lane $slow_offset $fast_offset]
  }
  return $result
}

set ::lane_insertion(slow) [lane_insertion_table $::env(LZD_LANE_LIB_SLOW)]
set ::lane_insertion(fast) [lane_insertion_table $::env(LZD_LANE_LIB_FAST)]
