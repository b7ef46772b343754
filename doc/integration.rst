Flatworm-VOQ integration notes
==============================

Flatworm-VOQ is one port group of the switch, and the chip places it eight times. Each copy is one hard
block, placed R0, with its downlinks on the south edge, its uplinks on the north edge and the inter-group
ring entering on the west edge and leaving on the east edge. Inside it four partitions (``u_port0`` to
``u_port3``) are hardened once and placed four times. Ports, registers and protocols are specified in the
Flatworm-VOQ interface, and the design behind them in the Flatworm-VOQ plan.

The block is not signed off. The partition of the current RTL signs off (Sign-off 11). On the top's layout
of the same RTL (Drain fix 2) hold is met, and setup at SS, TT and FF, the clock insertion, the top's slew
and the IR drop miss; the top's whole sign-off run has not been made on it. Each miss is listed in the
README and in ``signoff/pending``. The pin table in ``doc/pin_order_voq_group.txt`` is written from the layouts of
commit 38c44bc; the top's pins are placed by the same script since, and the table was not written again.
The other figures below that rest on a layout still come from the earlier layouts of commit 4bb11f4
(Hand-off 1), which had routing violations, and have not been read again from later layouts.
Figures that rest on the macros' typical-only timing and power models are estimates too.

Outline
-------

Read from the final layout (Hand-off 1):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 832.572 x 605.880 um (504,439 um2), lower left corner at the origin
   * - Partitions
     - Four of 196.452 x 500.310 um in a row under the north edge, from x = 5.424 um at a pitch of
       208.416 um, y = 100.170 to 600.210 um
   * - South band
     - y = 0 to 100.170 um, downlink buffers, crossbar, clock root, calendar and registers
   * - Layers
     - Signals on M1 to M7, supply mesh on M8 and M9. The abstract blocks every layer over the whole die
   * - Pins
     - 5,603 signal pins on the edges, VDD and VSS on M9

Pin sides and orders
--------------------

From the pin table of the final layout (Hand-off 1):

.. list-table::
   :header-rows: 1
   :widths: 17 37 8 8 30

   * - Neighbour
     - Ports
     - Edge
     - Layer
     - Span
   * - Uplink MAC u
     - ``ul<u>_*``: valid, ready, data[511:0], sop, eop, empty[5:0], stomp (523 pins)
     - north
     - M5
     - above partition u, x = 22.812 to 182.940 um for uplink 0, then 208.416 um further east for each
       uplink
   * - Downlink k
     - ``dl<k>_*``: valid, ready, head, data[511:0] (515 pins)
     - south
     - M5
     - below downlink buffer k, x = 39.948 to 202.860 um (0), 203.196 to 366.108 (1), 466.380 to 629.340
       (2), 629.628 to 792.540 (3)
   * - West ring neighbour
     - ``ring_in_valid``, ``ring_in_data[511:0]``
     - west
     - M4
     - y = 100.668 to 599.724 um
   * - East ring neighbour
     - ``ring_out_valid``, ``ring_out_data[511:0]``
     - east
     - M4
     - y = 100.668 to 599.724 um
   * - Chip
     - ``axi_*``, ``scan_*``, ``test_mode``, ``test_clk0`` to ``test_clk4``
     - west
     - M4
     - y = 1.164 to 100.140 um
   * - Chip
     - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - south
     - M5
     - x = 413.052 to 419.532 um, at the clock root

The exact pin of every port is in the pin table, written from the final layout by
``scripts/pin_order.tcl``: one row a pin with its neighbour, port, bit, direction, edge, layer, order along
the edge and centre in microns. The copy in ``doc/pin_order_voq_group.txt`` is that of the present layout
(commit 4bb11f4), and ``make handoff`` writes the table again, with one file for each neighbour, into
``build/handoff/pins/``. A neighbour's floorplan script should read the table rather than assume
an order:

- Downlinks and the ring follow the plan's order. On the south edge a downlink's valid, ready and head pins
  come first, then ``data[0]`` to ``data[511]`` eastward. On the west and east edges ``valid`` is lowest,
  then ``data[0]`` to ``data[511]`` northward.
- The uplinks do not. Their pins follow the partition's ``ul_*`` pins, which the pin placer put in no bit
  order, so ``ul0_data[110]`` is the westmost pin of uplink 0 and the control pins stand near the middle
  of the bus (order 144 to 163 of 523). The four uplinks have the same order, 208.416 um apart.

