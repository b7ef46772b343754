Top hold: delay cells on route 2, and where the hold ends lie
=============================================================

Two scratch runs from the top's second pass (Top route 2) on 2026-12-22, beside the top's whole
sign-off run: the global-route stage again from its clock-tree database with the delay cells allowed for
hold repair (05:44 to 05:51, four threads), and a survey of the hold ends on the global routes before
repair (06:20 to 06:45). Figures are the flow's own at SS and FF with 5% derate.

Delay cells
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells inserted
     - Share of standard-cell area
     - Global route after repair
   * - route 2
     - 33,038 + 614 (the repair's buffer limit of 33,652 reached)
     - 12.24%
     - 5% of the die over, peak 276%, 28,326 gcell edges short
   * - delay cells allowed
     - 33,318 (limit reached); 32,134 of them HB1 to HB4
     - 10.92%
     - 4% of the die over, peak 196%, 2,682 gcell edges short

The delay cells cut the crowding in the band by a factor of ten but not the count: hold repair at the top
still stops at its buffer limit, with 1,000 or more ends missing at FF in func mode (-35.4 ps). The top's
hold misses are larger than the partition's and need a change of the tree or of the budgets, not cheaper
cells.

Where the ends lie
------------------

On route 2's clock tree and global routes, before any hold repair, 5,059 ends are within 6 ps of failing
(func: 5,015, worst -103.5 ps, median -36.7 ps; shift: 1,568, median -8.3 ps; capture: 1,607, worst
-131.2 ps). By place:

.. list-table::
   :header-rows: 1

   * - Ends
     - Where
   * - 2,545
     - the four downlink buffers: the 512-bit pipeline from the arrival register to the write register and
       the holding register (1,358), and their scan inputs (1,187)
   * - 2,048
     - the uplink data outputs ``ul0_data`` to ``ul3_data``, whose budget has them hold from the mean clock
       arrival at the top's registers, while they come from each partition's registers through its timing
       view
   * - 175
     - the crossbar's and the AXI registers' scan inputs
   * - 49
     - the ring's outputs

1,432 scan inputs miss in all three modes, also in func and capture mode where every scan enable is held
low: the kit's scan flops carry a hold check on SI that no condition switches off. Since they miss in
shift mode as well, taking them out of func mode would not spare their cells.

Next: the uplink outputs' hold belongs to the partition's own output budget (its registers drive
``ul_*`` at the partition's mean arrival) and to the top's clock arrival at the partitions; the downlink
buffers' pipelines need their registers on shared tree branches or a shallower tree.
