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
     - Free-page map, page and frame-end tables, queue pointers and counts, head advance and discard,
       holding register of each bank, bank scheduling, the partition's BIST engine
   * -
     - ``drain_engine``
     - Slot handling, read-ahead, deferral, closing flit, abort, discard requests, uplink MAC interface
   * -
     - ``queue_counters``
     - Frame, byte, drop, deferral and truncation counters of each queue
   * -
     - ``port_registers``
     - Configuration bus target, configuration and status
   * -
     - ``mbist_engine``
     - March C- engine, one in the buffer manager for the 32 macros
   * - voq_group
     - ``downlink_buffer`` x4
     - Port register, four queues, one per uplink, in four macros, forwarded cut-through, with a BIST
       engine of its own
   * -
     - ``crossbar``
     - Request and grant in one cycle, 4:1 data multiplexers, output registers, the count of the
       partitions' reset
   * -
     - ``slot_calendar``
     - Slot timer, guard timer and sequencer, one calendar macro
   * -
     - ``axi_registers``
     - AXI4-Lite front end (``axi_frontend``, clk_axi) and register file (``register_file``, clk_core),
       which is also the configuration bus master
   * -
     - ``test_controller``
     - BIST engine of the calendar macro, start and status of every BIST in the top
   * -
     - ``ring_stage`` x2
     - The two ring pipeline registers

Macros, clock gates, clock muxes and synchronizers stand behind the wrappers ``sram_256x128``,
``sram_64x256``, ``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``.

We estimated 69,000 cells in a partition and 33,000 in the top, about 310,000 in all, with 145 macros.
The number of queues per partition, ``NUM_QUEUES``, moves the size most. It was planned at 32, may lie
between 12 and 38, and is set to bring a partition nearest 69,000 cells. The sizing run (Partition sizing:
NUM_QUEUES) gave 68,738 cells at 15 queues, so ``NUM_QUEUES`` is 15.

The top has no sizing parameter and is well off its estimate. Its first synthesis in the flow gave 70,436
cells, 20,485 of them flops, mostly wide data registers: about 16,000 flops in the four downlink buffers,
2,300 in the crossbar and 1,026 in the two ring stages. With the downlink port registers (design review C7 to
C10) it gives 74,382 cells and 22,550 flops. Each of these registers carries a 512-bit path
across the band, so the estimate of 33,000 left them out. We therefore plan the top at 70,000 cells, and the
block at about 345,000 cells against the specification's about 310,000. We did not pad or cut function to
move either level. The limits' cell entries are the size check's ceilings (synthesized cells at most 1.5
times each), which both levels meet.

Flits, frames and queues
------------------------

Flits are 512 bits with a header marker. A frame is one header flit and its data flits, at least two flits
in all. The header carries uplink, queue and length, and never leaves the block.

Downlink buffers
~~~~~~~~~~~~~~~~

A downlink buffer keeps four queues, one per uplink, in a shared store of 128 flits. The store is two banks
of two ``sram_64x256`` macros (512 bits, 64 rows each), and each queue is a linked list of rows. Each bank
keeps one free row taken in advance, so a write needs no search. The buffer forwards cut-through, so a flit
can leave in the cycle after it is written.

The downlink's valid, head marker and flit go straight into a port register, and nothing is decoded
before it, because the 305 ps input budget leaves too little of the cycle for the length check and the
bank decision. The arrival register behind it decodes the uplink and the length check, so a flit reaches
the store one cycle later than the port.

Consecutive flits of a queue alternate between the banks, so a read never takes one bank twice in a row
inside a match. A header that enters an empty queue picks its bank. It takes the bank without a waiting
write, or else the bank that the last write did not take, so that writes keep alternating.

The buffer reads at most one flit a cycle, so at most one write can be waiting, and one holding register
serves both banks:

- A read takes its bank, and a write that meets it waits in the holding register.
- The held write goes to its bank at the first edge at which that bank is not read.
- Where the held write would still be waiting when a further write needs the same bank, the read is not
  issued. The held write takes the bank and the read waits a cycle, so a write never stalls.

Inside a match the last case cannot arise, because reads alternate banks. It arises at the first read of a
new match, which may take the bank read last, and at most twice in a row, when headers of a non-empty queue
arrive back to back. The crossbar output then idles for one or two cycles. A held write reaches its bank
within three edges, and a flit becomes visible to the read side two edges after its planned write, so a
read never meets a write still pending for its row. The access decisions of each edge are made a cycle
ahead and registered, so the macro pins and the conflict check start at flops.

``dl<k>_ready`` falls only in a core reset, during a BIST of the buffer and for lack of room. The room check
works from registers alone. It counts the flit in the port register, the arrival flit that is stored at
this edge and the one taken at this edge against both banks, because their bank is known only once the
header is decoded, and counts a freed row from the next cycle. Each queue alternates banks, so the banks
differ by at most four rows, and ready falls only with at least 120 of the 128 places taken or promised.
In the tightest case one bank has three free rows with two flits in flight and one taken, the other bank
at most seven, so at least 118 rows are taken and three flits promised, less one row freed at this edge.
A buffer that drains one flit a cycle therefore takes one a cycle. For a BIST the input stops at a frame
boundary, which the buffer finds from the framing after the port flit, and the handover waits three cycles
after the stop, one more than before the port register, so that the last flit taken has left it.

After a core reset the buffer drops flits until it sees a header, because the source is not in our reset
and may resume in mid-frame.

Crossbar
~~~~~~~~

The crossbar runs the single-pass dual round-robin request and grant with exhaustive service of The Dual
Round Robin Matching Switch with Exhaustive Service, sections II and III, resolved in one cycle. A match
holds to the end of a frame and continues with the next frame of the same queue while that frame has
started, so frames reach a partition whole and never interleaved.

