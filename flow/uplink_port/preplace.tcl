# UPLINK STRIP
# ul_ready is the last select of the uplink flag registers, so the flags and their select stand in a strip
# along the north edge, beside the ul_* pins. Their other inputs come from registers and have the cycle.
# The region holds through legalization; repair buffers join no region.
set core [$block getCoreArea]
set strip_low [expr {[$core yMax] - round($UPLINK_STRIP_HEIGHT * $dbu)}]
set region [odb::dbRegion_create $block uplink_strip]
odb::dbBox_create $region [$core xMin] $strip_low [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region uplink_strip]

set strip_count 0
foreach inst [$block getInsts] {
  foreach pattern $UPLINK_STRIP_CELLS {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr strip_count
      break
    }
  }
}
if {$strip_count == 0} {
  error "no cell matches the uplink strip's patterns"
}
puts "uplink strip: $strip_count cells in the north [format %.1f $UPLINK_STRIP_HEIGHT] um"
