source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)

read_corner_libraries
read_db $results/place.odb
read_modes 0
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The platform's estimate of clock wires takes a lower layer than the tree is routed on.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

set block [ord::get_db_block]

# LEVEL CLOCK PREPARATION
if {[file exists flow/$::env(FLOW_LEVEL)/pretree.tcl]} {
  source flow/$::env(FLOW_LEVEL)/pretree.tcl
}

# TREE
# Built in the functional mode. The skew bound keeps the port registers near the mean arrival that the port
# budgets count from.
set_mode func
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS -max_skew $CLOCK_MAX_SKEW \
  -sink_clustering_size $CLOCK_CLUSTER_SIZE -sink_clustering_max_diameter $CLOCK_CLUSTER_DIAMETER

if {[file exists flow/$::env(FLOW_LEVEL)/posttree.tcl]} {
  source flow/$::env(FLOW_LEVEL)/posttree.tcl
}
source flow/chains.tcl

detailed_placement
check_placement -verbose

# RESULTS
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew > $reports/tree_skew.txt
report_clock_min_period >> $reports/tree_skew.txt
report_scenes $reports/tree_scenes.txt

write_db $results/tree.odb