We bound the exhaustive service, which the reference leaves unbounded. Once another input requests the
output, or the matched input holds a started frame for another uplink, the match ends at a frame boundary
after 256 flits. Both round-robin pointers then move past the pair. Without the bound, a downlink sending
back to back to one uplink would hold that output for ever, and the other buffers would fill. The decision
is registered to shorten the arbitration, so a match can run one frame past the bound. A match that keeps
another input waiting therefore lasts up to about 400 cycles, or about 545 where it runs one frame past the
bound (256 flits and one or two frames of up to 145 flits).

The bound alone does not serve every queue. The crossbar model found two request rules under which a queue
waits for ever: the reference's own rule, which moves a refused input's pointer past the output, and a
request kept only by an input whose last match ended at the bound. In both, every request of the waiting
input falls inside a frame at its output. We therefore add an urgent-queue rule:

- Each queue that holds a started frame and is not being served counts its waiting cycles. The count
  starts again when the queue is served.
- At 512 cycles the queue becomes urgent, one queue a buffer at a time. Its buffer ends its current match
  at the next frame boundary, starts no other match, and requests only that uplink, free or busy, until it
  is granted.
- An urgent request makes the uplink's match contended, so that match ends at the bound. The uplink grants
  urgent requests, by its round-robin pointer, before normal ones.
- A refused normal request moves on as in the reference. A refused urgent request stays.

The interface gives the crossing bound that results. It holds with at most one urgent queue in each buffer
at a time. A buffer serves its urgent queues one after another, so each further urgent queue of the same
buffer lengthens the wait by up to three contended matches (design review C1). Serving urgent queues in
order of age would remove that term, and is not built.

The next match is requested and granted while the current frame's last flit is read from its buffer. The
buffers are too far from the crossbar for a grant to wait for that read, so the crossbar acts on a
registered flag from each buffer that its next flit ends a frame. That read can still wait for a held
write, so a new match's grant is held as an offer until the previous input's last flit has been read. The
multiplexer select travels with the data, so frames from different inputs follow back to back at an
output, apart from the one or two idle cycles where the first read of a new match waits. Each output has a
register that feeds its partition's input register directly.

The crossbar does not sample a partition's ``in_ready``. That signal is low only while the partition is in
reset, and the partition's reset is the core reset delayed by the top's partition reset register and the
partition's own, so ``in_ready`` rises three edges after the crossbar leaves reset. The crossbar counts four
edges from the end of its own reset before it grants any uplink, as it did when it registered ``in_ready``.
A check in the crossbar holds the count to ``in_ready`` in simulation, and the check that no flit is sent
while ``in_ready`` is low stays. The path from the partition's ``in_ready`` register across the band
therefore ends at no top register. In the first layouts it carried 714 ps of hold cells and failed setup
by -427.1 ps in flat timing (Sign-off 5). A registered ``in_ready`` that fell outside reset could
let one flit through after it fell, but ``in_ready`` falls only with the core reset, which clears the
crossbar's output registers at the same edge as the top's partition reset register falls, one edge
before ``in_ready`` does.

Partition store
~~~~~~~~~~~~~~~

A partition holds 2,048 flits in eight banks. A bank is four ``sram_256x128`` macros side by side (512
bits) and 256 rows deep, so the store is 32 macros and 128 KB. Queues share it as linked lists of 256
pages. A page is one row in each of the eight banks, and flit k of a page lies in bank k, so consecutive
flits of a queue walk the banks in order. Next-page pointers, a frame-end bit for every stored flit, the
free-page map and each queue's head, tail and count are flops.

Eight banks serve one write and up to two reads a cycle with room to spare. Because the flits of a queue
walk the banks, the drain never needs to read one bank in two successive cycles.

Every bank takes one access a cycle:

- A read always wins its bank.
- A write that meets a read in its bank waits in the bank's one-entry holding register and is written in
  the next cycle, when the read has moved on.
- A holding register may be written and emptied in the same cycle.

So a write never stalls. A stall would need the same bank to be read in two successive cycles. The cycle
model of the partition pipeline checks that no write stalls, and an assertion in the buffer manager checks
it in simulation.

Pages and lookups
~~~~~~~~~~~~~~~~~

- Frame ends. Ingress has each frame's length from its header and writes an end bit for every stored flit,
  256 x 8 bits in flops. The drain looks the bit up when it issues a read, so it knows at issue that a data
  flit ends its frame and can read the next header beside it. The header's own length reaches the drain two
  cycles after its read request, which is too late for a frame of one data flit. The pipeline model led to
  this table, which costs 2,048 flops.
- Lookups. The next-page and frame-end tables are read in two stages: sixteen candidates by the high half of
  the page number, registered, then one by the low half. A lookup answers in the cycle after its page is
  presented, and the table write of that cycle's edge is forwarded, so the answer is the table as it stands
  after that edge. A read that enters the next page waits until that page's link and frame ends have been
  looked up. A page linked at the last edge is the exception. It holds only the flit whose write linked it
  and the write of this cycle, so the read takes its frame-end row from a registered copy of the linking
  write and does not wait (design review C14). The two stages keep the latency within the interface's
  eight cycles (see Cut-through latency).
- Free pages. A 256-bit map marks the free pages. The lowest free page is found in one cycle and moves into a
  two-entry prefetch in the next, so a flit in bank 0 opens its page from the prefetch without a search. A
  page freed in the two cycles before a header may not yet count toward that header's admission.
- Freeing. One head advance engine serves the queues in turn. It moves a queue's head over flits that have
  left at the uplink or are discarded, up to the end of its page each cycle, and frees every page that the
  head leaves. A queue that empties keeps the page of its last flit, because its tail still points into that
  page. The exception is a last flit in bank 7: the queue's next flit opens a new page anyway, so that page
  is freed as well. A new page is linked from the previous one only while the queue still holds a page,
  because a page freed under an empty queue may already belong to another queue.
- Discards. The same engine runs the discard after a truncation and that of a frame too long for a whole
  window, one discard at a time in a partition, at one page in three cycles. A frame still arriving is
  discarded as far as it is stored, and ingress drops the rest of it. A discard that finds another one
  running waits for it (design review C2).

Admission
~~~~~~~~~

