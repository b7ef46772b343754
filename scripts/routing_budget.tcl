read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# MACRO ROWS AND PIN CHANNELS
# Rows are the distinct macro heights; a pin channel lies between the two macros of a pair that face each other.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_edges {}
set column_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row_edges [list [$box yMin] [$box yMax]]
  lappend column_edges [list [$box xMin] [$box xMax] [$inst getOrient]]
}
set rows [lsort -unique -integer -index 0 $row_edges]
set columns [lsort -unique -integer -index 0 $column_edges]
set channels {}
foreach {left right} $columns {
  lappend channels [list [lindex $left 1] [lindex $right 0]]
}
set core [$block getCoreArea]
set row_count [llength $rows]

# CUTS
# A gap cut is a vertical line across the gap between two macro rows, at each side of a pin channel's mouth
# and over the middle of each macro; it counts wires that run along the gap. A mouth cut is a horizontal
# line across a pin channel at a macro row's south or north edge, and a row cut crosses the middle of a row;
# they count wires that run north or south.
set gaps {}
set gap_cuts {}
for {set row 0} {$row < $row_count - 1} {incr row} {
  set low [lindex $rows $row 1]
  set high [lindex $rows [expr {$row + 1}] 0]
  set gap "gap [expr {$row + 1}]/[expr {$row + 2}]"
  set lines {}
  set index 0
  foreach channel $channels {
    lappend lines "$gap, channel $index west" [lindex $channel 0]
    lappend lines "$gap, channel $index east" [lindex $channel 1]
    incr index
  }
  foreach column $columns {
    set middle [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
    lappend lines "$gap, over macro at x [um $middle]" $middle
  }
  lappend gaps [list $low $high $lines]
  foreach {name x} $lines {
    lappend gap_cuts [list $name $x $low $high]
  }
}
set levels {}
set mouth_cuts {}
for {set row 0} {$row < $row_count} {incr row} {
  lassign [lindex $rows $row] low high
  set middle [expr {($low + $high) / 2}]
  foreach {place y} [list "south mouth" $low "north mouth" $high middle $middle] {
    set spans {}
    set index 0
    foreach channel $channels {
      lassign $channel west east
      lappend spans "row [expr {$row + 1}] $place, channel $index" $west $east
      incr index
    }
    if {$place eq "middle"} {
      lappend spans "row [expr {$row + 1}] middle, whole width" [$core xMin] [$core xMax]
    }
    lappend levels [list $y $spans]
    foreach {name west east} $spans {
      lappend mouth_cuts [list $name $y $west $east]
    }
  }
}

# TRACKS
# Tracks of a layer between two coordinates, less those that a supply wire of the layer covers.
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc free_tracks {layer_name low high} {
  global block tech supply_boxes
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
    set axis 1
  } else {
    set positions [$grid getGridX]
    set axis 0
  }
  set blocked {}
  foreach {name box} $supply_boxes {
    if {$name ne $layer_name} {
      continue
    }
    set from [lindex $box $axis]
    set to [lindex $box [expr {$axis + 2}]]
    # Rails and straps along the layer's direction take tracks; crossing stubs are ignored.
    if {$to - $from > 2 * [$layer getWidth] + 1 && $axis == 1} {
      continue
    }
    if {$to - $from > 8 * [$layer getWidth] && $axis == 0} {
      continue
    }
    lappend blocked [expr {$from - $half}] [expr {$to + $half}]
  }
  set free 0
  set all 0
  foreach position $positions {
    if {$position <= $low || $position >= $high} {
      continue
    }
    incr all
    set covered 0
    foreach {from to} $blocked {
      if {$position > $from && $position < $to} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr free
    }
  }
  return [list $all $free]
}

# NET KINDS
# A net takes the kind of the register or macro pin that its signal starts from, found back through buffers,
# hold cells and logic, and is marked as a repair or hold net where a cell that placement or routing added
# drives it.
proc register_kind {name} {
  foreach {pattern kind} {
    *read_word* "read data" *u_merge* "row merge" *write_data* "write data" *hold_word* "write data"
    *hold_address* "write data" u_drain.* drain u_buffer.next_page* "page tables" u_buffer.end_* "page tables"
    u_buffer.link_* "page tables" u_buffer.engine_* "page tables"
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

proc source_kind {net depth} {
  global kind_of
  set id [$net getId]
  if {[info exists kind_of($id)]} {
    return $kind_of($id)
  }
  set kind other
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    set kind clock
  } elseif {[$net getName] eq "scan_en" || [string match scan_* [$net getName]]} {
    set kind scan
  } else {
    set driver "NULL"
    set macro_pin ""
    set scan_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
        set scan_only 0
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin [[$iterm getMTerm] getName]
      }
    }
    if {[string match rd_out* $macro_pin]} {
      set kind "read data"
    } elseif {$macro_pin ne ""} {
      set kind "write data"
    } elseif {$scan_only && [llength [$net getITerms]] > 1} {
      set kind scan
    } elseif {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match *u_merge* [$inst getName]]} {
        set kind [register_kind [$inst getName]]
      } elseif {$depth < 8} {
        foreach iterm [$inst getITerms] {
          set input [$iterm getNet]
          if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND CLOCK}} {
            set kind [source_kind $input [expr {$depth + 1}]]
            break
          }
        }
      }
    }
  }
  set kind_of($id) $kind
  return $kind
}

