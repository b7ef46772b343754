Flatworm-VOQ plan
=================

Flatworm-VOQ is one of the eight port groups of a hybrid-fabric AI ToR switch. It takes frames from four
400 Gb/s downlinks on its south edge, switches them through a 4x4 crossbar to four uplink ports and queues
them there per destination ToR. In each slot of the optical circuit switch calendar, every uplink drains one
queue cut-through to its MAC on the north edge. The chip's 512-bit inter-group ring crosses the block from
west to east in exactly two pipeline stages.

We build it in ASAP7 at 1.475 GHz, with full scan that shifts on five staggered phases and our own memory
BIST. Four identical hardened partitions, one per uplink, stand in a top level that holds the downlink
buffers, the crossbar, the slot calendar, the registers and the test controller. What is seen at the ports
and registers is specified in the Flatworm-VOQ interface and is not repeated here.

A frame takes this path:

- Downlink buffer k takes the frame one flit a cycle and keeps it in the queue of its uplink.
- The crossbar matches the buffer to that uplink's partition and moves the frame whole.
- The partition admits the frame at its header, or drops all of it, and writes it into the queue that the
  header names.
- When the calendar opens a slot for the uplink and names that queue, the drain engine sends the queue's
  frames to the MAC once the guard time ends.

Levels and units
----------------

There are two levels. The partition ``uplink_port`` is hardened once and placed four times (``u_port0`` to
``u_port3``, all R0). The top ``voq_group`` holds everything else.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Unit
     - Job
   * - uplink_port
     - ``port_ingress``
     - Input register, header decode, admission of a whole frame or its drop
   * -
     - ``buffer_manager``
     - Page allocator, queue pointers and counts, holding register of each bank, bank scheduling
   * -
     - ``drain_engine``
     - Slot handling, read-ahead, deferral, closing flit, abort, truncation skip, uplink MAC interface
   * -
     - ``queue_counters``
     - Frame, byte, drop, deferral and truncation counters of each queue
   * -
     - ``port_registers``
     - Configuration bus target, configuration and status
   * -
     - ``mbist_engine``
     - March C- test of the 32 macros
   * - voq_group
     - ``downlink_buffer`` x4
     - Four queues, one per uplink, in four macros, forwarded cut-through
   * -
     - ``crossbar``
     - Request and grant in one cycle, 4:1 data multiplexers, output registers
   * -
     - ``slot_calendar``
     - Slot timer, guard timer and sequencer, one calendar macro
   * -
     - ``axi_registers``
     - AXI4-Lite front end (``axi_frontend``, clk_axi) and register file (``register_file``, clk_core),
       which is also the configuration bus master
   * -
     - ``test_controller``
     - BIST of the downlink buffers and the calendar macro
   * -
     - ``ring_stage`` x2
     - The two ring pipeline registers

Macros, clock gates, clock muxes and synchronizers stand behind the wrappers ``sram_256x128``,
``sram_64x256``, ``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``.

We estimate 69,000 cells in a partition and 33,000 in the top, about 309,000 in all, with 145 macros. The
number of queues per partition, ``NUM_QUEUES``, moves the size most. It is planned at 32 and may be set
between 12 and 38 after the first synthesis, to bring a partition nearest 69,000 cells.

Flits, frames and queues
------------------------

Flits are 512 bits with a header marker. A frame is one header flit and its data flits, at least two flits
in all. The header carries uplink, queue and length, and never leaves the block.

Downlink buffers
~~~~~~~~~~~~~~~~

A downlink buffer keeps four queues, one per uplink, in a shared store of 128 flits. The store is two banks
of two ``sram_64x256`` macros (512 bits, 64 rows each), and each queue is a linked list of rows. Consecutive
flits of a queue alternate between the banks, so a read never takes one bank twice in a row inside a match.
The buffer forwards cut-through, so a flit can leave in the cycle after it is written.

