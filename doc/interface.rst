Flatworm-VOQ interface
======================

This note specifies what is seen at the ports and registers of the two levels, ``voq_group`` (the top) and
``uplink_port`` (the partition, placed four times as ``u_port0`` to ``u_port3``). It is complete enough to
verify from. Internal structure belongs to the plan.

Conventions
-----------

All functional ports are synchronous to a rising clock edge. "Cycle t" is the clock period that ends at
rising edge t, so a transfer "in cycle t" means that valid and ready are both high when sampled at edge t.
Multi-bit fields are little-endian: byte i of a flit is ``data[8*i+7:8*i]``. Unless stated otherwise a
register field that is not listed reads as zero and ignores writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 677.9 ps (1.475 GHz).
   * - ``clk_axi``
     - AXI4-Lite clock, 1,355.8 ps. It rises with every other rising edge of ``clk_core`` and is timed as a
       synchronous, related clock.
   * - ``rst_core_n``
     - Core reset, active low, asynchronous at the port. It must stay low for at least 4 ``clk_core`` cycles.
   * - ``rst_axi_n``
     - AXI reset, active low, asynchronous at the port. It must stay low for at least 4 ``clk_axi`` cycles.

Each reset is synchronized into its own domain, so it takes effect two to three cycles after the port
changes, and leaves reset the same way. The partitions receive the core reset one register later.

A core reset alone:

- empties every queue and buffer, sets every register of the core domain to its reset value and stops the
  slot sequencer (``CAL_CONTROL.run`` is cleared). The calendar entries keep their contents;
- holds ``dl<k>_ready`` low and ``ul<u>_valid`` low, and holds ``ul<u>_stomp`` high, which aborts any frame
  open at the uplink MAC (see "Uplinks"). All three hold from at most 6 ``clk_core`` cycles after
  ``rst_core_n`` falls until the reset ends;
- completes an AXI access that was accepted before the core reset took effect with ``SLVERR`` (read data
  zero), and holds off every new AXI access (``axi_awready``, ``axi_wready`` and ``axi_arready`` low) until
  the core reset ends and the target of the access has finished its own reset;
- leaves the ring running.

``dl<k>_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall at the first edge after their
domain's synchronized reset falls, and the logic behind them is cleared from the next edge. A transfer in
the last cycle with ready high is therefore taken by logic that is not yet in reset, and the reset then
discards it with everything else that logic holds. No port takes a transfer in a cycle in which the logic
behind it is in reset.

After a core reset each downlink buffer drops arriving flits until it sees a header (``dl<k>_head`` high),
because the source is not in our reset and may resume in mid-frame. Dropped flits are counted in
``DL_FRAMING_DROPS``.

An AXI reset alone returns the AXI front end to idle (all ``axi_*`` outputs low) and cancels the register
file's access in flight one ``clk_core`` cycle later. The ready and response outputs fall at the first
``clk_axi`` edge of the reset, and a channel taken in the cycle before that edge is dropped one edge later
without a response. The late reply of the cancelled access is dropped. A write cancelled this way may or
may not have taken effect; the order is free. Traffic is not affected.

The ring stages have no reset. ``ring_out_valid`` follows ``ring_in_valid`` through every reset.

