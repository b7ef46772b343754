Partition clock tree 1: insertion against the plan's 300 ps
===========================================================

The first clock trees of ``uplink_port``, built on the placement of commit 2e9f858 (setup met at SS with
ideal clocks, +2.8 ps) in the functional mode at SS, with clock wires estimated on M5. The plan allows the
partition 300 ps of internal insertion. Each row is one tree built in a scratch session from the same
placement; only the tree's options differ.

.. list-table::
   :header-rows: 1

   * - Buffers (SLVT)
     - Clusters (sinks, um)
     - Other options
     - Tree buffers
     - Depth
     - Insertion (ps)
     - Skew (ps)
   * - BUFx4, x8, x12f; root x12f
     - 24, 40
     - skew bound 20 ps (first flow stage)
     - 2,624
     - 21 to 24
     - 560.1 to 573.2
     - 13.1
   * - BUFx4, x8, x12f; root x12f
     - 24, 40
     - none
     - 2,073
     - 19 to 21
     - 503.5 to 526.2
     - 22.7
   * - BUFx4, x8, x12f; root x12f
     - 24, 40
     - buffer distance 80 um
     - 2,080
     - 19 to 22
     - 478.2 to 502.1
     - 23.9
   * - BUFx4, x8, x12f; root x12f
     - 24, 40
     - skew bound 40 ps, no wide-wire rule
     - 2,021
     - 19 to 21
     - 505.6 to 525.9
     - 20.3
   * - BUFx12f, x16f; root x16f
     - 30, 60
     - none
     - 1,905
     - 18 to 20
     - 448.0 to 475.7
     - 27.7
   * - BUFx12f, x16f; root x16f
     - 40, 80
     - buffer distance 100 um
     - 1,882
     - 18 to 20
     - 445.9 to 476.6
     - 30.7
   * - BUFx12f, x16f, x24; root x24
     - 30, 60
     - skew bound 30 ps
     - 1,870
     - 16 to 19
     - 459.6 to 487.9
     - 28.3
   * - BUFx12f, x16f; root x16f
     - 30, 60
     - slew aim 60 ps
     - 1,900
     - 17 to 19
     - 433.8 to 470.4
     - 36.6

No tree came near 300 ps. We traced the clock path to two registers of the 448 ps tree: the root buffer at
the clk pin (97.6, 11.1 um) feeds three buffers that carry the clock to the middle of the partition
(79, 232 um), and every branch fans out from there. The farthest registers lie about 590 um of Manhattan
distance from the pin (the partition is 498.69 um tall and its pin sits at the south edge centre), and the
repeated trunk alone costs about 300 ps at SS before any branching. The gated subtrees behind the clock
gates start 262 to 266 ps before the last register, and the builder pads the other branches to them.

The 300 ps in the plan was written before the partition's height was fixed by its macros. The flow takes
the large-buffer tree (BUFx12f and BUFx16f, clusters of 30 sinks within 60 um, skew bound 30 ps), which
built 483.0 to 502.0 ps in the flow's own stage (depth 19 to 21, skew 18.9 ps). The insertion stays a
listed miss against the plan's 300 ps; the top balances its own registers to it.