At its header a frame is admitted only if the free pages cover it whole, header included. Room left in the
last page of its queue is not counted. Otherwise all of it is dropped as it arrives and counted.
``in_ready`` therefore stays high outside reset, and the crossbar never waits for a partition. While BIST
runs, every frame is dropped and counted.

Drain
~~~~~

The drain engine serves the queue that the calendar names for its uplink.

- Read-ahead. The engine starts reading when the slot opens, during the guard, into a FIFO of six flits in
  front of the uplink output register. The slot reaches the partition's pins three cycles before the uplink
  ports. The first read is registered a cycle later and reaches ``ul_data`` four edges after that (see the
  latency table), well inside a guard of at least eight cycles, even when it waits for the rule below. The
  new slot's queue is looked up in the cycle in which it reaches the pins, also while the read side is still
  stopped for another queue.
- Bank spacing. The engine keeps the banks of its last two read cycles and never reads a bank again within
  three cycles, across a change of slot or queue as well. A held write therefore always reaches its bank
  before that bank is read again. The pipeline model gets the same result by issuing no read in the last
  cycle of a window.
- Double read. A frame's header is read in the same cycle as the previous frame's last data flit, which the
  frame-end bit marks at issue. The header lies in the next bank, so that cycle reads two different banks
  and no header costs a cycle in which the MAC is ready. Reads advance one or two banks a cycle.
- Deferral. A frame that cannot finish before the slot closes, at the drain rate set in ``DRAIN_RATE``, is
  deferred to a later slot. The interface's rule, ceil(F x R / 16) + 1 <= L, is the same as
  F <= floor(16 x (L - 1) / R). The engine divides this quotient out during the guard, one bit a cycle, from
  R as it stands at the partition's pins when the guard starts, which is three cycles before the slot
  boundary at the ports. As L falls the quotient is stepped down: 16 x (L - 1) drops by 16 a cycle and R is
  at least 16, so one correction of the remainder a cycle is enough. Above L = 16 x R every frame fits. A
  frame's data flits are read before the decision returns, so the header costs no cycle. A deferred frame's
  speculative reads are dropped, and the read pointer returns to its header.
- Closing flit. If a frame is still open in the last cycle of the send window, the flit presented in that
  cycle carries ``ul_eop`` and ``ul_stomp``. It is the frame's next stored flit, or a filler. The engine
  does not need to know whether the MAC will be ready in that cycle.
- Waiting first flit. A ``ul_sop`` flit that waits with ``ul_ready`` low stays presented while the deferral
  rule holds, and is withdrawn in the first cycle in which the rule no longer lets its frame start. Taken
  there, it could open a frame that cannot finish in the window, and the frame would be lost to a truncation
  instead of waiting for a later slot. A held first flit therefore never leaves in the last window cycle.
  The withdrawn frame stays at the head and is not counted as a deferral.
- Abort. If the closing flit is not taken, the engine drives an abort in the first cycle after the window,
  ``ul_stomp`` high with ``ul_valid`` low, which needs no handshake. Either way the MAC ends the frame with a
  stomped FCS.
- Truncation discard. After a truncation the rest of the frame, stored or still to arrive, is discarded by
  the head advance engine, which moves the head over it without reading and frees its pages. The queue
  sends nothing until the discard is done.
- Oversize drop. A head frame that could not finish even in a whole send window is dropped and counted
  when it reaches the head in a window, by the same discard. Otherwise it would be deferred for ever and
  block its queue. The interface gives the shortest window that passes the longest frame.

``ul_ready`` arrives late from the north edge. It drives only the uplink output registers, where it is the
last select between new content and the flit held there, and eleven registers of one value that record it
for the rest of the engine. The content for both cases is prepared from registers. Each FIFO pointer and
count that a load moves is kept twice, as it stands after a load and after a hold, and a recorded
``ul_ready`` picks one a cycle later. The copies split the selects into groups, so that no register fans
out to all of them. Eight each select one 64-bit slice of the FIFO's data multiplexer, one serves the
output decision, one the read credit, and the first keeps the bookkeeping. The data multiplexer chooses
between the pointer after a load and ``display_stalled``, the pointer in force after a cycle with
``ul_ready`` low, and the read credit is formed a cycle ahead for both cases. Each FIFO entry's fit and
too-long flags for the deferral rule are compared a cycle ahead against the quotients in force at the next
edge and held in ungated registers, so that the output decision starts at flags and not at a comparator
behind the entry's gated clock. The partition's sign-off run failed setup by -105.6 ps on that comparison
and by up to -98.6 ps from the single ``ul_ready`` record (Sign-off 4). Checks in the engine hold
every copy to what it stands for. The valid flag is held in two registers of one value as well, one that
drives ``ul_valid`` alone and one that the engine reads, because the engine's selects had pulled the
port's register away from the north edge in placement. None of this adds an edge to the cut-through
path. The output registers take a copy of the reset registered beside them. In the partition's first
placement ``ul_ready`` still passed about eleven logic levels into the FIFO state and missed timing by
-142.9 ps (Partition placement 1), and this output stage replaces that one.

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

The path has no spare edge. A flit transferred into the partition at edge 0 is driven by the uplink output
register after edge 7 and transferred at the uplink in cycle 8, which is the interface's limit. A registered
row merge or any other stage on this path would break it, so the row merge and the FIFO are kept together
by the floorplan instead (Partition routing budget).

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
background, and tests every macro of a unit at once. Every unit has its own engine (``mbist_engine``)
beside its macros:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Engine
     - Operations a run
   * - Partition, 32 macros
     - in the partition's ``buffer_manager``
     - 20 x 256 = 5,120
   * - Downlink buffer, 4 macros
     - in each ``downlink_buffer``, four in all
     - 20 x 64 = 1,280
   * - Calendar macro
     - in ``test_controller``
     - 20 x 256 = 5,120, then 256 writes that clear it

BIST runs only on a quiesced unit. A partition's run starts at a frame boundary, ingress drops and counts
whole frames while it runs, the drain stays idle, and the free-page map and queues are set up afresh at the
end. A calendar run stops the sequencer. Software starts every run through AXI4-Lite.

