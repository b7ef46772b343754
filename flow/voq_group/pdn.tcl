set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 straps in the band, channels and margins. The M8 and M9 mesh spans the die,
# the partitions included, and its M9 straps take the bumps, so they are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -spacing $PDN_STRAP_SPACING \
  -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
set mesh_spacing [expr {$PDN_MESH_PITCH / 2.0 - $PDN_MESH_WIDTH}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $PDN_MESH_WIDTH -spacing $mesh_spacing -pitch $PDN_MESH_PITCH \
    -offset [expr {$mesh_spacing / 2.0}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $PDN_STRAP_LAYER]

# The stacks from M8 to M5 stand only where the straps cross, and are held to a few cut rows, so that
# they take few M6 and M7 tracks from the buses.
add_pdn_connect -grid core -layers [list $PDN_STRAP_LAYER M8] -max_rows $PDN_STACK_ROWS \
  -cut_pitch $PDN_CUT_PITCH_STACK
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_MESH

# PARTITION GRID
# The partitions' M5 straps are their supply pins. The mesh joins them by the same short stacks.
# The partitions' north pins stand on the M5 tracks of their own straps, and the straps of the north strip
# continue those tracks. A strap that came down to the partition's edge left such a pin 0.1 um of M5, and
# the router's way out of it over M6 and M7 left 120 line-end and area violations at the pins (Top route 5).
# The halo keeps the core grid that far off the partitions' north edge; the first row of the strip lies
# above it, so every rail still meets its straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $PARTITION_MASTER -orient R0 \
  -halo [list 0 0 0 $PARTITION_NORTH_KEEPOUT]
add_pdn_connect -grid partitions -layers [list $PDN_STRAP_LAYER M8] -max_rows $PDN_STACK_ROWS \
  -cut_pitch $PDN_CUT_PITCH_STACK

# MACRO GRID
# The M5 straps cross the memories' M4 supply pins and join them where they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_MASTERS -orient {R0 MY} \
  -halo $MACRO_PLACE_HALO
add_pdn_connect -grid macros -layers [list M4 $PDN_STRAP_LAYER]

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# BUMPS
# Bumps stand on a checkerboard of VDD and VSS at the bump pitch. Each one lands on the nearest M9 strap of
# its net, and the list gives the feed points of the drop analysis.
set die [$block getDieArea]
set pitch [expr {round($PDN_BUMP_PITCH * $dbu)}]
array set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && ![$box isVia]} {
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set straps($net) [lsort -integer -unique $straps($net)]
  if {[llength $straps($net)] == 0} {
    error "no M9 straps of $net"
  }
}

set bumps [open $results/reports/bumps.txt w]
set column 0
for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
  set row 0
  for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set nearest [lindex $straps($net) 0]
    foreach strap $straps($net) {
      if {abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    puts $bumps [format "%s M9 %.3f %.3f" $net [expr {double($nearest) / $dbu}] [expr {double($y) / $dbu}]]
    incr row
  }
  incr column
}
close $bumps

write_db $results/pdn.odb
write_def $results/pdn.def
