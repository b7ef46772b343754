Partition sizing: NUM_QUEUES
============================

The number of queues per partition is the design's sizing parameter, planned at 32 and accepted from 12 to
38. We synthesized the partition at the slow corner with registers kept, once for each value below, on the
RTL of about 08:05 (commit d243cef with later fixes to the drain), and set ``NUM_QUEUES`` to the value that
brings a partition nearest the 69,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - NUM_QUEUES
     - Cells
     - Registers
   * - 12
     - 66,909
     - 21,549
   * - 14
     - 68,402
     - 21,843
   * - 15
     - 68,738
     - 21,990
   * - 16
     - 69,601
     - 22,137
   * - 17
     - 70,253
     - 22,284
   * - 24
     - 73,517
     - 22,200
   * - 32
     - 80,606
     - 24,489
   * - 38
     - 84,055
     - 25,371

Each queue costs about 650 cells (its counters, pointers and the counter multiplexers). We set 15, 262 cells
under the estimate. The 18- and 24-queue runs came from a slightly different RTL snapshot and are not on the
same line; they do not change the choice. The count moves with the RTL (on the 06:50 RTL the nearest value
was 17), so it is checked again at RTL freeze.

The top has no sizing parameter. Its trial syntheses gave about 59,600 cells (RTL of 07:50) against the
33,000 estimate, mostly wide data registers: about 10,000 flops in the downlink buffers, 2,000 in the
crossbar and 1,000 in the ring stages. We did not pad or cut function to move either level.
