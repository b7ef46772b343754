# SYNTHESIS
set DESIGN_NAME uplink_port
# The package goes first, as the files are read as one compilation unit. A file in rtl/asap7 stands in for
# the common file of its name, which puts the kit's clock gate in place of the behavioural one.
set VERILOG_FILES rtl/common/voq_pkg.sv
foreach file [lsort [glob rtl/common/*.sv rtl/port/*.sv]] {
  set kit_file rtl/asap7/[file tail $file]
  if {[file exists $kit_file]} {
    set file $kit_file
  }
  if {$file ni $VERILOG_FILES} {
    lappend VERILOG_FILES $file
  }
}
set SDC_FILE constraints/uplink_port/func.sdc
set SYNTH_BLACKBOXES {}
set MACRO_MASTERS {fakeram_256x128}
# Scan flops come from the scan stage, and flops without a scan twin stay out.
set SYNTH_DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF*}
set SYNTH_EFFORT medium
# ul_ready stays the last select of the uplink flag registers, and the bank read data merge row by row
set SYNTH_KEEP_MODULES {ready_select row_merge}

# FLOORPLAN
set CORE_UTILIZATION 62
set PLACE_GROWTH 1.18                  ;# taps, port buffers and repair over the scan netlist, as placed
set CORE_MARGIN 1.08
set PLACE_SITE asap7sc7p5t
set MAKE_TRACKS $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Four rows of eight macros, each row four facing pairs whose pins face across a pin channel.
set MACRO_ROWS 4
set MACRO_PAIRS 4
set MACRO_PIN_CHANNEL 15.12            ;# 12.96 um of rows between the halos for the bank registers
set MACRO_BACK_GAP 0
set MACRO_ROW_GAP 12.96                ;# a corridor of rows between macro rows for horizontal wires
set MACRO_SLICE_PAIRS 1                ;# slice m of a row's two banks across pair m's channel
set MACRO_SOUTH_SHARE 0.78             ;# of the height beside the macros, for ingress and the control
set MACRO_ORDER_REGEXP {g_bank\[(\d+)\]\.g_macro\[(\d+)\]}
set MACRO_PLACE_HALO {1.08 1.08}
set MACRO_READ_HEIGHT 38.34            ;# the macros' read data pins end 36.6 um above their south edge
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08

set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

set IO_PLACER_H M4
set IO_PLACER_V M5
set PINS_NORTH {ul_*}
set PINS_CENTRE {clk}                   ;# south edge centre, below the top's clock root

# POWER GRID
set PDN_RAIL_WIDTH 0.018
set PDN_RAIL_PITCH 0.54
set PDN_STRAP_LAYER M5
set PDN_STRAP_WIDTH 0.12
set PDN_STRAP_SPACING 0.072
set PDN_STRAP_PITCH 5.4
set PDN_STRAP_OFFSET 2.4                ;# midway between macro pin edges, which repeat every 5.4 um

# SCAN
set SCAN_ENABLE scan_en
set SCAN_INPUTS {scan_in[*]}
set SCAN_OUTPUTS {scan_out[*]}
set SCAN_MAX_LENGTH 1200
set SCAN_CELLS {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set SCAN_EXEMPT_CELLS {ICG*}              ;# clock gates
set SCAN_FALLING_CELLS {SDFL*}
set SCAN_NOT_LAST {}                ;# no synchronizer here
set SCAN_ENABLE_LEAF_CELL BUFx4_ASAP7_75t_R
set SCAN_ENABLE_LEAF_FANOUT 24
set SCAN_ENABLE_BRANCH_CELL BUFx8_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 6
set SCAN_ENABLE_INVERTER INVx4_ASAP7_75t_R

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set PLACE_DENSITY 0.60
# The uplink flag registers and their select by ul_ready, held beside the ul_* pins
set UPLINK_STRIP_HEIGHT 5.4
set UPLINK_STRIP_CELLS {u_drain.out_valid* u_drain.out_sop* u_drain.out_end* u_drain.out_stomp* u_drain.out_empty*
  u_drain.out_filler* u_drain.u_ready_select/*}
# The read-ahead FIFO's data and the uplink data register, held between the top macro row and the uplink
# strip
set DRAIN_STRIP_CELLS {u_drain.g_entry*stored_data* u_drain.g_entry*u_entry_gate* u_drain.out_data*}
# Everything else but the banks' own registers, the row merges and the memory test's compares, held below
# the bottom macro row: ingress, the write data register, the buffer's control, queue state and page
# tables, the drain's control, the counters, the registers and the memory test's control. Left free, the
# write data register went to the gap above row 1 and doubled the write data wires through row 1
# (runs/partition_route_5.rst).
set SOUTH_STRIP_CELLS {u_drain.* u_ingress.* u_counters.* u_registers.* u_buffer.[a-fh-qs-vx-z]* u_buffer.recent_*
  u_buffer.write_* u_buffer.u_write_gate* u_buffer.u_mbist.[a-fh-z]* cfg_* core_rst_n* in_ready*}
set PORT_BUFFER_CELL BUFx4_ASAP7_75t_R
set PORT_UNBUFFERED {clk}                  ;# clock ports, whose trees start at the port
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