As in a partition, a read wins its bank and a write that meets it waits a cycle in the bank's holding
register. With only two banks, a read and a write can meet in the same bank in two successive cycles. That
needs a new match and a new input frame to repeat their last bank together. The buffer then holds the read
back for a cycle and lets the held write take the bank, so ``dl<k>_ready`` never drops for a bank conflict.
The cost is a cycle without a flit toward the crossbar.

After a core reset the buffer drops flits until it sees a header, because the source is not in our reset
and may resume in mid-frame.

Crossbar
~~~~~~~~

The crossbar runs the single-pass dual round-robin request and grant with exhaustive service of The Dual
Round Robin Matching Switch with Exhaustive Service, sections II and III, resolved in one cycle. A match
holds to the end of a frame and continues with the next frame of the same queue while that frame has
started, so frames reach a partition whole and never interleaved.

We bound the exhaustive service, which the reference leaves unbounded. Once another input requests the
output, or the matched input holds a started frame for another uplink, the match ends at the first frame
boundary after 256 flits. Both round-robin pointers then move past the pair. Without the bound, a downlink
sending back to back to one uplink would hold that output for ever, and the other buffers would fill. The
bound is longer than the longest frame (145 flits), and a match that keeps another input waiting lasts at
most about 400 cycles (256 flits and one frame).

The next match is requested and granted while the current frame's last flit is read from its buffer. The
multiplexer select travels with the data, so frames from different inputs follow back to back at an output
with no idle cycle. Each output has a register that feeds its partition's input register directly.

Partition store
~~~~~~~~~~~~~~~

A partition holds 2,048 flits in eight banks. A bank is four ``sram_256x128`` macros side by side (512
bits) and 256 rows deep, so the store is 32 macros and 128 KB. Queues share it as linked lists of 256
pages. A page is one row in each of the eight banks, and flit k of a page lies in bank k, so consecutive
flits of a queue walk the banks in order. Next-page pointers, the free-page list and each queue's head,
tail and count are flops.

Eight banks serve one write and up to two reads a cycle with room to spare. Because the flits of a queue
walk the banks, the drain never reads one bank in two successive cycles.

Every bank takes one access a cycle:

- A read always wins its bank.
- A write that meets a read in its bank waits in the bank's one-entry holding register and is written in
  the next cycle, when the read has moved on.
- A holding register may be written and emptied in the same cycle.

So a write never stalls. A stall would need the same bank to be read in two successive cycles. The cycle
model of the partition pipeline must show that no write stalls.

Admission
~~~~~~~~~

At its header a frame is admitted only if the free pages cover it whole, header included. Otherwise all of
it is dropped as it arrives and counted. ``in_ready`` therefore stays high outside reset, and the crossbar
never waits for a partition. While BIST runs, every frame is dropped and counted.

Drain
~~~~~

The drain engine serves the queue that the calendar names for its uplink.

- Read-ahead. The engine starts reading when the slot opens, during the guard, into a small FIFO in front
  of the uplink output register. The slot reaches the partition's pins three cycles before the uplink
  ports. The first read is registered a cycle later and reaches ``ul_data`` four edges after that (see the
  latency table), well inside a guard of at least eight cycles, even when it waits a cycle for the rule
  below.
- First read of a slot. It waits a cycle if it would read the bank read last.
- Double read. A frame's header is read in the same cycle as the previous frame's last data flit. It lies
  in the next bank, so that cycle reads two different banks and no header costs a cycle in which the MAC is
  ready. Reads advance one or two banks a cycle and never read one bank in two successive cycles. The drain
  leaves one idle read cycle between slots.
- Deferral. A frame that cannot finish before the slot closes, at the drain rate set in ``DRAIN_RATE``, is
  deferred to a later slot. Its data flits are read before the decision returns, so the header costs no
  cycle. A deferred frame's speculative reads are dropped, and the read pointer returns to its header.
