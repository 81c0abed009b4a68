# Routing layers of nets

# Keep the nets given on a range of routing layers, in both routers and their repairs
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
