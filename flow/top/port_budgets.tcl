# Top port budgets, counted from the registers' mean clock arrival on the layout in hand
#
# The constraints take their reference register when they are read, and each later stage of the flow reads the
# constraints that the stage before it wrote, with that register named. Sign-off takes it afresh on its own
# extraction. A reference taken before the tree's repair stayed the reference to the end: in run signoff-3 it lay
# 27 ps below the top registers' mean at SS on sign-off's extraction, and every port path read about 30 ps better in
# the flow than at sign-off. Sourced wherever the arrivals have moved since the constraints were last read.

set ::clock_tree_built 1
read_sdc $::env(LZD_SDC)
source $::env(LZD_ROOT)/flow/hooks/scan_free.tcl

# Time scan_en for hold only, from the registers' mean arrival, as sign-off's shift mode does. Its setup is checked
# there at the tester's clock with 7.5 ns to spare, and at the flow's clock it would be padded to the lanes' 95 ps.
# Registers clocked after the mean beside the port missed hold by 6 ps at FF while it was left untimed.
# The hook above starts it at the ideal clock edge, which would ask for a delay line as long as the tree.
unset_input_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Give the core clock's inputs a hold lead over the top's own mean arrival. Flat timing takes the mean over the lanes'
# registers too, which are clocked about 18 ps earlier at FF, and the port paths then lost that much hold there.
set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$::env(LZD_PORT_HOLD_LEAD) \
  [get_ports -filter "direction == input" {s_axis_* m_axis_* scan_in scan_en}]

# Print each clock's reference register and its offset from the registers' mean at every corner
source $::env(LZD_ROOT)/flow/top/clock_arrival.tcl
foreach clock {clk ctl_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  set offsets {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set arrival [lindex [pin_clock_rise $reference $clock $corner] 0]
    lappend offsets [format "%+.1f ps at %s" [expr {$arrival - [mean_clock_arrival $clock $corner]}] $corner]
  }
  puts "port budgets: $clock counted from [get_full_name $reference], [join $offsets {, }] from the registers' mean"
}
