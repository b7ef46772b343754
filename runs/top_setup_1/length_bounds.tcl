# LENGTH BOUNDS
# Each net of the outer buses may run 1.2 times its pins' half perimeter and 10 um more.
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