- Closing flit. If a frame is still open in the last cycle of the send window, the flit presented in that
  cycle carries ``ul_eop`` and ``ul_stomp``. It is the frame's next stored flit, or a filler. The engine
  does not need to know whether the MAC will be ready in that cycle.
- Abort. If the closing flit is not taken, the engine drives an abort in the first cycle after the window,
  ``ul_stomp`` high with ``ul_valid`` low, which needs no handshake. Either way the MAC ends the frame with a
  stomped FCS.
- Truncation skip. After a truncation the engine skips the rest of the frame, stored or still to arrive. It
  advances the head over it without reading and frees its pages. The queue sends nothing until the skip is
  done.
- Oversize drop. A head frame that could not finish even in a whole send window is dropped and counted
  when it reaches the head in a window, using the same skip. Otherwise it would be deferred for ever and
  block its queue. The interface gives the shortest window that passes the longest frame.

Cut-through latency
-------------------

With the slot open, the queue empty and ``ul_ready`` high, a flit that enters a partition leaves it within
the interface's limit. We plan seven edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - Flit captured by the input register
   * - 1
     - Queue and page looked up, bank and row chosen, write data driven toward the banks
   * - 2
     - Flit written (edge 3 if its bank is being read), queue count visible to the drain engine
   * - 3
     - Read request registered (bank, row, chip enables)
   * - 4
     - Macro read
   * - 5
     - Read data registered beside its bank
   * - 6
     - Bank multiplexer output registered
   * - 7
     - Uplink output register drives ``ul_data``

The fan-out of write data to the eight banks and the bank multiplexer each get a whole cycle. The header
needs no extra cycle, because its data flits follow it one cycle later and are read before the deferral
decision returns.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 16 28

   * - Macro
     - Used in
     - Count
     - Size (um)
     - Power, every cycle / idle
   * - fakeram_256x128
     - Partition store
     - 32 a partition, 128
     - 16.72 x 84.00
     - 3.0 / 0.1 mW
   * - fakeram7_64x256
     - Downlink buffers
     - 4 a buffer, 16
     - 33.25 x 46.80
     - 2.5 / 0.1 mW
   * - fakeram7_256x32
     - Slot calendar
     - 1
     - 8.36 x 42.00
     - 0.8 / 0.1 mW

All macro pins are on the left edge in M4, and the macros block M1 to M4. They stand R0 or MY only, so the
M4 pins keep their direction. The wrappers hold chip enable and write enable low while scan enable is high.
The kit ships no usable model for the two ``fakeram7`` macros and one that ORs writes for the third, so we
write our own models.

The macros' Liberty views are typical only. Sign-off derates their paths by 10%, and every figure that
rests on them is an estimate. That derate understates SS, because the kit's own cells slow by about 1.45
from TT to SS. We therefore plan macro paths for a clock-to-output of 320 ps (218 ps typical) and a setup
of 72 ps (50 ps typical).

BIST runs March C- with both data backgrounds. A run makes 20 accesses to every row, ten for each
background, and tests every macro of a unit at once:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Engine
     - Operations a run
   * - Partition, 32 macros
     - ``mbist_engine`` in the partition
     - 20 x 256 = 5,120
   * - Downlink buffers, 4 macros each
     - one engine in ``test_controller`` for all granted buffers
     - 20 x 64 = 1,280
   * - Calendar macro
     - a second engine in ``test_controller``
     - 20 x 256 = 5,120

BIST runs only on a quiesced unit. A partition's run starts at a frame boundary, ingress drops and counts
whole frames while it runs, the drain stays idle, and the free list and queues are set up afresh at the
end. A calendar run stops the sequencer. Software starts every run through AXI4-Lite.

