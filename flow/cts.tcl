source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)

# REPAIR AFTER THE TREE
# A new session reads the constraints again with the tree built, so the port budgets count from the mean
# arrival at the registers and every clock is propagated.
read_corner_libraries
read_db $results/tree.odb
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

estimate_parasitics -placement
report_scenes $results/reports/cts_before_scenes.txt

# Setup only: hold is repaired once, on the global routes, where the wires are known better.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
puts "port buffers inserted again after repair: [buffer_bare_ports]"
detailed_placement
check_placement -verbose

# RESULTS
set reports $results/reports
estimate_parasitics -placement
report_scenes $reports/cts_scenes.txt
foreach mode $FLOW_MODES {
  set_mode $mode
  report_checks -scenes ${mode}_SS -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/cts_setup_$mode.txt
  report_checks -scenes ${mode}_FF -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/cts_hold_$mode.txt
}
set_mode func
report_clock_skew > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

write_db $results/cts.odb
write_def $results/cts.def
