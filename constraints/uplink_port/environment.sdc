# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has only a typical Liberty view, so its own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# A timing view counts the clock port's driver into every arc, so the views are written with timing_view
# set to 1 and no drivers.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