Each buffer's read data (1,024 bits) feeds one comparator per macro. The comparators must be placed beside
their buffer so that only a mismatch bit per macro crosses the band, which has no room for four 1,024-bit
buses.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 20 22

   * - Clock
     - Source
     - func
     - shift
     - capture
   * - clk_core
     - ``clk_core``, south edge centre
     - 677.9 ps
     - stopped
     - stopped
   * - clk_axi
     - ``clk_axi``, south edge centre
     - 1,355.8 ps, rising with clk_core
     - stopped
     - stopped
   * - test clocks
     - ``test_clk0`` to ``test_clk4``, west edge
     - unused
     - 5 ns, ``test_clk<k>`` rising at k ns
     - 5 ns, all rising at 0
   * - partition clock
     - ``clk`` of ``uplink_port``
     - clk_core
     - test clock of its group
     - test clock of its group

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Mode
     - ``test_mode``
     - Scan enables
     - Clocks
   * - func
     - 0
     - 0
     - clk_core and clk_axi
   * - shift
     - 1
     - 1, each timed on its group's test clock
     - test clocks staggered by 1 ns
   * - capture
     - 1
     - 0
     - test clocks in phase

There are five scan groups. Partition k is group k and the top is group 4. A group shifts on its own test
clock, so the five groups switch at 0, 1, 2, 3 and 4 ns of each 5 ns shift period, and the package never
sees every flop switch on one edge. Each group has its own scan enable ``scan_en<k>``, timed against its own
test clock, because one enable timed against five phases could not meet the 2 ns input delay.

Scan chains never cross groups, and capture is not staggered, so no chain or capture path runs between two
staggered edges. Functional paths between the top and a partition are still timed in shift, where the
nearest edges of two groups lie 1 ns apart.
A partition has 32 chains and the top 20 (148 in all), each at most 1,200 flops and balanced within the
group. With the flop estimates below that is about 660 flops a chain in a partition and 940 in the top.

Six clock muxes stand together at the clock root, in the centre of the south band, selected by the static
input ``test_mode``. Group k's mux selects ``clk_core`` or ``test_clk<k>``. The AXI domain's mux selects
``clk_axi`` or ``test_clk4``, so the AXI front end shifts with the top. Below the muxes each group's tree is
the same in every mode.

The five test clocks run from the west edge to the root as one matched bundle, with equal length, layer and
buffering. Capture skew between groups is then the functional skew plus the bundle's mismatch and its
derate. Hold repair in capture covers that difference.

clk_axi is the chip's half-rate clock, synchronous to clk_core, and its tree is balanced with clk_core's.
Paths between the AXI front end and the register file are timed as synchronous paths between related
clocks, over one core period, with no synchronizer.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the ports. ``reset_sync`` turns each into a synchronous
reset of its domain, because ASAP7 scan flops have no asynchronous reset. The partitions get ``rst_n`` from
a top register, one cycle after the top's own core reset. In shift and capture ``reset_sync`` passes the port
straight through, so the tester drives both resets directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - What it does
   * - Core
     - Empties every queue and buffer, returns the core registers to their defaults and stops the
       sequencer (the calendar macro keeps its contents). Holds ``dl*_ready`` and ``ul*_valid`` low and
       ``ul*_stomp`` high, so the MAC aborts an open frame at once, without waiting for the calendar to
       restart. An AXI access accepted before it completes with SLVERR, and new accesses wait until it ends.
       The ring keeps running.
   * - AXI
     - Resets the AXI front end. One register later the register file cancels its access in flight and
       drops its late reply. Traffic goes on.
   * - Partition (``rst_n``)
     - Part of the core reset. The partition holds ``ul_stomp`` high with ``ul_valid`` low throughout, and
       raises ``cfg_reset_done`` when it leaves reset. The register file sends it nothing before then.

No port accepts a transfer while the logic behind it is in reset. The ring stages have no reset, so the
chip's ring runs through our resets.

Floorplan
---------

The sizes below are derived from the estimates, the macro sizes and the specification's 62% utilization.
We derive the outline again from the first synthesis.

