Top setup 2: a shared delay for the band's registers, with Top setup 1's route changes
======================================================================================

On 2026-12-26 we built the top's clock tree again from the placement of Drain fix 2 (its ``place.odb``, the
partition views of Sign-off 11), at THREADS=8, and judged it at the tree, after the tree's repair and at
global route. The partitions were not touched.

Cause
-----

Drain fix 2's worst end, read on its final database with the SS parasitics of its layout check, launches at
689.7 ps and captures at 581.3 ps (early), and the two clock paths part after the second of 25 levels:

.. code-block:: text

   launch   clk_core  ...  _080686_/Y 157.1  clkbuf_2_0_0 219.3  clkbuf_3_0_0 264.2 ... clkbuf_14_0__f 541.2
            g_downlink[0]...g_read[0].u_read_gate GCLK 613.7  ...captured[310]/CLK 689.7
   capture  clk_core  ...  _080686_/Y 800.2  clkbuf_2_0_0 854.6  clkbuf_3_1_0 893.0 ... clkbuf_12_4__f 1146.3
            u_crossbar.g_out[0].u_out_gate GCLK 1182.4  ...captured[310]/CLK 1259.2
            clock reconvergence pessimism 42.6, slack -382.7

Below the first split the branches are chains of single buffers. They are not a delay for the partitions'
insertion: a first try put twelve buffers below the top registers' clock mux ahead of every sink, and the tree
builder kept them and made every branch as long as before, so the top's latency rose from 698.6 to 976.9 ps
and the partitions' clk pins were delayed to match. The longest branch is the one to the ring's stage
registers (1,026 flops in the channels between the partitions, up to 500 um north of the band), and the
band's branches are built out to its latency.

Change
------

The tree stage's pretree file (``top_setup_2/pretree.tcl``) leaves the ring's stage registers on the clock mux and puts every other sink of
the mux, 9,162 pins, behind a chain of ten ``BUFx4_ASAP7_75t_SL`` beside it (about 200 ps at SS), ahead of the
tree builder. The tree builder counts the time behind the design's own buffers, so the band's tree is built
below the chain and shares it.

.. list-table:: One path of each class at the tree, placement parasitics, func at SS
   :header-rows: 1

   * - Tree
     - Latency (tree builder)
     - ``g_read[0].captured[310]`` to ``g_out[0].captured[310]``
     - ``g_out[0].captured[29]`` to ``u_port0/in_data[29]``
   * - Drain fix 2
     - 39.9 to 698.6 ps, 25 levels
     - -22.2 ps, pessimism removed 43.8 ps
     - -65.6 ps
   * - Chain of 12 for the band's sinks
     - 44.6 to 707.8 ps, 28 levels
     - +4.4 ps, 71.2 ps
     - -93.2 ps
   * - Chain of 10 for the band's sinks
     - 49.4 to 687.3 ps, 27 levels
     - -0.8 ps, 64.7 ps
     - -74.0 ps

With twelve the band's registers came about 48 ps after Drain fix 2's, later than the partitions' clk pins,
which cost the paths into the partitions; with ten they come within 10 ps. After the tree's repair the worst
end at SS reads -55.5 ps against Drain fix 2's -63.6 ps, hold at FF -80.3 ps against -90.0 ps.

Global route
------------

The global route ran from the new clock-tree database twice, once with all three of Top setup 1's changes
(setup repair on the global routes, the outer buses' band legs released from M6 and M7, length bounds on the
bus nets) and once without the length bounds:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS / FF (ps)
     - Shift setup SS (ps)
     - Overflow markers
     - Hold cells
   * - Drain fix 2
     - -425.1
     - -72.2
     - -61.1 / -51.2
     - -78.7
     - 16,891
     - 33,179
   * - Top setup 1, all three, on Drain fix 2's tree
     - -329.3
     - -70.8
     - -65.0 / -69.3
     -
     - 16,212
     -
   * - New tree, bus legs and route repair
     - -339.8
     - -41.7
     - -28.9 / -36.4
     - -78.5
     - 16,654
     - 459 + 32,716
   * - New tree, all three
     - -278.2
     - -38.8
     - -53.6 / -56.2
     - met
     - 15,498
     - 828 + 32,395

Hold repair still stops at its buffer limit in both. The late-register report of the last row
(``top_setup_1/late_registers.tcl``, ``top_setup_1/classes.py``):

.. code-block:: text

   85 registers, worst -269.9 ps, total -70.0 ns
     crossbar to inner partitions   worst   -107.9 ps  total    -0.4 ns
     crossbar to outer partitions   worst   -179.7 ps  total   -21.2 ns
     downlink buffers to crossbar   worst   -269.9 ps  total   -27.7 ns
     other                          worst   -143.2 ps  total   -14.1 ns
     register file                  worst   -210.4 ps  total    -6.6 ns