The first cycle in which a port can accept a transfer after a reset is an ordinary cycle: a transfer
offered in it is taken as in any other.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Clock
     - Description
   * - ``dl<k>_valid``, k = 0..3
     - in
     - clk_core
     - Downlink k offers a flit.
   * - ``dl<k>_ready``
     - out
     - clk_core
     - Downlink buffer k takes the flit. Driven from a register.
   * - ``dl<k>_data[511:0]``
     - in
     - clk_core
     - Flit.
   * - ``dl<k>_head``
     - in
     - clk_core
     - The flit is a frame header.
   * - ``ul<u>_valid``, u = 0..3
     - out
     - clk_core
     - Uplink u presents a flit. Driven from a register.
   * - ``ul<u>_ready``
     - in
     - clk_core
     - The uplink MAC takes the flit.
   * - ``ul<u>_data[511:0]``
     - out
     - clk_core
     - Frame data.
   * - ``ul<u>_sop``, ``ul<u>_eop``
     - out
     - clk_core
     - First and last flit of a frame.
   * - ``ul<u>_empty[5:0]``
     - out
     - clk_core
     - Unused bytes in the last flit, valid with ``ul<u>_eop``, zero otherwise.
   * - ``ul<u>_stomp``
     - out
     - clk_core
     - With ``ul<u>_eop``: end the frame with a stomped FCS. With ``ul<u>_valid`` low: abort.
   * - ``ring_in_valid``, ``ring_in_data[511:0]``
     - in
     - clk_core
     - Inter-group ring, from the west neighbour.
   * - ``ring_out_valid``, ``ring_out_data[511:0]``
     - out
     - clk_core
     - Inter-group ring, to the east neighbour.
   * - ``axi_*``
     - 
     - clk_axi
     - AXI4-Lite target, see "Register access".
   * - ``test_mode``
     - in
     - static
     - 0 in func, 1 in shift and capture.
   * - ``test_clk0`` .. ``test_clk4``
     - in
     - 
     - Test clocks of scan groups 0 to 4 (partition k is group k, the top is group 4).
   * - ``scan_en0`` .. ``scan_en4``
     - in
     - test_clk<g>
     - Scan enable of group g.
   * - ``scan_in[147:0]``, ``scan_out[147:0]``
     - in, out
     - test_clk<g>
     - Chain c belongs to group c / 32 (``[31:0]`` to partition 0, ..., ``[127:96]`` to partition 3) and
       chains 128 to 147 to the top.

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``
and ``axi_rresp[1:0]``. The protection signals are not used and not present.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Clock of the partition's scan group (clk_core in func).
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from a top register.
   * - ``in_valid``, ``in_data[511:0]``, ``in_head``
     - in
     - Flits from the crossbar, from a top register. A frame arrives whole, header first.
   * - ``in_ready``
     - out
     - High outside reset. Frames are admitted or dropped, never stalled. It falls at the first edge after
       ``rst_n`` falls and rises at the second edge after ``rst_n`` rises. The top does not read it (see
       "Crossbar").
   * - ``ul_*``
     - 
     - As the top's ``ul<u>_*``. ``ul_ready`` comes straight from the top port.
   * - ``slot_open``, ``slot_guard``, ``slot_queue[5:0]``, ``slot_cycles_left[15:0]``
     - in
     - Slot of this uplink, from a top register (see "Slot calendar").
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:2]``, ``cfg_wdata[31:0]``
     - in
     - Configuration request, one cycle, from a top register.
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - Configuration response, one cycle.
   * - ``cfg_reset_done``
     - out
     - The partition has left reset and takes configuration requests.
   * - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, in, out
     - Scan. Chains are stitched in the layout; the RTL drives ``scan_out`` low.

Flits and frames
----------------

A frame is one header flit and one or more data flits. The header is marked by ``dl<k>_head``
(``in_head`` at a partition) and stays inside the block. Its fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - ``[1:0]``
     - uplink
     - Uplink that the frame leaves on.
   * - ``[7:2]``
     - queue
     - Virtual output queue in that uplink's partition, below ``NUM_QUEUES``.
   * - ``[21:8]``
     - length
     - Frame length in bytes, 64 to 9,216.
   * - ``[511:22]``
     - 
     - Ignored.

A frame of length L bytes has ceil(L / 64) data flits, at most 144. Byte i of the frame is byte i mod 64 of
data flit i / 64. The last flit carries L mod 64 bytes (64 if that is zero), and its ``ul_empty`` is the
number of unused bytes, (64 - L mod 64) mod 64. Unused bytes of a last flit are zero at the uplink.

``NUM_QUEUES`` is a parameter of the design, set once for all partitions (15, from the first synthesis) and
readable in ``CONFIG`` and ``PORT_INFO``.

Downlinks
---------

A flit is transferred in a cycle in which ``dl<k>_valid`` and ``dl<k>_ready`` are both high. Downlink k's
frames are written into downlink buffer k, which keeps one queue per uplink in 128 flits of shared store, and
forwards them cut-through to the crossbar.

- The buffer reads ``dl<k>_head`` only where it expects a header. Inside a frame the marker is ignored and
  the flit is data.
- A header whose length is below 64 or above 9,216 is malformed. It and every following flit up to the
  next flit with ``dl<k>_head`` high are dropped and counted in ``DL_FRAMING_DROPS``. So are flits that
  arrive without a header where one is expected.
- ``dl<k>_ready`` is low during a core reset, during a BIST of that buffer, and for lack of room, which it
  reports only while at least 120 of its 128 flit places are taken or promised to flits already accepted.
  It is never low for another reason, so a downlink that offers one flit a cycle is accepted at that rate
  while the buffer drains at the same rate.
