set tech [$db getTech]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# Instances of a master, keyed by the numbers in their names
proc instances_of {master pattern} {
  set keyed {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set numbers [lrange [regexp -inline $pattern $name] 1 end]
    if {[llength $numbers] == 0} {
      error "[$inst getName] does not match $pattern"
    }
    lappend keyed [list $numbers $inst]
  }
  return [lsort -dictionary -index 0 $keyed]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# GRIDS
# All figures below are in database units.
foreach library [$db getLibs] {
  if {[$library findSite $PLACE_SITE] ne "NULL"} {
    set site [$library findSite $PLACE_SITE]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set track [[$tech findLayer $PARTITION_TRACK_LAYER] getPitch]
set margin [to_dbu $CORE_MARGIN]
set macro_grid [to_dbu $MACRO_GRID]

# OUTLINE
# The real partition sets the outline. Partitions start on the M5 track grid, so the pins of each one lie
# on the top's tracks, and the channel is the widest under the limit that keeps them there.
set partition_master [$db findMaster $PARTITION_MASTER]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set partition_pitch [snap_down [expr {$partition_width + [to_dbu $PARTITION_CHANNEL]}] $track]
set channel [expr {$partition_pitch - $partition_width}]
set partition_x [snap_up [to_dbu $EDGE_MARGIN] $track]
set partition_y [expr {$margin + [snap_up [expr {[to_dbu $BAND_HEIGHT] - $margin}] $row_height]}]

set span [expr {$partition_x + 3 * $partition_pitch + $partition_width + [to_dbu $EDGE_MARGIN] - 2 * $margin}]
set core_width [snap_up $span $site_width]
set span [expr {$partition_y + $partition_height + [to_dbu $EDGE_MARGIN] - 2 * $margin}]
set core_height [snap_up $span $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$margin + $core_width}]] \
    [microns [expr {$margin + $core_height}]]]
source $MAKE_TRACKS

# PARTITIONS
# A row along the north edge, u_port0 at the west, all R0.
set partitions [instances_of $PARTITION_MASTER {(\d+)}]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] instances of $PARTITION_MASTER, expected 4"
}
set index 0
foreach entry $partitions {
  set inst [lindex $entry 1]
  place_fixed $inst [expr {$partition_x + $index * $partition_pitch}] $partition_y R0
  incr index
}

# DOWNLINK BUFFERS
# A buffer's banks are two facing pairs: half 0 mirrored on the left, half 1 on the right, so both turn their
# pins to the channel between them, where the bank's registers stand. The macros stand above a strip of
# rows along the south edge, on the grid where rows and M4 tracks meet. The downlink pins enter that strip,
# where the port registers stand, and each pin channel opens to it as well as to the north.
set buffer_macros [instances_of $BUFFER_MASTER $BUFFER_MACRO_REGEXP]
if {[llength $buffer_macros] != 16} {
  error "found [llength $buffer_macros] instances of $BUFFER_MASTER, expected 16"
}
set buffer_master [$db findMaster $BUFFER_MASTER]
set macro_width [$buffer_master getWidth]
set pair_width [expr {2 * $macro_width + [to_dbu $MACRO_PIN_CHANNEL]}]
set buffer_width [expr {2 * $pair_width}]
set centre [expr {$die_width / 2}]
set macro_y [snap_up [expr {$margin + [to_dbu $PORT_STRIP_HEIGHT]}] $macro_grid]

# Buffers 0 and 1 stand a pin channel east of the calendar macro, whose pins face them, and buffers 2 and 3
# end a halo short of the core's east edge. The crossbar and the clock root take the gap between.
set calendar_width [[$db findMaster $CALENDAR_MASTER] getWidth]
set west [expr {$margin + [snap_up [expr {$calendar_width + [to_dbu $MACRO_PIN_CHANNEL]}] $site_width]}]
set east [expr {$margin + [snap_down [expr {$core_width - [to_dbu $MACRO_ROWS_HALO_X] - 2 * $buffer_width}] \
  $site_width]}]
set buffer_x [list $west [expr {$west + $buffer_width}] $east [expr {$east + $buffer_width}]]
set gap [expr {$east - $west - 2 * $buffer_width}]
if {$gap < [to_dbu $CROSSBAR_WIDTH] || $centre < $west + 2 * $buffer_width || $centre > $east} {
  error "the crossbar gap of [microns $gap] um is under $CROSSBAR_WIDTH um or misses the die's centre"
}
foreach entry $buffer_macros {
  lassign [lindex $entry 0] buffer bank half
  set x [expr {[lindex $buffer_x $buffer] + $bank * $pair_width + $half * ($macro_width + [to_dbu $MACRO_PIN_CHANNEL])}]
  place_fixed [lindex $entry 1] $x $macro_y [expr {$half ? "R0" : "MY"}]
}

# CALENDAR
# At the west end of the band, mirrored so that its pins face the registers east of it.
set calendar {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $CALENDAR_MASTER} {
    lappend calendar $inst
  }
}
if {[llength $calendar] != 1} {
  error "found [llength $calendar] instances of $CALENDAR_MASTER, expected 1"
}
place_fixed [lindex $calendar 0] $margin [snap_up $margin $macro_grid] MY

