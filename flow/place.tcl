source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)

foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty $liberty
}
read_db $results/scan.odb
read_sdc $SDC_FILE
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Settings that only the router takes stand with the tools.
foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEVEL PREPLACEMENT
# A level that places partitions fixes some cells by query and holds others in regions. The scan stage
# made the flops anew, so this comes here.
if {[file exists flow/$::env(FLOW_LEVEL)/preplace.tcl]} {
  source flow/$::env(FLOW_LEVEL)/preplace.tcl
}

# FIRST PLACEMENT
# Places the flops for the scan stitch; timing comes after the chains exist.
global_placement -density $PLACE_DENSITY

# SCAN FLOPS
set twin_names {}
foreach {flop twin} $SCAN_CELLS {
  lappend twin_names $twin
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^([^_]+)_} [[$inst getMaster] getName] -> base] && [lsearch -exact $twin_names $base] >= 0} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

set scan_inputs {}
foreach port [get_ports $SCAN_INPUTS] {
  lappend scan_inputs [get_full_name $port]
}
set scan_outputs {}
foreach port [get_ports $SCAN_OUTPUTS] {
  lappend scan_outputs [get_full_name $port]
}
set scan_inputs [lsort -dictionary $scan_inputs]
set scan_outputs [lsort -dictionary $scan_outputs]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  error "scan ports do not pair: $chains inputs, [llength $scan_outputs] outputs"
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
if {$longest > $SCAN_MAX_LENGTH} {
  error "$flop_count scan flops in $chains chains make chains of $longest, over $SCAN_MAX_LENGTH"
}

# CHAIN ORDER
# Each chain takes a vertical strip with an equal share of the flops. It runs north through the
# strip's left half and back south through its right half, so both its ends lie near the south edge,
# where its ports are. Falling-edge flops go last, so that no chain needs a lockup latch.
set flops [lsort -integer -index 0 $flops]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
  set rising {}
  set falling {}
  foreach entry [concat $north $south] {
    set inst [lindex $entry 2]
    if {[string match $SCAN_FALLING_CELLS [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  lappend chain_flops [concat $rising $falling]
}

# STITCH
# The cells that tied the scan outputs low in the netlist are removed once nothing reads them.
set dead_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm [lindex $scan_inputs $chain]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [lindex $scan_inputs $chain]]
    $port connect $net
  }
  set index 0
  foreach inst [lindex $chain_flops $chain] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_$index]
      $output connect $net
    }
    incr index
  }
  set port [$block findBTerm [lindex $scan_outputs $chain]]
  if {[$port getNet] ne "NULL"} {
    lappend dead_nets [[$port getNet] getName]
    $port disconnect
  }
  $port connect $net
}

while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
  }
}

# SCAN PORTS
# Each chain's ports move to the south edge, to the free track of the vertical pin layer nearest below its
# first and last flop. A track is free where no other pin lies within two pitches.
set pin_layer [[ord::get_db_tech] findLayer $IO_PLACER_V]
set pin_tracks [lsort -integer [[$block findTrackGrid $pin_layer] getGridX]]
set pin_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set scan_ports [concat $scan_inputs $scan_outputs]
set taken_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $scan_ports} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [[$block getDieArea] yMin]} {
        lappend taken_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

proc track_clear {track} {
  global taken_x pin_pitch
  foreach other $taken_x {
    if {abs($other - $track) < 2 * $pin_pitch} {
      return 0
    }
  }
  return 1
}

# Searches outward from the track nearest x.
proc free_track {x} {
  global pin_tracks taken_x
  set count [llength $pin_tracks]
  set nearest 0
  for {set index 0} {$index < $count} {incr index} {
    if {abs([lindex $pin_tracks $index] - $x) < abs([lindex $pin_tracks $nearest] - $x)} {
      set nearest $index
    }
  }
  for {set step 0} {$step < $count} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      if {$index >= 0 && $index < $count && [track_clear [lindex $pin_tracks $index]]} {
        set track [lindex $pin_tracks $index]
        lappend taken_x $track
        return $track
      }
    }
  }
  error "no free track on the south edge for a scan port"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [lindex $chain_flops $chain 0]
  set last [lindex $chain_flops $chain end]
  foreach port [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] inst [list $first $last] {
    set x [free_track [lindex [$inst getLocation] 0]]
    place_pin -pin_name $port -layer $IO_PLACER_V -location [list [expr {$x / double($dbu)}] 0] \
      -force_to_die_boundary
  }
}

