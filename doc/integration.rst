Flatworm-VOQ integration notes
==============================

Flatworm-VOQ is one port group of the switch, and the chip places it eight times. Each copy is one hard
block of 832.572 x 604.260 um, placed R0, with its downlinks on the south edge, its uplinks on the north
edge and the inter-group ring entering on the west edge and leaving on the east edge. Inside it four
partitions (``u_port0`` to ``u_port3``) are hardened once and placed four times. The chip sees one GDS and
one abstract. Ports, registers and protocols are specified in the Flatworm-VOQ interface, and the design
behind them in the Flatworm-VOQ plan.

Ports
-----

The block has 5,603 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 16 46 10 12 16

   * - Interface
     - Ports
     - Pins
     - Edge
     - Clock
   * - Downlinks
     - ``dl0_*`` to ``dl3_*``: valid, ready, data[511:0], head
     - 2,060
     - south
     - clk_core
   * - Uplinks
     - ``ul0_*`` to ``ul3_*``: valid, ready, data[511:0], sop, eop, empty[5:0], stomp
     - 2,092
     - north
     - clk_core
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[511:0]`` and ``ring_out_valid``, ``ring_out_data[511:0]``
     - 1,026
     - west, east
     - clk_core
   * - AXI4-Lite
     - ``axi_*``, 16-bit addresses, 32-bit data, no protection signals
     - 114
     - west
     - clk_axi
   * - Scan
     - ``scan_in[147:0]``, ``scan_out[147:0]``, ``scan_en0`` to ``scan_en4``
     - 301
     - west
     - test clock of the group
   * - Test
     - ``test_mode``, ``test_clk0`` to ``test_clk4``
     - 6
     - west
     - static, clocks
   * - Clocks and resets
     - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - 4
     - south centre
     - asynchronous resets

There are 148 scan chains: 32 in each partition and 20 in the top.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Contents
     - Corners and modes
   * - GDS
     - ``voq_group`` with the four partitions and the kit's cells merged in. The kit has no layout for its
       SRAM macros, which the GDS holds as references only
     - one
   * - LEF
     - Abstract of ``voq_group``, with signal pins on the edges and VDD and VSS on M9
     - one
   * - Liberty
     - Timing model of ``voq_group``, written from an SDC without the clock port's driving cell, so that no
       arc carries that cell's delay
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), func
   * - Netlist
     - Final Verilog netlist of both levels, scan chains stitched, macros as instances
     - one
   * - SPEF
     - Parasitics of both levels, the partition's under its instance path
     - slow with maximum RC, fast with minimum RC, typical
   * - SDC
     - Clocks, port delays, case analysis and exceptions
     - func, shift and capture
   * - Pin table
     - Every signal pin with its edge, layer and position, read from the final layout
     - one
   * - IR maps
     - Static drop of VDD and VSS over the outline, as pictures and voltage tables
     - func at 1.25 times the heaviest load and at the workload's power, shift

The macros' Liberty views are typical only, so the timing model's macro paths are estimates.

None of these views exists yet, because the flow stops at placement. The flow writes the partition's
abstract and its timing models at SS, TT and FF from the partition's placement, for use in the top's own
flow only.

Clocks and latency
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Port
     - Convention
   * - clk_core
     - ``clk_core``, south edge centre
     - 1.475 GHz (677.9 ps)
   * - clk_axi
     - ``clk_axi``, south edge centre
     - Half rate, rising with every other rising edge of clk_core, synchronous and phase-aligned at our
       ports. Its paths to clk_core are timed as synchronous.
   * - test clocks
     - ``test_clk0`` to ``test_clk4``, west edge
     - 200 MHz in shift and capture, stopped in func. Routed to our clock root as one matched bundle.

Port delays count from the mean clock arrival at our port registers, and chip integration balances its side
of each port to that arrival. Our insertion delay is therefore not charged to a port. The port budgets are
the specification's (downlinks 305 ps, uplinks 270 ps, ring 240 ps, AXI4-Lite 680 ps, scan 2 ns).

Our insertion targets at SS are at most 500 ps from the clock port to any register and at most 300 ps inside
a partition. Port registers stay within 30 ps of the mean arrival at every corner. The chip's tree should
reach our clock ports so that its own port registers meet ours at that mean arrival.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low, at the south edge centre. The interface,
section "Clocks and resets", gives their shortest pulse and what each reset alone does. In short:

- A core reset empties the queues and buffers and stops the calendar. It holds ``dl*_ready`` and
  ``ul*_valid`` low and ``ul*_stomp`` high, so an uplink MAC aborts any open frame at once.
- An AXI reset resets the AXI front end and cancels the access in flight. Traffic goes on.
- The ring has no reset and keeps running through both.

After a core reset a downlink buffer drops flits until the next header, so a downlink source may resume in
mid-frame. In shift and capture both reset ports pass straight to their domains, and the tester drives them
like any other input.

Test mode and scan
------------------

