# Clock arrival at one pin

# Take a pin's rising arrival of a clock, midway between early and late, and its late rising slew at one corner
proc pin_clock_rise {pin clock corner} {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock arrival: no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  sta::with_output_to_variable text { report_slews -scene $corner -digits 3 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "clock arrival: no slew at [get_full_name $pin] at the $corner corner"
  }
  list [expr {($early + $late) / 2}] $slew
}
