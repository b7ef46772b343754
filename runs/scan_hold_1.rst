Scan hold 1: chains stitched by clock tree, enable trees and port buffers
==========================================================================

Runs of 2026-12-23 on commit 975e8f4's flow (the partition's floorplan before the one of
Partition route 5), in a build of its own copied from the layouts of Sign-off 5: the
partition with ``make groute-uplink_port`` (04:01 to 05:18, eight threads a stage, on two cores), and the
top from the same placement and clock tree stages with the partition's old views (``VIEWS_AS_THEY_ARE=1``).
The top's clock tree repair stage would not have ended in the time left on two cores, so its global route
with hold repair ran in a scratch session straight from the clock tree database, without the setup repair of
``cts``; its figures are marked so. Link surveys and hold classes come from scratch sessions on the saved
databases. Timing is the flow's own, with 5% derate, on placement estimates at the clock tree and on global
routes after it.

Cause
-----

The chains were stitched by location after the first placement, in vertical strips. Timing-driven placement
then moves the flops, and the tree builder clusters them afresh, so consecutive flops of a chain often sit
on branches that part high in the tree. The derate falls on the whole unshared part, and the kit's scan
flops check hold on SI whatever the enable, so such a link misses hold in every mode. On the clock tree
databases of Sign-off 5, before any hold repair:

.. list-table::
   :header-rows: 1

   * - Links, by where the two flops' clock paths part
     - Partition links (SI ends failing)
     - Top links (SI ends failing)
   * - same leaf buffer
     - 12,803 (0)
     - 8,713 (0)
   * - one to five levels above the leaf
     - 3,617 (1, -0.3 ps)
     - 9,111 (23, worst -7.3 ps)
   * - six or more levels above the leaf
     - 5,571 (1,155, worst -26.7 ps)
     - 2,459 (489, worst -63.7 ps)
   * - under different clock muxes (AXI and core)
     - 0
     - 182 (173, worst -60.1 ps)

The counts are of shift mode, the worse of SS and FF; func and capture differ only at the chains' first
flops. On the routed layouts, the hold cells that feed SI pins and nothing else were 18,750 of the top's
33,213 (5.54% of its cell area, more than half of the 10.57%) and 5,646 of the partition's 12,695 (2.55% of
5.69%).

The other classes of hold cells on the routed layouts, by what each cell feeds:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - Top
   * - SI pins only
     - 5,646 (2.55%)
     - 18,750 (5.54%)
   * - a partition's ``ul_*`` output to the top's output port
     -
     - 5,922 (2.19%)
   * - input port to flop D (downlinks, ring)
     - 122 (0.06%)
     - 2,637 (0.94%)
   * - flop D inside the level
     - 743 (0.30%)
     - 2,495 (0.79%)
   * - macro pins
     - 3,855 (1.66%)
     - 923 (0.28%)
   * - other logic
     - 1,749 (0.83%)
     - 1,120 (0.35%)

The scan enable had no tree of its own. Timing-driven placement hung the partition's 22,062 enable loads
on 1,235 buffers and inverters of uneven depth, and flat timing found it 2.0 ns long inside partition 3
(Sign-off 5, shift setup -268.5 ps). Ports: ``buffer_ports`` passes over ports under case
analysis, which the top's partition scan ports are, and setup repair at placement took 53 of the
partition's input buffers away again, which left 8 ``in_data`` ports and the top's ``scan_in[0]`` to
``scan_in[3]`` on logic at sign-off.

Fix
---

- ``flow/chains.tcl``, sourced by the clock tree stage after the tree: each level's flops are stitched
  again in the order of a walk through the built tree (a leaf buffer's flops nearest first, then the
  branches below the same buffer, nearest first), the walk is cut into as many chains as before, and each
  piece takes the chain whose ports lie nearest its ends. Chains keep 688 to 689 and 1,024 to 1,025 flops;
  no chain ends on a synchronizer's first stage (setting ``SCAN_NOT_LAST``); no lockup latch is needed,
  since no chain holds a falling-edge flop before a rising one.
- ``flow/place.tcl``: every port but a clock gets a buffer, before repair and again after it; later repair
  may still turn one into an inverter (below). The enable's
  cells from placement are taken out and the enable gets a tree of four levels (24 loads a leaf buffer, six
  a branch) after repair, which would otherwise rebuild it unevenly. Keeping the port buffers from repair
  with ``set_dont_touch`` was tried first: the tree builder then stopped (ODB-0370), and the kept size cost
  ``ul_ready`` 170 ps at placement.

