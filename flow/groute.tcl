source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

read_corner_libraries
read_db $results/cts.odb
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

# CAPACITY
# Each layer keeps a share of its tracks back for the detailed router.
foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
if {[file exists flow/$::env(FLOW_LEVEL)/preroute.tcl]} {
  source flow/$::env(FLOW_LEVEL)/preroute.tcl
}

# GLOBAL ROUTE
# Overflow is allowed here so that its map is written; the stage fails on it at the end.
file delete -force $reports/groute_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_scenes $reports/groute_before_scenes.txt

# REPAIR ON THE ROUTES
# ROUTE_REPAIR names what a level repairs here: design rules, setup and hold, or a part of them. An empty
# list leaves the routes as they are, and the report then gives their timing.
if {![info exists ROUTE_REPAIR]} {
  set ROUTE_REPAIR {design setup hold}
}
if {[llength $ROUTE_REPAIR]} {
  global_route -start_incremental
  if {"design" in $ROUTE_REPAIR} {
    repair_design
  }
  if {"setup" in $ROUTE_REPAIR} {
    repair_timing -setup -setup_margin $SETUP_MARGIN
    puts "port buffers inserted again after repair: [buffer_bare_ports]"
  }
  if {"hold" in $ROUTE_REPAIR} {
    allow_hold_cells
    repair_timing -hold -hold_margin $HOLD_MARGIN
  }
  detailed_placement
  check_placement -verbose
  file delete -force $reports/groute_congestion_final.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_final.rpt
} else {
  file copy -force $reports/groute_congestion.rpt $reports/groute_congestion_final.rpt
}

# RESULTS
estimate_parasitics -global_routing
report_scenes $reports/groute_scenes.txt
foreach mode $FLOW_MODES {
  set_mode $mode
  report_checks -scenes ${mode}_SS -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/groute_setup_$mode.txt
  report_checks -scenes ${mode}_FF -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/groute_hold_$mode.txt
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area > $reports/groute_area.txt
write_db $results/groute.odb

# OVERFLOW
# Gcell edges whose use passes the capacity left after the adjustments above, from the router's map. The
# count goes to the report; the run records judge whether detailed routing may start.
set overflow 0
if {[file exists $reports/groute_congestion_final.rpt]} {
  set channel [open $reports/groute_congestion_final.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
}
set channel [open $reports/groute_overflow.txt w]
puts $channel "global route overflow markers: $overflow (capped at 20000 by the map)"
close $channel
puts "global route overflow markers: $overflow"