Each engine compares read data beside its macros, through the unit's own read registers. A downlink
buffer's read data (1,024 bits) therefore never crosses the band, which has no room for four such buses.
Only each buffer's start, busy, done and four-bit fail map travel to ``test_controller``, which holds the
status registers of every BIST in the top.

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
group: 689 to 690 flops in a partition (22,054) and 1,127 to 1,128 at the top (22,550, with the downlink port
registers). The top can take about 1,450 more flops before it needs more chains.

The chains are stitched after the first placement by location, so that placement sees them. A second
stitch, once the clock tree is built, orders each level's flops by a walk through the tree. Its first
version cut chain tails on cells of the function and was not equivalent to the RTL. The stitch now checks
that no pin of the function moved, and both levels' final netlists are proven equivalent (Scan hold 1). The
walk works as follows. The flops of one leaf buffer follow each other, and the walk moves on to the nearest branch below
the same buffer before it climbs, so consecutive flops share their clock path up to a buffer at or near the
leaf. The walk is cut into equal pieces, one a chain, and each piece takes the chain whose ports lie nearest
its ends. Chains stitched by location alone linked flops whose clock paths part high in the tree, and those
links missed hold on SI by the derate on the unshared part, in every mode, because the kit's scan flops
check hold on SI whatever the enable (Scan hold 1). Falling-edge flops go last, so no chain needs a lockup
latch, and no chain ends on a synchronizer's first stage. The stitch changes only SI pins and the cells
that feed a scan output alone, keeps each chain's polarity, and stops the stage if any other pin would change
its driver, because a chain's end may hang on a cell of the function (Scan hold 1, "Equivalence of the
stitch").

Each scan enable reaches its loads through a buffer tree of equal depth, built at placement after repair: a
leaf buffer drives 24 loads and a branch buffer six, which gives a partition's 22,062 loads four levels
below the port buffer. Every port but a clock has a buffer of its own.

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