The chip abuts the groups along the ring, so bit i of our ``ring_out`` must stand at the height of bit i of
the east neighbour's ``ring_in``, which is our own ``ring_in`` order. ``scripts/pin_order_check.tcl`` checks
this on the table (the same height to 0.5 nm and the same layer for each of the 513 pairs), and that every
neighbour's pins are on its edge. ``make handoff`` runs it; on the present layout it passes for all 513
pairs and 5,603 pins, and it was seen to fail on a table with two ``ring_out`` bits exchanged
(Hand-off 1).

Power
-----

The supply pins are the M9 straps: vertical, 2.0 um wide, a strap of each net every 6.25 um, VDD and VSS
3.125 um apart, over the whole height of the die. M8 carries the same straps horizontally underneath, and
the LEF also lists their ends at the die's west and east edges as pin shapes; the chip connects on M9
only.

Our IR analysis expects the chip's bumps on a 50 um grid, VDD and VSS in a checkerboard: sites at x = 25 +
50 i and y = 25 + 50 j um (17 columns, 12 rows), VDD where i + j is even, 102 sites of each net. Each bump
lands on the M9 strap of its net nearest its site (``build/voq_group/reports/bumps.txt`` lists the 204
landing points). A strap of each net every 6.25 um means that every bump meets straps of its own net
wherever the chip's grid falls, but the drop figures below hold for these sites and for a bump modelled as
a 2 um square on one strap. Bumps with the chip's real pads, on its real sites, should be analysed again.

Clocks
------

``clk_core`` and ``clk_axi`` enter at the south edge at the clock root, x = 413.052 and 415.212 um. The six
clock muxes of the root stand beside them (x = 410.1 to 420.4 um, y = 3.24 um on the final layout,
Hand-off 1). ``test_clk0`` to
``test_clk4`` enter at the west edge at y = 3.18 to 3.56 um and run to the root as one bundle. In func the
muxes pass ``clk_core`` to every group and ``clk_axi`` to the AXI front end; in shift and capture they pass
``test_clk<k>`` to group k and ``test_clk4`` to the AXI front end.

Measured by the sign-off command on the final layouts (open, routed with violations), in the runs of
Sign-off 5, from the clock port to the registers' clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - clk_core, mean arrival at the top's port registers
     - 573.3 ps
     - 452.1 ps
     - 389.2 ps
   * - clk_axi, mean arrival at the AXI port registers
     - 563.5 ps
     - 438.0 ps
     - 370.0 ps
   * - clk_core, port skew (farthest port register from the mean)
     - 69.7 ps
     - 56.6 ps
     - 50.1 ps
   * - Top's own registers, latency (test_clk4 in shift)
     - 702.8 ps
     -
     -
   * - Top's own registers, skew
     - 98.9 ps
     -
     -
   * - Partition alone, ``clk`` pin to its port registers' mean
     - 417.1 ps
     - 335.2 ps
     - 293.3 ps
   * - Partition alone, skew; port skew
     - 83.2 ps; 34.4 ps
     - 29.1 ps (port)
     - 26.9 ps (port)

The specification's bound on port skew is 33.9 ps (5% of the period). The top misses it because ring
stage 1's registers are clocked about 70 ps early (503.6 ps against the mean of 573.3 ps at SS), and the
partition misses it by 0.5 ps at SS on one of its 1,118 port registers. Both are open.

Port budgets
------------

Every port delay counts from the mean clock arrival at our port registers, the figures of the table above,
not from the clock port. Chip integration balances its own launching and capturing registers to that
arrival, so our insertion delay is not charged to a port. The flat constraints of the hand-off name the
register pin that stands at that mean on this layout (``-reference_pin``).

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - What is left inside
   * - ``dl<k>_*``
     - clk_core
     - 305 ps
     - 305 ps
     - 353 ps less setup to the first register
   * - ``ul<u>_*``
     - clk_core
     - 270 ps
     - 270 ps
     - 388 ps less clock-to-output; ``ul<u>_ready`` reaches the uplink output registers' enable unregistered
   * - ``ring_in_*``, ``ring_out_*``
     - clk_core
     - 240 ps
     - 240 ps
     - 418 ps to ring stage 1 and from ring stage 2
   * - ``axi_*``
     - clk_axi
     - 680 ps
     - 680 ps
     - 656 ps
   * - ``scan_en<g>``, ``scan_in``, ``scan_out`` (shift)
     - test_clk<g>
     - 2,000 ps
     - 2,000 ps
     - 2,980 ps