Partition
~~~~~~~~~

The 32 macros stand in four rows of eight. Each row holds two whole banks as four facing pairs, with the
slices of a bank in neighbouring macros. The left macro of a pair is MY and the right one R0, so their pins
face each other across a pin channel. The backs of neighbouring pairs abut. The pin channel holds the
holding and read registers of its two macros, about 250 um2, under a density limit that keeps tracks free
for the 2 x 267 macro pins.

The ingress and write logic lie in the strip along the south edge, next to the ``in_*`` pins. The bank
multiplexer, drain engine and uplink register lie in the strip along the north edge, under the ``ul_*``
pins. The multiplexer is distributed over the rows, so data narrow as they move north.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Size
     - Derivation
   * - Width 194.29 um
     - Four pairs of 16.72 um macros and a 15.12 um pin channel, 4 x (2 x 16.72 + 15.12) = 194.24 um, on the
       site grid. The pin channel is seven steps of the 2.16 um macro grid.
   * - Cells 13,986 um2
     - About 21,000 scan flops at 0.36 um2 and 48,000 other cells at 0.12 um2 give 13,320 um2, with 5% more
       for taps, port buffers and repair.
   * - Core 194.29 x 489.24 um
     - (13,986 + 44,944) / 0.62 = 95,048 um2, which is 489.2 um or 1,812 rows.
   * - Outline 196.45 x 491.40 um
     - A margin of 1.08 um around the core.
   * - Macro rows
     - Row pitch 88.56 um (84 um and a 4.32 um gap, on the macro grid), so the four rows take 349.68 um. Of
       the 139.6 um left, 55% goes to the south strip (76.7 um) and the rest to the north strip (62.9 um).

The flop estimate comes from the registers that the plan fixes:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers
     - Flops
   * - Input register, write data and header decode
     - 1,100
   * - Holding registers, 8 x (512 data and row)
     - 4,200
   * - Read registers beside the banks, 8 x 512
     - 4,100
   * - Bank multiplexer, read-ahead FIFO and uplink register
     - 3,100
   * - Next-page pointers and free list
     - 2,300
   * - Queue head, tail, count and skip state
     - 1,400
   * - Queue counters, 32 x 112 bits
     - 3,600
   * - Slot, configuration, drain control and BIST
     - 800
   * - Total
     - about 21,000

Top
~~~

The four partitions stand in a row along the north edge, ``u_port0`` at the west, so each uplink leaves its
partition straight north. The south band holds the downlink buffers with their 16 macros along the south
edge, the crossbar and clock root at the centre, and the calendar, registers and test controller at the
west end, near the AXI and scan pins. Downlink buffers 0 to 3 stand from west to east, each as two facing
pairs of macros oriented like a partition's. The calendar macro stands at the west end of the band.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Size
     - Derivation
   * - Channels 12 um
     - The specification's limit. A channel holds a ring stage (513 flops, about 185 um2) and the repeaters of
       the buses above it, under 10% of its area. We take the whole 12 um, because the rows there are short,
       and each micron taken off the three channels would save only 0.36% of the die width.
   * - Margins 5.4 um
     - West, north and east, 20 rows, for the port buffers of the ring and the uplinks.
   * - South band 100 um
     - The worst cut beside the crossbar carries about 1,380 wires. M6 gives 1,562 tracks in 100 um, about
       1,400 after the supply stacks. The logic strip above the macros (about 52 um) adds about 1,000 M4
       tracks, which local wiring shares.
   * - Die 832.6 x 596.8 um
     - Width 4 x 196.45 + 3 x 12 + 2 x 5.4. Height 100 + 491.4 + 5.4. The ratio is 1.40:1.

