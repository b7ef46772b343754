set table [lindex $argv 0]
set channel [open $table]
set text [read $channel]
close $channel

set faults {}
array set pins {}
foreach line [split $text \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "neighbour"} {
    continue
  }
  if {[llength $line] != 9} {
    lappend faults "unread line: $line"
    continue
  }
  lassign $line neighbour port bit direction edge layer index x y
  set pins($port) [list $neighbour $edge $layer $x $y]
}
if {[array size pins] == 0} {
  puts "pin order check: no pins in $table"
  exit 1
}

# EDGES
# Every pin that faces a neighbour lies on that neighbour's edge.
array set expected_edge {uplink north downlink south ring_west west ring_east east}
foreach port [lsort [array names pins]] {
  lassign $pins($port) neighbour edge
  regsub {\d+$} $neighbour {} kind
  if {[info exists expected_edge($kind)] && $edge ne $expected_edge($kind)} {
    lappend faults "$port is on the $edge edge, not the $expected_edge($kind)"
  }
}

# RING
# Groups abut along the ring, so bit i of ring_out meets bit i of the east neighbour's ring_in: both must
# stand at the same height on the same layer.
set ring_names {valid}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend ring_names "data\[$bit\]"
}
set matched 0
foreach name $ring_names {
  set west ring_in_$name
  set east ring_out_$name
  if {![info exists pins($west)] || ![info exists pins($east)]} {
    lappend faults "$west or $east is missing"
    continue
  }
  lassign $pins($west) - - west_layer - west_y
  lassign $pins($east) - - east_layer - east_y
  if {abs($west_y - $east_y) > 0.0005 || $west_layer ne $east_layer} {
    lappend faults "$west at y = $west_y um on $west_layer, $east at y = $east_y um on $east_layer"
  } else {
    incr matched
  }
}

if {[llength $faults] > 0} {
  puts "pin order check: FAIL, [llength $faults] faults in $table"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
  exit 1
}
puts "pin order check: PASS, $matched ring bits abut west to east, [array size pins] pins on their edges"
