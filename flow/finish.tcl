source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/late.tcl
source flow/timing.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

read_corner_libraries
read_db $results/eco.odb
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl

# FILL
# Every gap in the rows gets a filler, which the kit's rules ask for. Rows of each threshold voltage take
# that flavour's cells, so every name in the settings comes in each flavour that the design uses.
set fill_masters {}
foreach name $FILL_CELLS {
  foreach flavour {R L SL} {
    set master [regsub {_(R|L|SL)$} $name _$flavour]
    if {[[ord::get_db] findMaster $master] ne "NULL" && $master ni $fill_masters} {
      lappend fill_masters $master
    }
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# RESULTS
# Where the route left violations the extraction keeps its result despite them (reports/droute_summary.txt).
set channel [open $reports/droute_summary.txt]
regexp {violations: (\d+)} [read $channel] -> violations
close $channel
if {$violations > 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
# The timer takes the extracted wires only from SPEF, so they are read back.
write_spef $results/final.spef
read_spef $results/final.spef
report_scenes $reports/final_scenes.txt
foreach mode $FLOW_MODES {
  set_mode $mode
  report_checks -scenes ${mode}_SS -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/final_setup_$mode.txt
  report_checks -scenes ${mode}_FF -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/final_hold_$mode.txt
}
set_mode func
report_clock_skew > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

write_db $results/final.odb
write_def $results/final.def
# The netlist leaves out the cells without logic.
write_verilog -remove_cells $PHYSICAL_ONLY_CELLS $results/final.v
