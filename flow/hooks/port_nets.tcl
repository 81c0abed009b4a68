# Keep repairs off the nets from the lane's input ports to their port buffers. Such a net has the port buffer as its
# only load, so a hold buffer there delays every path from that input, the setup-critical ones too; off it, hold
# repair puts its buffers after the port buffer, on the branches that are short.
set port_nets {}
foreach port [get_ports -filter "direction == input"] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  foreach net [get_nets -quiet -of_objects $port] { lappend port_nets $net }
}
set_dont_touch $port_nets
puts "port nets: [llength $port_nets] input port nets kept from repair"
