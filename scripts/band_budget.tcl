source flow/voq_group/settings.tcl
source flow/voq_group/late.tcl
read_db $::env(BUDGET_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# BAND
# The band runs from the core's south edge to the partitions' south edge.
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $PARTITION_MASTER} {
    set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
  }
}

# CUTS
# A vertical cut through the middle of each downlink buffer's pin channels and of each bank's east macro
# (over the band, and over the strip below the macro alone), three across the crossbar, and x = 320 um.
# Each pin channel also has its mouths, the horizontal cuts across the channel at the macros' top and bottom.
set channels {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $BUFFER_MASTER} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 16} {
  error "found [llength $macros] downlink buffer macros, expected 16"
}
foreach {west east} $macros {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  if {[[lindex $west 1] getOrient] ne "MY" || [[lindex $east 1] getOrient] ne "R0"} {
    error "macros [[lindex $west 1] getName] and [[lindex $east 1] getName] do not face each other"
  }
  lappend channels [list [$west_box xMax] [$east_box xMin] [$west_box yMin] [$west_box yMax] \
    [expr {([$east_box xMin] + [$east_box xMax]) / 2}]]
}

set crossbar_x {}
foreach inst [$block getInsts] {
  if {[string first "u_crossbar." [string map {\\ {}} [$inst getName]]] == 0 && [$inst isPlaced]} {
    lappend crossbar_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  }
}
set crossbar_x [lsort -integer $crossbar_x]
set count [llength $crossbar_x]
if {$count == 0} {
  error "no placed crossbar cells"
}
set crossbar_west [lindex $crossbar_x [expr {$count / 10}]]
set crossbar_east [lindex $crossbar_x [expr {9 * $count / 10}]]

set cuts {}
set index 0
foreach channel $channels {
  lassign $channel low high bottom top middle
  lappend cuts [list "buffer [expr {$index / 2}] bank [expr {$index % 2}] channel" x \
    [expr {($low + $high) / 2}] $band_low $band_high]
  lappend cuts [list "buffer [expr {$index / 2}] bank [expr {$index % 2}] north mouth" y $top $low $high]
  if {$bottom > $band_low + [$block getDbUnitsPerMicron]} {
    lappend cuts [list "buffer [expr {$index / 2}] bank [expr {$index % 2}] south mouth" y $bottom $low $high]
  }
  incr index
}
set index 0
foreach channel $channels {
  lassign $channel low high bottom top middle
  lappend cuts [list "buffer [expr {$index / 2}] bank [expr {$index % 2}] east macro" x $middle $band_low $band_high]
  if {$bottom > $band_low + [$block getDbUnitsPerMicron]} {
    lappend cuts [list "buffer [expr {$index / 2}] bank [expr {$index % 2}] east macro, strip below" x $middle \
      $band_low $bottom]
  }
  incr index
}
lappend cuts [list "crossbar west (10% of its cells)" x $crossbar_west $band_low $band_high]
lappend cuts [list "crossbar middle" x [expr {($crossbar_west + $crossbar_east) / 2}] $band_low $band_high]
lappend cuts [list "crossbar east (90% of its cells)" x $crossbar_east $band_low $band_high]
lappend cuts [list "x = 320 um" x [expr {round(320.0 * $dbu)}] $band_low $band_high]

# BLOCKAGES
# Shapes that take tracks: memory and partition obstructions, and the supply grid's straps and vias, each
# with a flag for the supply.
set layers {M2 M3 M4 M5 M6 M7}
foreach layer $layers {
  set blocked($layer) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer in $layers} {
      lappend blocked($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend blocked($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set shapes {}
      set low_x 1e12
      set low_y 1e12
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq "NULL"} {
          continue
        }
        set low_x [expr {min($low_x, [$shape xMin])}]
        set low_y [expr {min($low_y, [$shape yMin])}]
        lappend shapes $shape
      }
      set origin_x [expr {[$box xMin] - $low_x}]
      set origin_y [expr {[$box yMin] - $low_y}]
      foreach shape $shapes {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          lappend blocked($layer) [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
            [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}] 1]
        }
      }
    }
  }
}

