# REGIONS
# The regions of the strips and macro rows guided the first placement only. Repair buffers join no region,
# and legalizing would move those that it puts inside far away, so these regions go before the timing-driven
# placement and repair. Kept through the timing-driven placement, they left the uplink flags' loop through
# the drain's control 349 ps short and the repair buffers crowding macro row 1 (runs/partition_route_5.rst).
# The uplink strip stays.
foreach region [$block getRegions] {
  if {[$region getName] ne "uplink_strip"} {
    odb::dbRegion_destroy $region
  }
}
