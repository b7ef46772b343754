Runs
====

One line per run that reached a stage. ``signoff.csv`` is written by the sign-off command
(``make signoff-LEVEL SIGNOFF_FLAGS=--record``) with the figures of a level's last recorded whole run; its
record check compares later runs against it. Slack is the worst setup slack at SS with 5% derate and 20 ps
uncertainty; before a clock tree the clocks are ideal. Records of the runs that decided something are in the
files named in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - uplink_port
     - synthesis x 9 (12 to 38 queues)
     - 
     - 
     - 
     - 
     - 
     - 66,909 to 84,055 cells
     - partition_sizing.rst
   * - uplink_port
     - placement, 15 queues
     - -142.9
     - -5,780
     - not timed
     - not run
     - not run
     - 62.2%, 107,817 cells
     - partition_place_1.rst
   * - voq_group
     - placement, global route in a scratch session
     - -33.8
     - -134
     - +30 (ideal)
     - 1,509 tracks
     - not run
     - 161,441 instances
     - top_place_1.rst
   * - uplink_port
     - placement, rebuilt uplink stage
     - -67.4
     - -428
     - +19.5 func, -9.6 shift (ideal)
     - not run
     - not run
     - 61.4%, 100,164 cells
     - partition_place_2.rst
   * - uplink_port
     - placement, flags in a north strip (reverted)
     - -247.9
     - -65,676
     - not read
     - not run
     - not run
     - 62.0%
     - partition_place_2.rst
   * - voq_group
     - placement on the rebuilt partition's abstract
     - -33.8 func, -737.3 shift
     - -134
     - +23.5 (ideal)
     - not run
     - not run
     - 161,441 instances
     - top_place_1.rst
   * - uplink_port
     - placement, flags held in a north strip beside ul_ready (commit 2e9f858)
     - +2.80
     - 0
     - not timed
     - not run
     - not run
     - 61.6%, 102,078 cells
     - partition_cts_1.rst
   * - uplink_port
     - clock tree, eight tree variants in scratch sessions
     - 
     - 
     - 
     - 
     - 
     - insertion 433.8 to 573.2 ps
     - partition_cts_1.rst
   * - uplink_port
     - global route (slices of a bank side by side)
     - -301.8
     - 
     - 18,973 hold buffers
     - 56% of the die, peak 922%
     - not run
     - 
     - partition_route_1.rst
   * - uplink_port
     - placement and global route in a scratch session, slices paired across channels
     - +3.93
     - 0
     - not timed
     - 7% of the die, peak 145%, 104 edges short
     - not run
     - 61%
     - partition_route_1.rst
   * - uplink_port
     - GDS, first pass (route with violations)
     - -18.5 (flow extraction)
     - 24 ends
     - -24.5 at FF; hold cells 10.46% of area
     - 10% of the die, peak 156%, 245 edges short
     - 11,075
     - 63.96%, 112,066 cells
     - partition_route_2.rst
   * - voq_group
     - global route on the partition's clock-tree views, crossbar buses held on M6 and M7 (repair stopped
       after half an hour)
     - -328.1 (before repair)
     - 
     - -396.0 func (before repair)
     - no congestion warning
     - not run
     - 
     - top_route_1.rst
   * - voq_group
     - GDS, first pass on the routed partition's views, no repair on the routes
     - -18.4 (flow extraction); flat -274.1
     - 14 ends
     - -232.6 func, -466.1 shift at SS
     - 4% of the die, peak 196%, 1,890 edges short
     - 12,997
     - SLVT 23.09%, hold cells 0.08%
     - top_route_1.rst
   * - uplink_port
     - GDS, hold margin 6 ps and test-mode budgets read after the tree (route with violations)
     - -38.2 (flow extraction); sign-off -108.0
     - 28 ends (flow)
     - -57.9 at SS, -40.4 at FF (flow); hold cells 8.63% of area
     - 10% of the die, peak 152%
     - 13,014
     - 64%, 106,558 cells
     - partition_route_3.rst
   * - voq_group
     - scratch routes: buses to two or four partitions on M6 and M7, budgets read once or twice
     - -394.9 to -413.8 (global route)
     - 
     - 32,001 to 32,349 hold buffers on the global routes
     - 4 to 5% of the die, peak 194 to 278%
     - not run
     - 
     - top_route_2.rst
   * - voq_group
     - GDS, AXI tree balanced, hold repaired on the global routes
     - -234.2 (flow extraction); flat -386.5
     - 1,000+ ends (flow)
     - -134.3 func at SS (flow); 34,073 hold buffers
     - 5% of the die, peak 263%, 28,474 edges short after repair
     - 33,671
     - 
     - top_route_2.rst
   * - uplink_port
     - whole sign-off run on route 3
     - -108.0 (sign-off)
     - 737 ends
     - -32.6 at SS, -30.2 at FF (sign-off)
     - 
     - 13,014 (route), 362 shorts (LVS)
     - 177.7 mW
     - signoff_2.rst
   * - voq_group
     - whole sign-off run on route 2, killed for lack of memory after 23 checks
     - -223.2 (sign-off)
     - 2,697 ends
     - -14.9 (sign-off)
     - 
     - 33,671 (route)
     - 
     - signoff_2.rst
   * - uplink_port
     - scratch: global route with delay cells for hold, and with gaps of 17.28 to 21.6 um between macro rows
     - -159.7 to -503.8 (global route)
     - 
     - hold cells 5.27% to 7.44% of cell area (5.64% with delay cells alone)
     - gaps cleared; overflow moved into macro row 1's pin channels
     - not run
     - 
     - partition_route_4.rst
   * - uplink_port
     - scratch: delay cells for hold, to fill (eight threads)
     - -37.7 (flow extraction)
     - 24 ends
     - -57.9 at SS (flow); hold cells 5.64%
     - 10% of the die, peak 162%
     - 11,970
     - 
     - partition_route_4.rst
   * - voq_group
     - scratch: global route with delay cells for hold; survey of hold ends before repair
     - -327.9 (global route)
     - 
     - hold cells 10.92%, buffer limit reached
     - 4% of the die, peak 196%, 2,682 edges short
     - not run
     - 
     - top_hold_1.rst
   * - voq_group
     - whole sign-off run on route 2 that finished (record written); the checks printed after 08:24 were
       lost with the machine
     - -223.2 (sign-off)
     - 2,697 ends
     - -14.9 (sign-off)
     - 
     - 33,671 (route); IR 11.04% against 1.6%
     - 894.5 mW
     - signoff_3.rst
   * - uplink_port
     - clean rebuild (delay cells for hold) and whole sign-off run: SIGNOFF OPEN
     - -105.6 (sign-off)
     - 753 ends
     - -30.6 at SS, -25.0 at FF (sign-off)
     - 
     - 11,970 (route), 13,966 (sign-off's router check), 386 shorts (LVS)
     - 177.5 mW
     - signoff_4.rst
   * - voq_group
     - project's IR check on the placed top of a clean rebuild of 4bb11f4, and its func map solved as a SPICE deck
     - 
     - 
     - 
     - 
     - IR 6.44% (func, 1.25 times) against 2.0%, in the band's pin channels; the M8 to M5 stack is the largest step
     - 652.9 mW (1.25 times)
     - top_ir_1.rst
   * - uplink_port
     - reading of the rebuilt partition's route violations and the placement under them; a trial of merge regions to global route (not taken)
     - 
     - 
     - 
     - 
     - 11,940 boxes, nearly all at the mouths of row 3's pin channels 1 and 2, where two rows' merges sit
     - 
     - partition_congestion_1.rst
   * - voq_group
     - whole sign-off run on the clean rebuild of 4bb11f4 (same layouts as signoff_4.rst): SIGNOFF FAIL on six stale pending rows, since brought to its figures
     - -296.3 (sign-off)
     - 2,636 ends
     - -10.8 at FF, -8.1 at SS (sign-off)
     - 
     - 13,977 (route), 16,183 (sign-off's router check), 874 shorts (LVS)
     - 176.7 mW (the top's own; partitions taken as zero)
     - signoff_5.rst
   * - uplink_port
     - whole sign-off run repeated on the same build: SIGNOFF OPEN, same figures
     - -105.6 (sign-off)
     - 753 ends
     - -30.6 at SS (sign-off)
     - 
     - 13,966 (sign-off's router check)
     - 177.5 mW
     - signoff_5.rst
   * - voq_group
     - power, ir and levels run alone after the partition's run: ir 11.03% with the partitions' power drawn at the middle of each strap (tool row)
     - 
     - 
     - 
     - 
     - 
     - 886.7 mW
     - signoff_5.rst
   * - both levels
     - hand-off views, pin tables and the IR check on the final layouts of the rebuild of 4bb11f4
     - 
     - 
     - 
     - 
     - IR 8.90% (top, func, 1.25 times) against 2.0%, partition 1.12% against 1.0%; ring pins abut bit for bit
     - 787.9 mW (1.25 times)
     - handoff_1.rst
   * - voq_group
     - global route of the top with the downlink port registers and the crossbar's reset count (the main build's partition views)
     - -330.6 (flow); downlink inputs -63.7 (99 ends, was -330.0 on 2,069)
     - 1,000+ ends (flow)
     - -18.5 at FF (flow); hold repair at its buffer limit
     - 20,000 markers (capped)
     - not run
     - 74,586 cells synthesized, 22,545 registers
     - rtl_timing_1.rst
   * - uplink_port
     - global route with the drain's registered fit flags and ready copies
     - -344.9 (flow), led by the row merge into the FIFO; the drain's classes -25 to -135 (were -138 to -211)
     - 1,000+ ends (flow)
     - met (flow)
     - 18,120 markers
     - not run
     - 72,603 cells synthesized, 63% after repair
     - rtl_timing_1.rst
   * - uplink_port, voq_group
     - clock trees read level by level; hand-built partition trees in scratch sessions (not taken); partition views with the extracted wires, top rebuilt to the tree
     - -232.7 (top, tree stage, propagated)
     - 
     - -89.8 (top, tree stage)
     - 
     - 
     - top registers 676 ps at SS, partitions' within 12 ps of them; top port window 21.7 ps at SS
     - partition_cts_2.rst
   * - uplink_port
     - routing budget of the rebuilt partition's route; twelve scratch placements with regions, each to a global
       route of the placed database alone
     - +15.05 to -1,764 (placement)
     - 
     - not timed
     - 3,470 to 20,000 markers (committed placement 14,932)
     - not run
     - 
     - partition_route_5.rst
   * - uplink_port
     - global route, control in the south strip, FIFO data north, banks' registers by row side (route 5)
     - -145.2 (global route)
     - 334 ends
     - -16.7 at FF (201 ends); hold cells 6.46% of area
     - 5,480 markers (from 19,815), no router warning
     - not run
     - 61.3%
     - partition_route_5.rst
   * - uplink_port
     - global route, route 5 with the write data register and merge selects left free (route 6, not taken)
     - -92.5 (global route)
     - 464 ends
     - -3.4 at FF (26 ends)
     - 9,036 markers, row 1's channels 0 and 1
     - not run
     - 
     - partition_route_5.rst
   * - uplink_port
     - placement to global route with the scan chains stitched by clock tree, port buffers and an enable
       tree (two cores)
     - -299.9 (global route)
     - 
     - hold cells 5.39% (5.67% before), 41 of them on SI pins only (5,695 before)
     - 19,895 markers (19,815 before, Partition route 5)
     - not run
     - 
     - scan_hold_1.rst
   * - voq_group
     - scratch: global route with hold repair from the clock tree database, chains by clock tree, the
       partition's old views
     - -620.5 (global route, no ``cts`` repair)
     - 
     - hold cells 9.19%, buffer limit reached; 14,677 on SI pins only (18,775 before)
     - 
     - not run
     - 
     - scan_hold_1.rst
   * - voq_group
     - scratch: port strip and 21.6 um pin channels (A), global route with hold repair
     - -337.8 (global route); -83.2 placed
     - 1,000+ ends
     - -72.3 at FF (flow); 32,836 hold buffers
     - 8 gcell edges short before repair; 18,198 markers after
     - not run
     - 160,576 cells placed
     - top_route_3.rst
   * - voq_group
     - scratch: A, outer crossbar buses repeated in the channels, M5 straps every 2.7 um (B), global route with hold repair
     - -493.9 (global route); -50.1 placed
     - 1,000+ ends
     - -38.3 at FF (flow); 31,612 hold buffers
     - 1 gcell edge short before repair; 19,220 markers after
     - not run
     - 154,710 cells placed
     - top_route_3.rst
   * - voq_group
     - global route with hold repair, committed flow: port strip, 21.6 um pin channels, outer buses repeated in the channels (C)
     - -353.1 (global route); -11.2 placed
     - 1,000+ ends
     - -57.7 at FF (flow); 31,883 hold buffers
     - 4 gcell edges short before repair; 15,321 markers after
     - not run
     - 155,014 cells placed
     - top_route_3.rst
   * - voq_group
     - scratch: C with the outer buses' inverters fixed in the crossbar's gap (D), global route with hold repair; not taken
     - -434.4 (global route); -83.2 placed
     - 1,000 ends
     - -4.6 at FF (flow); 31,340 hold buffers
     - 3 gcell edges short after repair; 17,908 markers after
     - not run
     - 152,554 cells placed
     - top_route_3.rst
   * - uplink_port
     - clock tree, chains stitched by clock tree with ends that feed the scan outputs alone; equivalent
       at the tree stage (not with the old chain ends)
     - -406.9 (after the tree)
     - 754 ends
     - 
     - 
     - not run
     - 
     - scan_hold_1.rst
   * - voq_group
     - the same, with the partition's views as they stand; equivalent at the tree stage
     - -883.3 (after the tree)
     - 1,042 ends
     - 
     - 
     - not run
     - 
     - scan_hold_1.rst
   * - uplink_port
     - GDS and whole sign-off run, from 38c44bc
     - +1.5 (sign-off)
     - 
     - -22.4 (sign-off, in_data)
     - 5,404 markers
     - 0 (router), DRC and LVS clean
     - 62.3%
     - signoff_6.rst
   * - voq_group
     - GDS and the sign-off checks other than DRC, from 38c44bc
     - -199.3 (sign-off); flat -203.7
     - 1,346 ends
     - met (sign-off)
     - 15,129 markers
     - 0 (router), LVS clean
     - 9.62% hold cells
     - signoff_6.rst
   * - voq_group
     - gate-level bench on the synthesized and final netlists of the main build, partitions as RTL, from
       424f4cf
     - 
     - 
     - 
     - 
     - 
     - 
     - gatesim_1.rst
   * - voq_group
     - global route with the crossbar's output inverters fixed at its edges, from 142a95c (not taken)
     - -429.5 (groute, against -273.4)
     - 1,001 ends
     - -47.2
     - 14,967 markers
     - not run
     - 
     - top_route_4.rst
   * - uplink_port
     - GDS, inputs counting on 20 ps outside, ports buffered after each repair; sign-off slack, electrical
       and clocks, from 142a95c
     - -11.0 (sign-off, in_data)
     - 209 ends
     - +6.1 (sign-off)
     - 
     - 0 (router)
     - 
     - signoff_7.rst
   * - voq_group
     - GDS and whole sign-off run, from 142a95c
     - -237.8 (sign-off)
     - 1,507 ends
     - -11.6 (sign-off, FF)
     - 15,570 markers
     - 0 (router), DRC and LVS clean
     - 9.92% hold cells
     - signoff_7.rst
   * - uplink_port
     - GDS with the drain engine's fix; sign-off equivalence, slack and electrical, from faff3be
     - met (sign-off)
     - 
     - met (sign-off)
     - 
     - 0 (router)
     - 62%
     - signoff_7.rst
   * - voq_group
     - detailed route on B's views (build C), from 4a22990; ECO not run
     - -237.9 (flow gate)
     - 
     - -44.7 (flow, SS)
     - 15,396 markers
     - 133 (router)
     - 
     - top_route_5.rst
   * - voq_group
     - GDS with the north strip's straps kept 0.9 um off the partitions' pins, from 2ea91b5
     - -251.8 (flow)
     - 1,000+ ends
     - -0.8 (flow, FF)
     - 15,414 markers
     - 0 (router)
     - 
     - top_route_5.rst
   * - voq_group
     - whole sign-off run on the layout of Top route 5, from 2ea91b5; the project's checks on it
     - -232.6 (sign-off)
     - 1,871 ends
     - met (sign-off)
     - 15,414 markers
     - 0 (router), DRC and LVS clean
     - 10.60% hold cells
     - signoff_8.rst
   * - uplink_port
     - GDS with the drain engine's withdrawal and page-crossing fixes, from d85131c; flow gate
     - +1.1 (flow gate)
     - 
     - +5.8 (flow gate, FF)
     - 
     - 0 (router)
     - 62%, 72,611 cells
     - drain_fix_1.rst
   * - uplink_port
     - whole sign-off run on that layout (checks reported by the time of landing)
     - -4.0 (sign-off, in_data)
     - 3 ends
     - met (sign-off)
     - 
     - 0 (router), LVS clean
     - 4.32% hold cells
     - signoff_9.rst
   * - voq_group
     - GDS on those views, from d85131c; flow gate
     - -240.2 (flow gate)
     - 1,000+ ends
     - -11.1 (flow gate, FF)
     - 15,686 markers
     - 0 (router)
     - 
     - drain_fix_1.rst
   * - voq_group
     - flow gate on the routed database of Drain fix 1, before the ECO (CI's gate from now on)
     - -240.1 (flow gate)
     - 
     - -48.2 (flow gate, SS)
     - 15,686 markers
     - 0 (router)
     - 
     - ci_time_1.rst
   * - uplink_port
     - GDS with a 10 ps setup margin in the ECO, from the clock tree of Drain fix 1; sign-off slack only
     - +10.8 (sign-off)
     - 
     - -2.2 (sign-off, FF, in_data)
     - 
     - 0 (router)
     - 
     - partition_eco_1.rst
   * - uplink_port
     - the same with a 6 ps margin; not taken
     - +5.5 (sign-off)
     - 
     - -2.1 (sign-off, FF, in_data)
     - 
     - 0 (router)
     - 
     - partition_eco_1.rst
   * - voq_group
     - whole sign-off run on the layout of Drain fix 1 (SIGNOFF FAIL, 21 checks pass); the project's checks
       on it
     - -230.6 (sign-off)
     - 2,522 ends
     - -7.0 (sign-off, FF, capture)
     - 15,686 markers
     - 0 (router), DRC and LVS clean
     - 10.55% hold cells
     - signoff_10.rst
   * - uplink_port
     - GDS, Drain fix 2 (RTL of commit f117823) with the ECO's setup margin of 0; the command's slack check
     - -5.6 (sign-off)
     - -93.1 (sign-off), 52 ends
     - +6.6 (sign-off, FF)
     - 
     - 0 (router)
     - 101,033 cells, 63%
     - partition_eco_2.rst
   * - uplink_port
     - GDS, Drain fix 2 with the ECO's setup margin of 8 ps, the partition of record; the command's slack
       check
     - +5.4 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 
     - 0 (router)
     - 101,023 cells, 6.43% hold cells
     - partition_eco_2.rst
   * - voq_group
     - GDS, Drain fix 2 on the partition of record; the command's slack and electrical checks and the
       project's layout check
     - -363.0 (sign-off)
     - -124.6 ns (sign-off), 2,423 ends
     - +0.1 (sign-off, FF, func)
     - 16,891 markers
     - 0 (router)
     - 175,554 cells, 9.82% hold cells
     - drain_fix_2.rst
   * - uplink_port
     - whole sign-off run on the layout of Drain fix 2 (SIGNOFF PASS, 27 checks)
     - +5.4 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 
     - 0 (router), DRC and LVS clean
     - 72,746 synthesized cells
     - signoff_11.rst
   * - voq_group
     - global route x 6 from the clock tree of Drain fix 2: route repair, bus legs, length bounds and two
       combinations; best, all three: -329.3 ps (Drain fix 2's own: -425.1)
     - -329.3
     - -70.6 ns (late registers)
     - -69.3 (FF)
     - 16,212 markers
     - not routed
     - 
     - top_setup_1.rst
   * - voq_group
     - whole sign-off run on the layout of Drain fix 2: SIGNOFF FAIL, 22 passed; sdc, exceptions,
       constrained and clocks fail only on their stale pending rows; slack, electrical and ir open
     - -363.0 (sign-off)
     - -124.6 ns (sign-off), 2,423 ends
     - met (sign-off)
     - 
     - DRC and LVS clean
     - 880 mW with the partitions
     - signoff_12.rst
   * - uplink_port
     - whole sign-off run on the layout of Drain fix 2 with the bench of commit 8a1d377 (SIGNOFF PASS, 27
       checks; mutants 27 of 30 and 19 of 20)
     - +5.4 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 
     - 0 (router), DRC and LVS clean
     - 72,746 synthesized cells
     - signoff_13.rst
   * - voq_group
     - tree, global and detailed route from the placement of Drain fix 2: the band's sinks behind one delay
       chain, Top setup 1's three route changes, no last route round; then pin-edge strips (38 violations)
     - -134.9 (routed)
     - 
     - -34.0 (SS), -30.1 (FF)
     - 15,498 markers
     - 94 (router)
     - not finished
     - top_setup_2.rst
   * - voq_group
     - the same tree with bus legs and route repair only, through ECO and GDS: clean, but the ring's stage
       registers 67.8 ps before the port registers' mean and flat hold -17.2 ps at FF; not taken
     - -252.5 (flow and flat)
     - -69.9 ns (flat, 3,003 ends)
     - +0.8 (FF, flow); -17.2 (flat, FF)
     - 16,654 markers
     - 0 (router)
     - 173,508 cells, SLVT 27.25%
     - top_setup_2.rst
