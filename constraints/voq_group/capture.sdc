# CLOCKS
# Capture pulses all five groups on one edge, so no path between groups meets a staggered edge.
foreach group {0 1 2 3 4} {
  create_clock -name test_clk$group -period 5000 -waveform {0 2500} [get_ports test_clk$group]
}
set_clock_uncertainty -setup 20 [get_clocks test_clk*]
set_clock_uncertainty -hold 8 [get_clocks test_clk*]

# MODE
# Test mode: the six root muxes pass the test clocks, and reset_sync hands both resets to the tester.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks are stopped low in test mode.
set_case_analysis 0 [get_ports {clk_core clk_axi}]

# Every scan enable is low in capture, so each flop takes its functional data.
set_case_analysis 0 [get_ports {scan_en0 scan_en1 scan_en2 scan_en3 scan_en4}]

# With the enables low no flop takes its scan input, so the chains' inputs carry nothing in this mode.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] test_ports.sdc]

# SCAN
# The tester reads the chains only in shift, so nothing samples scan_out in capture. The delays only give
# the ports their group's clock, and the false path takes them out of this mode.
set_false_path -to [get_ports scan_out*]
foreach group {0 1 2 3 4} {
  set scan_outputs [group_ports scan_out $group]
  set_output_delay -clock test_clk$group -max 0 $scan_outputs
  set_output_delay -clock test_clk$group -min 0 $scan_outputs
}