- A downlink may leave idle cycles inside a frame. Its crossbar match holds meanwhile.

Crossbar
--------

The crossbar joins the four downlink buffers to the four partitions by single-pass dual round-robin request
and grant with exhaustive service, as in The Dual Round Robin Matching Switch with Exhaustive Service,
sections II and III, resolved in one cycle. A downlink buffer requests an uplink for a queue that holds the
header of a frame. Each output grants one requesting input by round robin.

- A match holds to the end of a frame, and continues with the next frame of the same queue while one has
  started (its header has arrived), so frames reach a partition whole and never interleaved.
- The exhaustive service is bounded, which the reference leaves open. Once another input requests the
  output, or the matched input holds a started frame for another uplink, the match ends at the first or
  second frame boundary after 256 flits of the match. Both round-robin pointers then move past the pair.
- An input requests, by its round-robin pointer, among the uplinks that are free or ending a frame. A queue
  that has held a started frame for 512 cycles without being served becomes urgent: its input ends its current
  match at the next frame boundary, starts no other match, and requests only that uplink, free or busy, until
  it is granted. An urgent request makes the uplink's match contended, and an uplink grants urgent requests,
  by its round-robin pointer, before normal ones. So with every source sending one flit a cycle, and at most
  one urgent queue in each downlink buffer at a time, a frame whose header has arrived in a downlink buffer
  starts to cross within 3,000 cycles. Each further urgent queue of the same buffer can add three contended
  matches, up to 1,650 cycles.
- The next match is requested and granted while the current frame's last flit is read, so frames from
  different inputs follow back to back at an output. The first read of a new match waits one cycle, at most
  twice in a row, where it meets a held write in its bank, and the output is then idle for those cycles.
- Frames from one downlink to one uplink leave in the order in which they arrived.
- When several inputs request one output at once, the output's round-robin pointer decides. The grant order
  is otherwise free.

The crossbar sends to a partition only while that partition's ``in_ready`` is high. It does not sample
``in_ready`` but keeps to the partition's reset timing: it sends nothing to a partition before the third
edge after that partition's ``rst_n`` rises, one edge after ``in_ready`` rises, and a core reset stops it
one edge before ``in_ready`` falls.

Uplinks
-------

A flit is transferred in a cycle in which ``ul<u>_valid`` and ``ul<u>_ready`` are both high. Each frame
leaves as its data flits, the first with ``ul_sop`` and the last with ``ul_eop`` and ``ul_empty``. A frame is
open at the MAC from the transfer of its ``ul_sop`` flit to the transfer of its ``ul_eop`` flit.

- While ``ul_valid`` is high and ``ul_ready`` low, the flit and its flags stay unchanged, except where a
  ``ul_sop`` flit is withdrawn and in the last cycle of a send window (see "Drain and deferral").
- ``ul_valid`` falls without a transfer only where a ``ul_sop`` flit is withdrawn or after a send window.
  The MAC must accept such a withdrawal, after which no frame is open.
- An abort is a cycle with ``ul_stomp`` high and ``ul_valid`` low. It needs no handshake. The MAC ends an
  open frame at once with a stomped FCS, and ignores an abort while no frame is open.
- A ``ul_sop`` flit transferred while a frame is open aborts the open frame in the same way. The partition
  never does this.

Slot calendar
-------------

The slot timer runs from the end of a core reset whether or not the calendar runs. Every slot lasts
``SLOT_CYCLES`` cycles, of which the first ``GUARD_CYCLES`` are the guard and the rest the send window. New
values of ``SLOT_CYCLES``, ``GUARD_CYCLES`` and ``CAL_CONTROL.run`` take effect at the first slot boundary at
the uplink ports at least 5 cycles after they are in force, with the value then held. So ``run`` written 0 and
then 1 before the same boundary leaves the calendar stepping. When ``run`` takes effect the calendar starts
with entry 0 and steps one entry a slot, through entries 0 to ``CAL_LENGTH`` - 1 and round again. Entry e
enables uplink u for that slot when its bit ``8u+7`` is set, and then names the queue in bits ``[8u+5:8u]``. A
slot that does not enable an uplink, and every slot while the calendar is stopped, is closed for that uplink.

