# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set clock [at_mean_arrival clk]

# CLK

# CROSSBAR, SLOT CALENDAR, CONFIGURATION AND RESET
# The top's registers shift at 4 ns. Partition 0 captures from them at 5 ns, and partition 3 launches at 3 ns
# toward them, so 1 ns lies between the levels. The top keeps its functional 450 ps of it, which puts both
# budgets 4,450 ps after this partition's edge.
set top_inputs [get_ports {in_valid in_data* in_head slot_* cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set top_outputs [get_ports {in_ready cfg_ack cfg_rdata* cfg_reset_done}]
set_input_delay {*}$clock -max 4450 $top_inputs
# Each of these inputs leaves a top register, so it changes no sooner than that register's clock-to-output
# after the mean arrival: the fastest in the top's hold paths, an SLVT SDFHx4, took 31 ps at FF with the early
# derate (runs/signoff_6.rst). The partition counts on 20 ps of it, and the top's hold check against this
# partition's timing view holds the top to that.
set_input_delay {*}$clock -min 20 $top_inputs
set_output_delay {*}$clock -max 4450 $top_outputs
set_output_delay {*}$clock -min 0 $top_outputs

# UPLINK
# The tester drives and strobes the uplink ports 2 ns after the edge, and the top's route adds up to 400 ps.
set uplink_outputs [get_ports {ul_valid ul_data* ul_sop ul_eop ul_empty* ul_stomp}]
set_input_delay {*}$clock -max 2400 [get_ports ul_ready]
set_input_delay {*}$clock -min 0 [get_ports ul_ready]
set_output_delay {*}$clock -max 2400 $uplink_outputs
set_output_delay {*}$clock -min 0 $uplink_outputs

# SCAN
# The tester drives and strobes the scan ports 2 ns after the edge, and the top's route from the west edge
# adds up to 400 ps.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$clock -max 2400 $scan_inputs
set_input_delay {*}$clock -min 0 $scan_inputs
set_output_delay {*}$clock -max 2400 [get_ports scan_out*]
set_output_delay {*}$clock -min 0 [get_ports scan_out*]