No port accepts a transfer while the logic behind it is in reset. Each ready register (``dl*_ready``, the
AXI readies, the partition's ``in_ready``) takes its domain's reset directly, and the logic behind it is
cleared from a copy of that reset one edge later. The ready is then low in every cycle in which that logic
is in reset, the first included. A transfer in the last cycle before the ready falls is taken by logic that
is still running and emptied by the reset one edge later. The ready rises at the last edge that clears the
logic behind it, so a transfer offered in the first cycle with ready high is taken. We do not gate the ready
ports with the reset itself, because that would put the core reset's whole tree on the 305 ps output budget
of ``dl*_ready`` and, in shift and capture, where ``reset_sync`` passes the reset port through, join a reset
input to an output port without a register. The ring stages have no reset, so the chip's ring runs through
our resets.

Floorplan
---------

The flow derives each outline from the synthesized netlist, the macro sizes and the specification's 62%
utilization. The sizes below are those of the current floorplan of each level, as the flow reports them.

Partition
~~~~~~~~~

The 32 macros stand in four rows of eight. Each row holds two whole banks as four facing pairs: pair m holds
slice m of both banks, so that a slice's write data (the same 128 bits for both macros) and its read data run
up one column on the vertical layers. The macros block M1 to M4 and the partition routes only to M5, so no
horizontal wire crosses a macro row; the first floorplan, with a bank's slices side by side, did not route
(Partition global route 1). The left macro of a pair is MY and the right one R0, so their pins
face each other across a pin channel. The backs of neighbouring pairs abut. The pin channel holds the
holding and read registers of its two macros, about 250 um2, under a density limit that keeps tracks free
for the 2 x 267 macro pins.

The control lies in the strip along the south edge, next to the ``in_*``, ``slot_*`` and ``cfg_*`` pins:
ingress, the buffer's control with its queue state and page tables, the drain's control, the counters, the
registers and the memory test's control. The read-ahead FIFO's data and the uplink data register lie in the
strip along the north edge, under the ``ul_*`` pins, with the uplink flags in a 5.4 um strip beside the pins.
In each macro row the banks' read registers, the row's merge and the memory test's compares stand in the
south 38.34 um of the pin channels, beside the macros' read data pins, and the holding registers and write
data multiplexers in the rest, beside the write data pins. The multiplexer is distributed over the rows, so
data narrow as they move north. The first placement holds each of these groups in a region of its own,
with the logic that feeds only it. The regions go before the timing-driven placement and repair, whose
buffers join no region (Partition routing budget).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Size
     - Derivation
   * - Width 194.292 um
     - Four pairs of 16.72 um macros and a 15.12 um pin channel, 4 x (2 x 16.72 + 15.12) = 194.24 um,
       rounded up to the site grid. The pin channel is seven steps of the 2.16 um macro grid.
   * - Cells 15,047 um2
     - The synthesized cells (11,144 um2) and the growth of swapping in scan flops (1,608 um2), times 1.18 for
       taps, port buffers and repair, the growth seen in placement.
   * - Core 194.292 x 498.150 um
     - (15,047 + 44,943) / 0.62 = 96,758 um2, which is 498.00 um, rounded up to 1,845 rows.
   * - Outline 196.452 x 500.310 um
     - A margin of 1.08 um around the core.
   * - Macro rows
     - Row pitch 97.2 um (84 um and a 12.96 um corridor of rows for the control and the clock tree, on the
       macro grid), so the four rows take 375.6 um. Of the 120.93 um left, 78% goes to the south strip,
       which holds the control at about 37% density, and the rest to the north strip (93.96 and 28.32 um).

The flop estimate came from the registers that the design fixes. The sizing run measured 21,990 flops at 15
queues, about 7% above it.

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
   * - Next-page pointers, free-page map and prefetch
     - 2,600
   * - Frame-end bits, 256 x 8
     - 2,048
   * - Two-stage lookup registers
     - 400
   * - Queue head, tail and count, head advance and discard state
     - 600
   * - Queue counters, 15 x 112 bits
     - 1,700
   * - Slot, configuration, drain control and BIST
     - 800
   * - Total
     - about 20,600

Partition routing budget
^^^^^^^^^^^^^^^^^^^^^^^^

The macros block M1 to M4, so only M5 crosses a macro. A wire that runs north or south crosses a macro row
in a pin channel on M3 or M5, or over a macro on M5. A wire that runs east or west stays in the south or north
strip or in a gap between macro rows, on M2 or M4. We count both against the tracks at two kinds of cut:

- Gap cuts: a vertical line across the 13.2 um gap between two macro rows, at each side of a pin channel's
  mouth. The gap has 342 M2 tracks (294 free of the supply rails) and 275 M4 tracks.
- Mouth cuts: a horizontal line across a pin channel at a macro row's south or north edge. The 15.12 um
  channel has 420 M3 tracks (396 free) and 315 M5 tracks (291 free of the supply straps), 687 free in all.

The global router keeps back half of M2, 40% of M3, 30% of M4 and 25% of M5 for the detailed router, so it
sees 456 tracks at a mouth. Each routed net counts once a cut and layer. Its kind is that of the register or
macro pin that its signal starts from, traced back through buffers and logic, and a net driven by a repair or
hold cell is counted under those as well. The table below is generated from the detailed route of the clean
rebuild of commit 4bb11f4 (Partition route 4, Partition congestion 1), by a script of the
flow (``make budget-uplink_port``), and the cuts in it are those of that floorplan.

.. include:: uplink_port_routing_budget.rst

Every channel must carry two buses north through every row it serves: a slice of the write data (128 nets
to the banks above) and a slice of the row merge (128 nets from the rows below), 256 nets or 37% of the
free tracks. The banks' own pins (2 x 267 a row and channel) need no track across a mouth when their
registers stand beside their pins. At row 3's mouths and row 4's south mouths the count reaches 86% to
104% of the free tracks, so about 1.5 times what the global router may use there. The rest of the load
there is not the merge:

- Read data (89 to 232 nets a mouth). Row 3's read registers stand in gap 2/3, and row 4's merge stands
  partly at row 3's south mouth, so row 4's read data runs a whole row south and its merged data back.
- The drain (69 to 162 nets) and the page tables (up to 101). Placement puts the read-ahead FIFO, the
  uplink register and the next-page and frame-end tables (7,700 flops with their logic) in gap 2/3 and in the
  channels of rows 2 to 4. Of the FIFO's 1,186 um2 of flops, 5 um2 stand in the north strip, and the north
  strip holds 978 um2 of cells in about 10,900 um2.
- Repair and hold nets (245 to 429 a mouth), which follow the long wires that the placement makes.

The gaps reach 80% to 93% at channel 1, mostly the drain's, the page tables' and repair nets running along
the gap to the cells placed there. The vertical capacity across a whole row is not short: at the middle of
row 3, 2,356 nets use 27% of the free M3 and M5 tracks. The outline fixes the channel width, since the
macros of neighbouring pairs abut and four pairs fill the core's width, so the channels cannot grow.

The fix follows from the budget. Each channel should carry its two buses and its banks' own wires, and the
control, the FIFO and the page tables none of its tracks. We therefore place by the plan:

- The control goes to the south strip, which grows to 78% of the height beside the macros, and the FIFO's
  data and the uplink data register to the north strip. The drain's control stays with the rest of the
  control, because its lookups of queue state and page tables answer in the same cycle.
- Each bank's read registers, its row's merge and the memory test's compares stand in the south part of the
  row beside the read data pins, so that row 4's read data no longer runs a row south. The holding registers
  stand beside the write data pins.

Registering the merge at its row would not lower the count, since the merged slice crosses each mouth once
either way, so the cut-through latency stays at seven edges. Such a stage would shorten the merge chain's
cycle, whose setup misses on the global routes, but the drain engine would then write its FIFO a cycle
later. A placement region admits no other cell, so
each region also takes the logic that feeds only its cells or its row's macros. Otherwise that logic piles
against the region's edge and a region moves the crowding, as the merge regions of
Partition congestion 1 did. The regions go before the timing-driven placement and repair. Kept
through repair, they push the repair buffers into the nearest macro row (Partition route 5).

With this placement the global route's overflow falls from 19,815 markers to 5,480, and most of those are one
track over capacity. They stand in pin channel 1, where the drain's control reaches the FIFO and the uplink
flags, and in the read side of each row (Partition route 5). Setup on the global routes misses by
145 ps, on the write data's fan-out to row 4 and the merge chain into the FIFO; it missed by 191 ps before.
Leaving the write data register free of the south strip lowers that miss to 92 ps but raises the overflow
to 9,036 markers, so it was not taken. Detailed routing of this placement ends with no violations, and
setup is met at sign-off from Sign-off 6 on.

Top
~~~

The four partitions stand in a row along the north edge, ``u_port0`` at the west, so each uplink leaves its
partition straight north. The south band holds the downlink buffers with their 16 macros, the crossbar and
clock root at the centre, and the calendar, registers and test controller at the west end, near the AXI and
scan pins. Downlink buffers 0 to 3 stand from west to east, each as two facing pairs of macros oriented like
a partition's. The buffer macros stand on a strip of rows along the south edge, where the downlink pins
meet the port registers. The calendar macro stands at the west end of the band.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Size
     - Derivation
   * - Channels 11.964 um
     - The specification's limit is 12 um. Each partition starts on the M5 track grid, so that its pins meet
       the top's tracks, and 11.964 um is the widest channel under the limit that keeps them there (a
       partition pitch of 208.416 um). A channel holds a ring stage (513 flops, about 185 um2) and the
       repeaters of the buses above it, under 10% of its area. We take the widest channel, because the rows
       there are short, and each micron taken off the three channels would save only 0.36% of the die
       width.
   * - Margins 5.4 um
     - West, north and east, 20 rows, for the port buffers of the ring and the uplinks.
   * - South band 100.170 um
     - 100 um rounded up to whole rows. Its routing is planned from the measured budget below.
   * - Port strip 10.8 um
     - Five steps of the 2.16 um macro grid between the core's south edge and the buffer macros. It holds
       the arrival registers, the input register stage planned at each downlink port (4 x 515 flops, about
       740 um2 with scan) and their hold buffers, about a third of its 4 x 176 x 10.8 um.
   * - Pin channel 21.6 um
     - Ten macro grid steps between the two macros of a bank, for their 1,046 pins, the bank's read
       register and write multiplexer. A buffer is then 176.2 um wide, and the four buffers take 705.0 um of
       the 830.4 um core. With the calendar macro and its own 21.6 um channel at the west end, 94.6 um are
       left between buffers 1 and 2 for the crossbar and the clock root.
   * - Die 832.572 x 605.880 um
     - Width 5.424 + 3 x 208.416 + 196.452 + 5.4, rounded up to the site grid. Height 100.170 + 500.310 +
       5.4. The ratio is 1.37:1.

