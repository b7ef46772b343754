# Procedures of the router for the run records' trial scripts in runs/, which no stage sources. They stay
# out of tools/layout.tcl so that the stage keys, which count that file, do not change with them.

# Drops the layer range that route_nets_on_layers gave to nets.
proc release_net_layers {nets} {
  set_net_routing -reset [get_nets $nets]
}

# A greatest routed length in um; the routers take such nets first and let them give way last.
proc bound_net_length {net length} {
  set_net_routing -max_length $length [get_nets $net]
}

# LATE REGISTERS
# The worst late path of each register group that misses setup in a scene, with its logic, buffer and wire
# delay, distance, detour and delay per mm against the best buffered wire, as a table.
proc report_late_registers {scene file} {
  report_failing_paths -scene $scene -max_count 400 -format tsv -file $file
}