proc added_by {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[string match hold* $name]} {
        return hold
      }
      if {[regexp {^(rebuffer|remap|load_slew|split|wire|max_length)} $name]} {
        return repair
      }
    }
  }
  return ""
}

# CROSSINGS
# Each routed wire of a signal net is tested against every cut; a net counts once per cut and layer.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set kinds {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  array unset crossed
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 - $x0 > $y1 - $y0} {
      set y [expr {($y0 + $y1) / 2}]
      foreach gap $gaps {
        lassign $gap low high lines
        if {$y > $low && $y < $high} {
          foreach {name x} $lines {
            if {$x0 < $x && $x1 > $x} {
              set crossed($name|$layer) 1
            }
          }
        }
      }
    } else {
      set x [expr {($x0 + $x1) / 2}]
      foreach level $levels {
        lassign $level y spans
        if {$y0 < $y && $y1 > $y} {
          foreach {name west east} $spans {
            if {$x > $west && $x < $east} {
              set crossed($name|$layer) 1
            }
          }
        }
      }
    }
  }
  if {[array size crossed] == 0} {
    continue
  }
  set kind [source_kind $net 0]
  set added [added_by $net]
  array unset cut_crossed
  foreach key [array names crossed] {
    incr count($key)
    set cut_crossed([lindex [split $key |] 0]) 1
  }
  foreach name [array names cut_crossed] {
    incr count($name|$kind)
    if {$added ne ""} {
      incr count($name|$added)
    }
  }
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
}

# BUDGET
# One line per cut: nets that cross it on each layer against the free tracks of that layer, and the kinds of
# the nets (a net counts once a cut). Over the macros of a gap only the busiest line is given.
set kinds [lsort $kinds]
set out [open $::env(BUDGET_FILE) w]
puts $out ".. Generated by scripts/routing_budget.tcl from the $::env(FLOW_STAGE) database of $::env(FLOW_RESULTS)."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Cut"
foreach field [concat {"Nets / free tracks" "Use"} $kinds {Repair Hold}] {
  puts $out "     - [string totitle $field 0 0]"
}

proc budget_line {out name layer_pair low high} {
  global count kinds
  set fields {}
  set nets_all 0
  set free_all 0
  foreach layer $layer_pair {
    lassign [free_tracks $layer $low $high] all free
    set nets [expr {[info exists count($name|$layer)] ? $count($name|$layer) : 0}]
    lappend fields "$layer $nets / $free"
    incr nets_all $nets
    incr free_all $free
  }
  puts $out "   * - $name"
  puts $out "     - [join $fields {, }]"
  puts $out "     - [format %.0f%% [expr {100.0 * $nets_all / max($free_all, 1)}]]"
  foreach field [concat $kinds repair hold] {
    puts $out "     - [expr {[info exists count($name|$field)] ? $count($name|$field) : 0}]"
  }
}

proc busiest {names} {
  global count
  set best [lindex $names 0]
  foreach name $names {
    set load 0
    set best_load 0
    foreach layer {M2 M4} {
      if {[info exists count($name|$layer)]} {
        incr load $count($name|$layer)
      }
      if {[info exists count($best|$layer)]} {
        incr best_load $count($best|$layer)
      }
    }
    if {$load > $best_load} {
      set best $name
    }
  }
  return $best
}

foreach gap $gaps {
  lassign $gap low high lines
  set over_macros {}
  foreach {name x} $lines {
    if {[string match "*over macro*" $name]} {
      lappend over_macros $name
    } else {
      budget_line $out $name {M2 M4} $low $high
    }
  }
  budget_line $out [busiest $over_macros] {M2 M4} $low $high
}
foreach cut $mouth_cuts {
  lassign $cut name y west east
  if {[string match "*middle, channel*" $name]} {
    continue
  }
  budget_line $out $name {M3 M5} $west $east
}
close $out