# TAPS
# Rows are cut around the partitions and macros with a halo, then get end caps and taps.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# CLOCK ROOT
# The six clock muxes are the cells that take clk_core or clk_axi. They stand in one row at the centre of
# the band, beside the clock pins and the crossbar.
set muxes {}
foreach port {clk_core clk_axi} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend muxes [$iterm getInst]
    }
  }
}
set muxes [lsort -unique $muxes]
if {[llength $muxes] != 6} {
  error "found [llength $muxes] cells on clk_core and clk_axi, expected the 6 clock muxes"
}

# A mux that would meet a tap moves on by a site.
set y [expr {$margin + 8 * $row_height}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] <= $y && [$box yMax] > $y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
# In shift each mux switches its group's whole tree, so the muxes stand a supply strap pitch apart, each
# fed by a strap pair of its own rather than all six from one.
set mux_pitch [snap_up [to_dbu $PDN_STRAP_PITCH] $site_width]
set x [expr {$margin + [snap_down [expr {$centre - 3 * $mux_pitch - $margin}] $site_width]}]
foreach name [lsort -dictionary [lmap inst $muxes {$inst getName}]] {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      set x [snap_up [expr {$high - $margin}] $site_width]
      incr x $margin
    }
  }
  place_fixed $inst $x $y R0
  incr x $mux_pitch
}

# PINS
# Each uplink port lies straight above its partition's own pin.
proc place_port {port layer x y} {
  place_pin -pin_name $port -layer $layer -location [list [microns $x] [microns $y]] -force_to_die_boundary
}

set index 0
foreach entry $partitions {
  set inst [lindex $entry 1]
  set origin [lindex [$inst getLocation] 0]
  foreach mterm [$partition_master getMTerms] {
    set name [$mterm getName]
    if {![string match ul_* $name]} {
      continue
    }
    set box [$mterm getBBox]
    place_port "ul${index}_[string range $name 3 end]" $IO_PLACER_V \
      [expr {$origin + ([$box xMin] + [$box xMax]) / 2}] $die_height
  }
  incr index
}

# A bus keeps its bit order along its edge, bit 0 west or south, with the control pins next to bit 0.
proc place_bus {ports layer edge low high} {
  set count [llength $ports]
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set position [expr {round($low + ($index + 0.5) * $step)}]
    switch $edge {
      south {place_port $port $layer $position 0}
      west {place_port $port $layer 0 $position}
      east {place_port $port $layer $::die_width $position}
    }
    incr index
  }
}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# Downlink k below its buffer
foreach buffer {0 1 2 3} {
  set low [lindex $buffer_x $buffer]
  set ports [concat dl${buffer}_valid dl${buffer}_ready dl${buffer}_head [bus dl${buffer}_data 512]]
  place_bus $ports $IO_PLACER_V south $low [expr {$low + $buffer_width}]
}

# Ring across the partitions' height
set low $partition_y
set high [expr {$partition_y + $partition_height}]
place_bus [concat ring_in_valid [bus ring_in_data 512]] $IO_PLACER_H west $low $high
place_bus [concat ring_out_valid [bus ring_out_data 512]] $IO_PLACER_H east $low $high

# Clocks and resets at the south centre, beside the clock root
set x [expr {$centre - ([llength $PINS_CENTRE] - 1) * [to_dbu $PINS_CENTRE_PITCH] / 2}]
foreach port $PINS_CENTRE {
  place_port $port $IO_PLACER_V $x 0
  incr x [to_dbu $PINS_CENTRE_PITCH]
}

# AXI4-Lite, scan and test on the west edge of the band, next to the registers
set west_ports {}
foreach bterm [$block getBTerms] {
  foreach pattern $PINS_WEST {
    if {[string match $pattern [$bterm getName]]} {
      lappend west_ports [$bterm getName]
      break
    }
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:[microns $margin]-[microns $partition_y]
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# RESULTS
# Utilization counts cells, with the scan twins that the scan stage swaps in, over the rows left after the
# partitions, macros and halos are cut out.
array set scan_twin $SCAN_CELLS
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $PARTITION_MASTER} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([^_]+)_(.+)$} [$master getName] -> base library] && [info exists scan_twin($base)]} {
    set twin [$db findMaster $scan_twin($base)_$library]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] - $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set square [expr {double($dbu) * $dbu}]

set report [open $results/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um" [microns $die_width] [microns $die_height] \
  [expr {double($die_width) / $die_height}] [microns $core_width] [microns $core_height]]
puts $report [format "partitions %.3f x %.3f um at y %.3f, x %s um, channels %.3f um" [microns $partition_width] \
  [microns $partition_height] [microns $partition_y] [join [lmap entry $partitions {format %.3f \
  [microns [lindex [[lindex $entry 1] getLocation] 0]]}] ", "] [microns $channel]]
puts $report [format "south band %.3f um, downlink buffers at x %s um" [microns $partition_y] \
  [join [lmap x $buffer_x {format %.3f [microns $x]}] ", "]]
puts $report [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2, rows %.1f um2" \
  [expr {$cell_area / $square}] [expr {$scan_area / $square}] [expr {$macro_area / $square}] \
  [expr {$row_area / $square}]]
puts $report [format "utilization of the rows %.1f%% with scan flops, before taps and repair" \
  [expr {100.0 * ($cell_area + $scan_area) / $row_area}]]
close $report
puts [read [open $results/reports/floorplan.txt]]

write_db $results/floorplan.odb
write_def $results/floorplan.def
