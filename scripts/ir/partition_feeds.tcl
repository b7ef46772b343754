source flow/$::env(FLOW_LEVEL)/settings.tcl
set feeds_file $::env(IR_FEEDS)

read_db $::env(IR_FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $PARTITION_MASTER} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] stands [$inst getOrient]; only R0 partitions are mapped"
  }
  lappend partitions $inst
}
if {[llength $partitions] == 0} {
  error "no $PARTITION_MASTER in $::env(IR_FEED_DB)"
}

# STACK FEET
# The top's stacks end on the partition's straps with a via from the strap layer up. Each via over a
# partition becomes a feed point of that partition in its own coordinates. A point counts only if it stands
# over every partition, so the partition's check takes the sparsest feed of the four.
array set feeds {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$box getBlockVia] getBottomLayer] getName] ne $PDN_STRAP_LAYER} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set size [expr {max([$box getDX], [$box getDY])}]
      foreach inst $partitions {
        set bounds [$inst getBBox]
        if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
          set location [$inst getLocation]
          lappend feeds([$inst getName]) [list $net [expr {$x - [lindex $location 0]}] \
            [expr {$y - [lindex $location 1]}] $size]
        }
      }
    }
  }
}

set common {}
foreach inst $partitions {
  if {![info exists feeds([$inst getName])]} {
    error "no stack of the top's grid lands on [$inst getName]"
  }
  set points [dict create]
  foreach point $feeds([$inst getName]) {
    dict set points $point 1
  }
  if {$inst eq [lindex $partitions 0]} {
    set common [dict keys $points]
  } else {
    set common [lmap point $common {expr {[dict exists $points $point] ? $point : [continue]}}]
  }
}

set channel [open $feeds_file w]
foreach inst $partitions {
  puts $channel "instance [$inst getName]"
}
foreach point $common {
  lassign $point net x y size
  puts $channel [format "%s %s %.3f %.3f %.3f" $net $PDN_STRAP_LAYER [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($size) / $dbu}]]
}
close $channel
puts "[llength $partitions] partitions, [llength $common] feed points common to all of them, in $feeds_file"