Uncertainty is 20 ps for setup and 8 ps for hold, with 5% derate on cells and nets, and 10% on the macros.
Every input is taken as driven by a BUFx4 of the kit, and every output loaded with 10 fF.

Minimum delays we assume
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Ports and modes
     - Input, min
     - Meaning for the chip
   * - Every functional input in func
     - 0 ps
     - An input may change at the mean arrival itself, so our hold holds against the chip's fastest launch
       from a register balanced to that arrival
   * - Every functional output in func
     - output min 0 ps
     - The receiving register needs no hold time beyond the mean arrival
   * - Scan inputs and scan enables in shift
     - 0 ps
     - The tester may drive them from the edge of their group
   * - Functional inputs in shift and capture
     - 2,000 ps
     - The tester drives them 2 ns after the edge of their group, never earlier
   * - ``rst_core_n``, ``rst_axi_n``
     - none
     - Asynchronous. In func each reaches only its reset synchronizer within one period of its domain; in
       test mode within 2,980 ps of the tester's drive

The 2 ns minimum in test mode is what lets ``ul<u>_ready``, which runs from its port straight into
partition u, meet hold against the partition's whole clock insertion (about 600 ps at SS). A neighbour that
drove a functional input from its own flop at a test-clock edge would break that assumption, and the
test-mode constraints would have to be revisited.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low, at the south edge next to the clocks. Each
must stay low for at least 4 cycles of its domain (the interface, section "Clocks and resets", which gives
the full behaviour). Each reset works alone:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What the chip sees
   * - Core
     - Within 6 ``clk_core`` cycles ``dl<k>_ready`` and ``ul<u>_valid`` go low and ``ul<u>_stomp`` high,
       so an uplink MAC aborts any open frame at once. Every queue and buffer empties, the calendar
       sequencer stops (its entries keep their contents). An AXI access accepted before the reset ends with
       SLVERR, and new accesses wait until the reset and the partitions' own resets are done. After it each
       downlink buffer drops flits until the next header, so a downlink source may resume in mid-frame
   * - AXI
     - The AXI front end returns to idle, and the access in flight is cancelled with its late reply
       dropped. Traffic goes on
   * - Neither
     - The ring has no reset: ``ring_out`` follows ``ring_in`` through every reset of ours

No port accepts a transfer while the logic behind it is in reset, and the first cycle after a reset is an
ordinary one. In shift and capture both reset ports pass straight to their domains, and the tester drives
them like any other input.

Test mode
---------

``test_mode`` is static: 0 in func, 1 in shift and capture. There are five scan groups, partition k is
group k and the top is group 4.

.. list-table::
   :header-rows: 1
   :widths: 12 20 28 40

   * - Group
     - Logic
     - Chains
     - Clock, enable and ports
   * - 0 to 3
     - Partition k
     - ``scan_in[32k+31:32k]``, ``scan_out`` alike, 689 to 690 flops each
     - ``test_clk<k>``, ``scan_en<k>``, and the uplink ports ``ul<k>_*``
   * - 4
     - Top, AXI domain included
     - ``scan_in[147:128]``, ``scan_out`` alike, 1,024 to 1,025 flops each
     - ``test_clk4``, ``scan_en4``, and every other port

- Shift runs at 200 MHz. ``test_clk<k>`` rises at k ns of the 5 ns period, so the five groups switch on
  five different edges.