# Tracks of a layer that cross a cut: along a vertical cut the horizontal layers' tracks between low and
# high, along a horizontal cut the vertical layers'. A track is taken where a blockage covers it within
# half a supply strap pitch of the cut, because a wire that passes the cut meets the next strap's stack.
set strap_x {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $PDN_STRAP_LAYER && [$box yMin] < $band_high &&
        [$box dy] > [$box dx]} {
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
set steps {}
foreach left [lrange $strap_x 0 end-1] right [lrange $strap_x 1 end] {
  lappend steps [expr {$right - $left}]
}
if {[llength $steps] == 0} {
  error "no $PDN_STRAP_LAYER straps of VDD in the band"
}
set strap_pitch [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
set window [expr {$strap_pitch / 2}]
proc cut_tracks {layer axis position low high} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set direction [[$::tech findLayer $layer] getDirection]
  if {$axis eq "x" && $direction ne "HORIZONTAL" || $axis eq "y" && $direction ne "VERTICAL"} {
    return {0 0}
  }
  set coordinates [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
  set spans {}
  foreach box $::blocked($layer) {
    lassign $box x0 y0 x1 y1 supply
    set window [expr {$supply ? $::window : 0}]
    if {$axis eq "x" && $x0 <= $position + $window && $x1 >= $position - $window} {
      lappend spans [list $y0 $y1]
    } elseif {$axis eq "y" && $y0 <= $position + $window && $y1 >= $position - $window} {
      lappend spans [list $x0 $x1]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set tracks 0
  set free 0
  foreach coordinate [lsort -integer $coordinates] {
    if {$coordinate < $low || $coordinate > $high} {
      continue
    }
    incr tracks
    set taken 0
    foreach span $spans {
      if {[lindex $span 0] > $coordinate} {
        break
      }
      if {[lindex $span 1] >= $coordinate} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      incr free
    }
  }
  return [list $tracks $free]
}

# NET KINDS
# A net is named after the first unit that its name, driver or loads show. Nets on a hold buffer, and the
# repair buffers' nets, are counted apart, since they come after placement.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_downlink\[(\d)\]\.u_downlink_buffer\.([a-z_]+)(\[(\d)\])?} $name -> buffer register -> bank]} {
    switch $register {
      arrival_data - write_data - hold_data {
        return "buffer $buffer $register"
      }
      g_read {
        return "buffer $buffer read bank $bank"
      }
      g_bank {
        return "buffer $buffer macros"
      }
    }
    return "buffer $buffer control"
  }
  if {[regexp {^g_downlink\[(\d)\]} $name -> buffer]} {
    return "buffer $buffer control"
  }
  if {[regexp {^u_crossbar\.g_out\[(\d)\]} $name -> uplink]} {
    return "crossbar output $uplink"
  }
  foreach {pattern unit} {u_crossbar. "crossbar control" u_ring_stage ring u_axi_registers. registers u_slot_calendar. calendar
      u_test_controller. test dl0_ "downlink 0 port" dl1_ "downlink 1 port" dl2_ "downlink 2 port"
      dl3_ "downlink 3 port" clknet clock scan_ scan} {
    if {[string first $pattern $name] == 0} {
      return $unit
    }
  }
  return ""
}

# A cell whose own name shows no unit, such as a logic or repair cell, takes the unit of a neighbour, over
# eight rounds, through nets of at most 32 pins.
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    set inst_unit($inst) $unit
  }
}
for {set round 0} {$round < 8} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    if {[info exists inst_unit($inst)] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        if {[info exists inst_unit([$other getInst])]} {
          lappend found $inst $inst_unit([$other getInst])
          break
        }
      }
      if {[llength $found] > 0 && [lindex $found end-1] eq $inst} {
        break
      }
    }
  }
  foreach {inst unit} $found {
    set inst_unit($inst) $unit
  }
}

proc is_repair {inst} {
  return [regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output)\d} [$inst getName]]
}

proc net_kind {net} {
  set hold 0
  set partition ""
  set units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] || [string match hold* [$inst getName]]} {
      set hold 1
    }
    if {$master eq $::PARTITION_MASTER} {
      set partition [$inst getName]
    }
    if {[info exists ::inst_unit($inst)]} {
      if {[$iterm isOutputSignal]} {
        set units [linsert $units 0 $::inst_unit($inst)]
      } else {
        lappend units $::inst_unit($inst)
      }
    }
  }
  if {$hold} {
    return "hold buffers"
  }
  set unit [unit_of [$net getName]]
  if {$partition ne "" && $unit eq ""} {
    set unit "to $partition"
  }
  foreach candidate $units {
    if {$unit ne ""} {
      break
    }
    set unit $candidate
  }
  if {$unit eq ""} {
    set unit "other"
  }
  return $unit
}

