Partition route 3: hold margin 6 ps and test-mode budgets that follow the tree
==============================================================================

The partition taken again from the clock tree to GDS by the committed flow after two changes: the hold
margin on the global routes lowered from 10 to 6 ps (commit 95ead40), and every mode's constraints read a
second time once the tree is built (commit 56f7058), so that the port budgets of shift and capture mode
count from the mean clock arrival at the registers as func mode's did. Slack is at SS with 5% derate; after
routing it comes from the flow's own extraction of a layout with routing violations, so those figures are
estimates. Runs of 21:04 (margin 6 ps alone, kept only as a comparison) and 21:29 to 21:39 (both changes;
the layout that went to sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2 (margin 10 ps, budgets read once)
     - Margin 6 ps, budgets read once
     - Route 3 (margin 6 ps, budgets read twice)
   * - Hold buffers in the final netlist
     - 21,043
     - 19,325
     - 17,034
   * - Hold before repair on the global routes (worst, FF)
     - -91.3
     - -67.7
     - -67.7
   * - Setup after repair on the global routes (SS)
     - -195.6
     - -240.7
     - -180.7
   * - Global route (GRT-9012, after repair)
     - 10% of the die, peak 156%
     - not read
     - 10% of the die, peak 152% at (80.9, 255.4) um
   * - Detailed route violations left
     - 11,075
     - 11,944
     - 13,014
   * - Final setup / hold (flow extraction with faults)
     - -18.5 / -24.5 FF
     - -18.5 / -24.8 FF
     - -38.2 / -57.9 SS, -40.4 FF
   * - Cell area, utilization
     - 63.96%
     - 64%
     - 61,433 um2, 64%

Findings:

- The margin and the second read of the budgets took about 4,000 hold buffers off the partition, but not
  below the 7% of cell area that the specification allows. The rest come from the tree's depth (19 to 21
  levels, 401 to 434 ps at SS): registers whose clock paths part early carry 5% derate on every stage
  after the split, and most short paths between them need a buffer. This is the next partition change: a
  common trunk ahead of a shallower tree, so that the derate falls on shared stages.
- The route is no cleaner: 13,014 violations, 94% of them between x = 50 and 150 um and y = 250 and 400 um,
  where pin channels 1 and 2 meet macro row 2; global routing already puts its peak (152%) there. Shorts
  (4,278) and end-of-line rules (6,132) dominate. The macro rows stand at y = 66.96, 164.16, 261.36 and
  358.56 um, each 84 um tall, so the gaps between them are 13.2 um; the global route's overflow markers
  cluster in the gaps at y = 151 to 164 and 248 to 261 um in the west half. The macros block M1 to M4 and
  the partition routes no horizontal layer above M4, so every horizontal wire between pin channels crosses
  in those gaps on M2 and M4. Wider gaps between rows 1 and 2 and rows 2 and 3, or less horizontal traffic
  there, is the next routing change (not yet tried). The ECO stage does not run its repair on a route with
  violations, so the routed hold misses above stay.
- This layout is the one that the partition's whole sign-off run of this session reads
  (Sign-off 2).