- Capture runs at 200 MHz with all five test clocks in phase, and every scan enable low.
- Each scan enable, scan input and scan output is timed against its own group's clock, with 0 to 2 ns at
  the port (the specification's 2 ns).
- The tester drives every functional input and strobes every functional output 2 ns after the edge of its
  group, and the test-mode constraints assume exactly that: each functional input has an input delay of
  2,000 ps, as its minimum and its maximum, and each functional output an output delay of 2,000 ps maximum
  and 0 minimum, against its group's test clock at the mean arrival.
- Memory BIST of every macro runs through AXI4-Lite, not through the scan ports.

Hand-off views
--------------

``make handoff`` builds every level from a clean checkout to GDS and writes its views into
``build/handoff/LEVEL/``, and the pin tables into ``build/handoff/pins/``:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - View
     - ``voq_group``
     - ``uplink_port``
   * - GDS
     - ``voq_group.gds``, the four partitions and the kit's cells merged in; the SRAM macros as empty cells
     - ``uplink_port.gds``, the partition's layout that the top's GDS merges
   * - LEF
     - ``voq_group.lef``, written from the final layout
     - ``uplink_port.lef``, the abstract that the top was laid out with
   * - Netlist
     - ``voq_group.v``, the final netlist, partitions as instances
     - ``uplink_port.v``
   * - SPEF
     - ``voq_group_SS.spef``, ``_TT``, ``_FF``
     - ``uplink_port_SS.spef``, ``_TT``, ``_FF``
   * - Liberty
     - ``voq_group_SS.lib``, ``_TT``, ``_FF``, func mode, each written in a session with that corner alone
     - ``uplink_port_SS.lib``, ``_TT``, ``_FF``, the models that the top was laid out with
   * - SDC
     - ``voq_group_func.sdc``, ``_shift``, ``_capture``, written flat on the final layout, and the
       committed constraints in ``constraints/``
     - the same for the partition

Limits of the views:

- The timing models are written from the constraints without their ``set_driving_cell`` lines, so that no
  arc carries the port driver's delay. The partition's constraints leave the drivers out when they are
  read for a view; the top's are copied without those lines for its model alone. The SDC view keeps the
  drivers.
- The models leave out exceptions given with ``-to`` or ``-through``, so the top's model times the scan
  outputs in func, where the constraints exclude them; its scan_out arcs are tighter than needed.
- The macros' Liberty views are typical only and serve every corner. Every macro path in the models, and
  every power figure that counts the macros, is an estimate.
- The top's models are timed on the extracted wires of the SPEF handed over with them. The partition's
  models, written by the flow for the top's layout, were timed without any wires: the timer sees an
  extraction only once it is read back, which the flow's view stage does not do. They are therefore
  optimistic, for instance clock to ``ul_valid`` 359.7 ps at SS against 541.3 ps on the partition's own
  extracted wires, and setup on ``in_valid`` 202.3 ps against 323.1 ps (Hand-off 1). The top's
  layout was built and timed on these models, so they are handed over as they are, but a timing of the
  top that uses them misses about 180 ps inside each partition; flat timing on both netlists with their
  SPEF files does not.
- The kit gives one set of extraction rules, so the three SPEF files carry the same resistance and
  capacitance; the corner lies in the cells. Both routes have violations, and the extraction keeps its
  result despite the faults, so the parasitics and the models built on them are estimates.
- The flat SDC names registers and pins of this layout (the reference pins of the port budgets), so it
  belongs to this netlist alone. The committed constraints source a procedure of the sign-off command
  that picks those pins.

The sign-off command checks the partition's views where the top reads them: its macros check compares the
partition's LEF with the layout and its Liberty files and RTL with the LEF, and its corners check that the
Liberty files of each corner suit that corner. Both pass on the present layouts (``signoff run
signoff/voq_group.toml --only macros,corners``, Hand-off 1). The top's own views have no level above
them to check them. Each of its Liberty files was written in a session with that corner alone, and they
differ as the corners should (clock to ``ul0_valid`` 782 ps at SS, 588 ps at TT and 483 ps at FF, at the
smallest slew and load). A model written in the same way from the constraints with their drivers differs
from the SS model by less than 0.5 ps in all but one of its 32,940 table entries (Hand-off 1).

IR maps
-------

The project's IR check (``make ir-uplink_port``, ``make ir-voq_group``) solves the static drop of each
rail at SS (0.63 V) from the final layouts, in two modes:

- func: 1.25 times the power of the testbench's workload run, the heaviest load (every partition writing
  each cycle and draining at line rate while the ring toggles). Registers, ports and macro outputs take
  their toggle rates from that run, and each SRAM the specification's figure at its measured access rate.
- shift: every flop toggling, each group's charge drawn within its own 1 ns of the 5 ns period. At the top
  each of the five groups' windows is a map of its own, the other groups idle, and the picture shows the
  worst of the five at each instance.