The worst cut of the band lies just west of the crossbar. It carries the output buses of buffers 0 and 1
(about 1,040 wires) and the slot, configuration and scan wires of partitions 2 and 3 (about 340). If the
band runs short, the 130 scan wires of partitions 2 and 3 can move to M6 over the partitions. The
crossbar's four output buses have no room in the band. They run on M6 over the partitions, where about
7,700 tracks lie over each partition, and drop on M7 into the band just south of each partition's ``in_*``
pins.

The top can place no cell over a partition. No top wire runs unbuffered over a partition for more than a
partition's width (about 200 um, about 80 ps on M6), and repeaters for longer runs stand in the channels.
Every row segment ends in a tap cell, so the short rows of the channels, margins and pin channels are
tapped.

The ring enters at the west edge at partition height and runs on M6 over the partitions:

- From ``ring_in`` to stage 1, in the channel between partitions 0 and 1, about 208 um.
- From stage 1 to stage 2, in the channel between partitions 2 and 3, about 417 um, with repeaters in the
  channel between partitions 1 and 2.
- From stage 2 to ``ring_out`` at the east edge, about 208 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - North
     - ``ul0_*`` to ``ul3_*``, each above its partition
   * - South
     - ``dl0_*`` to ``dl3_*``, each below its buffer, and ``clk_core``, ``clk_axi``, ``rst_core_n`` and
       ``rst_axi_n`` at the centre
   * - West
     - ``ring_in_*``, ``axi_*``, ``scan_in``, ``scan_out``, ``scan_en0`` to ``scan_en4``, ``test_mode``,
       ``test_clk0`` to ``test_clk4``
   * - East
     - ``ring_out_*``

A bus keeps its bit order along its edge. On the north and south edges bit 0 is at the west end and bits
rise eastward, and on the west and east edges bit 0 is at the south end and bits rise northward. Each
interface's control pins stand next to its bit 0. ``ring_in`` and ``ring_out`` therefore have the same order,
and a neighbour's ring ports meet ours without crossing.

A partition has its ``ul_*`` pins on its north edge in the same order as the top's ``ul<u>_*`` ports, its
``clk`` pin at the centre of its south edge and every other pin on its south edge. Partition pins are on M5
on the north and south edges.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Signals
     - Supply
   * - Partition
     - M2 to M5
     - M1 and M2 rails, M5 straps that are also the supply pins
   * - Top
     - M2 to M7. Over the partitions only the ring and the crossbar buses, on M6 and M7
     - M5 straps in the band, channels and margins, and an M8 and M9 mesh

Power
-----

Supply enters from bumps at a 50 um pitch across the outline, VDD and VSS in a checkerboard. The top keeps
M8 and M9 for a mesh fed from the bumps. Stacked vias join the mesh to the partitions' M5 straps, which run
over the whole partition and cross the macros' M4 supply pins. The band, channels and margins get M5 straps
fed from M8 in the same way. Supply stacks through M6 and M7 stand only at strap crossings and leave those
layers' tracks to the buses.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Direction
     - Straps
   * - M1, M2
     - horizontal
     - Rails 0.018 um wide on every row
   * - M5
     - vertical
     - 0.12 um wide, VDD and VSS 0.072 um apart, a pair every 5.4 um, so every macro is crossed by three
       pairs or more
   * - M8
     - horizontal
     - Two 2.0 um straps of each net in every 12.5 um, 64% of the layer
   * - M9
     - vertical
     - As M8. With a strap of each net every 6.25 um, every bump lands on straps of its own net wherever
       the chip's bump grid falls

Stacks from M8 to M5 stand where an M5 strap crosses one M8 strap of its net, one of each net in every
12.5 um. They use about 0.6 um of that strap's height, so that they block about 10% of the M6 tracks.

IR drop
~~~~~~~

The heaviest load is every partition writing each cycle and draining at line rate while the ring toggles.
The specification holds the static drop to 3% per rail at 1.25 times that power. The drops of the two
levels add, so we share the limit out:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Share at 1.25 times the load
     - The same at 0.63 V
     - Sign-off limit at the workload's power
   * - Top (bumps to partition pins)
     - 2.0%
     - 12.6 mV
     - 1.6%
   * - Partition (pins to cells)
     - 1.0%
     - 6.3 mV
     - 0.8%

