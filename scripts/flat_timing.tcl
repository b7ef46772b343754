set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set instances $::env(FLAT_PARTITION_INSTANCES)
set summary [open $::env(FLAT_SUMMARY) w]
set failures 0

proc say {line} {
  global summary
  puts $line
  puts $summary $line
}

proc report {item measured limit verdict} {
  global failures corner mode
  say [format "%-3s %-8s %-12s %-100s %-26s %s" $corner $mode $item $measured $limit $verdict]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

proc finish {} {
  global summary failures
  say [expr {$failures ? "$failures items failed" : "all items passed"}]
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

proc detail {lines} {
  foreach line [lrange $lines 0 9] {
    say "    $line"
  }
  if {[llength $lines] > 10} {
    say "    and [expr {[llength $lines] - 10}] more"
  }
}

# Runs the body in the caller's scope and returns what the tool printed, which also goes to the log. An
# error comes back with the tool's own error lines.
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    set errors [regexp -all -inline -line {^\[ERROR .*$} $text]
    error [expr {[llength $errors] ? [join $errors {; }] : $message}]
  }
  return $text
}

# LIBERTY
# Kit cells of this corner; the macros have only their typical view.
if {[catch {
  capture {
    foreach liberty $::env(FLAT_LIBS) {
      read_liberty $liberty
    }
  }
} message]} {
  report liberty "cannot read: $message" "every file read" FAIL
  finish
}

# NETLISTS
# The partition netlist defines the module that the top instantiates, so each instance links to the
# partition's own cells.
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
if {[catch {
  capture {
    read_verilog $top_netlist
    read_verilog $partition_netlist
    if {![link_design $top]} {
      error "link_design $top failed"
    }
  }
} message]} {
  report netlists "cannot read $top_netlist with $partition_netlist: $message" "both read and linked" FAIL
  finish
}

set faults {}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    lappend faults "$instance missing"
  } elseif {[get_property $cell ref_name] ne $partition} {
    lappend faults "$instance is [get_property $cell ref_name]"
  } elseif {![get_property $cell is_hierarchical] || [llength [get_cells -quiet $instance/*]] == 0} {
    lappend faults "$instance is an empty box"
  }
}

# A cell without a timing view passes no path. Only physical cells, which connect nothing, may lack one.
set physical 0
set blind {}
foreach cell [sta::network_leaf_instances] {
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    lappend blind "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
  } else {
    incr physical
  }
}
set leaves [sta::network_leaf_instance_count]
set measured "$leaves cells, [expr {$leaves - $physical}] timed; [join $instances {, }] as $partition"
if {[llength $faults] || [llength $blind]} {
  report netlists "$measured; [llength $faults] instances wrong, [llength $blind] cells blind" \
    "every cell timed" FAIL
  detail [concat $faults $blind]
} else {
  report netlists $measured "every cell timed" PASS
}

# PARASITICS
# The top's file, then the partition's once for each instance. Every warning of the reader is a name of the
# file that the netlist lacks, or a value that it could not take.
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set spef_limit "every loaded net annotated"
set missing {}
foreach file [list $top_spef $partition_spef] {
  if {$file ne "" && ![file readable $file]} {
    lappend missing $file
  }
}
if {$top_spef eq "" || $partition_spef eq ""} {
  report parasitics "none given: wires count as zero" $spef_limit FAIL
} elseif {[llength $missing]} {
  report parasitics "no file [join $missing { or }]: wires count as zero" $spef_limit FAIL
} elseif {[catch {
  set spef_log [capture {
    read_spef $top_spef
    foreach instance $instances {
      read_spef -path $instance $partition_spef
    }
  }]
} message]} {
  report parasitics "cannot read $top_spef or $partition_spef: $message" $spef_limit FAIL
} else {
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $spef_log]
  set annotation [capture {
    report_parasitic_annotation -report_unannotated
  }]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    report parasitics "cannot read report_parasitic_annotation" $spef_limit FAIL
  } else {
    # A driver with no net or no load, such as an unused input port, has nothing to extract.
    set bare {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
        continue
      }
      set driver [get_ports -quiet $name]
      if {$driver eq ""} {
        set driver [get_pins -quiet $name]
      }
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      set net_report [capture {
        report_net $net
      }]
      if {![regexp {Number of loads: (\d+)} $net_report -> loads] || $loads > 0} {
        lappend bare $name
      }
    }
    set measured "$top_spef, $partition_spef x [llength $instances]; [llength $bare] loaded drivers bare"
    append measured ", [llength $warnings] warnings"
    if {[llength $bare] || [llength $warnings]} {
      report parasitics $measured $spef_limit FAIL
      detail [concat $warnings $bare]
    } else {
      report parasitics $measured $spef_limit PASS
    }
  }
}

# CONSTRAINTS
# The mode's constraints as the sign-off configuration lists them, read from the project's root. Port budgets
# count from the mean clock arrival once the tree is built.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set sdc_limit "read, every object found"
if {[catch {
  set sdc_log [capture {
    foreach sdc $::env(FLAT_SDC) {
      source $sdc
    }
  }]
} message]} {
  report constraints "cannot read $::env(FLAT_SDC): $message" $sdc_limit FAIL
  finish
}
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|no valid objects|matches nothing).*$} $sdc_log]
if {[llength $unmatched]} {
  report constraints "$::env(FLAT_SDC), [llength $unmatched] warnings of objects not found" $sdc_limit FAIL
  detail $unmatched
} else {
  report constraints "$::env(FLAT_SDC)" $sdc_limit PASS
}

# The partition's own constraints give its macros the 10% derate of a typical-only view. The top's constraints
# never see those macros, so the derate is given again here for every such macro.
set derate $::env(FLAT_TYPICAL_DERATE)
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set_timing_derate -cell_delay -early [expr {1 - $derate}] [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late [expr {1 + $derate}] [get_lib_cells */$macro]
}

set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# CLOCKS
# Clocks are propagated through the built tree. A placed netlist has no tree, and is timed with ideal clocks
# only while the flow stops there.
set clocks [all_clocks]
if {$propagated} {
  foreach clock $clocks {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set clock_log [capture {
  check_setup -no_clock -verbose
}]
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $clock_log -> unclocked
set names [lmap clock $clocks { get_name $clock }]
set measured "[expr {$propagated ? "propagated" : "ideal"}], $unclocked register clock pins unclocked"
append measured "; [llength $clocks] clocks: [join $names {, }]"
if {!$propagated || $unclocked > 0 || [llength $clocks] == 0} {
  report clocks $measured "propagated, every register clocked" FAIL
  detail [lmap line [regexp -all -inline -line {^  \S+$} $clock_log] { string trim $line }]
} else {
  report clocks $measured "propagated, every register clocked" PASS
}

# SLACK
# Setup takes recovery and clock gating setup with it, and hold takes removal and clock gating hold.
set report_file $::env(FLAT_REPORT)
set channel [open $report_file w]
puts $channel "Flat timing of $top with [join $instances {, }] as $partition, mode $mode, corner $corner"
puts $channel "Netlists $top_netlist and $partition_netlist"
puts $channel "Parasitics [expr {$top_spef eq "" ? "none" : "$top_spef and $partition_spef"}]"
puts $channel "Clocks [expr {$propagated ? "propagated" : "ideal"}]"
close $channel
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    report $check "no timed path" ">= 0 ps" FAIL
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set measured [format "worst %.1f ps, total %.1f ps, %d of %d endpoints failing" $worst $total $failing \
    [sta::endpoint_count]]
  report $check $measured ">= 0 ps" [expr {$worst < 0 ? "FAIL" : "PASS"}]

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
  if {$failing > 0} {
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
      -format end -digits 1 >> $report_file
  }
}
say "worst paths in $report_file"

finish