Band routing budget
^^^^^^^^^^^^^^^^^^^

The band's wiring is planned from a budget measured on the layout (``make band-budget``, the script
``scripts/band_budget.tcl``). Every cut of the band is a line across it:

- a vertical cut through the middle of each pin channel and of each east macro of a bank,
- three vertical cuts through the crossbar, at 10%, 50% and 90% of its cells, and one at x = 320 um,
- a horizontal cut across each pin channel at the macros' top (north mouth) and bottom (south mouth).

A track counts where no macro covers it at the cut and no supply shape lies within half a strap pitch,
since a wire that passes the cut meets the next strap's stack. Capacity is the free tracks less the global
router's adjustments (M2 0.5, M3 0.4, M4 0.3, M5 0.25, M6 and M7 0.2). Demand is counted twice: nets
whose pins lie on both sides of the cut, and nets whose global route uses a layer in the gcell column of
the cut. Nets of hold buffers and nets driven by repair buffers are counted with them and shown apart.

The budget of the committed layout, on its global routes with the 32,572 hold buffers of that stage
(Top route 3), is in runs/top_route_3_budget.txt. Its worst cuts:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Cut (tracks after adjustment / routed nets)
     - M2 or M3
     - M4 or M5
     - M6 or M7
     - Nets by pins
     - Of them on hold buffers
   * - Buffer 1, bank 0 east macro
     - 586 / 846
     - 682 / 832
     - 1,136 / 1,317
     - 3,025
     - 66
   * - Buffer 1, bank 1 east macro
     - 586 / 787
     - 682 / 862
     - 1,136 / 1,306
     - 2,920
     - 84
   * - Buffer 2, bank 0 east macro
     - 586 / 730
     - 682 / 855
     - 1,136 / 1,292
     - 2,876
     - 63
   * - x = 320 um (buffer 1, bank 1 channel)
     - 1,102 / 1,523
     - 1,286 / 1,610
     - 1,136 / 1,257
     - 3,182
     - 124
   * - Crossbar middle
     - 1,101 / 1,054
     - 1,284 / 1,107
     - 1,136 / 939
     - 2,664
     - 307
   * - Buffer 1, bank 1 north mouth
     - 245 / 448
     - 225 / 314
     - 186 / 252
     - 913
     - 202
   * - Buffer 2, bank 0 north mouth
     - 243 / 401
     - 223 / 296
     - 187 / 229
     - 1,035
     - 146