.. code-block:: text

   chains 32, 22023 flops, 1200 at most: 688 to 689
   links: same leaf buffer, one level apart, 2 to 5, 6 or more, other root; wire um
     as stitched at placement  12847 2492 1253 5399 0 67097.835
     by clock tree             20954 703 275 59 0 56607.849
   wire from ports to chain ends: 1299 um as stitched, 17652 um now

   chains 20, 20485 flops, 1200 at most: 1024 to 1025
     as stitched at placement  8773 2938 7045 1527 182 106045.983
     by clock tree             19388 890 176 10 1 50136.003
   wire from ports to chain ends: 15681 um as stitched, 19068 um now

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition, SI ends failing hold at the clock tree (func / shift / capture)
     - 1,156 / 1,188 / 1,156
     - 4 / 10 / 4
   * - Top, the same
     - 684 / 689 / 685
     - 3 / 4 / 3
   * - Partition, scan enable setup in shift at SS, after ``cts``
     - +495.1 ps (enable 1,925 ps from the port)
     - +927.0 ps (1,488 ps)
   * - Partition, scan enable hold in shift at FF, after ``cts``
     - -24.8 ps
     - +89.5 ps
   * - Partition, placement setup at SS
     - +3.9 ps
     - +3.6 ps
   * - Partition, hold cells after ``groute``, all modes together
     - 12,695 (5.67% of cell area), 5,695 on SI pins only
     - 11,962 (5.39%), 41 on SI pins only
   * - Partition, hold cells by class after ``groute``: logic, macro pins, flop D, input port to flop D
     - 1,749, 3,855, 743, 122
     - 5,504, 4,315, 1,203, 716
   * - Partition, setup at SS after ``groute``
     - -191.0 ps
     - -299.9 ps
   * - Partition, global route overflow markers after repair
     - 19,815 (Partition route 5, the same floorplan)
     - 19,895 (the map stops at 20,000)
   * - Top, hold cells after ``groute``, all modes together
     - 33,213 (10.57%), buffer limit reached; 18,775 on SI pins only
     - 31,869 (9.19%), buffer limit (31,643) reached; 14,677 on SI pins only (scratch, no ``cts`` repair)
   * - Ports without a buffer or hold cell of their own
     - partition 8 (``in_data``), top 4 (``scan_in[0:3]``) and ``test_mode``
     - none but the clocks at placement; after ``groute`` the top none, the partition 7 that drive an
       inverter, which repair put in place of the buffer (``in_data[90]``, ``scan_en``, five ``scan_in``)
   * - Scan wire, links and port to chain end
     - partition 68.4 mm, top 121.7 mm
     - partition 74.3 mm, top 69.2 mm

The chain order removes the failing links at the clock tree at both levels. The top's hold repair on global
routes still reaches its buffer limit. 14,357 of its SI cells lie on links whose two flops share a leaf
buffer: for three such links in downlink buffer 0, timing on the same database gives +53 to +54 ps with
their two hold cells, so about +18 ps without them, after a clock reconvergence credit of 73.1 ps. That
credit comes from the test clocks' repeaters, which reach each group's clock mux on two pins (launch through
``clkbuf_leaf_0_test_clk4``, capture through ``clkbuf_leaf_1_test_clk4``). Whether the hold repair on global
routes takes that credit, or sees these links fail on the global routes, was not settled; the same class
held 6,536 cells in the routed top of Sign-off 5.

The partition's port wires are longer (17.4 to 17.7 mm against 1.3 mm), because a chain's piece of the walk
may lie far from the south edge. Scratch global routes of clock tree databases, without repair, on one
placement of the new flow: 16,188 markers with the chains as stitched at placement, 17,349 stitched by clock
tree (about 470 of the 1,161 more name a chain's port net), and 16,401 with the enable tree as well. Setup
after the partition's global route is 109 ps worse than before; the runs above do not separate the chain
order, the port buffers put back after repair and the enable tree in it.

Scan shift
----------

``make scan-shift`` on netlists written from both levels' clock tree databases by
``tests/scan_shift/write_netlist.tcl``, where the chains are final (later stages only add buffers on the
links), with the five staggered test clocks (37 s):

.. code-block:: text

   group 0  chains 688 to 689 flops
   group 4  chains 1024 to 1025 flops
   flops on chains  108577  equal to the 108577 flops of the netlists  PASS
   scan shift passed: 148 chains, 108577 flops

Not run or still open
---------------------

- Detailed routing, sign-off and flat timing on the new layouts. The flat shift setup of ``scan_en3`` is
  therefore not measured again; the partition's own enable gained 432 ps, against the -268.5 ps miss.
- The top's ``cts`` stage, and the top on the partition's new views. Its hold figures above come from a
  scratch session without the setup repair of ``cts``.
- Equivalence of the new netlists (checked and fixed below, in "Equivalence of the stitch").
- The runs on the partition's new floorplan (Partition route 5), on which the flow now stands.
- Hold cells by mode: the flow keeps no record of what each mode's repair inserted, so the share of all
  modes together stands for each mode, as the project's layout check counts it.
- The top's other hold classes: the partitions' ``ul_*`` outputs against the top's own registers' mean
  arrival (2.19%), and the downlink and ring inputs (0.94%), which belong to the port budgets and the clock
  tree's balance between the levels.

Equivalence of the stitch
-------------------------

Runs of 2026-12-23 on the flow of c87eadf with the stitch sourced by the clock tree stage again, in a build
of its own from the main build's placement databases of both levels (the top with the partition's views as
they stand, ``VIEWS_AS_THEY_ARE=1``). Stages and equivalence checks ran from ``make`` at eight threads, the
scan shift from ``make`` at its own three. The pin surveys come from scratch sessions at three threads on
the same placement, which wrote every input pin's driver before and after the stitch.

