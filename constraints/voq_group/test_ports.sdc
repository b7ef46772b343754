# SCAN GROUPS
# Chains 32k to 32k + 31 belong to partition k, and chains 128 to 147 to the top (group 4).
proc group_ports {name group} {
  set first [expr {32 * $group}]
  set last [expr {$group == 4 ? 147 : $first + 31}]
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports {*}[get_ports "$name\[$chain\]"]
  }
  return $ports
}

foreach group {0 1 2 3 4} {
  set group_clock($group) [at_mean_arrival test_clk$group]
}

# FUNCTIONAL PORTS
# The tester drives and strobes every port 2 ns after the edge of the group behind it. The uplink ports
# belong to their partition's group, and the top's own ports, the AXI domain's included, to group 4.
# A functional input changes only when the tester drives it, 2 ns after the edge, so its earliest arrival is
# 2 ns as well (the scan ports keep the specification's 0 to 2 ns in shift.sdc). With 0 there, ul_ready,
# which runs from its port straight into the partition, missed hold by the partition's whole clock insertion
# (600 ps at SS), which no delay on it can meet without breaking its functional budget.
foreach uplink {0 1 2 3} {
  set uplink_outputs [get_ports "ul${uplink}_valid ul${uplink}_data* ul${uplink}_sop ul${uplink}_eop ul${uplink}_empty* ul${uplink}_stomp"]
  set_input_delay {*}$group_clock($uplink) -max 2000 [get_ports ul${uplink}_ready]
  set_input_delay {*}$group_clock($uplink) -min 2000 [get_ports ul${uplink}_ready]
  set_output_delay {*}$group_clock($uplink) -max 2000 $uplink_outputs
  set_output_delay {*}$group_clock($uplink) -min 0 $uplink_outputs
}

set top_inputs [get_ports {dl?_valid dl?_data* dl?_head ring_in_valid ring_in_data*}]
set top_inputs [concat $top_inputs [get_ports -filter "direction == input" axi_*]]
set top_outputs [get_ports {dl?_ready ring_out_valid ring_out_data*}]
set top_outputs [concat $top_outputs [get_ports -filter "direction == output" axi_*]]
set_input_delay {*}$group_clock(4) -max 2000 $top_inputs
set_input_delay {*}$group_clock(4) -min 2000 $top_inputs
set_output_delay {*}$group_clock(4) -max 2000 $top_outputs
set_output_delay {*}$group_clock(4) -min 0 $top_outputs

# RESETS
# With test_mode high reset_sync passes each reset port straight on, and the tester sets it 2 ns after the
# edge like any other input. Each path is bounded by the 2,980 ps left of the period, with no hold check.
set_max_delay 2980 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
