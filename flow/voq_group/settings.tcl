# SYNTHESIS
set DESIGN_NAME voq_group
# The package goes first, as the files are read as one compilation unit. A file in rtl/asap7 stands in for
# the common file of its name, which puts the kit's clock gate in place of the behavioural one. The partition
# stays a black box.
set VERILOG_FILES rtl/common/voq_pkg.sv
foreach file [lsort [glob rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv]] {
  set kit_file rtl/asap7/[file tail $file]
  if {[file exists $kit_file]} {
    set file $kit_file
  }
  if {$file ni $VERILOG_FILES} {
    lappend VERILOG_FILES $file
  }
}
set SDC_FILE constraints/voq_group/func.sdc
set SYNTH_BLACKBOXES {uplink_port}
set MACRO_MASTERS {fakeram7_64x256 fakeram7_256x32}
# Scan flops come from the scan stage, and flops without a scan twin stay out.
set SYNTH_DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF*}
set SYNTH_EFFORT medium
set SYNTH_KEEP_MODULES {}

# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set MAKE_TRACKS $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set CORE_MARGIN 1.08

# Partitions stand in a row under the north edge, on the M5 tracks, so that their pins meet the top's tracks.
set PARTITION_MASTER uplink_port
set PARTITION_CHANNEL 12.0              ;# the specification's limit, the widest that the tracks allow
set PARTITION_TRACK_LAYER M5
set EDGE_MARGIN 5.4                     ;# west, north and east, for the ring and uplink port buffers
set BAND_HEIGHT 100.0

# Downlink buffers 0 and 1 west of the crossbar and 2 and 3 east of it, each two facing pairs of macros
# above the port strip; the calendar macro at the west end, pins to the east.
set BUFFER_MASTER fakeram7_64x256
set BUFFER_MACRO_REGEXP {g_downlink\[(\d+)\].*g_bank\[(\d+)\]\.g_half\[(\d+)\]}
set CALENDAR_MASTER fakeram7_256x32
set CROSSBAR_WIDTH 90.0                 ;# least gap between buffers 1 and 2 for the crossbar and the clock root
set MACRO_PIN_CHANNEL 21.6              ;# ten macro grid steps, for 1,046 macro pins and their registers
set PORT_STRIP_HEIGHT 10.8              ;# rows under the buffer macros for the downlink port registers
set MACRO_GRID 2.16                     ;# rows and M4 tracks meet every 2.16 um
set MACRO_PLACE_HALO {1.08 1.08}
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08

# The ring stages and the partition to the west of the channel that holds each.
set RING_STAGES {u_ring_stage1 0 u_ring_stage2 2}
# Each drives a partition's width of M6 within the slew limit.
set RING_BUFFER_CELL BUFx12f_ASAP7_75t_R
set RING_INVERTER_CELL INVx13_ASAP7_75t_R

# The crossbar's outputs to the outer partitions, held to the layers over the partitions
set BUS_PARTITIONS {u_port0 u_port3}
set BUS_LAYERS M6-M7
# Each such bus has one repeater a bit in the channel beside its partition (channels counted from the west
# margin, 0), from this many rows above the partition's south edge.
set BUS_REPEATER_GAPS {u_port0 1 u_port3 3}
set BUS_REPEATER_FIRST_ROW 8

# Units held at the west end of the band, and the width of that region
set WEST_UNITS {u_axi_registers u_slot_calendar u_test_controller}
set WEST_END_WIDTH 80.0

set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

set IO_PLACER_H M4
set IO_PLACER_V M5
set PINS_CENTRE {clk_core clk_axi rst_core_n rst_axi_n}
set PINS_CENTRE_PITCH 2.16
set PINS_WEST {axi_* scan_* test_*}     ;# beside the registers at the west end of the band

# POWER GRID
set PDN_RAIL_WIDTH 0.018
set PDN_RAIL_PITCH 0.54
set PDN_STRAP_LAYER M5                  ;# the partitions' own straps continue in the band and channels
set PDN_STRAP_WIDTH 0.12
set PDN_STRAP_SPACING 0.072
set PDN_STRAP_PITCH 5.4
set PDN_STRAP_OFFSET 2.4
set PDN_MESH_WIDTH 2.0                  ;# M8 and M9: two straps of each net in every 12.5 um
set PDN_MESH_PITCH 6.25
# A stack from M8 to M5 stands at each crossing of an M5 strap with an M8 strap of its net, two of each net
# in every 12.5 um. Three cut rows (0.3 um) give the cuts and M6 tracks of one 0.6 um stack of each net.
set PDN_STACK_ROWS 3
set PDN_CUT_PITCH_STACK {0.078 0.1}
set PDN_CUT_PITCH_MESH 0.114
set PDN_BUMP_PITCH 50.0
set PARTITION_NORTH_KEEPOUT 0.9         ;# um of the partitions' north pins that no strap takes (pdn.tcl)

# SCAN
set SCAN_ENABLE scan_en4
set SCAN_INPUTS {}
set SCAN_OUTPUTS {}
for {set chain 128} {$chain < 148} {incr chain} {
  lappend SCAN_INPUTS "scan_in\[$chain\]"
  lappend SCAN_OUTPUTS "scan_out\[$chain\]"
}
set SCAN_MAX_LENGTH 1200
set SCAN_CELLS {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set SCAN_EXEMPT_CELLS {ICG*}              ;# clock gates
set SCAN_FALLING_CELLS {SDFL*}
set SCAN_NOT_LAST {*.u_sync_cell.first_stage*}   ;# synchronizers' first stages end no chain
set SCAN_ENABLE_LEAF_CELL BUFx4_ASAP7_75t_R
set SCAN_ENABLE_LEAF_FANOUT 24
set SCAN_ENABLE_BRANCH_CELL BUFx8_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 6
set SCAN_ENABLE_INVERTER INVx4_ASAP7_75t_R

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.60
set PORT_BUFFER_CELL BUFx4_ASAP7_75t_R
set PORT_UNBUFFERED {clk_core clk_axi test_clk*}  ;# clock ports, whose trees start at the port
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