``test_mode`` is static. It is 0 in func and 1 in shift and capture, where the six muxes at our clock root
select the test clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Group
     - Logic
     - Chains
     - Clock and enable
   * - 0 to 3
     - Partition k
     - ``scan_in[32k+31:32k]``, ``scan_out`` alike
     - ``test_clk<k>``, ``scan_en<k>``
   * - 4
     - Top, AXI domain included
     - ``scan_in[147:128]``, ``scan_out`` alike
     - ``test_clk4``, ``scan_en4``

- Shift runs at 200 MHz. ``test_clk<k>`` rises at k ns of the 5 ns period, so the five groups switch on
  five different edges.
- Capture runs at 200 MHz with all five test clocks in phase, and every scan enable low.
- Each scan enable is timed against its own group's clock.
- Chains hold at most 1,200 flops and are balanced within a group. No chain crosses groups.
- The tester drives and strobes every port, functional or scan, 2 ns after the edge of its group. The
  uplink ports belong to their partition's group, and every other port to group 4.
- Memory BIST of every macro is run through AXI4-Lite, not through the scan ports.

Pin orders
----------

Every bus keeps its bit order along its edge:

- On the north and south edges bit 0 is at the west end of its bus and the bits rise eastward.
- On the west and east edges bit 0 is at the south end of its bus and the bits rise northward.
- The control pins of an interface stand next to its bit 0.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Neighbour
     - Edge
     - Our ports, in order along the edge
   * - Uplink MAC u
     - north
     - ``ul<u>_*`` above partition u, uplink 0 at the west. Control pins, then ``ul<u>_data[0]`` to
       ``ul<u>_data[511]`` eastward.
   * - Downlink k
     - south
     - ``dl<k>_*`` below downlink buffer k, downlink 0 at the west. Control pins, then ``dl<k>_data[0]`` to
       ``dl<k>_data[511]`` eastward.
   * - West ring neighbour
     - west
     - ``ring_in_valid``, then ``ring_in_data[0]`` to ``ring_in_data[511]`` northward, at partition height.
   * - East ring neighbour
     - east
     - ``ring_out_valid``, then ``ring_out_data[0]`` to ``ring_out_data[511]`` northward, at partition
       height.

Because both ring edges follow one rule, our ``ring_out`` meets the east neighbour's ``ring_in`` bit for bit
when the two blocks stand at the same height. The pin table gives the exact positions.

Power
-----

Supply enters from bumps at a 50 um pitch across the outline, VDD and VSS in a checkerboard. Our M9 carries
a strap of each net every 6.25 um over the whole outline, so every bump lands on straps of its own net
wherever the chip's grid falls. We make the IR maps with bump sites on a 50 um grid centred on the outline
until the chip gives us its real sites.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Map
     - Load
   * - func, 1.25 times
     - The heaviest load, in which every partition writes each cycle and drains at line rate while the
       ring toggles, at 1.25 times its power. The specification's limit is 3% per rail, shared out as 2.0%
       for the top and 1.0% for a partition.
   * - func, workload
     - The testbench's workload at its own power, as the sign-off command measures it (1.6% top, 0.8%
       partition).
   * - shift
     - Every flop toggling, each group's charge taken over its own 1 ns of the 5 ns period.

Our estimate of the heaviest load is about 680 mW, 850 mW at 1.25 times, or about 13 mA for each of the
102 VDD bump sites of the assumed grid. It rests on the specification's SRAM figures, the measured cell and
flop counts and a per-cell estimate. The final figure comes from the power run on the final netlist, which
has not been made.

Open items
----------

- Neither level is routed. The flow stops at placement, and no clock tree is built, so insertion, skew
  and hold are not measured.
- Sign-off has not run on any layout, and none of the hand-off views exists.
- The top's global route at placement ends with 1,509 tracks of overflow in the south band, worst near
  downlink buffer 1's pin channels. Most of the crossbar buses to partitions 0 and 3 run in the band instead
  of on M6 over the partitions (design review L1).
- The pipeline model does not yet have the design's page freeing (a queue that empties after a flit in
  bank 7 frees that page), the prefetch of free pages, the two-stage lookups with forwarding or the
  discard at a page in three cycles (design review C3).
- The interface's crossing bound holds with at most one urgent queue in each downlink buffer. Each further
  urgent queue of the same buffer adds up to 1,650 cycles, and no run is built to hold several (design
  review C1).
- Overlapping discards in one partition have no directed test (design review C2).
- The block is about 345,000 cells against the specification's about 310,000, because the top is about
  twice its estimate.
- The downlink and ring buses are placed in the order above. The ``ul<u>_*`` ports follow the partition's
  pins, which the automatic pin placer puts on the north edge in no fixed order, and the west ports are
  placed by it beside their cells. Their order is not yet enforced.
- The IR maps use assumed bump sites until the chip gives its own, and our IR script is not written yet.
- M8 and M9 take M7's sheet resistance in our estimate, because the kit's views give none for them.
- Every timing and power figure on the macros rests on typical-only views and is an estimate.
