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
  write_spef $results/eco_rounds.spef
  read_spef $results/eco_rounds.spef

  # LAST HOLD MISSES
  # The rounds can stop with a few ends still missing hold, where their repair could not keep its margins
  # (u_port3/in_data[126] at the top of Drain fix 1). A hold miss fails at any clock, so each end that still
  # misses gets one delay cell in front of its pin, even at a cost in setup, and the nets of new and moved
  # cells are routed again.
  set misses [dict create]
  foreach mode $FLOW_MODES {
    set_mode $mode
    foreach corner $FLOW_CORNERS {
      foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 200 -slack_max 0] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
          dict set misses $pin $slack
        }
      }
    }
  }
  set_mode func
  puts "hold misses left by the rounds: [dict size $misses] ends"
  if {[dict size $misses] > 0} {
    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    set count 0
    dict for {pin slack} $misses {
      incr count
      set cell [expr {$slack > -8.0 ? [lindex $HOLD_CELLS 0] : [lindex $HOLD_CELLS 1]}]
      puts [format "  %s %.1f ps: %s" $pin $slack $cell]
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name hold_end_$count -net_name hold_end_$count
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter $DETAILED_ROUTE_ITERATIONS -verbose 1
    set channel [open $reports/eco_hold_drc.rpt]
    set left [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
    puts $summary "last hold misses: $count delay cells, [llength $nets] nets routed again, $left violations"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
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
