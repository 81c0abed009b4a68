# Crossings of the control clock

set corner $::env(CROSS_CORNER)
puts "clock crossings: $corner, $::env(CROSS_SDC)"

# Read the corner's cells and the routed top
# Sign-off's export writes its odb and DEF from one database, and this session reads the DEF because it can't read
# that odb's schema.
foreach lib $::env(CROSS_LIBS) { read_liberty $lib }
foreach lef $::env(CROSS_LEFS) { read_lef $lef }
read_def $::env(CROSS_DEF)
read_spef $::env(CROSS_SPEF)

# Read the constraints on the built tree
# The SDC sets port loads, which are timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CROSS_SPEF)

# Time each crossing, one path for each endpoint
set out [open $::env(CROSS_OUT) w]
set empty {}
foreach {launch capture} {clk ctl_clk ctl_clk clk ctl_clk ctl_clk} {
  foreach {side check} {max setup min hold} {
    set label "$launch -> $capture $check"
    set paths [list -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side -group_path_count 1000000]

    # Tally the launch and capture edges of every path from the report
    # Report before finding the paths, because a report frees the path ends that an earlier search returned.
    sta::redirect_string_begin
    report_checks {*}$paths -format full -digits 1
    set text [sta::redirect_string_end]
    set edges {}
    set times [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    foreach {- launch_time launch_clock launch_rise - capture_time capture_clock capture_rise} $times {
      dict incr edges "$launch_clock $launch_rise $launch_time, $capture_clock $capture_rise $capture_time"
    }
    set edge_text [join [lmap {key count} $edges { string cat "$key ($count)" }] "; "]

    set ends [find_timing_paths {*}$paths]
    if {![llength $ends]} {
      puts "clock crossings: $label, no endpoint timed"
      lappend empty $label
      continue
    }
    set endpoints [lsort -unique [lmap end $ends { get_full_name [$end pin] }]]
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set finish [get_full_name [$worst pin]]
    puts [format "clock crossings: %s, %d endpoints, worst slack %.1f ps, edges %s" $label [llength $endpoints] $slack $edge_text]
    puts "clock crossings: $label, worst path from $start to $finish"
    puts $out [join [list crossing $corner $launch $capture $check [llength $endpoints] [format %.1f $slack] $start $finish $edge_text] \t]
    foreach end $ends {
      puts $out [join [list endpoint $launch $capture $check [get_full_name [$end pin]] [format %.1f [get_property $end slack]]] \t]
    }
  }
}
close $out

if {[llength $empty]} { error "clock crossings: FAIL, no endpoint timed on [join $empty {, }]" }
puts "clock crossings: $corner done"