Timing at the ports: take cycle 0 as the first cycle after a core reset in which ``dl0_ready`` is high. Slot
boundaries at the uplink ports then fall at cycle ``SLOT_OFFSET`` = 24 and after every further slot length,
each slot's length being the ``SLOT_CYCLES`` in force for it. The send window of a slot that starts at
boundary b covers cycles b + G to b + S - 1, with G and S in force for that slot. In a send window, L is the
number of window cycles left including the current one: S - G in the first, 1 in the last.

The sequencer reads each calendar entry from its memory during the slot before the entry is used. An AXI
write to that entry in the same slot may or may not be used for that slot; the order is free, and a slot
never mixes the old and the new entry.

At a partition's pins, ``slot_open`` is high for a whole enabled slot, ``slot_guard`` during its guard,
``slot_queue`` names the queue, and ``slot_cycles_left`` holds S - G during the guard and L during the send
window. For a closed uplink all four are zero. A partition's pipeline from these pins to its ``ul_*`` ports
is three cycles: the values of a cycle c at the uplink ports are sampled at the partition's pins at edge
c - 3. A partition that first samples a send-window value at edge t can therefore transfer its first flit in
cycle t + 3.

Drain and deferral
------------------

In an enabled slot, partition u serves only the queue that the slot names. It reads ahead from the start of
the guard, so that a flit can be transferred in the first cycle of the send window. A slot that names a
queue at or above ``NUM_QUEUES`` sends nothing.

- The deferral rule: with R the value of ``DRAIN_RATE`` three cycles before the slot boundary at the uplink
  ports (cycles per flit, unsigned 4.4 fixed point) and F the frame's data flits, the frame's first flit is
  presented (``ul_valid`` rising with ``ul_sop``) only in a window cycle with L >= ceil(F x R / 16) + 1. A
  head frame that does not meet the rule waits for a later slot and counts once in ``DEFERRALS`` for each slot
  in which it waits at the head of the window.
- A frame whose rule cannot be met even in the first cycle of a whole window, ceil(F x R / 16) + 1 > S - G,
  is dropped when it reaches the head of the queue in a window, and counted in ``DROPS``. For frames of
  9,216 bytes at the reset rate this needs a send window of at least 280 cycles.
- A presented ``ul_sop`` flit that is not transferred stays presented, unchanged, while the deferral rule
  holds. It is withdrawn (``ul_valid`` falls) in the first window cycle in which the rule no longer holds,
  because a transfer there could open a frame that cannot finish whole in the window. So a held first flit
  is never transferred in the last window cycle. A withdrawn first flit does not count in ``DEFERRALS``. Its
  frame is not open, stays at the head of the queue and is presented again in a later slot. The uplink
  sends nothing more in that window.
- Closing: if a frame is open in the last window cycle (L = 1), the flit presented in that cycle carries
  ``ul_eop`` and ``ul_stomp``. It is the frame's next flit if that flit has been in the partition for at least
  eight cycles, a filler with data zero and ``ul_empty`` = 63 if the flit has not arrived, and either one
  otherwise. If the next flit is the frame's own last flit, it may go out whole, without ``ul_stomp``. If that
  flit is not transferred, the partition drives an abort in the first cycle after the window. Either way the
  frame is truncated. It counts in ``TRUNCATIONS``, and the rest of the frame, stored or still to arrive, is
  discarded. The queue sends nothing more until the discard is done.
- A frame that ends normally in the last window cycle (its own ``ul_eop`` flit is transferred) is whole.
- A discard, after a truncation or of a frame too long for a whole window, takes up to three cycles for each
  page that the discarded frame occupies, plus thirteen, after any discard already running in the same
  partition, since a partition runs one discard at a time. It counts from the closing cycle, or from the
  first window cycle in which the frame is at the head, to the first cycle in which the queue's next frame
  can be transferred. A frame that comes to the head as the frame before it leaves is at the head from the
  cycle after that frame's last transfer. The queue sends nothing during it or while it waits, and those
  cycles are not eligible (below).

An uplink is eligible in a send-window cycle in which its queue holds, and has held for at least eight
cycles, the next flit of the open frame, or the header and first data flit of a frame that the deferral rule
lets start. With ``ul_ready`` high in every eligible cycle, a flit is transferred in every such cycle.
With the slot open, the queue empty and ``ul_ready`` high, a flit that enters a partition leaves at the
uplink within eight cycles.

Partition admission
-------------------

