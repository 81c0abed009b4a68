# Wire samples by layer, as the estimates see them

puts "rc samples: reading $::env(SAMPLES_DB)"
foreach lib $::env(SAMPLES_LIBS) { read_liberty $lib }
read_db $::env(SAMPLES_DB)

# Time the main mode on the built tree, as the correlation check does
set ::clock_tree_built 1
read_sdc $::env(SAMPLES_SDC)
set_propagated_clock [all_clocks]

# Start from the platform's RC script for the via resistances
source $::env(SAMPLES_RC)
set layers $::env(SAMPLES_LAYERS)
set out $::env(SAMPLES_OUT)

# Set one layer's resistance to 1 kohm/um and the others' to nothing, each at the capacitance given
proc price_layer {layers priced capacitance} {
  foreach layer $layers {
    set resistance [expr {$layer eq $priced ? 1 : 1e-10}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $capacitance $layer]
  }
}

if {$::env(SAMPLES_STEP) eq "lengths"} {
  # Estimate once a layer at 1 fF/um and 1 kohm/um, so that each net's capacitance is its length on that layer
  foreach layer $layers {
    set capacitance [dict create]
    foreach other $layers { dict set capacitance $other [expr {$other eq $layer ? 1 : 1e-10}] }
    price_layer $layers $layer $capacitance
    estimate_parasitics -global_routing -spef_file $out/global_route.$layer.spef
    puts "rc samples: global route, $layer"
  }

  # Estimate the vias alone
  set nothing [dict create]
  foreach layer $layers { dict set nothing $layer 1e-10 }
  price_layer $layers none $nothing
  estimate_parasitics -global_routing -spef_file $out/global_route.vias.spef
  puts "rc samples: global route, vias"

  # Estimate the placement's wires, which take the signal and clock rows
  set_wire_rc -signal -resistance 1 -capacitance 1
  set_wire_rc -clock -resistance 1 -capacitance 1
  estimate_parasitics -placement -spef_file $out/placement.spef
  puts "rc samples: placement"

  # List the input pin capacitance of every cell, for the wire delays
  set stream [open $out/pin_caps.txt w]
  foreach cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "input"} {
        puts $stream "[get_name $cell] [get_name $port] [get_property $port capacitance]"
      }
    }
  }
  close $stream

  # List the clock nets
  set stream [open $out/clock_nets.txt w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $stream [$net getName]
      incr count
    }
  }
  close $stream
  puts "rc samples: $count clock nets"
} else {
  # Estimate at the fitted capacitance, once with only the vias resisting and once more for each fitted layer
  source $out/capacitance.tcl
  price_layer $layers none $fitted_capacitance
  estimate_parasitics -global_routing -spef_file $out/delay.vias.spef
  puts "rc samples: delays, vias"
  foreach layer $fitted_layers {
    price_layer $layers $layer $fitted_capacitance
    estimate_parasitics -global_routing -spef_file $out/delay.$layer.spef
    puts "rc samples: delays, $layer"
  }
}
puts "rc samples: done"
