source flow/$::env(FLOW_LEVEL)/settings.tcl
set results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)
set reports $results/reports
file mkdir $reports

source flow/timing.tcl
read_corner_libraries
read_db $results/$stage.odb

set block [ord::get_db_block]

# Each item is a key (CHECK or CHECK:ITEM), a verdict (pass, fail, or n/a before the stage that it needs)
# and its figure.
set items {}
proc item {key verdict figure} {
  global items
  lappend items [format "%-32s %-4s %s" $key $verdict $figure]
}

# CONSTRAINTS
# The modes and scenes are the flow's own (read_modes), so that the port budgets count from the same clock
# arrivals. A constraint that names an object the design lacks is only a warning while the file is read, so
# the warnings of each mode's last read are kept and counted.
set tree_built [expr {$stage ni {floorplan pdn scan place}}]
set unmatched_pattern {not found|does nothing|no valid objects|matches nothing}
set modes_read {}
set missing {}
foreach mode $FLOW_MODES {
  set sdc [file join [file dirname $SDC_FILE] $mode.sdc]
  if {![file exists $sdc]} {
    lappend missing $mode
    item unmatched_constraints:$mode fail "no file $sdc"
  }
}
if {[llength $missing] == 0} {
  if {[catch {read_modes $tree_built} message]} {
    foreach mode $FLOW_MODES {
      item unmatched_constraints:$mode fail "constraints not read: $message"
    }
  } else {
    set modes_read $FLOW_MODES
  }
}
foreach mode $modes_read {
  set channel [open $reports/gate_${mode}_sdc.log w]
  puts -nonewline $channel $::mode_messages($mode)
  close $channel
  set unmatched [regexp -all -line "^.*(?:$unmatched_pattern).*\$" $::mode_messages($mode)]
  item unmatched_constraints:$mode [expr {$unmatched == 0 ? "pass" : "fail"}] \
    "$unmatched constraints that match nothing (reports/gate_${mode}_sdc.log)"
}

# Parasitics come from the placement until the level is routed.
set routed [expr {$stage ni {floorplan pdn scan place tree cts groute}}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  # Where the route left violations the extraction keeps its result despite them; router_drc fails then.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $::env(FLOW_RESULTS)/report.spef
  read_spef $::env(FLOW_RESULTS)/report.spef
} else {
  estimate_parasitics -placement
}

# TIMING
foreach mode $FLOW_MODES {
  if {$mode ni $modes_read} {
    item unconstrained_endpoints:$mode fail "mode not read"
    item setup_slack:$mode fail "mode not read"
    item hold_slack:$mode fail "mode not read"
    continue
  }
  set_mode $mode
  check_setup -unconstrained_endpoints -verbose > $reports/gate_${mode}_setup.txt
  set channel [open $reports/gate_${mode}_setup.txt]
  set text [read $channel]
  close $channel
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
  item unconstrained_endpoints:$mode [expr {$unconstrained == 0 ? "pass" : "fail"}] \
    "$unconstrained unconstrained endpoints (reports/gate_${mode}_setup.txt)"

  # The worst slack of the design spans every mode, so each mode's comes from its own scenes.
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach corner $FLOW_CORNERS {
      sta::with_output_to_variable text {
        report_checks -scenes ${mode}_$corner -path_delay $delay -format slack_only -digits 1
      }
      foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_corner $corner
        }
      }
    }
    if {$worst eq ""} {
      item ${check}_slack:$mode fail "no timed path"
    } else {
      item ${check}_slack:$mode [expr {$worst < 0 ? "fail" : "pass"}] "worst $worst at $worst_corner"
    }
  }
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $reports/gate_placement.rpt} message]} {
  item placement_legality fail "$message (reports/gate_placement.rpt)"
} else {
  item placement_legality pass "every cell placed legally"
}

# MACROS
# Each block is placed, upright or mirrored, inside the core and clear of the others.
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] not placed"
  } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] \
      && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  item macro_placement fail "no macros found"
} elseif {[llength $faults] > 0} {
  item macro_placement fail "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
  item macro_placement pass "[llength $macros] macros placed inside the core, none overlapping"
}

# SUPPLIES
# Every supply pin is on a supply net, and each supply net's shapes are in one piece.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
item supply_pins [expr {$open_pins == 0 ? "pass" : "fail"}] "$open_pins supply pins on no net"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file $reports/gate_grid_$name.rpt} message]} {
    item power_grid:$name fail "$message (reports/gate_grid_$name.rpt)"
  } else {
    item power_grid:$name pass "every shape and supply pin joined"
  }
}

# ROUTING
# The detailed route stage writes the router's violations to reports/droute_drc.rpt.
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  item unrouted_nets [expr {$unrouted == 0 ? "pass" : "fail"}] "$unrouted nets with pins and no wire"

  set drc_report $reports/droute_drc.rpt
  if {[catch {open $drc_report} channel]} {
    item router_drc fail "no report $drc_report"
  } else {
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    item router_drc [expr {$violations == 0 ? "pass" : "fail"}] "$violations violations"
  }
} else {
  item unrouted_nets n/a "$stage comes before routing"
  item router_drc n/a "$stage comes before routing"
}

# RESULTS
set channel [open $reports/gate.txt w]
puts $channel [join $items \n]
close $channel
puts [join $items \n]
