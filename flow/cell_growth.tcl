# Cell growth by stage and kind

set results $::env(CELL_GROWTH_RESULTS)
set databases {1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts
  5_1_grt 5_2_route 5_4_eco 6_final}
if {[info exists ::env(CELL_GROWTH_DATABASES)]} { set databases $::env(CELL_GROWTH_DATABASES) }
set stage_of {
  1_synth synthesis 2_ floorplan 3_ placement 4_ {clock tree} 5_1_ {global route} 5_2_ {detailed route}
  5_3_ {detailed route} 5_route {detailed route} 5_4_ ECO 6_ final
}
set kinds {synthesized tie port limit rebuffer split logic hold clock other}
set kind_titles {
  synthesized {synthesized cells}
  tie {tie cells}
  port {port buffers (input*, output*)}
  limit {slew, load, fanout and length buffers}
  rebuffer {rebuffering (rebuffer*)}
  split {load splits (split*)}
  logic {rewritten logic (remap*, clone*)}
  hold {hold buffers (hold*)}
  clock {clock tree cells}
  other {other added cells}
}

# Name the stage of a database
proc stage_name {database} {
  foreach {prefix stage} $::stage_of {
    if {[string match $prefix* $database]} { return $stage }
  }
  error "cell growth: no stage for database $database"
}

# Sort cells by kind and masters by family
source [file join [file dirname [info script]] cell_kinds.tcl]

# Read a database and return its cells as name, master, type and width
proc read_cells {path} {
  read_db $path
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set cells [$inst getName] [list [$master getName] [$master getType] [$master getWidth]]
  }
  return $cells
}

# Check the inputs
if {![file isdirectory $results]} { error "cell growth: no results folder $results" }
set found {}
foreach database $databases {
  set path $results/$database.odb
  if {![file exists $path]} {
    puts "cell growth: $database.odb not found, left out"
    continue
  }
  if {[llength $found] && [file mtime $path] < [file mtime $results/[lindex $found end].odb]} {
    puts "cell growth: $database.odb is older than [lindex $found end].odb, so it is from an earlier run and left out"
    continue
  }
  lappend found $database
}
if {[lindex $found 0] ne "1_synth" || [llength $found] < 2} {
  error "cell growth: $results needs 1_synth.odb and at least one later database"
}

# Read the synthesized cells
set previous [read_cells $results/1_synth.odb]
ord::clear
dict for {name cell} $previous {
  if {[lindex $cell 1] ne "BLOCK"} { set ::synthesized($name) 1 }
}
set counted [llength [array names ::synthesized]]
puts "cell growth: 1_synth has $counted cells"

# Compare each database with the one before it
set stages {}
foreach database [lrange $found 1 end] {
  set current [read_cells $results/$database.odb]
  set stage [stage_name $database]
  if {$stage ni $stages} { lappend stages $stage }
  set added [dict create]
  set removed [dict create]
  set resized 0
  set swapped 0
  set families [dict create]
  set cells 0
  set fill 0
  dict for {name cell} $current {
    lassign $cell master type width
    set kind [cell_kind $name $master $type]
    if {$kind eq "fill"} { incr fill; continue }
    if {$kind eq "block"} continue
    incr cells
    dict incr families [master_family $master]
    if {![dict exists $previous $name]} {
      dict incr added $kind
      dict incr net($stage) $kind
    } elseif {[lindex [dict get $previous $name] 0] ne $master} {
      incr resized
      lassign [dict get $previous $name] old_master old_type old_width
      if {$old_width == $width && [regsub {_[^_]+$} $old_master {}] eq [regsub {_[^_]+$} $master {}]} { incr swapped }
    }
  }
  dict for {name cell} $previous {
    if {[dict exists $current $name]} continue
    lassign $cell master type
    set kind [cell_kind $name $master $type]
    if {$kind in {fill block}} continue
    dict incr removed $kind
    dict incr net($stage) $kind -1
  }
  ord::clear

  # Report the step
  set gained [expr {$cells - $counted}]
  puts [format "cell growth: %-22s %-15s %6d cells (%+d), %d tap and fill" $database $stage $cells $gained $fill]
  foreach kind $kinds {
    set plus [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
    set minus [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : 0}]
    if {$plus || $minus} { puts [format "cell growth:     %-40s +%-6d -%d" [dict get $kind_titles $kind] $plus $minus] }
  }
  puts "cell growth:     $resized cells changed master, $swapped of them to another threshold of the same size"
  puts "cell growth:     masters: [join [lmap {family count} [lsort -stride 2 $families] { list $family $count }] {, }]"
  set counted $cells
  set previous $current
}

