# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is low in capture, so each flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# With the enable low no flop takes its scan input, so the chains' inputs carry nothing in this mode.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set clock [at_mean_arrival clk]

# CLK

# CROSSBAR, SLOT CALENDAR, CONFIGURATION AND RESET
# All groups capture on one edge, so these ports keep the functional 450 ps from the top's registers.
set top_inputs [get_ports {in_valid in_data* in_head slot_* cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set top_outputs [get_ports {in_ready cfg_ack cfg_rdata* cfg_reset_done}]
set_input_delay {*}$clock -max 450 $top_inputs
# Each of these inputs leaves a top register, so it changes no sooner than that register's clock-to-output
# after the mean arrival: the fastest in the top's hold paths, an SLVT SDFHx4, took 31 ps at FF with the early
# derate (runs/signoff_6.rst). The partition counts on 20 ps of it, and the top's hold check against this
# partition's timing view holds the top to that.
set_input_delay {*}$clock -min 20 $top_inputs
set_output_delay {*}$clock -max 450 $top_outputs
set_output_delay {*}$clock -min 0 $top_outputs

# UPLINK
# The tester drives and strobes the uplink ports 2 ns after the edge, and the top's route adds up to 400 ps.
set uplink_outputs [get_ports {ul_valid ul_data* ul_sop ul_eop ul_empty* ul_stomp}]
set_input_delay {*}$clock -max 2400 [get_ports ul_ready]
set_input_delay {*}$clock -min 0 [get_ports ul_ready]
set_output_delay {*}$clock -max 2400 $uplink_outputs
set_output_delay {*}$clock -min 0 $uplink_outputs

# SCAN
# The tester reads the chains only in shift, so nothing samples scan_out in capture. The delay only gives
# the ports a clock, and the false path takes them out of this mode.
set_output_delay -clock clk -max 0 [get_ports scan_out*]
set_output_delay -clock clk -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
