Partition placement 1: ul_ready into the drain state
=====================================================

The first placement of ``uplink_port`` at full size, with ``NUM_QUEUES`` = 15, scan flops swapped and
stitched, 5% derate, 20 ps setup uncertainty and ideal clocks at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 68,706 (21,990 flops, 25 clock-gate latches, 32 macros)
   * - Placed cells
     - 107,817, of which 13,333 taps and end caps and about 25,000 buffers
   * - Utilization
     - 62.2% (cells 14,966 um2 and macros 44,943 um2 over 96,314 um2)
   * - SLVT share
     - 20.2% of cells
   * - Scan
     - 32 chains of 686 to 687 flops
   * - Worst setup slack
     - -142.9 ps (target -34 ps)
   * - Total negative slack
     - -5.78 ns over 73 endpoints

Every endpoint beyond -34 ps starts at the input port ``ul_ready``. The worst ends at the read-ahead
FIFO's empty flags in the drain engine:

.. code-block:: text

   320.00  320.00 v input external delay
    22.40  345.60 v input22350/Y (BUFx6f_ASAP7_75t_SL)
   ... 11 repeaters from the north edge ...
    32.15  651.33 ^ load_slew27128/Y (BUFx12f_ASAP7_75t_SL)
    34.32  685.65 ^ remap51691/Y (AND3x2_ASAP7_75t_SL)
   ...
           776.00 ^ u_drain.out_empty[5]$_SDFFE_PP0P_/D
   -142.94   slack (VIOLATED)

The RTL passes ``ul_ready`` through about 11 logic levels into the FIFO pointers, the shown-flit count and
the output clock gate's enable, and those registers sit well away from the north edge. The plan has
``ul_ready`` drive only the uplink output register's enable (design review R2). The other paths are within
the target: the drain's internal paths at -33.0 ps and one clock-gate check at -18.4 ps.

Fix: the drain's output stage is rebuilt so that ``ul_ready`` reaches only the output register and a skid
register beside it, and every count and pointer works from registered state. A second finding of this run,
kept for the next: the output registers took their reset straight from the reset input register at the
south edge, which a placement region holding them at the north edge turned into a -234 ps path, so they get
a local reset stage.

Not checked in this run: hold (no clock tree yet), IR drop, routing.
