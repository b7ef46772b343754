source flow/voq_group/buses.tcl
