source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
source tools/analysis.tcl

read_corner_libraries
read_db $::env(TRIAL_DB)
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -global_routing

set_mode func
report_late_registers func_SS $::env(TRIAL_REPORT)
