Partition route 2: first pass to GDS, dirty
===========================================

The partition with the bank read data merged row by row (commit 0028af0) and the slices paired across the
pin channels (commit 66698f9), taken by the committed flow through every stage to GDS in one run (partition
build of 15:37 to 16:06). Slack is at SS with 5% derate; after routing it comes from the flow's own
extraction, which kept its result despite the layout faults below, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps), failing ends
     - Hold WNS (ps), failing ends
     - Notes
   * - Placement (ideal clocks)
     - +3.93
     - not timed
     - global route of this placement in a scratch session: 7% of the die over capacity, peak 145%,
       104 gcell edges short
   * - Clock tree (BUFx12f and BUFx16f)
     - -48.0, 417
     - -59.2, 569 (before repair)
     - insertion 401.3 to 433.8 ps, skew 32.4 ps, depth 19 to 21
   * - Global route, before repair
     - -316.4, over 1,000
     - -91.3
     - 10% of the die over capacity, peak 156%, 245 gcell edges short
   * - Global route, after repair
     - -195.6, over 1,000
     - -44.1 at FF
     - 20,162 hold buffers inserted
   * - Detailed route (extracted with faults)
     - -18.5, 24
     - -24.5 at FF, over 1,000
     - 11,107 violations left after 5 rounds; the router stopped as the count fell too slowly
   * - Final (fill, extracted with faults)
     - -18.5, 24
     - -24.5 at FF
     - 11,075 violations in the route report; SLVT 25.40% of cells; hold cells 10.46% of cell area

The routed netlist is proved equal to the RTL (``make equiv-uplink_port``, 24 s). The floorplan check passes on
the final DEF (utilization 63.96% with fill left out, every other target met).

Findings:

- The route does not close. Its violations (shorts 3,629, end-of-line keep-out 3,642, end-of-line spacing
  1,701, cut spacing 1,266) lie almost all between y = 250 and 350 um and x = 50 and 150 um: pin channels 1
  and 2 where macro row 2 begins. The first attempt at the same stage, before hold repair had added its
  20,162 buffers, left 3,130 violations in the same area, so the hold buffers are part of the crowding.
- Hold repair inserted 20,162 buffers (10.46% of cell area against the 7% limit). The tree is 19 to 21 levels
  deep at about 420 ps, so two registers share few of its cells, and the 5% derate on the rest costs hold on
  nearly every short path at FF. A shallower tree (the clk pin at the south edge, 590 um from the farthest
  register, sets its depth) or a hold repair that allows for the derate on the shared trunk is the next step.
- Global-route timing (-195.6 ps) was far worse than the extracted timing after detailed routing (-18.5 ps);
  the repair on the global routes therefore worked on paths that were not failing.
- The ECO stage did not run its repair, as the route has violations (reports/eco_summary.txt).