Horizontal wiring runs short over the buffer macros, which block M1 to M4: a cut through a macro keeps
2,405 tracks against 3,524 in a channel, and over buffers 1 and 2 it carried up to 2,802 routed nets. At
buffer 1's bank 0 it carried buffer 0's read data to the crossbar (492 nets), the crossbar's output to
partition 0 (388, held to M6 and M7 but repeated in the band's rows), buffer 1's holding and write data to
its far bank (481), buffer 1's bank 0 read data (336), the wires of the macro pins (245) and the
configuration wires (228). Each 15.12 um pin channel had one mouth of about 655 tracks for up to 918 nets,
since the macros stood on the south edge: the channel took its two macros' 1,046 pins, the read register
and write multiplexer of its bank, and the downlink port's wires, which entered under the macros and ran
along the south edge to the arrival registers in the channels' bottom rows. That is the peak of the first
global routes at (332.9, 2.3) um.

We therefore changed the floorplan, with no change to the RTL:

- The port strip gives the downlink pins their registers straight above them and gives each pin channel
  a second mouth, so write data enter a channel from the south and read data leave it to the north.
- Pin channels of 21.6 um give each mouth about 937 tracks.
- The crossbar's buses to partitions 0 and 3 are repeated once a bit in the channel beside the partition
  they feed, as the ring is, and their wires are kept from repair, so they leave the band at the crossbar.
  One inverter cannot drive a bit's 220 to 260 um from the crossbar to the channel within the slew limit,
  and 178 bits miss it on the global routes, so these bits still need a stronger driver or a wider wire.
- Buffers 0 and 1 stand a pin channel east of the calendar macro, whose pins face them, and buffers 2 and
  3 end at the core's east edge. The crossbar's gap is then 94.6 um wide and holds the clock root at the
  die's centre, 14 um west of the gap's middle.
- The six clock muxes at the root stand a supply strap pitch apart.

The table gives each cut's tracks after adjustment and its routed nets, hold buffers included, on the
committed layout, with the port strip and channels (A), with A, the buses repeated in the channels and the
band's denser straps (B), and with A, the repeated buses and the buffers' new places (C, the flow now;
its budget is in runs/top_route_3_budget_after.txt). All are from Top route 3:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Cut
     - Committed
     - A
     - B
     - C, the flow now
   * - Buffer 1, bank 0 east macro
     - 2,405 / 2,802
     - 2,404 / 2,615
     - 2,404 / 2,409
     - 2,404 / 2,524
   * - The same, strip below the macro
     -
     - 425 / 573
     - 425 / 526
     - 425 / 528
   * - Buffer 2, bank 0 east macro
     - 2,405 / 2,619
     - 2,404 / 2,572
     - 2,404 / 2,478
     - 2,404 / 2,335
   * - The same, strip below the macro
     -
     - 425 / 534
     - 425 / 509
     - 425 / 457
   * - Buffer 1, bank 1 north mouth
     - 656 / 918
     - 934 / 1,019
     - 910 / 870
     - 932 / 988
   * - Buffer 2, bank 0 north mouth
     - 653 / 838
     - 934 / 997
     - 908 / 982
     - 933 / 947
   * - x = 320 um
     - 3,524 / 3,446
     - 3,524 / 3,035
     - 3,524 / 2,864
     - 2,404 / 2,660 (over a macro)
   * - Crossbar middle
     - 3,522 / 2,736
     - 3,524 / 3,125
     - 3,524 / 2,839
     - 3,524 / 2,983

With these changes the horizontal budget over buffers 1 and 2 is about spent: the whole cut is at 97 to
105% and the strip below the macros at 107 to 135%, while the part above the macros has a few percent
left, and the north mouths of the two channels beside the crossbar are at 96 to 108%.
A taller strip would only move tracks from above the macros to below them. What is left to take out of
the band is the configuration and slot wiring from the west end to partitions 1 to 3 (about 230 nets at
buffer 1's macros), which can run over the partitions with repeaters in the channels as the crossbar's
buses now do, and the hold buffers, whose nets take 50 to 150 of a cut's tracks.

The input register stage at each downlink port (review row C7) has 4 x 515 flops. They stand
in the port strip between the pins and the arrival registers above them, so its 2 x 515 nets a port run
north inside one buffer's width and cross no vertical cut; they add about 1,030 nets to each buffer's
part of the strip, whose M5 tracks the pins alone use to about 15%. The registered copy of
``in_ready`` adds four flops in the crossbar.

The crossbar's output multiplexers and registers stay at the centre. Standing each under the partition it
feeds would take the crossbar's outputs out of the band, but then every buffer's 514-bit read bus would
have to reach all four multiplexers, so at buffer 1's macros all four read buses (2,056 nets) would cross
against the one or two of the centred crossbar (514 to 1,028 nets). That option was counted from the bus
structure and not built.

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

The band's grid is planned with its routing budget. A stack of three cut rows on a 0.12 um strap is about
10.4 ohm, the largest single step of the top's drop (Top IR 1). Taller stacks or more cut rows
take horizontal M6 tracks wherever the stacks' rows lie, because a wire along such a track meets a stack at
every strap, and M6 is the band's most used horizontal layer. Straps twice as dense instead put twice the
stacks in parallel on the same M8 rows and halve the rails' run to a strap. They take no further M6
track, but about 6% more of M5 and 4% more of M7 at the new straps' columns, and the vias from the rails to
each new strap take M3 and M4 at every row. Measured with the project's IR check (Top route 3), the
denser straps bring the band from 3.71% to 2.21% in func on the placed top with the port strip, and from
4.17% to 3.17% on its clock-tree database; wider straps (0.216 um) at the same pitch reach 2.65% there but
take about 20% of M5, which the pin channels' mouths need. In the flow now the crossbar bus repeaters,
which fill the channels' rows beside partitions 0 and 3, are the worst pins: 5.11% in func on the
clock-tree database, and 3.46% with the denser straps, which also cover the channels. The denser straps
were routed only together with the repeated crossbar buses, and that global route was more congested
than the one without both, so the flow keeps a pair every 5.4 um until the grid's routing cost is
measured alone. The top's IR drop is therefore still open. The clock muxes at the
root stand a strap pitch apart, so that no two share a strap pair.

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
script is to check 1.25 times the load in func, and the shift model, in which every flop toggles and each
group's charge is taken over its own 1 ns (``make ir-LEVEL``).

The estimate of the heaviest load, made before any power run, is below. The SRAM rows use the specification's figures, scaled by each macro's access rate. A partition
writes one bank (four macros) a cycle and, as a bound, reads two banks (a header beside every data flit). A
downlink buffer writes and reads a bank each cycle. The cell rows take the measured counts, the partition's
from the sizing run at 15 queues and the top's from its first synthesis. At SS we estimate 3 uW a flop (its
clock pin, its share of the tree and its data) and 0.5 uW for any other cell with its wires. The long
top buses are added from their wire capacitance (0.176 fF/um on M6). The ring's 513 wires cross the whole
width and toggle every cycle (24 mW), and the crossbar's 2,080 wires of about 300 um carry random data (19
mW).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load (mW, estimate)
     - Partition
     - Top
     - Block
   * - SRAM
     - 12 x 3.0 + 20 x 0.1 = 38.0
     - 16 x 2.5 + 0.1 = 40.1
     - 192.1
   * - Flops
     - 21,990 x 3 uW = 66.0
     - 20,485 x 3 uW = 61.5
     - 325.5
   * - Other cells
     - 46,700 x 0.5 uW = 23.4
     - 49,900 x 0.5 uW = 25.0
     - 118.6
   * - Ring and crossbar buses
     -
     - 24 + 19 = 43.0
     - 43.0
   * - Total
     - 127.4
     - 169.6
     - 679.2

At 1.25 times this is 849 mW, or 1.35 A at 0.63 V. The top's power grid has 102 VDD bump sites on its 50 um
grid, so each bump carries about 13 mA. We take M8 and M9 at M7's sheet resistance (0.40 ohm/sq), because
the kit's views give none for them. With the straps above, the mesh then drops about 2 to 4 mV from a bump
to the far edge of its share, and the stacks about 1 mV more. Along a partition's M5 straps, between the
top's stacks 12.5 um apart, the drop is about 1 mV on average and 3 mV where flops are densest. A
partition's own check feeds it over its whole straps and does not see this part, so we count it in the
top's share. The top's part then comes to about 4 to 8 mV against its 12.6 mV. The current per bump is
slightly lower than in the first estimate (14 mA), and a partition's power per area is within 1% of it, so
these drops stand. Inside a partition the rails between straps 5.4 um apart drop well under 1 mV.

In shift a group's flops switch together. Scaled from the first estimate by the measured flop counts, a
partition draws about 84 mW over its 1 ns and the top about 123 mW, against 159 mW and 212 mW at 1.25 times
the functional load. So the functional map governs, and the shift map is kept to show it.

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