The sign-off command measures at the workload's own power, so its limits are the last column. Our own IR
script checks 1.25 times the load in func, and the shift model, in which every flop toggles and each group's
charge is taken over its own 1 ns.

The first estimate of the heaviest load is below. The SRAM rows use the specification's figures, scaled by
each macro's access rate. A partition writes one bank (four macros) a cycle and, as a bound, reads two banks
(a header beside every data flit). A downlink buffer writes and reads a bank each cycle. The cell rows are
our estimate at SS, 3 uW a flop (its clock pin, its share of the tree and its data) and 0.5 uW for any other
cell with its wires. The long top buses are added from their wire capacitance (0.176 fF/um on M6). The
ring's 513 wires cross the whole width and toggle every cycle (24 mW), and the crossbar's 2,080 wires of
about 300 um carry random data (19 mW). All rows are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load (mW)
     - Partition
     - Top
     - Block
   * - SRAM
     - 12 x 3.0 + 20 x 0.1 = 38.0
     - 16 x 2.5 + 0.1 = 40.1
     - 192.1
   * - Flops
     - 21,000 x 3 uW = 63.0
     - 15,000 x 3 uW = 45.0
     - 297.0
   * - Other cells
     - 48,000 x 0.5 uW = 24.0
     - 18,000 x 0.5 uW = 9.0
     - 105.0
   * - Ring and crossbar buses
     -
     - 24 + 19 = 43.0
     - 43.0
   * - Total
     - 125.0
     - 137.1
     - 637.1

At 1.25 times this is 796 mW, or 1.26 A at 0.63 V. Over about 90 VDD bumps each bump carries about 14 mA.
We take M8 and M9 at M7's sheet resistance (0.40 ohm/sq), because the kit's views give none for them. With
the straps above, the mesh then drops about 2 to 4 mV from a bump to the far edge of its share, and the
stacks about 1 mV more. Along a partition's M5 straps, between the top's stacks 12.5 um apart, the drop is
about 1 mV on average and 3 mV where flops are densest. A partition's own check feeds it over its whole
straps and does not see this part, so we count it in the top's share. The top's part then comes to about 4
to 8 mV against its 12.6 mV. Inside a partition the rails between straps 5.4 um apart drop well under 1
mV.

In shift a group's flops switch together. At about 3 fJ a flop for each shift cycle, a partition draws about
80 mW over its 1 ns and the top about 90 mW, against 156 mW and 171 mW at 1.25 times the functional load. So
the functional map governs, and the shift map is kept to show it.

Timing budgets
--------------

A core cycle leaves 657.9 ps for setup after the 20 ps uncertainty. Hold has 8 ps of uncertainty and is
checked at SS and FF. Sign-off derates cells and nets by 5%, early and late.

Port delays count from the mean clock arrival at the port registers, as the sign-off command reads them,
and chip integration balances its side to that arrival. Insertion delay is therefore not charged to a port.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Path
     - Budget
     - Derivation
   * - Downlink input to its first register
     - 353 ps less setup
     - 677.9 - 305 - 20
   * - Register to uplink output
     - 388 ps less clock-to-output
     - 677.9 - 270 - 20
   * - ``ul_ready`` input to the uplink output register enable
     - 388 ps less setup
     - 677.9 - 270 - 20
   * - Ring input to stage 1, stage 2 to ring output
     - 418 ps less setup or clock-to-output, about 208 um each
     - 677.9 - 240 - 20
   * - Ring stage 1 to stage 2
     - one cycle, about 417 um
     - 657.9 ps
   * - Crossbar output register to partition input register
     - one cycle less about 40 ps for the crossing, up to about 600 um
     - 657.9 ps
   * - AXI input or output
     - 656 ps
     - 1,355.8 - 680 - 20
   * - Scan input or output
     - 2,980 ps
     - 5,000 - 2,000 - 20

