Clock trees 2: where the levels and the delay come from, and the partition views
================================================================================

We read the clock trees of the build of commit 5533e25 (``tree.odb``, ``cts.odb``, ``final.odb`` with its
``final.spef``) at both levels, traced the delay level by level, and built a hand structure for the
partition in scratch sessions from the same placement. Unless a line says otherwise, figures are at the tree
stage, on placement estimates with clock wires on M5, in func mode, from one session that reads every mode
with the tree built (propagated clocks, port budgets from the mean arrival). "Mid" is the middle of early and
late arrival, as the sign-off command measures it; "late" carries the 5% derate.

Partition: what the tree is made of
-----------------------------------

The flow's tree has 1,950 buffers over 22,055 sinks, 16 to 18 cells deep. On the path to the latest
register every cell costs 15 to 30 ps at SS and every wire 0.3 to 11 ps, so the 455 ps are about 360 ps of
cells and 95 ps of wire. The builder branches two ways at each cell (its own names ``clkbuf_0`` to
``clkbuf_15`` count the levels), and half the cells on the path drive a single load::

   clkbuf_0_clk          BUFx16f  ( 92.2,   5.0)  wire  9.9 ps  in   9.9  cell 22.6  fanout 1
   clkbuf_1_0_0_clk      BUFx16f  ( 81.9,  65.2)  wire 10.0 ps  in  42.4  cell 24.0  fanout 1
   clkbuf_2_0_0_clk      BUFx12f  ( 79.2, 137.0)  wire 10.7 ps  in  77.2  cell 21.7  fanout 1
   clkbuf_3_0_0_clk      BUFx12f  ( 77.7, 202.6)  wire  9.2 ps  in 108.2  cell 23.6  fanout 2
   clkbuf_4_1_0_clk      BUFx16f  ( 78.3, 171.6)  wire  4.0 ps  in 135.8  cell 22.4  fanout 1
   clkbuf_5_0_0_clk      BUFx12f  ( 79.1,  99.8)  wire  9.9 ps  in 168.1  cell 20.5  fanout 2
   ...
   u_buffer.g_bank[3].u_read_gate.u_cell  ICGx3  in 309.4  cell 20.6
   ...                                                   register in 455.5

The partition has 23 clock gates (``ICGx1`` from synthesis, sized up by the builder), each with 512 to 542
registers: a bank's read word or holding word, the write word, or one read-ahead entry of the drain engine.
The registers of one gate span the partition's width (x = 2 to 188 um) and the drain entries its height too (y
= 71 to 445 um). The gates stand 11 to 72 um from the middle of their registers, the tree reaches the gates at
187 to 332 ps, and below them the builder spends up to 256 ps (CTS-0927). The 32 SRAM clock pins sit on the
register tree at depth 16 and 17 and arrive at 426 to 442 ps, inside the registers' 421 to 455 ps, so there is
no separate macro tree to fix here.

The gates are not the cause. With every gated register hung on its gate's input clock in a scratch session,
the builder still made 16 to 17 levels and 426 to 444 ps, and with the gates copied by the builder it made 17
to 20 levels and 473 to 501 ps. The depth comes from the builder's two-way branching; given inverters, which
cost half a buffer, it built 42 to 54 of them. The floor is set by the floorplan: the clk pin stands at the
south edge centre and the farthest register about 590 um away. A repeated wire costs about 0.4 ps/um at SS
(the double-width trunk below reached the core's centre, 249 um up, at 110 ps), so the way to the farthest
register alone takes about 240 ps before any branching, and two local levels bring it to about 290 ps. Double
width and a BUFx24 driver cut a 98 um hop from 16.2 to 9.4 ps of wire. The plan's 300 ps leaves no room for a
balanced distribution over 22,000 sinks.

Partition: a hand-built structure
---------------------------------

We wrote a structure script that finds the clock pin, the core, the clock gates and their registers by
query, and builds from the pin a trunk on double-width M4 and M5 to the core's centre, an H-tree of equal
branches, one buffer per tile of 32 x 31 um, and leaves, with each clock gate copied beside each cluster of its
registers. The variants below differ in how deep the H-tree goes and in who builds the leaves (the builder
on the tiles' nets with ``-clk_nets``, or the script's own clusters of 30).

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells (gates)
     - Depth
     - Late SS (ps)
     - Port window SS / FF (ps)
     - Setup / hold SS (ps)
   * - Flow's builder (before)
     - 1,950 (23)
     - 16 to 18
     - 421.4 to 455.5, mean 433.5
     - 12.0 / 9.3
     - -68.6 / -42.7
   * - Builder, gated registers on the gates' inputs
     - 1,048 (23, unused)
     - 16 to 17
     - 426.0 to 444.0
     - 10.6 / 9.4
     - -50.2 / -55.3
   * - Builder copying gates
     - 1,864 (138)
     - 17 to 20
     - 472.5 to 501.1
     - 17.3 / 13.0
     - -229.4 / -78.9
   * - Builder with clock inverters (CKINVDCx10 to x20) in place of buffers
     - 3,163 (23)
     - 42 to 54
     - 684.8 to 702.3
     - 6.4 / 9.3
     - -155.3 / -144.6
   * - Trunk, H-tree to 86 taps, builder leaves, gate copies per tile
     - 2,064 (381)
     - 8 to 14
     - 359.1 to 595.1
     - 65.4 / 66.8
     - -964.3 / -143.7
   * - Same, wide trunk, BUFx24, gate copies per branch
     - 2,341 (138)
     - 9 to 16
     - 337.5 to 571.3
     - 50.6 / 48.2
     - -644.9 / -154.1
   * - Own leaves of 30, a gate copy per cluster, three H-tree levels
     - 548 (677)
     - 9
     - 332.6 to 478.4, mean 378.1
     - 35.8 / 33.2
     - -839.0 / -50.6
   * - Own leaves, two H-tree levels
     - 532 (677)
     - 8
     - 318.4 to 465.2, mean 365.8
     - 46.3 / 44.3
     - -841.1 / -44.3

The hand trees halve the depth and bring the mean down by 55 to 70 ps, but none is balanced: the last H-tree
level drives 12 tiles and their inputs spread from 252 to 330 ps, a gate copy costs 35 to 46 ps where a leaf
buffer costs 17, and a leaf beside two SRAMs, centred on the macros rather than on their clock pins, arrives
at 441 to 465 ps. The latest register is therefore no earlier than in the builder's tree, and the port
window is wider. Their setup figures are the gating checks of the copies' enables, left unbuffered until the
repair after the tree. We therefore do not take the structure: the partition keeps the builder's tree, and
its insertion stays a miss against the plan's 300 ps.

Partition views: the clock insertion that the top sees
------------------------------------------------------

The partition's timing views gave a ``max_clock_tree_path`` of 280.5 to 305.0 ps at SS (181.6 to 194.6 at
FF), while the partition's registers arrive at 394.6 to 473.7 ps late at SS (mean 428.2) by the flow's own
extraction. The view stage extracts the routed partition without ``-for_timing``, and the layout tool's timer
then sees none of the extracted wires, as its log says (quoted in Tools, Log excerpts).

