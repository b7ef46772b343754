source flow/$::env(FLOW_LEVEL)/settings.tcl
set results $::env(FLOW_RESULTS)
file mkdir $results/reports

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty $liberty
}
read_verilog $results/synth.v
link_design $DESIGN_NAME
read_sdc $SDC_FILE

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEVEL FLOORPLAN
# A level that places partitions has a floorplan script of its own, which also writes the results.
if {[file exists flow/$::env(FLOW_LEVEL)/floorplan.tcl]} {
  source flow/$::env(FLOW_LEVEL)/floorplan.tcl
  exit
}

# AREA
# Cells count with the scan twins that the scan stage swaps in.
array set scan_twin $SCAN_CELLS
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[lsearch -exact $MACRO_MASTERS [$master getName]] >= 0} {
      lappend macros $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([^_]+)_(.+)$} [$master getName] -> base library] && [info exists scan_twin($base)]} {
    set twin [$db findMaster $scan_twin($base)_$library]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}

# OUTLINE
# The macro columns and pin channels set the width, and the area at the target utilization sets the height.
set macro_master [$db findMaster [lindex $MACRO_MASTERS 0]]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pair_pitch [expr {2 * $macro_width + $MACRO_PIN_CHANNEL + $MACRO_BACK_GAP}]
set core_width [expr {$MACRO_PAIRS * $pair_pitch - $MACRO_BACK_GAP}]

foreach library [$db getLibs] {
  if {[$library findSite $PLACE_SITE] ne "NULL"} {
    set site [$library findSite $PLACE_SITE]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

set core_area [expr {(($cell_area + $scan_area) * $PLACE_GROWTH + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Macro pins stay on the M4 tracks and macro edges on rows, so macros start on a common multiple of both.
set macro_grid 2.16
set row_pitch [expr {ceil(($macro_height + $MACRO_ROW_GAP) / $macro_grid) * $macro_grid}]
set macro_stack [expr {($MACRO_ROWS - 1) * $row_pitch + $macro_height}]
if {$core_height < $macro_stack + 4 * $MACRO_ROWS_HALO_Y} {
  error "core height $core_height um leaves no band beside the $macro_stack um macro stack"
}

set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $MAKE_TRACKS

# MACROS
# Macros are found by master and ordered by the numbers in their names (bank, then slice). Each row holds
# two whole banks. With MACRO_SLICE_PAIRS, slice m of both banks of a row face each other across pair m's
# pin channel, so that a slice's write data and read data run in one column and need no horizontal wire
# across the macros, which block M1 to M4; without it the slices of a bank sit in neighbouring pairs.
set keyed {}
foreach inst $macros {
  set key [string map {\\ {}} [$inst getName]]
  if {$MACRO_ORDER_REGEXP ne ""} {
    set numbers [lrange [regexp -inline $MACRO_ORDER_REGEXP $key] 1 end]
    if {[llength $numbers] == 0} {
      error "macro [$inst getName] does not match $MACRO_ORDER_REGEXP"
    }
    if {$MACRO_SLICE_PAIRS} {
      lassign $numbers bank slice
      set numbers [list [expr {$bank / 2}] $slice [expr {$bank % 2}]]
    }
    set key {}
    foreach number $numbers {
      lappend key [format %06d $number]
    }
  }
  lappend keyed [list $key $inst]
}
set macros {}
foreach entry [lsort -dictionary -index 0 $keyed] {
  lappend macros [lindex $entry 1]
}

set columns [expr {2 * $MACRO_PAIRS}]
if {[llength $macros] != $MACRO_ROWS * $columns} {
  error "found [llength $macros] macros of $MACRO_MASTERS, expected [expr {$MACRO_ROWS * $columns}]"
}

set spare [expr {$core_height - $macro_stack}]
set south_edge [expr {floor(($CORE_MARGIN + $spare * $MACRO_SOUTH_SHARE) / $macro_grid) * $macro_grid}]

# The left macro of a pair is mirrored, so its pins face the right macro's across the channel.
set index 0
foreach inst $macros {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set pair [expr {$column / 2}]
  set right [expr {$column % 2}]
  set x [expr {$CORE_MARGIN + $pair * $pair_pitch + $right * ($macro_width + $MACRO_PIN_CHANNEL)}]
  set y [expr {$south_edge + $row * $row_pitch}]
  set orientation [expr {$right ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  incr index
}

# TAPS
# Rows are cut around the macros with a halo, then get end caps and taps.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# PINS
# The uplink leaves to the north; every other port faces the crossbar and the band to the south.
set north_pins {}
foreach port [get_ports $PINS_NORTH] {
  lappend north_pins [get_name $port]
}
set south_pins {}
foreach port [all_inputs] {
  if {[lsearch -exact $north_pins [get_name $port]] < 0 && [lsearch -exact $PINS_CENTRE [get_name $port]] < 0} {
    lappend south_pins [get_name $port]
  }
}
foreach port [all_outputs] {
  if {[lsearch -exact $north_pins [get_name $port]] < 0} {
    lappend south_pins [get_name $port]
  }
}
foreach pin $PINS_CENTRE {
  place_pin -pin_name $pin -layer $IO_PLACER_V -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# RESULTS
set report [open $results/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2 (%d)" \
  $cell_area $scan_area $macro_area [llength $macros]]
puts $report [format "utilization %.1f%% with scan flops, before taps and repair" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [read [open $results/reports/floorplan.txt]]

write_db $results/floorplan.odb
write_def $results/floorplan.def