The worst ends now start at the downlink buffers' bank select (``g_downlink[3].u_downlink_buffer.flit_bank``),
which drives 512 bank muxes.

The three changes were then written as one preroute file (``top_setup_2/preroute.tcl`` without its last
section, with the routing rules in a hook of their own) and the global route was run again from the same
clock-tree database: the scenes and the saved database were the same to the byte.

Detailed route
--------------

The routed database of the last row was not clean. The first call of the detailed route stopped at 94
violations after 24 rounds, and a second call left 94. The flow's last round, which took away the wires of
the 109 signal nets named in them and routed those nets again, ended with 747 violations (308 shorts), and
the stage kept that route. The round was then taken out of the flow; the layouts of record reached 0 violations
before it, so they are unchanged. A router call cannot be taken back inside the session, so the stage still
keeps a further call that ends worse.

Without the last round the
stage was run again from the same global route, at the same 94 violations. Its
timing, from the stage's extraction with the shorted nets allowed:

.. code-block:: text

   func_SS        setup worst   -134.9 ps  failing   1000 (report capped)
   func_SS        hold  worst    -34.0 ps  failing      6
   func_FF        setup met
   func_FF        hold  worst    -30.1 ps  failing    214
   shift, capture met

Drain fix 2's routed top read -357.9 ps at SS. The ECO runs only on a clean route, so it did not run, and the
hold misses stay.

The violations stood in two places, at x = 327.3 to 328.2 um on the pin edge of
``g_downlink[1]...g_bank[1].g_half[0]`` (mirrored, pins on its east edge) and at x = 532 to 535 um on the pin
edge of ``g_downlink[2]...g_bank[0].g_half[1]``; the router named more nets than tracks and pins hemmed in by
supply wires. 45 were shorts on M6. The shorted nets run from buffers in one pin channel over the macro to
buffers of the repair on the global routes that stand in the first site column of the next channel,
1.4 um from the pin edge (for example ``rebuffer18216`` at x = 256 um to ``rebuffer86600`` at x = 329 um),
so their wires drop off M6 at the macro's edge beside its pins.

A further call that lets wires leave the tracks and moves tracks to the pins (an option of the router of its
own, see tools/README.rst) took the 94 to 54 in three rounds, run on the saved route.
A second such call rose to 1,582 in its first rounds and was stopped.

Pin edges
---------

A second global route from the same clock-tree database added the last section of
``top_setup_2/preroute.tcl``: 6,409 placement blockages, cut row by row around the fixed end caps and taps,
keep a strip from 2 um inside to 3 um outside each buffer macro's pin edge free of cells from the repair on
(a first version without the cuts stopped with DPL-0033 on 2,953 fixed cells under it). The detailed route
ran with the patched stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route SS / FF (ps)
     - Overflow
     - Detailed route calls
     - Violations
     - Routed setup SS (ps)
     - Routed hold SS / FF (ps)
   * - All three, no last round
     - -278.2 / -38.8
     - 15,498
     - 94, 94; off the tracks 54 (run on the saved route)
     - 94
     - -134.9
     - -34.0 / -30.1
   * - All three and pin edges
     - -283.0 / -17.0
     - 15,596
     - 102, 45, 45; off the tracks 38
     - 38
     - -165.0
     - -54.6 / -42.0

The strips moved the receiving buffers off the edges but left the violations where they were: 35 of the 38
stand at x = 327 to 328 um and 5 at x = 532 um, 17 of them shorts on M6. Both places are pin edges of the
two macros next to the crossbar's gap (x = 383 to 478 um), where the band's data drop off the macros into
the pin channels on their way into the crossbar, and at both a pair of the band's M5 straps (pitch 5.4 um)
stands within 1.2 um of the edge, at x = 327.4 to 327.7 and 532.6 to 532.9 um, with an M6 via pad every
6.25 um. The straps alone are not the cause: six other pin edges have a pair as close, among them x = 775.6 um
at 0.06 um, with no violation. The cause is the demand into the crossbar at those two channels, the class of
review row L18.

Without the length bounds
-------------------------

The global route with bus legs and route repair alone (the third row of the global-route table, -339.8 ps
at SS) went through the detailed route too, with the stage as it is now. Its first call left 50 violations
after 14 rounds (975 s), and its second call closed the route (50 to 0, 2,171 s, the single-threaded phase
of the channels' nets again). Its timing from the stage's extraction:

.. code-block:: text

   func_SS        setup worst   -252.1 ps  failing   1001 (report capped)
   func_SS        hold  worst    -10.1 ps  failing      1
   func_FF        hold  worst    -21.1 ps  failing    245
   shift and capture met, setup and hold

That is 105.8 ps better than Drain fix 2's routed top at SS, and shift setup, which missed by 15.1 ps on
Drain fix 2's route, is met. The length bounds gain another 117 ps on the route but leave the violations of
the next section. The flow's scripts for this route (the tree's chain as the tree stage's pretree file, the
bus legs in the preroute file, the layer release in a tool hook, ``ROUTE_REPAIR`` of setup and hold) gave,
from the same clock-tree database, the same global route to the byte, and the flow's ECO, finish and GDS
stages then ran on this route:

