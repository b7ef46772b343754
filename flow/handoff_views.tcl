source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# CONSTRAINTS OF ONE MODE
# The port budgets of the flat file name the register pin at the mean clock arrival that the constraints'
# procedure picked on this layout, so the file needs neither that procedure nor the other files.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  foreach liberty [corner_libraries SS] {
    read_liberty $liberty
  }
  read_db $results/final.odb
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $SDC_FILE] $mode.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins -digits 4 $out/${DESIGN_NAME}_$mode.sdc
  exit
}

# ONE CORNER
# One corner a session: with several loaded, a model takes delays from the wrong corner. The macros have a
# typical view only, which serves every corner.
set corner $::env(FLOW_CORNER)
foreach liberty [corner_libraries $corner] {
  if {![file exists $liberty]} {
    error "no $corner view $liberty"
  }
  read_liberty $liberty
}
read_db $results/final.odb

# PARASITICS
# The kit gives one set of extraction rules, so the corners' files carry the same resistance and
# capacitance. Where the route left violations the extraction keeps its result despite them, and the file
# is an estimate to that extent (reports/droute_summary.txt gives the count).
source $::env(PLATFORM_DIR)/setRC.tcl
set channel [open $results/reports/droute_summary.txt]
regexp {violations: (\d+)} [read $channel] -> violations
close $channel
if {$violations > 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
write_spef $out/${DESIGN_NAME}_$corner.spef
if {!$::env(HANDOFF_MODEL)} {
  exit
}

# The timer sees the extracted wires only once they are read back, so the model is timed on the very file
# that is handed over.
read_spef $out/${DESIGN_NAME}_$corner.spef

# TIMING MODEL
# The port drivers would count into every arc of the model, so it is written from a copy of the level's
# constraints without their set_driving_cell lines, and the copy is checked for any that is left.
set copy $out/model_constraints_$corner
file delete -force $copy
file mkdir $copy
foreach file [glob [file dirname $SDC_FILE]/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "$file sets a driving cell in a form that the copy can't leave out"
  }
  set channel [open $copy/[file tail $file] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $copy/[file tail $SDC_FILE]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $out/${DESIGN_NAME}_$corner.lib
file delete -force $copy

# The abstract blocks every layer that the level uses over its whole area, so the level above reaches only
# the pins.
if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out/$DESIGN_NAME.lef
}
