Top route 2: AXI tree balanced, hold repaired on the global routes, test-mode budgets that follow the tree
==========================================================================================================

The top ``voq_group`` taken through every stage to GDS by the committed flow (top build of 21:49 to 22:04,
commits 55d628b to d992261) on the views of Partition route 3. Slack
is at SS with 5% derate; after routing it comes from the flow's own extraction of a layout with routing
violations, so those figures are estimates.

Changes against top route 1, and what decided them:

- ``reset_sync``'s bypass built from an inverter and an AND-OR cell (the crossing check of sign-off 1; see
  the plan, RTL freeze).
- clk_axi balanced to the top's clk_core registers. On the first top's tree, a scratch session measured
  the registers' mean arrival at FF: clk_core 374.6 ps, clk_axi 215.6 ps in func mode, but 482.0 against
  473.0 ps in capture mode, where test_clk4 feeds both muxes and its own tree already allows for the trees
  below them. A chain below the AXI mux alone balanced func mode and would have put capture mode out by
  165 ps, so the tree stage now adds a chain below the mux for capture mode (1 buffer in this run) and one on
  clk_axi's own way in for func mode (9 buffers: 234.0 to 352.6 ps against 358.3 ps). The first chain's
  first buffer is added whenever the AXI registers are early at all, so it may overshoot by more than half a
  buffer (here 4.1 ps late against 3.6 ps); a weakness, left as it is.
- Hold repaired on the global routes (hold alone: ``ROUTE_REPAIR {hold}``), with a margin of 6 ps.
- Every mode's constraints read twice in the flow (commit 56f7058). In scratch routes of the first top's
  placement, the test modes' port budgets had counted from the clock's edge at the port: shift hold at FF
  read -462.5 ps from ``scan_in[129]``, -58.8 ps with the second read.
- Functional inputs in test modes arrive 2 ns after their group's edge (commit 948b03e).

Scratch routes of the first top's placement (copies of the flow in scratch folders, 4 threads each):

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold buffers on the global routes
     - GRT-9012 after repair
   * - Crossbar buses to partitions 0 and 3 on M6 and M7 (as committed)
     - 32,349
     - 5% of the die, peak 194%
   * - Buses to all four partitions on M6 and M7
     - 32,245
     - 5% of the die, peak 278%, 28,743 gcell edges short
   * - As committed, budgets read twice
     - 32,113
     - not read
   * - All four, budgets read twice
     - 32,001 (limit reached at 7,048 ends with 10 ps margin)
     - 5% of the die, peak 197%

The buses to partitions 1 and 2 moved no overflow: all of it lies in the band's south strip at
x = 333 um (downlink buffer 1's pin channel), so the committed choice stays.

The run that went to sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Clock tree, after setup repair
     - -179.3 func SS
     - -76.7 func SS, -76.2 shift SS, -57.4 capture SS
     - clk_core 41.5 to 582.5 ps (partition pins early by their inner insertion, by design)
   * - Global route, before repair
     - -336.7 func SS
     - -103.5 func FF, -131.2 capture FF
     - 4% of the die, peak 196% at (332.9, 10.3) um, 2,682 gcell edges short
   * - Global route, after hold repair
     - -335.8 func SS
     - -15.5 func FF (28 ends), met elsewhere
     - 6,421 ends repaired with 33,652 buffers, stopped at the buffer limit; 5% of the die, peak 263%,
       28,474 gcell edges short
   * - Detailed route, fill and GDS (flow extraction with faults)
     - -234.2 func SS
     - -134.3 func SS, -70.5 capture SS, -97.8 func FF
     - 33,671 violations (shorts 13,876, end-of-line 13,420, cut spacing 3,757); 16,084 on M6; all in the
       band below y = 50 um, 12,321 between x = 300 and 400 um and 8,876 between 500 and 600 um

Findings:

- Repairing hold on the global routes cost the route: the 34,073 hold buffers in the final netlist stand
  mostly in the band, whose overflow grew tenfold with them, and the detailed route left 33,671 violations
  against 12,997 without them. The extracted hold that remains is an estimate on that faulty layout.
- The hold misses come from the depth of the trees rather than from single paths. The top's clk_core
  registers wait about 360 ps at FF for the partitions' inner insertion, spread over about 20 levels that
  two registers seldom share, so the 5% derate falls on most of that latency, and every input port whose
  earliest arrival is the mean clock arrival (the downlinks' 2,060 data and control inputs, for one) misses
  hold by about 20 to 60 ps at FF. A common trunk at each mux output, delaying the whole tree below it to the
  partitions' insertion with a shallow tree beneath, would put that latency on shared stages. The same holds
  inside the partition. This is the next change at both levels.
- The band's south strip at downlink buffers 1 and 2 carries the peak: each downlink's 515 pins enter there,
  under the macros that sit on the south edge, beside the arrival registers and the macros' pins.