A partition holds 2,048 flits (256 pages of eight). A frame of F data flits is admitted at its header only
if at least ceil((F + 1) / 8) pages are free. Room left in the last page of its queue is not counted, and a
page freed in the two cycles before the header arrives may or may not be counted yet. Otherwise the frame is
dropped as it arrives and counted in ``DROPS`` of its queue. A queue that empties keeps the page of its last
flit, unless that flit lay in the page's last bank (bank 7), in which case the page is freed as well. A
header whose queue is not below ``NUM_QUEUES``, or whose length is out of range, is dropped with its frame
and counted in ``MALFORMED``, also while BIST runs. While BIST runs every other frame is dropped and counted
in ``DROPS``.
``in_ready`` stays high outside reset.

Ring
----

``ring_out_valid`` and ``ring_out_data`` equal ``ring_in_valid`` and ``ring_in_data`` delayed by exactly two
``clk_core`` cycles, in every reset state.

Register access
---------------

The AXI4-Lite target has 16-bit addresses and 32-bit data. It handles one access at a time.

- ``axi_awready`` and ``axi_wready`` are high while the target is idle and out of reset, and each channel is
  taken independently. The access starts when both address and data are held.
- ``axi_arready`` is high only while the target is idle, out of reset, and holds no part of a write, so a
  write offered with a read in the same cycle goes first.
- Responses: ``OKAY`` (0); ``SLVERR`` (2) for a write whose ``axi_wstrb`` is not 4'b1111, which has no
  effect, and for an access cut short by a core reset; ``DECERR`` (3) for an address outside the map, which
  wins over a bad strobe.
  ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are ignored.
- An access completes within 40 ``clk_axi`` cycles of its acceptance, or, for a read taken beside a write, of
  that write's response, unless a reset intervenes. An access to a partition waits until that partition's
  ``cfg_reset_done`` is high.
- A register write is in force before its response.
- A write to an RO register has no effect, and a WO register reads zero.

The partition's configuration bus takes one request at a time: ``cfg_valid`` for one cycle with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, answered by ``cfg_ack`` for one cycle, with ``cfg_rdata`` for a
read (zero for a write), within 4 cycles. Offsets in a partition's window are ``cfg_addr`` x 4.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x564F5147.
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``[7:0]`` ``NUM_QUEUES``, ``[15:8]`` number of uplinks (4).
   * - 0x0008
     - ``PORT_READY``
     - RO
     - ``[3:0]`` ``cfg_reset_done`` of each partition.
   * - 0x0010
     - ``CAL_CONTROL``
     - RW
     - ``[0]`` run. Reset 0. Takes effect at a slot boundary (see "Slot calendar").
   * - 0x0014
     - ``CAL_LENGTH``
     - RW
     - ``[8:0]`` entries used, 1 to 256; 0 and values above 256 are stored as 256. Reset 1. A new value is
       first used for the step at the boundary after the first slot boundary at the uplink ports at least 4
       cycles after it is in force. An entry at or past the new length is then followed by entry 0.
   * - 0x0018
     - ``SLOT_CYCLES``
     - RW
     - ``[15:0]`` slot length. Reset 512. A value below ``GUARD_CYCLES`` + 2 is taken as
       ``GUARD_CYCLES`` + 2 when the slot starts.
   * - 0x001C
     - ``GUARD_CYCLES``
     - RW
     - ``[7:0]`` guard length. Reset 16. Values below 8 are stored as 8.
   * - 0x0020
     - ``CAL_STATUS``
     - RO
     - ``[0]`` calendar running, ``[15:8]`` entry of the current slot (zero while stopped).
   * - 0x0030 + 4k
     - ``DL_FRAMING_DROPS``
     - RC
     - ``[15:0]`` flits dropped by downlink buffer k while out of frame. Wraps.
   * - 0x0040
     - ``BIST_CONTROL``
     - WO
     - Writing 1 to bit k (0..3) starts BIST of downlink buffer k, bit 4 of the calendar memory.
   * - 0x0044
     - ``BIST_STATUS``
     - RO
     - ``[4:0]`` busy from the start's write until the run ends, ``[12:8]`` done since the last start,
       ``[20:16]`` failed.
   * - 0x0048
     - ``BIST_FAIL_MAP``
     - RO
     - ``[15:0]`` failing macro 4k + m of downlink buffer k, ``[16]`` calendar memory.
   * - 0x1000 + 4e
     - ``CAL_ENTRY``
     - RW
     - Calendar entry e, 0 to 255, all 32 bits stored as written.
   * - 0x4000 + 0x1000p
     - partition p
     - 
     - 4 KB window of partition p, 0 to 3.

