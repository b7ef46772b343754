source flow/$::env(FLOW_LEVEL)/settings.tcl
set results $::env(FLOW_RESULTS)

foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty $liberty
}
read_db $results/floorplan.odb

# LEVEL GRID
# A level that places partitions has a grid script of its own, which also writes the results.
if {[file exists flow/$::env(FLOW_LEVEL)/pdn.tcl]} {
  source flow/$::env(FLOW_LEVEL)/pdn.tcl
  exit
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 feed straps over the whole core, which are also the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -spacing $PDN_STRAP_SPACING \
  -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $PDN_STRAP_LAYER]

# MACRO GRID
# The straps cross the macros' M4 supply pins and join them where they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_MASTERS -orient {R0 MY} \
  -halo $MACRO_PLACE_HALO
add_pdn_connect -grid macros -layers [list M4 $PDN_STRAP_LAYER]

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/pdn.odb
write_def $results/pdn.def
