# REGIONS
# Kept through the timing-driven placement, the regions of the strips and macro rows left the uplink flags'
# loop through the drain's control 349 ps short and the repair buffers crowding macro row 1
# (Partition route 5), so only the uplink strip stays.
foreach region [$block getRegions] {
  if {[$region getName] ne "uplink_strip"} {
    odb::dbRegion_destroy $region
  }
}
