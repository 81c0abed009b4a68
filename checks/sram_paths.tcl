# Slack of the lane's SRAM paths

set corner $::env(SRAM_CORNER)
puts "sram paths: $corner, $::env(SRAM_SDC)"

# Read the corner's cells and the routed lane
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(SRAM_DEF)

# Read the constraints on the built tree, then the extraction again for the port loads that the SDC sets
set ::clock_tree_built 1
read_spef $::env(SRAM_SPEF)
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

# Find the SRAMs' pins
set srams [get_cells -filter "ref_name == fakeram_256x128"]
set inputs {}
set outputs {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} continue
    if {$direction eq "input"} { lappend inputs $pin } elseif {$direction eq "output"} { lappend outputs $pin }
  }
}
puts "sram paths: [llength $srams] SRAMs, [llength $inputs] input pins, [llength $outputs] output pins"
if {![llength $srams]} { error "sram paths: no SRAM in the lane" }

# Report the worst path into and out of the SRAMs, and the worst of the whole lane
set out [open $::env(SRAM_OUT) w]
puts $out "corner\tcheck\tpaths\tslack_ps\tstartpoint\tendpoint"
foreach {side check} {max setup min hold} {
  foreach {label selection} [list into [list -to $inputs] out_of [list -through $outputs] all {}] {
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1]
    if {![llength $ends]} { error "sram paths: no $check path $label the SRAMs" }
    set end [lindex $ends 0]
    set slack [format %.1f [get_property $end slack]]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $out "$corner\t$check\t$label\t$slack\t$start\t$finish"
    puts "sram paths: $corner $check, $label: $slack ps, $start -> $finish"
  }
  report_checks -path_delay $side -to $inputs -format full_clock_expanded -digits 1 > $::env(SRAM_OUT).$check.into.rpt
  report_checks -path_delay $side -through $outputs -format full_clock_expanded -digits 1 > $::env(SRAM_OUT).$check.out_of.rpt
}
close $out