``ul_ready`` is the one functional input that reaches logic unregistered. It decides whether the uplink
output registers (522 flops) load, as a valid/ready source must, and reaches only those and the eleven
flops that record it (see "Drain"), through a buffer tree of its own. The downlink inputs go straight into
the downlink buffer's port register. Only the take (valid and the ready register) and the ready register's
own decision, whose other inputs come from registers, stand in front of a flop. The scan signals and ``test_mode`` run
from port to pin with no top register, because a top register is on group 4's clock and would make a chain
cross groups.

Crossing between top and partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional partition input but ``ul_ready`` is registered inside the partition, and every functional top
signal into a partition leaves a top register. The partition's outputs to the top (``in_ready``, ``cfg_ack``,
``cfg_rdata`` and ``cfg_reset_done``) leave a partition register too. The top reads ``in_ready`` nowhere (see
"Crossbar"), so only the configuration outputs reach top registers. Each crossing therefore gets a whole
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
The inputs from top registers also take a least delay of 20 ps outside, a part of the top register's own
clock-to-output (31 ps at FF for the fastest). The top's hold check against the partition's timing view holds
the top to it. With 0 ps there, the input path inside had to be at least about 50 ps at FF and at most about
100 ps at SS, and the repairs left it outside that window on 469 ends (Sign-off 6). With 20 ps the partition's
hold is met, and setup misses by 11.0 ps on 209 ends (Sign-off 7), so the window is still too narrow while
the tree's insertion stays near 400 ps.
The tester drives and strobes functional and scan ports 2 ns after their group's edge, and the top's route
from its ports adds up to 400 ps. A functional input therefore changes no earlier than 2 ns after the edge
in shift and capture, and the scan ports keep the specification's 0 to 2 ns. ``rst_n`` fans out to every
flop of the partition, so it is registered at the pin and distributed in the following cycle.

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
its timing model, which is written from the routed partition's extracted wires. The AXI domain's own tree
is shallow, so two chains of buffers beside its mux bring its registers to the top's clk_core registers: one
below the mux, for every mode, sized in capture mode, where ``test_clk4`` feeds both muxes; one on
``clk_axi``'s way in, for func mode alone. The tree stage sizes both from the registers' mean arrival at FF.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Target
     - Value
     - Derivation
   * - Partition insertion
     - at most 300 ps at SS
     - About six buffer levels of about 50 ps over 196 x 499 um, 22,000 flops and 32 macros. Not met: the
       clk pin stands at the south edge and the farthest registers about 590 um from it, which a repeated
       wire alone reaches in about 240 ps. The builder branches two ways per cell, 16 to 18 cells deep, and
       gives 421 to 455 ps at the tree stage. Hand-built trees of 8 cells were not balanced (Partition
       clock tree 1, Clock trees 2). The miss is listed.
   * - Whole insertion
     - at most 500 ps at SS
     - The partition's and about 200 ps from the root to the farthest partition pin, about 360 um. Not met:
       the top's registers are at 676 ps at SS, 254 to 260 ps to the partitions' pins and their 410 ps
       (Clock trees 2)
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

RTL freeze
----------

The RTL is frozen at the commit that adds this section. It holds the changes that the first full pass to
GDS called for: ``ul_ready`` as the last select of the uplink flag registers (``ready_select``), the input and
uplink data registers loaded without clock gates, and the bank read data merged row by row
(``row_merge``). After the freeze an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

The die outline that the freeze fixes follows from the partitions' 62% utilization, the channels and the
top's own area, as derived under Floorplan:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Derivation
   * - Partition 196.452 x 500.310 um
     - Core 194.292 um wide (four macro pairs and their pin channels) and (cells + macros) / 0.62 high, with
       a 1.08 um margin
   * - Die width 832.572 um
     - 5.424 + 3 x 208.416 (a partition and an 11.964 um channel) + 196.452 + 5.4, on the site grid
   * - Die height 605.880 um
     - The 100.170 um south band, a partition's 500.310 um and the 5.4 um north margin
   * - Die area 504,439 um2
     - 832.572 x 605.880 um, a ratio of 1.37:1

The top's own cells (70,436 synthesized against the specification's estimate of 33,000) fit the band at
these figures; the band's height is set by its wiring, not by its cell area.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``reset_sync``'s test-mode bypass built from two library cells in the kit's variant of the module
       (an inverter and an AND-OR); the common model keeps the plain multiplexer
     - The sign-off command's crossing check on the first routed top: with ``test_mode`` low, ``rst_axi_n``
       still reached 115 registers of the AXI front end without the synchronizer. Synthesis had mapped the
       bypass multiplexer to an OR-AND whose consensus term kept the reset input in the logic cone, so the
       check, which follows the case analysis structurally, saw an unsynchronized reset (Sign-off 1).
       Both variants compute the same function; the routed netlist is compared against the kit's variant.
   * - A port register in each downlink buffer before any decode, one cycle more from a downlink to the
       crossbar
     - The top's sign-off setup at SS failed by -296.3 ps on 2,636 ends, led by ``dl2_valid`` into downlink
       buffer 2's length check, which shared the cycle after the 305 ps input budget with the take, the
       clock gate enable and the uplink decode (Sign-off 5, RTL timing 1)
   * - The crossbar's partition ready from its own count of four edges after its reset, ``in_ready`` no
       longer read by the top
     - Flat timing failed by -427.1 ps at SS on ``u_port2/in_ready`` into the crossbar's register of it, a
       route across the band that hold repair had filled with 714 ps of delay cells (Sign-off 5)
   * - The drain engine's fit flags registered per FIFO entry, ``ul_ready`` recorded in eleven registers,
       the read credit formed a cycle ahead
     - The partition's sign-off setup at SS failed by -105.6 ps on 753 ends, from an entry's frame length
       through the fit comparison into ``out_empty``, and from the one ``ul_ready`` record into the data
       multiplexer, the output decision and the read credit (Sign-off 4, RTL timing 1)