# LEVEL SCAN PORTS
# A level that places partitions keeps its scan ports on another edge, and frees the cells that it held in
# regions for the first placement.
if {[file exists flow/$::env(FLOW_LEVEL)/scan_ports.tcl]} {
  source flow/$::env(FLOW_LEVEL)/scan_ports.tcl
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $PLACE_DENSITY
estimate_parasitics -placement

# PORT BUFFERS
# Every port but a clock gets a buffer of its own (buffer_bare_ports in flow/timing.tcl).
buffer_ports
puts "port buffers inserted for ports that buffer_ports passes over: [buffer_bare_ports]"

# REPAIR
repair_design -case_ports
repair_timing -setup
puts "port buffers inserted again after repair: [buffer_bare_ports]"

# SCAN ENABLE TREE
# The tree that placement and repair built was uneven (about 25 cells and 2 ns deep inside a partition) and
# missed shift setup across the hierarchy, so it is rebuilt with the same number of levels to every load.
# Repair of the enable's constant nets would make it uneven again, so the tree comes after repair.
set enable_buffer [[lindex [[[$block findBTerm $SCAN_ENABLE] getNet] getITerms] 0] getInst]
foreach iterm [$enable_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_net [$iterm getNet]
  }
}
set loads {}
set inverted_loads {}
set queue [list [list $enable_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set through [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] $through]
        }
      }
      odb::dbInst_destroy $inst
    } elseif {$inverted} {
      lappend inverted_loads $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}
foreach iterm [concat $loads $inverted_loads] {
  $iterm disconnect
}
foreach iterm $loads {
  $iterm connect $enable_net
}

# Loads that took the enable inverted, as some gating logic does, keep one inverter of their own.
set enable_cells {}
if {[llength $inverted_loads] > 0} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $SCAN_ENABLE_INVERTER] scan_enable_inverter]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  foreach iterm [$inverter getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $inverted_net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $enable_net
      lappend loads $iterm
    }
  }
  lassign [[lindex $inverted_loads 0] getAvgXY] found x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  foreach iterm $inverted_loads {
    $iterm connect $inverted_net
  }
  lappend enable_cells $inverter
}
global_connect

# Halves across the longer side until each part fits a buffer
proc enable_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set groups [expr {([llength $entries] + $size - 1) / $size}]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set entries [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set cut [expr {[llength $entries] * ($groups / 2) / $groups}]
  return [concat [enable_groups [lrange $entries 0 [expr {$cut - 1}]] $size] \
    [enable_groups [lrange $entries $cut end] $size]]
}

# Levels from the leaves up
set sinks {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x $y]
}
set level_cell $SCAN_ENABLE_LEAF_CELL
set level_fanout $SCAN_ENABLE_LEAF_FANOUT
set levels 0
while {[llength $sinks] > $SCAN_ENABLE_FANOUT} {
  set next {}
  foreach group [enable_groups $sinks $level_fanout] {
    # At the load nearest the part's centre, which lies in a row; a centre can fall on a macro.
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $group {
      list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 1] [lindex $entry 2]
    }]] 0]
    set x [expr {[lindex $nearest 1] / double($dbu)}]
    set y [expr {[lindex $nearest 2] / double($dbu)}]
    set pins [lmap entry $group {sta::db_to_sta_pin [lindex $entry 0]}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $level_cell -location [list $x $y] \
      -buffer_name scan_enable_tree -net_name scan_enable_tree]
    lappend enable_cells [sta::sta_to_db_inst $buffer]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    lassign [$input getAvgXY] found x y
    lappend next [list $input $x $y]
  }
  set sinks $next
  set level_cell $SCAN_ENABLE_BRANCH_CELL
  set level_fanout $SCAN_ENABLE_FANOUT
  incr levels
}
puts "scan enable tree: [llength $loads] loads, $levels levels, [llength $enable_cells] cells"

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# RESULTS
set reports $results/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max > $reports/place_summary.txt
report_tns >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt

set report [open $reports/place_summary.txt a]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set counts(all) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {_([A-Z]+)$} [$master getName] -> threshold
  incr counts($threshold)
  incr counts(all)
}
puts $report [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach threshold [lsort [array names counts]] {
  puts $report [format "cells %-4s %7d  %5.1f%%" $threshold $counts($threshold) \
    [expr {100.0 * $counts($threshold) / $counts(all)}]]
}
puts $report [format "scan chains %d, longest %d flops" $chains $longest]
close $report
puts [read [open $reports/place_summary.txt]]

write_db $results/place.odb
write_def $results/place.def
