# Sourced as flow/voq_group/preroute.tcl, with ROUTE_REPAIR {setup hold} and PIN_EDGE_KEEPOUT {2.0 3.0} in
# flow/voq_group/late.tcl. The clean route of Top setup 2 ran the band legs alone; the routes with violations
# added the length bounds, and the last of them the pin edges.
source flow/voq_group/buses.tcl
source tools/analysis.tcl

# BAND LEGS
# Only the kept nets of the outer buses, from the crossbar's output inverter through the channel repeater to
# the pin, stay on M6 and M7. Over the buffer macros M6 is the band's only free horizontal layer, and the legs
# from the crossbar's register to that inverter detoured there (Top setup 1).
proc bus_kept_nets {block partitions} {
  set nets {}
  foreach partition $partitions {
    foreach iterm [[$block findInst $partition] getITerms] {
      if {![string match in_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        lappend nets [$net getName]
        set driver "NULL"
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set kept_bus_nets [bus_kept_nets $block $BUS_PARTITIONS]
set band_legs {}
foreach net $crossbar_bus_nets {
  if {$net ni $kept_bus_nets} {
    lappend band_legs $net
  }
}
release_net_layers $band_legs
puts "bus legs: [llength $kept_bus_nets] kept nets held, [llength $band_legs] band legs released"

# LENGTH BOUNDS
# Each bus net may run 1.2 times its pins' half perimeter and 10 um more, so that the router takes the buses
# first and repair sees their wires at about their length.
set dbu [$block getDbUnitsPerMicron]
set bounded 0
foreach name $crossbar_bus_nets {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  bound_net_length $name [expr {1.2 * $span + 10.0}]
  incr bounded
}
puts "length bounds: $bounded bus nets"

# PIN EDGES
# Repair on the global routes put its buffers against the buffer macros' pin edges, where the macros' pins
# and the wires that drop off the macros into the channels need the tracks, and the detailed route left 94
# violations there (Top setup 2). A strip along each pin edge, from the core's foot to the macro's top, takes
# no new cell from here on. The strip is cut row by row around the fixed end caps and taps.
lassign $PIN_EDGE_KEEPOUT inside outside
set inside [expr {round($inside * $dbu)}]
set outside [expr {round($outside * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $BUFFER_MASTER} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set low [expr {[$box xMax] - $inside}]
    set high [expr {[$box xMax] + $outside}]
  } else {
    set low [expr {[$box xMin] - $outside}]
    set high [expr {[$box xMin] + $inside}]
  }
  set taken {}
  foreach fixed $fixed_boxes {
    lassign $fixed x0 y0 x1 y1
    if {$x1 > $low && $x0 < $high && $y0 < [$box yMax]} {
      lappend taken $fixed
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set bottom [$row_box yMin]
    set top [$row_box yMax]
    if {$top > [$box yMax] || [$row_box xMax] < $low || [$row_box xMin] > $high} {
      continue
    }
    set spans [list [list $low $high]]
    foreach fixed $taken {
      lassign $fixed x0 y0 x1 y1
      if {$y1 <= $bottom || $y0 >= $top} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span start end
        if {$x1 <= $start || $x0 >= $end} {
          lappend cut $span
          continue
        }
        if {$x0 > $start} {
          lappend cut [list $start $x0]
        }
        if {$x1 < $end} {
          lappend cut [list $x1 $end]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      odb::dbBlockage_create $block [lindex $span 0] $bottom [lindex $span 1] $top
      incr strips
    }
  }
}
puts "pin edges: $strips row pieces kept free of new cells"