The top is fed from the bump sites of section "Power", each a 2 um square on its M9 strap, and draws each
partition's power spread over the partition's M5 straps where the top's stacks land. A partition is fed
at those landing points. The specification's 3% per rail is shared out as 2.0% for the top and 1.0% for a
partition, both at 1.25 times the load. Figures from Hand-off 1, on the open layouts of commit
4bb11f4:

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 12 12 8 8

   * - Level
     - Map
     - Power
     - VDD
     - VSS
     - Limit
     - Result
   * - ``voq_group``
     - func, 1.25 times the workload
     - 787.9 mW
     - 8.90%
     - 7.83%
     - 2.0%
     - miss
   * - ``voq_group``
     - shift, a partition's window (0 to 3)
     - 205.7 mW
     - 1.14 to 1.37%
     - 1.12 to 1.21%
     - 2.0%
     - met
   * - ``voq_group``
     - shift, the top's window
     - 323.6 mW
     - 7.38%
     - 6.86%
     - 2.0%
     - miss
   * - ``uplink_port``
     - func, 1.25 times the workload
     - 127.7 mW
     - 1.12%
     - 0.88%
     - 1.0%
     - miss
   * - ``uplink_port``
     - shift
     - 182.9 mW
     - 1.02%
     - 0.98%
     - 1.0%
     - miss

The power is that of every instance, the four partitions' included at the top. Together against the 3%: a
partition's cells see the top's drop at the partition's pins (at most 1.40% of VDD and 1.37% of VSS in
func, 1.37% and 1.21% in shift) and the partition's own, 2.52% and 2.25% in func and 2.39% and 2.19% in
shift, within 3%, though the partition misses its own 1.0%. The top's own cells see only the top's grid,
and their worst, 8.90% of VDD in func and 7.38% in the top's shift window, lies in the bottom rows of the
south band, in the pin channel of downlink buffer 2 (x = 582.8 um), far over the 3% as well as the top's
2.0%. The band's grid is the open cause (Top IR 1).

.. image:: images/ir_voq_group_func.png

.. image:: images/ir_voq_group_shift.png

.. image:: images/ir_uplink_port_func.png

.. image:: images/ir_uplink_port_shift.png

Each picture shows VDD and VSS side by side. A pixel takes the worst drop of the instances in it, against
the level's limit: blue for none, red at the limit, then magenta to white at the worst drop; grey has no
instance. At the top a
partition and each SRAM fill their outline with their own value, which for a partition is the top's drop at
its pins; the drop inside a partition is in the partition's own map. ``scripts/ir/ir_map.py`` draws them
from the check's tables in every run of ``make ir-LEVEL``, and ``make ir-pictures`` copies them here.

The sign-off command's own ir check is not used for the top. It solves at the workload's own power (886.7
mW with each partition at the 177.5 mW of its own run), feeds each rail over all 399 of its M9 pin shapes
rather than from bumps, and draws each hardened partition's power at one point on each of the partition's
supply straps, the strap's middle. A partition draws it along the whole strap through its rails, so the
command's 11.03% (VDD) and 10.70% (VSS) against its 1.6% measure about 7.8 mA through a single M8 to M5
stack in each strap (Sign-off 5). Its ``voq_group:ir`` row in ``signoff/pending`` is therefore a
tool row, and the project's check above stands in for it, because it spreads each partition's power over
the partition's straps and feeds the top from bump sites. On the partition, where no hardened block is
involved, the command's check passes with 0.46% against 0.8% (Sign-off 4, figure read from its
report in Hand-off 1).

Rebuilding
----------

- ``make handoff`` builds both levels to GDS as needed, writes every view above and the pin tables, and
  checks the ring's pin order. The hand-off sessions use two threads (``HANDOFF_THREADS``).
- ``make doc-pin-order`` copies the pin table into ``doc/pin_order_voq_group.txt``.
- ``make ir-uplink_port`` and ``make ir-voq_group`` run the IR check on the final layouts (``IR_DB`` names
  another stage), print the worst drop of each map and draw each mode's maps; ``make ir-pictures`` copies
  the pictures into ``doc/images``.

Open items
----------

- The block is not signed off: routing violations at both levels, setup and hold misses, the top's port
  skew and its IR drop stand in ``signoff/pending`` with their figures.
- The uplink pins are not in bit order. The MACs must take the order from the pin table, or the partition's
  pins must be placed in order, which moves the top's uplink pins and needs both layouts again.
- The partition's timing models leave out its wires (section "Hand-off views").
- The IR figures hold for the assumed bump sites. The chip's pads and sites are needed for the real map.
- The GDS holds the SRAM macros as empty cells, because the kit has no layout for them.