# DEMAND
# Per cut, nets whose pins lie on both sides (the placed demand, layer free), and where the global route
# has guides, the nets whose guides on a layer cross the cut.
set horizontal {M2 M4 M6}
set vertical {M3 M5 M7}
set index 0
foreach cut $cuts {
  set spans($index) {}
  incr index
}
set guided 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set pins 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  if {$pins < 2} {
    continue
  }
  set guides {}
  set gx0 $x0
  set gy0 $y0
  set gx1 $x1
  set gy1 $y1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set gx0 [expr {min($gx0, [$box xMin])}]
    set gy0 [expr {min($gy0, [$box yMin])}]
    set gx1 [expr {max($gx1, [$box xMax])}]
    set gy1 [expr {max($gy1, [$box yMax])}]
  }
  if {[llength $guides] > 0} {
    set guided 1
  }
  if {$gy0 >= $band_high} {
    continue
  }
  set kind ""
  set repair ""
  set index -1
  foreach cut $cuts {
    incr index
    lassign $cut name axis position low high
    if {$axis eq "x" && ($gx0 >= $position || $gx1 <= $position || $gy0 >= $high || $gy1 <= $low)} {
      continue
    }
    if {$axis eq "y" && ($gy0 >= $position || $gy1 <= $position || $gx0 >= $high || $gx1 <= $low)} {
      continue
    }
    if {$axis eq "x"} {
      set crosses [expr {$x0 < $position && $x1 > $position && $y0 < $high && $y1 > $low}]
    } else {
      set crosses [expr {$y0 < $position && $y1 > $position && $x0 < $high && $x1 > $low}]
    }
    set layer_hits {}
    foreach guide $guides {
      lassign $guide layer bx0 by0 bx1 by1
      if {$axis eq "x"} {
        if {$layer in $horizontal && $bx0 < $position && $bx1 > $position && $by1 > $low && $by0 < $high} {
          lappend layer_hits $layer
        }
      } elseif {$layer in $vertical && $by0 < $position && $by1 > $position && $bx1 > $low && $bx0 < $high} {
        lappend layer_hits $layer
      }
    }
    if {!$crosses && [llength $layer_hits] == 0} {
      continue
    }
    if {$kind eq ""} {
      set kind [net_kind $net]
    }
    if {$crosses} {
      dict incr placed($index) $kind
      dict incr placed($index) all
      if {$repair eq ""} {
        set repair 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [is_repair [$iterm getInst]]} {
            set repair 1
          }
        }
      }
      if {$repair} {
        dict incr placed($index) "(of these, driven by repair buffers)"
      }
    }
    foreach layer [lsort -unique $layer_hits] {
      dict incr routed($index) $layer
    }
    if {[llength $layer_hits] > 0} {
      dict incr routed($index) all
    }
  }
}

# REPORT
set report [open $::env(BUDGET_REPORT) w]
puts $report "Generated by scripts/band_budget.tcl (make band-budget); not edited by hand."
puts $report "database [file tail $::env(BUDGET_DB)], band y [format %.2f [um $band_low]] to [format %.2f [um $band_high]] um"
puts $report "adjustments $GLOBAL_ROUTE_ADJUSTMENTS, supply strap pitch [format %.2f [um $strap_pitch]] um"
array set adjustment $GLOBAL_ROUTE_ADJUSTMENTS
set index 0
foreach cut $cuts {
  lassign $cut name axis position low high
  puts $report ""
  puts $report [format "CUT %s at %s = %.2f um, %.2f to %.2f um" $name $axis [um $position] [um $low] [um $high]]
  set total_free 0
  set total_capacity 0.0
  set line {}
  foreach layer $layers {
    lassign [cut_tracks $layer $axis $position $low $high] tracks free
    if {$tracks == 0} {
      continue
    }
    set capacity [expr {$free * (1.0 - $adjustment($layer))}]
    set used 0
    if {[info exists routed($index)] && [dict exists $routed($index) $layer]} {
      set used [dict get $routed($index) $layer]
    }
    puts $report [format "  %-3s tracks %5d  free %5d  after adjustment %6.0f  global route %5s" $layer $tracks \
      $free $capacity [expr {$guided ? $used : "-"}]]
    incr total_free $free
    set total_capacity [expr {$total_capacity + $capacity}]
  }
  set demand 0
  if {[info exists placed($index)]} {
    set demand [dict get $placed($index) all]
  }
  set routed_all [expr {[info exists routed($index)] && [dict exists $routed($index) all] ? [dict get $routed($index) all] : 0}]
  puts $report [format "  all tracks free %5d  after adjustment %6.0f  nets by pins %5d  by global route %5s" \
    $total_free $total_capacity $demand [expr {$guided ? $routed_all : "-"}]]
  if {[info exists placed($index)]} {
    set kinds {}
    dict for {kind number} $placed($index) {
      if {$kind ne "all"} {
        lappend kinds [list $kind $number]
      }
    }
    foreach entry [lsort -integer -decreasing -index 1 $kinds] {
      puts $report [format "    %-22s %5d" [lindex $entry 0] [lindex $entry 1]]
    }
  }
  incr index
}
close $report
puts [read [open $::env(BUDGET_REPORT)]]