# Tabulate the net change of each kind by stage
puts "cell growth: net change by kind and stage"
set header [format "cell growth: %-40s" kind]
foreach stage $stages { append header [format " %15s" $stage] }
puts "$header [format %8s total]"
set totals [dict create]
foreach kind $kinds {
  set line [format "cell growth: %-40s" [dict get $kind_titles $kind]]
  set sum 0
  foreach stage $stages {
    set value [expr {[info exists net($stage)] && [dict exists $net($stage) $kind] ? [dict get $net($stage) $kind] : 0}]
    append line [format " %15d" $value]
    incr sum $value
    dict incr totals $stage $value
  }
  puts "$line [format %8d $sum]"
}
set line [format "cell growth: %-40s" "all cells"]
set sum 0
foreach stage $stages {
  append line [format " %15d" [dict get $totals $stage]]
  incr sum [dict get $totals $stage]
}
puts "$line [format %8d $sum]"
puts "cell growth: [array size ::synthesized] synthesized cells, $counted cells in [lindex $found end]"

# Sort the far end of a buffer tree into a class
proc end_class {object} {
  if {[string match *dbBTerm* $object]} { return port }
  set master [[$object getInst] getMaster]
  if {[$master isBlock]} { return block }
  if {[$master isSequential] && [[$object getMTerm] getName] eq "SI"} { return "scan input" }
  if {[$master isSequential]} { return register }
  return logic
}

# Trace every buffer and inverter that a step added back to the net that it serves, on the last database
read_db $results/[lindex $found end].odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set traced {port limit rebuffer split hold}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[master_family $master] ni {buffer inverter}} continue
  set kind [cell_kind [$inst getName] $master [[$inst getMaster] getType]]
  if {$kind in $traced} { set ::tree_cells($inst) $kind }
}

# Find the net that drives a tree, through the added cells above it
proc tree_root {inst} {
  while 1 {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [info exists ::tree_cells([$driver getInst])]} {
      set inst [$driver getInst]
      continue
    }
    return $net
  }
}

# Collect the loads of a tree below its root net, and the added cells on the way
proc tree_loads {net} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists ::tree_cells($inst)]} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [tree_loads [$output getNet]] more_loads more_cells
          lappend loads {*}$more_loads
          lappend cells {*}$more_cells
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return [list $loads $cells]
}

# Place a pin or port
proc end_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

# Sort each cell by the driver of its tree, its own loads and the span of its tree
set trees 0
set by_ends [dict create]
set by_reach [dict create]
set by_block [dict create]
foreach inst [array names ::tree_cells] {
  set root [tree_root $inst]
  if {[info exists seen($root)]} continue
  set seen($root) 1
  incr trees
  set driver NULL
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
  }
  if {$driver eq "NULL"} { error "cell growth: net [$root getName] has no driver" }
  lassign [tree_loads $root] loads cells
  lassign [end_location $driver] x0 y0
  set x1 $x0
  set y1 $y0
  foreach load $loads {
    lassign [end_location $load] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set span [expr {($x1 - $x0 + $y1 - $y0) / double($scale)}]
  set reach [expr {$span < 50 ? "under 50 um" : $span < 150 ? "50 to 150 um" : $span < 300 ? "150 to 300 um" : "300 um and over"}]
  set blocks {}
  foreach end [concat [list $driver] $loads] {
    if {![string match *dbBTerm* $end] && [[[$end getInst] getMaster] isBlock]} { lappend blocks [[$end getInst] getName] }
  }
  set blocks [lsort -unique $blocks]
  set block_name [expr {[llength $blocks] > 1 ? "several" : [llength $blocks] ? [lindex $blocks 0] : "none"}]
  foreach cell $cells {
    set kind $::tree_cells($cell)
    set output NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set classes [lsort -unique [lmap load [lindex [tree_loads $output] 0] { end_class $load }]]
    set load_class none
    foreach class {block port register logic {scan input}} {
      if {$class in $classes} { set load_class $class; break }
    }
    dict incr by_block [list $kind $block_name]
    dict incr by_ends [list $kind "[end_class $driver] to $load_class"]
    dict incr by_reach [list $kind $reach]
  }
}
puts "cell growth: [array size ::tree_cells] added buffers and inverters in $trees trees on [lindex $found end]"
foreach kind $traced {
  set ends {}
  dict for {key count} $by_ends {
    if {[lindex $key 0] eq $kind} { lappend ends [list [lindex $key 1] $count] }
  }
  if {![llength $ends]} continue
  set ends [lsort -index 1 -integer -decreasing $ends]
  puts "cell growth: [dict get $kind_titles $kind] by driver and loads: [join $ends {, }]"
  set reaches {}
  foreach reach {{under 50 um} {50 to 150 um} {150 to 300 um} {300 um and over}} {
    set key [list $kind $reach]
    lappend reaches [list $reach [expr {[dict exists $by_reach $key] ? [dict get $by_reach $key] : 0}]]
  }
  puts "cell growth: [dict get $kind_titles $kind] by span of their net: [join $reaches {, }]"
  set blocks {}
  dict for {key count} $by_block {
    if {[lindex $key 0] eq $kind} { lappend blocks [list [lindex $key 1] $count] }
  }
  puts "cell growth: [dict get $kind_titles $kind] by block on their net: [join [lsort -index 0 $blocks] {, }]"
}
