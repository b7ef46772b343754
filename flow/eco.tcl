source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

read_corner_libraries
read_db $results/route.odb
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

# ECO ON THE ROUTED DATABASE
# The rounds of repair run only on a clean route. Each round routes again, and on a route with violations
# left the rounds neither converge nor can be judged.
set channel [open $reports/droute_summary.txt]
regexp {violations: (\d+)} [read $channel] -> violations
close $channel
set summary [open $reports/eco_summary.txt w]
# The timer takes the extracted wires only from SPEF, so they are written and read back.
if {$violations == 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/eco_before.spef
  read_spef $results/eco_before.spef
  report_scenes $reports/eco_before_scenes.txt
  allow_hold_cells
  routed_repair $::env(PLATFORM_DIR)/rcx_patterns.rules $ECO_SETUP_MARGIN $HOLD_MARGIN
  puts $summary "ECO run on a clean route"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  puts $summary "ECO not run: the detailed route left $violations violations"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
}
close $summary
write_spef $results/eco.spef
read_spef $results/eco.spef

# RESULTS
report_scenes $reports/eco_scenes.txt
write_db $results/eco.odb
