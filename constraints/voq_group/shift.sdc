# CLOCKS
# Group k shifts on an edge at k ns, so the five groups' flops never switch together.
foreach group {0 1 2 3 4} {
  set rise [expr {1000 * $group}]
  create_clock -name test_clk$group -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports test_clk$group]
}
set_clock_uncertainty -setup 20 [get_clocks test_clk*]
set_clock_uncertainty -hold 8 [get_clocks test_clk*]

# MODE
# Test mode: the six root muxes pass the test clocks, and reset_sync hands both resets to the tester.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks are stopped low in test mode.
set_case_analysis 0 [get_ports {clk_core clk_axi}]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] test_ports.sdc]

# SCAN
# Each group's enable, chain inputs and chain outputs are timed against that group's own clock.
foreach group {0 1 2 3 4} {
  set scan_inputs [concat [get_ports scan_en$group] [group_ports scan_in $group]]
  set scan_outputs [group_ports scan_out $group]
  set_input_delay {*}$group_clock($group) -max 2000 $scan_inputs
  set_input_delay {*}$group_clock($group) -min 0 $scan_inputs
  set_output_delay {*}$group_clock($group) -max 2000 $scan_outputs
  set_output_delay {*}$group_clock($group) -min 0 $scan_outputs
}