``ul_ready`` is the one functional input that reaches logic unregistered. It drives the enable of the uplink
output register (522 flops) as a valid/ready source must, through a buffer tree of its own. The scan signals
and ``test_mode`` run from port to pin with no top register, because a top register is on group 4's clock
and would make a chain cross groups.

Crossing between top and partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional partition input but ``ul_ready`` is registered inside the partition, and every functional top
signal into a partition leaves a top register. The partition's outputs to the top (``in_ready``, ``cfg_ack``,
``cfg_rdata`` and ``cfg_reset_done``) leave a partition register too. Each crossing therefore gets a whole
cycle less the clock's cost. The 5% derate applies to the parts of the tree that the two registers do not
share, which below the clock muxes is nearly all of it. With about 400 ps unshared on each side that costs
about 40 ps.

The partition is hardened alone, so we split each crossing cycle at the partition pin:

.. list-table::
   :header-rows: 1
   :widths: 38 20 42

   * - Partition port
     - Delay outside
     - Left inside
   * - ``in_*``, ``slot_*``, ``cfg_*`` inputs, ``rst_n``
     - 450 ps input
     - 208 ps less setup, to a register at the pin
   * - ``in_ready``, ``cfg_ack``, ``cfg_rdata``, ``cfg_reset_done``
     - 450 ps output
     - 208 ps less clock-to-output, from a register at the pin
   * - ``ul_*`` outputs
     - 320 ps output
     - 338 ps less clock-to-output
   * - ``ul_ready``
     - 320 ps input
     - 338 ps less setup
   * - ``scan_*`` in shift, ``ul_*`` in shift and capture
     - 2.4 ns in a 5 ns period
     - 2.58 ns

The 450 ps outside holds the top register's clock-to-output (85 ps), up to 600 um of repeated route (290 ps),
and 70 ps for the register's place in the skew window and the derate on the unshared branches. The 320 ps of
the ``ul_*`` ports is the top port's 270 ps and 50 ps for the port buffer in the north margin and its wire. In
shift the crossing ports are timed between edges 1 ns apart, and the top keeps its 450 ps of that nanosecond.
The tester drives and strobes functional and scan ports 2 ns after their group's edge, and the top's route
from its ports adds up to 400 ps. ``rst_n`` fans out to every flop of the partition, so it is registered at
the pin and distributed in the following cycle.

Macro paths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget (estimate, on the typical views)
   * - Macro read
     - 320 ps clock-to-output to the read register in the pin channel, which leaves about 340 ps for wire
       and setup
   * - Macro write
     - 72 ps setup, which leaves about 540 ps after clock-to-output for the write data fan-out over four
       rows and the holding register multiplexer

Clock tree
~~~~~~~~~~

Every register of the design, the partitions' included, is balanced to one insertion from the root. The
top's tree reaches each partition's ``clk`` pin earlier by the partition's internal insertion, taken from
its timing model.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Target
     - Value
     - Derivation
   * - Partition insertion
     - at most 300 ps at SS
     - About six buffer levels of about 50 ps over 196 x 491 um, 21,000 flops and 32 macros
   * - Whole insertion
     - at most 500 ps at SS
     - The partition's and about 200 ps from the root to the farthest partition pin, about 360 um
   * - Port registers
     - within 30 ps of the mean at every corner
     - Meets the sign-off bound for ASAP7 however it is read (5% of the period is 34 ps)
   * - Clock slew at registers
     - at most 60 ps at TT
     - Sign-off bound for ASAP7

Cells
~~~~~

RVT is the default, with LVT and SLVT on the paths that need them, within the specification's 28% SLVT
share. Hold buffers stay under 7% of cell area in every mode.