Cause
~~~~~

``make equiv-uplink_port FLOW_LAST_STAGE=tree FLOW_LAST_DB=tree`` failed with the stitch (exit 1, not
equivalent) and passed without it. The old links were not the cause, since the 464 cells that the stitch
removed fed only SI pins, scan outputs or each other. The chain ends were. The trace from a chain's last flop to its scan output kept the first pin
on the way, and the stitch moved that pin to the new last flop. Repair at placement had rebuffered the last
flops' output nets, so on 20 of the partition's 32 chains that pin belonged to a cell that also drives the
function. 14 of them are inverters that turn the flop's QN into Q, and 6 are repair buffers and inverters.
One of those six, ``rebuffer16212``, drives a quarter of the buffer tree of ``core_rst_n``, and lies six
cells before the data input of the ``cfg_reset_done`` register, the first output that the check found to
differ. At the top 18 of 20 chain ends had the same fault, all on repair buffers.

Fix
~~~

- ``flow/chains.tcl`` cuts a chain's end only where the path feeds the scan output alone. The cells in
  front of the cut stay on their flop. The bench expects a chain to invert once a flop, so the cut must also
  leave the path's inversions unchanged. In 12 of the partition's chains the first cell of the port alone
  lies behind an odd number of inverters of the function, and there the cut falls after the next inverter,
  which is removed with the other dead cells (476 removed instead of 464). A chain end with no such cut
  stops the stage.
- The stitch checks itself. Every input pin other than SI, except those of the cells that feed a scan output
  alone, and every output port other than the scan outputs keep their drivers, or the stage stops. With the
  old rule for chain ends that check stops it: ``chains: the stitch moved 20 pins of the function, first
  {rebuffer1747/A from u_ingress.flit_data\[31\]$_DFF_P_/QN to u_buffer.end_table\[133\]\[3\]$_DFFE_PP_/QN}``.
- ``flow/tree.tcl`` sources the stitch after the level's post-tree script again, and the tree stage counts
  ``flow/chains.tcl`` among its inputs.

.. code-block:: text

   chains 32, 22054 flops, 1200 at most: 689 to 690
     as stitched at placement  13996 2739 1269 4018 0 68689.836
     by clock tree             21082 689 208 43 0 49534.659
   buffers of old links removed 476
   pins of the function moved 0 of 256930

   chains 20, 22550 flops, 1200 at most: 1127 to 1128
     as stitched at placement  9765 3737 5109 3723 196 123140.574
     by clock tree             21369 980 169 11 1 54064.287
   buffers of old links removed 994
   pins of the function moved 0 of 292576

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Old chain ends
     - Fixed
   * - Partition, equivalence at the clock tree stage
     - not equivalent, exit 1 (``cfg_reset_done``)
     - equivalent, exit 0 (19 s)
   * - Top, the same
     - not equivalent, exit 1 (``wd_in[253]`` of downlink buffer 0's memory), on the scratch database
     - equivalent, exit 0 (13 s)
   * - Pins of the function moved by the stitch, partition / top
     - 20 / 18
     - 0 / 0
   * - Links by where the clock paths part, partition (leaf, 1, 2 to 5, 6 or more, other root)
     - 21,082 / 689 / 208 / 43 / 0
     - the same
   * - Scan shift on both levels' clock tree netlists
     - not run
     - passed, 148 chains, 110,766 flops (7 s)
   * - Partition, setup at SS after the tree stage
     - -407.5 ps on 574 ends without the stitch
     - -406.9 ps on 754 ends

The scan shift ran with ``make scan-shift`` on netlists written by ``make gatesim-netlists
GATESIM_DATABASE_STAGE=tree``. A cut that kept the function and ignored the inversions failed it on the 12
chains of each partition (``scan shift failed: 48 of 149 items``, ``flush output 0 where the length's parity
gives 1``), so the bench sees a chain of the wrong polarity.

Not run or still open
~~~~~~~~~~~~~~~~~~~~~

- The stages after the clock tree with the fixed stitch, and equivalence of their netlists.
- The SI hold survey of the tree databases. The link figures are the same as the old stitch's, so the
  figures above should hold, but they were not measured again.
- The 180 more failing setup ends after the tree stage were not traced. The ports' wires to the chain
  ends are longer (15.3 mm against 1.5 mm, as in the first section), and repair in ``cts`` comes after.
- The top's tree stage without the stitch, for its own before figure.
