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
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $count
}
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $DETAILED_ROUTE_ITERATIONS -verbose 1
set violations [route_violations $reports/droute_drc.rpt]

# A further call starts from the wires that the last one left and routes again only the faulty ones. On the
# top's route of Top route 5 a second call took 133 violations to 128 in a minute. Calls go on while the
# count falls, up to four in all. A call that ends with more violations is kept, since a route cannot be
# taken back in the session.
for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
  detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $DETAILED_ROUTE_ITERATIONS -verbose 1
  set before $violations
  set violations [route_violations $reports/droute_drc.rpt]
  puts "detailed route call $call: $before violations before, $violations after"
  if {$violations >= $before} {
    break
  }
}

check_antennas -report_file $reports/droute_antenna.rpt

write_db $results/route.odb

# RESULTS
# Where violations are left, the extraction keeps its result despite them, for the report.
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
