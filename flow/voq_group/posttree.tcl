# TEST CLOCKS
# Each test clock runs from its port at the west edge to its mux at the clock root, where the functional
# tree above takes over. In shift mode these wires are clocks: they get repeaters of the tree's cells here,
# built alike for all five, so that the bundle stays matched.
set test_clock_nets {}
foreach port [get_ports {test_clk0 test_clk1 test_clk2 test_clk3 test_clk4}] {
  lappend test_clock_nets [get_full_name [get_nets -of_objects $port]]
}
set_mode shift
clock_tree_synthesis -clk_nets $test_clock_nets -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS
set_mode func