RC registers are cleared by any write and not by a read. When a count event and the clearing write fall in the
same cycle, the clear acts first and the event is counted. Addresses outside these ranges, and holes between
the global registers below 0x1000, answer ``DECERR``.

Partition registers
-------------------

Every offset in a partition's window is mapped; unlisted ones read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``PORT_INFO``
     - RO
     - ``[7:0]`` ``NUM_QUEUES``, ``[24:16]`` pages (256).
   * - 0x004
     - ``DRAIN_RATE``
     - RW
     - ``[7:0]`` cycles per flit, 4.4 fixed point. Reset 0x1F (1.9375). Values below 0x10 are stored as 0x10.
   * - 0x008
     - ``FREE_PAGES``
     - RO
     - ``[8:0]`` free pages.
   * - 0x00C
     - ``MALFORMED``
     - RC
     - ``[15:0]`` malformed headers. Wraps.
   * - 0x010
     - ``BIST_CONTROL``
     - WO
     - Writing 1 to bit 0 starts BIST of the partition's 32 macros.
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - ``[0]`` busy from the start's write until the run ends, ``[1]`` done since the last start, ``[2]``
       failed.
   * - 0x018
     - ``BIST_FAIL_MAP``
     - RO
     - Bit 4b + m: macro m (data bits ``[128m+127:128m]``) of bank b failed.
   * - 0x100 + 0x20q
     - ``FRAMES``
     - RC
     - Queue q: frames sent whole. 32 bits, wraps.
   * - 0x104 + 0x20q
     - ``BYTES``
     - RC
     - Queue q: bytes of frames sent whole. 32 bits, wraps.
   * - 0x108 + 0x20q
     - ``DROPS``
     - RC
     - Queue q: frames dropped. 16 bits, wraps.
   * - 0x10C + 0x20q
     - ``DEFERRALS``
     - RC
     - Queue q: slots in which the head frame was deferred. 16 bits, wraps.
   * - 0x110 + 0x20q
     - ``TRUNCATIONS``
     - RC
     - Queue q: frames truncated at a slot's close. 16 bits, wraps.
   * - 0x114 + 0x20q
     - ``FLITS``
     - RO
     - Queue q: flits stored, headers included.

Memory BIST
-----------

BIST runs a March C- test (both data backgrounds) on every macro of its unit and reports pass or fail per
macro. It runs only on a quiesced unit:

- Partition: a start waits until ingress is between frames and no frame is open at the uplink. While it
  runs, ingress drops and counts every frame and the drain sends nothing. When it ends, every queue is empty
  and all pages are free. Frames stored before the start are discarded without being counted.
- Downlink buffer: a start waits until the buffer's input and its crossbar output are both between frames.
  ``dl<k>_ready`` falls at the input's first frame boundary after the start and stays low until the BIST
  ends. When it ends the buffer is empty. Stored frames are discarded.
- Calendar memory: ``run`` is cleared when the start is written, the current slot finishes from its stored
  entry and the sequencer stops at the next slot boundary. While the test runs, AXI accesses to the entries
  answer ``OKAY``, reads return zero and writes are ignored. Every entry reads zero afterwards.

A core reset aborts a running BIST; the memory's contents are then undefined.

A start while the unit's BIST is busy is ignored. ``done`` and ``failed`` refer to the last run.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A bank read and a write to the same bank in one cycle
     - In a partition the read goes first, and the write waits one cycle in the bank's holding register. In a
       downlink buffer a held write goes before the crossbar's read, which waits a cycle (see "Crossbar").
       No write stalls at either level.
   * - Two inputs requesting one output
     - The output's round-robin pointer decides; see "Crossbar".
   * - An AXI write and the sequencer's read of the calendar memory
     - The sequencer reads first and the write waits a cycle. Whether the slot uses the old or the new entry
       is free; it never mixes them.
   * - A register write and a counter update
     - The clearing write acts first, then the event is counted.
   * - An AXI read and write offered together
     - The write goes first.
   * - A BIST start and traffic
     - BIST waits for a frame boundary, as above.
   * - A configuration access and a partition reset
     - The access waits for ``cfg_reset_done``.
