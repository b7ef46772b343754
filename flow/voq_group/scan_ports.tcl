# WEST PORTS
# The ports of the top's own chains return to the west edge of the band, and all ports there are placed
# again beside their cells, now that these are placed.
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $PARTITION_MASTER} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}

set west_ports {}
foreach bterm [$block getBTerms] {
  foreach pattern $PINS_WEST {
    if {[string match $pattern [$bterm getName]]} {
      lappend west_ports [$bterm getName]
      foreach pin [$bterm getBPins] {
        $pin setPlacementStatus PLACED
      }
      break
    }
  }
}
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {[[$block getCoreArea] yMin] / double($dbu)}]-[expr {$band_top / double($dbu)}]
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# WEST END
# The region guided the first placement only. Repair buffers join no region, and legalizing would move
# those that it puts inside far away, so the region goes before repair.
odb::dbRegion_destroy [$block findRegion west_end]
