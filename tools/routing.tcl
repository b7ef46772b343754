# NET ROUTING
# Routing rules that a level's preroute file gives single nets, before the global route.

# Drops the layer range that route_nets_on_layers gave to nets.
proc release_net_layers {nets} {
  set_net_routing -reset [get_nets $nets]
}

# A greatest routed length in um; the routers take such nets first and let them give way last.
proc bound_net_length {net length} {
  set_net_routing -max_length $length [get_nets $net]
}
