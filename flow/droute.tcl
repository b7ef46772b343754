source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

read_corner_libraries
read_db $results/groute.odb
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

# DETAILED ROUTE
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $DETAILED_ROUTE_ITERATIONS -verbose 1
check_antennas -report_file $reports/droute_antenna.rpt

write_db $results/route.odb

# RESULTS
# Where violations are left, the extraction keeps its result despite them, for the report.
set violations 0
if {[file exists $reports/droute_drc.rpt]} {
  set channel [open $reports/droute_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
}
set channel [open $reports/droute_summary.txt w]
puts $channel "detailed route violations: $violations"
close $channel
if {$violations > 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# The timer takes the extracted wires only from SPEF, so they are written and read back.
write_spef $results/droute.spef
read_spef $results/droute.spef
report_scenes $reports/droute_scenes.txt