In a scratch session on ``final.odb`` the same extraction put the registers at 249.4 to 294.5 ps, which
is the view's figure. Extracted with ``-for_timing``, the views give 451.1 to 475.3 ps at SS and 327.7 to
340.6 ps at FF. The flow now writes each extraction as SPEF and reads it back (commit 172a87d), and its SS
view carries the same clock tree path to the hundredth of a picosecond.

Top: insertion and skew across the hierarchy
--------------------------------------------

The top's builder balances its registers to each partition's clk pin plus the view's insertion. With the short
views it clocked the partitions' pins at 305 to 314 ps at SS, so their registers (the pin plus the partition's
own mean of 409.9 ps mid at SS, 285.4 at FF) ran 154 to 164 ps after the top's registers at SS and 108 to 124
ps at FF. Flat timing's worst setup path, from ``u_port2/in_ready`` into the crossbar, is such a crossing.

Ring stage 1 stands in the channel between partitions 0 and 1. Its branch leaves the root at (411.6, 3.0),
climbs the channel at x = 205 um to y = 475 um and comes back to 392 um, 16 cells below the root mux. At the
tree stage it was 23 ps before the mean of the top's port registers; on the routed top, by the flow's
extraction, the ring stages sit at 521.7 and 527.2 ps against 565.1 to 592.3 ps for the downlink buffers, and
at the ring register that the sign-off command names, extraction reads 35.7 ps less than the placement
estimate along that branch. The branch's long nets in the channel are routed on M5 under the builder's
double-spacing rule (``CTS_NDR_0``), which the estimate does not price, so they come out faster than
estimated while the band's crowded leaf nets come out slower, and the window opened from 38 ps at the tree
stage to 70 ps at sign-off. Balancing at the tree stage cannot see this; it needs the routed tree evened out
on its extraction.

``make abstract-uplink_port tree-voq_group`` (THREADS=8, on three cores), with the view stage extracting
for timing, rebuilt the top from its floorplan to the tree:

.. list-table::
   :header-rows: 1

   * - Top, tree stage
     - Before (views without wires)
     - After (views with wires)
   * - Partition clk pins, mid SS / FF (ps)
     - 304.7 to 315.1 / 195.9 to 211.7
     - 253.6 to 259.8 / 159.3 to 170.6
   * - Top clk_core registers, mid SS (ps)
     - 520.8 to 578.3, mean 560.8
     - 657.0 to 701.9, mean 675.8
   * - Top clk_core registers, mid FF (ps)
     - 349.6 to 387.2, mean 373.0
     - 434.3 to 463.8, mean 447.1
   * - Partition registers against the top's mean, SS / FF (ps)
     - +154 to +164 / +108 to +124
     - -12 to -6 / -2 to +9
   * - Port registers (3,102), window SS / FF (ps)
     - 38.2 / 23.9
     - 21.7 / 14.3
   * - Ring stages, mean SS (ps)
     - 536.2 and 545.9 against 559.0
     - 669.0 and 668.5 against 669.7
   * - Setup / hold, func SS (ps)
     - -199.1 / -68.1
     - -232.7 / -89.8
   * - Setup / hold, func SS, after the repair that follows the tree (ps)
     - -162.6 / -68.1
     - -191.2 / -90.2

The top's registers now meet the partitions' registers, and its insertion of 676 ps mid at SS is the true one:
the partitions' 410 ps and about 255 ps from the root to their pins. The plan's 500 ps for the whole leaves 90
ps for the way to the pins once the partition takes 410 ps. Setup reads worse after, at the tree stage and
after the following repair (``make cts-voq_group``), because the top now times the partitions' ports with
their wires too; flat timing of the last build had already read -427.1 ps there.

What failed or went unchecked
-----------------------------

- No tree reached the plan's insertion: 300 ps in the partition, 500 ps for the whole, at SS.
- The hand structure is not balanced, and was not taken; its script is not part of the flow.
- The top was not taken past the repair that follows the tree, so its routing and sign-off with the new views
  are not run, and the ring stages' offset after routing is not measured on this tree. The top's port window
  of 21.7 ps at the tree stage opened by about 30 ps with routing on the last build.
- The partition's own port skew at sign-off (34.4 ps against 33.9) comes from routing and is unchanged.
