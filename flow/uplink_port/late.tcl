# CLOCK TREE
# The clk pin is at the south edge and the farthest registers about 590 um from it, so the trunk alone costs
# some 300 ps. Large buffers and wide clusters gave the lowest insertion of the trees tried (Partition clock
# tree 1).
set MIN_CLOCK_ROUTING_LAYER M4
set CLOCK_WIRE_LAYER M5                 ;# the tree's long wires run on M4 and M5
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_BUFFERS {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_MAX_SKEW 30                   ;# ps, the port registers' window about the mean
set CLOCK_CLUSTER_SIZE 30
set CLOCK_CLUSTER_DIAMETER 60

# REPAIR
set SETUP_MARGIN 0                      ;# ps; repair with margin churned and was taken back (Partition clock tree 1)
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}  ;# hold repair only
set HOLD_MARGIN 6                       ;# ps; 10 inserted 20,162 hold buffers, 10.5% of cell area (Partition route 2)
set ECO_SETUP_MARGIN 8                   ;# ps; sign-off reads the in_data ends 5 to 6 ps below the flow's extraction (Partition ECO 2)

# ROUTING
set GLOBAL_ROUTE_ADJUSTMENTS {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}
set DETAILED_ROUTE_ITERATIONS 64

# FINISH
set FILL_CELLS {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set PHYSICAL_ONLY_CELLS {FILLER* DECAP* TAPCELL*}