.. code-block:: text

   ECO      rounds 1, 2 and 4 kept, 3 and 7 to 10 undone; no end missed hold after them
   final    setup -252.5 ps at SS (func), met at FF; shift setup +78.9 ps; hold met in every mode (+0.8 ps at FF)
   gate     passes, with setup and the unconstrained ends listed

The project's checks on that final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Drain fix 2
     - This layout
   * - Flat timing, func setup at SS
     - -382.7 ps, 5,507 ends
     - -252.5 ps, 3,003 ends
   * - Flat timing, func hold at SS, TT, FF
     - met
     - -1.0 ps (1 end), -10.6 ps (280 ends), -17.2 ps (474 ends), worst at ``ring_out_data``
   * - Flat timing, func setup at TT and FF
     - -147.2 ps, -22.9 ps
     - -78.0 ps (5 ends), met
   * - Flat timing, shift setup at SS
     - -15.3 ps
     - +78.8 ps
   * - clk_core port registers from their mean at SS, TT, FF
     - +47.1, 49.0, 49.4 ps (``u_port3/clk``)
     - -67.8 ps (``u_ring_stage2.out_data[117]``), +57.7, +60.4 ps (``u_port0/clk``)
   * - Insertion of the top's registers at SS
     - 673.3 ps at most, 650.4 mean
     - 688.5 ps at most, 656.3 mean
   * - Insertion of the partitions' registers at SS
     - 693.4 ps at most
     - 692.2 ps at most
   * - Hold cells, all modes
     - 9.82% of cell area
     - 9.38% (33,624 cells)
   * - SLVT share
     - 17.22%
     - 27.25% (limit 28%)

The ring's stage registers, which stay on the mux, come out of the tree 68 ps before the port registers'
mean at SS, because the tree builder balances the chain's branch against theirs only coarsely, and the
ring's outputs then miss hold across the hierarchy, by up to 17.2 ps on 474 ends at FF, though the flow's
own timing, with the partitions as views, meets hold. Setup is far better, but the port registers'
spread, hold across the hierarchy and in the command's check, slew and the top's insertion are worse than on
Drain fix 2, so this layout did not replace
it and its scripts went back out of the flow. ``top_setup_2/pretree.tcl`` and the first section of
``top_setup_2/preroute.tcl`` rebuild it. The ring's branch needs a delay of its own, balanced by hand to the
port registers' mean as the AXI registers' chains are, before the layout can be taken.

Result
------

The shared delay with bus legs and route repair routes clean and reaches -252.5 ps at SS after the ECO,
against -382.7 ps for Drain fix 2, but leaves the ring's stage registers 68 ps early, so it is not the layout
of record. With the length bounds as well the route reaches -134.9 ps but keeps 94 violations (38 with the
pin-edge strips) at the two channels next to the crossbar. The next attempts that these runs point to are a
hand-balanced delay for the ring's branch with the shared chain, and a place and route plan for those two
channels (fewer band nets dropping there, the crossbar's inputs taken over the macros on M6 to pins beyond
the channels, or the straps moved off those edges), after which the length bounds can come back.

The command's slack and electrical checks on the clean layout (``--only slack,electrical -j 6``, 1,675 s):

.. code-block:: text

   fail setup/func/SS: -0.2487 ns, g_downlink[0].u_downlink_buffer.flit_bank to u_crossbar.g_out[1].captured[247];
        804 of 51612 endpoints miss, by 19.1 ns in all       (Drain fix 2: -0.363, 2,423 ends, 124.6 ns)
   fail setup/func/TT: -0.075617 ns, the same path; 5 ends   (Drain fix 2: -0.1376, 35 ends)
   setup met at FF and in shift                              (Drain fix 2: -15.7 ps at FF, -4.9 ps in shift)
   fail hold/func/FF: -0.001193 ns, dl3_data[281] to g_downlink[3].u_downlink_buffer.port_data[281]; 26 ends
                                                             (Drain fix 2: met)
   fail slew/func/SS: 302 pins over, worst _101241_/B1 1.441 ns (Drain fix 2: 267 pins, 1.24 ns)

Not done: an ECO of the two routes with violations, a run with the strips alone, any change of the band's
supply grid, the route changes through the detailed route on Drain fix 2's tree, and on the clean layout
the equivalence, scan, BIST and IR checks and the command's other checks.
