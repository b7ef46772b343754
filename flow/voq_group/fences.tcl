# RING STAGES
# Each stage is fenced into its channel over the partitions' height, so the ring crosses on M6 straight
# from port to stage to port.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $PARTITION_MASTER} {
    lappend partitions [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]

foreach {stage left} $RING_STAGES {
  set west [lindex $partitions $left 1]
  set east [lindex $partitions [expr {$left + 1}] 1]
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$west xMax] + $halo_x}] [$west yMin] [expr {[$east xMin] - $halo_x}] [$west yMax]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$stage." [string map {\\ {}} [$inst getName]]] == 0} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $stage"
  }
  puts "fenced $count cells of $stage"
}
