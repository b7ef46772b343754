# CLOCK TREE
set MIN_CLOCK_ROUTING_LAYER M4
set CLOCK_WIRE_LAYER M5                 ;# the tree's long wires run on M4 and M5
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_SL
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CLOCK_MAX_SKEW 20                   ;# ps, inside the 30 ps that port registers may lie from the mean
set CLOCK_CLUSTER_SIZE 24
set CLOCK_CLUSTER_DIAMETER 40
set AXI_DELAY_BUFFER BUFx4_ASAP7_75t_SL  ;# the chain that balances the AXI tree to clk_core's (posttree.tcl)
set TOP_CLOCK_DELAY_CELL BUFx4_ASAP7_75t_SL  ;# the chain below the top registers' clock mux (pretree.tcl)
set TOP_CLOCK_DELAY_CELLS 10             ;# about 200 ps at SS: the band's registers then come with the ring stages' and the partitions'

# REPAIR
set SETUP_MARGIN 0                      ;# ps; repair with margin churned and was taken back (Partition clock tree 1)
set ECO_SETUP_MARGIN 0
# Setup and hold are repaired on the global routes. Design-rule repair there buffered 51,000 nets for sharper
# edges and lost setup (Top setup 1), so it stays out.
set ROUTE_REPAIR {setup hold}
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}  ;# hold repair only
set HOLD_MARGIN 6                       ;# ps, as in the partition (its late settings)

# ROUTING
set GLOBAL_ROUTE_ADJUSTMENTS {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}
set DETAILED_ROUTE_ITERATIONS 64

# FINISH
set FILL_CELLS {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set PHYSICAL_ONLY_CELLS {FILLER* DECAP* TAPCELL*}

