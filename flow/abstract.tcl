source flow/$::env(FLOW_LEVEL)/settings.tcl
set results $::env(FLOW_RESULTS)
set corner $::env(FLOW_CORNER)
set views $results/views
file mkdir $views

# One corner a session: with several loaded, a model takes delays from the wrong corner. The macros have
# one view only, so it serves every corner.
foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty [string map [list _SS_ _${corner}_] $liberty]
}
read_db $results/$::env(FLOW_VIEW_SOURCE).odb

# The model leaves out the port drivers, which would otherwise count into every arc. Once the tree is built,
# the model carries its insertion delay, and once the level is routed, its extracted wires.
set source $::env(FLOW_VIEW_SOURCE)
set ::timing_view 1
set ::clock_tree_built [expr {$source ni {floorplan pdn scan place}}]
read_sdc $SDC_FILE
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source in {route eco final}} {
  # Where the route left violations the extraction keeps its result despite them, and the model is an
  # estimate to that extent (reports/droute_summary.txt gives the count).
  # The timer takes the extracted wires only from SPEF, so they are written and read back.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $results/abstract_$corner.spef
  read_spef $results/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $views/${DESIGN_NAME}_$corner.lib

# The abstract blocks every layer that the level uses over its whole area, so the level above reaches
# only the pins.
if {$corner eq [lindex $::env(FLOW_VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
}
