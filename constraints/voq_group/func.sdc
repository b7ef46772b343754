# CLOCKS
create_clock -name clk_core -period 677.9 [get_ports clk_core]
create_clock -name clk_axi -period 1355.8 -waveform {0 677.9} [get_ports clk_axi]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi}]

# MODE
# Functional mode: the six root muxes pass clk_core and clk_axi, and reset_sync synchronizes both resets.
set_case_analysis 0 [get_ports test_mode]

# The tester holds every test clock low outside test mode.
set_case_analysis 0 [get_ports {test_clk0 test_clk1 test_clk2 test_clk3 test_clk4}]

# Every scan enable is low outside shift, so each flop takes its functional data.
set_case_analysis 0 [get_ports {scan_en0 scan_en1 scan_en2 scan_en3 scan_en4}]

# With the enables low no flop takes its scan input, so the chains' inputs carry nothing in this mode.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock [at_mean_arrival clk_axi]

# CLK_CORE

# DOWNLINKS
set downlink_inputs [get_ports {dl?_valid dl?_data* dl?_head}]
set_input_delay {*}$core_clock -max 305 $downlink_inputs
set_input_delay {*}$core_clock -min 0 $downlink_inputs
set_output_delay {*}$core_clock -max 305 [get_ports dl?_ready]
set_output_delay {*}$core_clock -min 0 [get_ports dl?_ready]

# UPLINKS
set_input_delay {*}$core_clock -max 270 [get_ports ul?_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ul?_ready]
set uplink_outputs [get_ports {ul?_valid ul?_data* ul?_sop ul?_eop ul?_empty* ul?_stomp}]
set_output_delay {*}$core_clock -max 270 $uplink_outputs
set_output_delay {*}$core_clock -min 0 $uplink_outputs

# RING
set_input_delay {*}$core_clock -max 240 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$core_clock -max 240 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN
# The tester reads the chains only in shift, so nothing samples scan_out here. The delay only gives the
# ports a clock, and the false path takes them out of this mode.
set_output_delay -clock clk_core -max 0 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# CLK_AXI

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_clock -max 680 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 680 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous at the ports and reach only the first stage of their reset_sync. Each path
# is bounded by its domain's period in place of a port budget, and has no hold check.
set_max_delay 677.9 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1355.8 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
