proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# LIBRARIES
# The first file sets the time unit, so the macros' views come last.
foreach liberty [setting SYNTH_LIBERTY] {
  read_liberty $liberty
}
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEF] {
  read_lef $lef
}

# SOURCES
set source_options [list -top $top]
foreach folder [setting SYNTH_INCLUDES] {
  lappend source_options -include $folder
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend source_options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend source_options -blackbox $module
}
# Modules that keep their borders, so that a late input stays the last select
if {[setting SYNTH_KEEP_MODULES] ne ""} {
  set_keep_hierarchy {*}[setting SYNTH_KEEP_MODULES]
}
read_rtl {*}$source_options {*}[setting SYNTH_SOURCES]

# REGISTERS
# Registers keep their names and values from the source, constant and equal ones included, so that
# the rtl check and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints may source helpers from these folders too.
set sdc_options {}
foreach folder [setting SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# Instantiated clock gates stay, also where their enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ [setting SYNTH_CLOCK_GATE_CELLS ICG*]"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The inner stages guide the equivalence checker. Those of an earlier run would mislead it, so they go first.
set synthesis_options [list -effort [setting SYNTH_EFFORT medium]]
if {[setting SYNTH_STAGES] ne ""} {
  file delete -force [setting SYNTH_STAGES]
  lappend synthesis_options -stages [setting SYNTH_STAGES]
}
synthesize {*}$synthesis_options

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Cells by threshold voltage, macros apart
array set threshold_count {}
set cell_count 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> threshold]} {
    incr threshold_count($threshold)
    incr cell_count
  }
}
set counts [open $reports/synth_thresholds.txt w]
foreach threshold [lsort [array names threshold_count]] {
  puts $counts [format "%-4s %7d %5.1f%%" $threshold $threshold_count($threshold) \
    [expr {100.0 * $threshold_count($threshold) / $cell_count}]]
}
puts $counts [format "%-4s %7d" all $cell_count]
close $counts
write_netlist $netlist
