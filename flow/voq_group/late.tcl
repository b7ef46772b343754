# CLOCK TREE
set MIN_CLOCK_ROUTING_LAYER M4
set CLOCK_WIRE_LAYER M5                 ;# the tree's long wires run on M4 and M5
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_SL
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CLOCK_MAX_SKEW 20                   ;# ps, inside the 30 ps that port registers may lie from the mean
set CLOCK_CLUSTER_SIZE 24
set CLOCK_CLUSTER_DIAMETER 40
set AXI_DELAY_BUFFER BUFx4_ASAP7_75t_SL  ;# the chain that balances the AXI tree to clk_core's (posttree.tcl)

# REPAIR
set SETUP_MARGIN 0                      ;# ps; repair with margin churned and was taken back (Partition clock tree 1)
set ECO_SETUP_MARGIN 0
# The first two tries of full repair on the top's global routes ran over half an hour without an end; a route
# with no repair there left every hold path unrepaired (Top route 1). The top repairs hold only.
set ROUTE_REPAIR {hold}
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}  ;# hold repair only
set HOLD_MARGIN 6                       ;# ps, as in the partition (its late settings)

# ROUTING
set GLOBAL_ROUTE_ADJUSTMENTS {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}
set DETAILED_ROUTE_ITERATIONS 64

# FINISH
set FILL_CELLS {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set PHYSICAL_ONLY_CELLS {FILLER* DECAP* TAPCELL*}

