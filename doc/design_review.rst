Flatworm-VOQ design review
==========================

The plan was reviewed before any design work, apart from its writing, by working concrete cases through it.
Only faults shown with a failing case are listed. R1 to R15 come from that review. S1 to S4 come from a second
review of the changed architecture. Later changes of the architecture got the same review, and C1 to C6 come
from it. C7 to C10 come from the review of the changes after the first full pass (a port register at each
downlink, the crossbar's own reset count, the drain's registered flags), C11 to C13 from the review of the
drain engine's fix of Gatesim 1, C14 from randomized runs at line rate, and C15 from a case with an 8-cycle
guard after another queue's drop. M1 to M5 are findings of the
protocol models that changed the design, L1 is a finding of the top's first placement, L2 to L4 are findings
of the first pass of both levels to GDS, and L5 to L19 are the causes read from that pass's sign-off runs and
the runs after it.

Testbench runs go by the names that select them (``+test=NAME``). A row whose covering run needs a routed
design says so in its last column. Both levels route with no violations left since Sign-off 6. R9 is not
met (L1), and the rows marked open or partly fixed below are not closed.
Every other fix is in the plan, the interface or the models.

First reviews
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A queue of 64-byte frames with ``ul_ready`` always high. Header and data are read in turn, so one flit
       leaves every two cycles and the uplink runs at 50% of line rate.
     - serious
     - The header is read in the same cycle as the previous frame's last data flit, from the next bank.
     - Run ``line_rate``. Pipeline model with the double read.
   * - R2
     - ``ul_ready`` registered inside the partition. The drain acts on a stale ready and loses a flit or
       sends it twice.
     - serious
     - ``ul_ready`` drives the uplink output register's enable straight from the port, 388 ps less setup.
     - Run ``ready_random``. The ``ul_ready`` path in every timing report.
   * - R3
     - A rotation of 64-byte frames over the crossbar. A grant after the last flit costs about four idle
       cycles a frame, and the downlink buffers fill.
     - serious
     - The next match is requested and granted while the last flit is read, and the select travels with the
       data.
     - Run ``line_rate`` and ``workload``. Crossbar model with the look-ahead grant.
   * - R4
     - Downlink 0 sends 1,500-byte frames back to back to uplink 0. Under unbounded exhaustive service the
       match never ends, and downlink 1's buffer fills in about 600 cycles.
     - serious
     - Once another input requests the output, the match ends at the first frame boundary after 256 flits.
     - Run ``incast``. Crossbar model, bounded waiting.
   * - R5
     - A backlogged queue when the guard ends. The first flit reaches ``ul_data`` six cycles late, so every
       slot loses six eligible cycles.
     - serious
     - The read-ahead starts during the guard of at least eight cycles. A slot's first read waits a cycle if
       it would repeat the last bank.
     - Run ``line_rate``. Pipeline model across a slot change.
   * - R6
     - The source runs dry in mid-frame before the slot closes. Nothing carries ``ul_stomp``, so the frame
       stays open into the next slot.
     - serious
     - A closing flit with ``ul_eop`` and ``ul_stomp``, its next stored flit or a filler. Completed by S2.
     - Run ``slot_close``.
   * - R7
     - 20 of a stored frame's 40 flits leave, then the MAC holds ``ul_ready`` low to the close. In the queue's
       next slot data flit 21 is read as a header.
     - serious
     - The drain skips the rest of a truncated frame, stored or still to arrive, and frees its pages. The
       queue sends nothing until the skip is done.
     - Run ``slot_close``. Pipeline model.
   * - R8
     - Output budgets counted from the clock port. About 400 ps of insertion to ``ul0_data``'s register
       leaves the 388 ps budget negative.
     - serious
     - Port delays count from the mean clock arrival at the port registers. One insertion for every register,
       at most 300 ps in a partition and 500 ps in all, and port registers within 30 ps of the mean.
     - First full layout pass, with timing and clock checks at each level, flat timing and the skew report.
       Needs a routed design.
   * - R9
     - The band's cut beside the crossbar needs about 1,850 wires against about 1,940 raw tracks, less the
       supply stacks.
     - serious
     - The crossbar buses and the ring run on M6 over the partitions. Supply stacks only at strap crossings.
       A 100 um band.
     - First full layout pass, with a global route of the top without overflow and its congestion map.
       Needs a routed design.
   * - R10
     - ``rst_axi_n`` pulses while a partition read is in flight, and its late reply answers the next read. A
       core reset after a write leaves the front end waiting. A first write to a partition is lost.
     - moderate
     - The AXI reset cancels the access in flight and drops its reply. An access accepted before a core reset
       ends with SLVERR. The register file waits for each partition's reset-done.
     - Run ``reset_core`` and ``reset_axi``.
   * - R11
     - A core reset in mid-frame. The downlink source, which is not in our reset, resumes in mid-frame and a
       data flit is taken as a header.
     - moderate
     - The downlink buffer drops flits until a header and counts them. The uplink side is S3.
     - Run ``reset_core``.
   * - R12
     - BIST started while a frame streams in. Flits land in banks under test, and the queue pointers then
       point at March patterns.
     - moderate
     - BIST runs only on a quiesced unit, starts at a frame boundary and sets the queues up afresh at the
       end.
     - Run ``bist``.
   * - R13
     - The macros' typical views at SS. The 256x128 read is about 320 ps, not the 240 ps of the sign-off
       derate.
     - moderate
     - Macro paths are planned for 320 ps and a 72 ps setup. Figures on the macros are estimates.
     - First full layout pass, with the macro paths' slack against that margin. Needs a routed design.
   * - R14
     - In capture the five test clocks arrive over separate wires. A short top-to-partition path that holds
       in func fails hold in capture.
     - moderate
     - The test clocks run as a matched bundle, and capture is timed as its own mode with hold repair.
     - First full layout pass, with hold in capture at FF, flat timing and the hold-buffer share in capture.
       Needs a routed design.
   * - R15
     - A 9,216-byte frame was given 145 data flits. It has 144.
     - minor
     - Corrected.
     - Run ``admission``.
   * - S1
     - Downlink 0 streams to uplink 0 with no other input requesting it, while it holds a started frame for
       uplink 1. The bound never applies, and that frame waits for ever.
     - serious
     - The bound also applies when the matched input holds a started frame for another uplink. Both pointers
       move past the pair when it expires.
     - Crossbar model, bounded waiting for every input and output queue. Run ``incast``.
   * - S2
     - The closing flit needed the last cycle before the close in which the MAC would be ready, which the
       partition cannot know. With ``ul_ready`` low at the end the frame stays open.
     - serious
     - The closing flit is presented in the last window cycle. If it is not taken, the partition drives an
       abort (``ul_stomp`` high, ``ul_valid`` low, no handshake) in the next cycle.
     - Run ``slot_close``.
   * - S3
     - A core reset in mid-frame left the uplink frame open until software restarted the calendar.
     - moderate
     - ``ul_stomp`` is held high with ``ul_valid`` low through the partition's reset, so the MAC aborts at
       once.
     - Run ``reset_core``.
   * - S4
     - A frame longer than every slot's window was deferred for ever and blocked its queue.
     - serious
     - Such a head frame is dropped and counted, using the truncation skip. The interface states the
       shortest window for 9,216-byte frames, 280 cycles at the reset drain rate.
     - Run ``slot_close``.

Review of the later changes
---------------------------

The changes reviewed were the crossbar's urgent-queue rule, the downlink buffer's shared holding register
and its own BIST engine, the partition's frame-end bits, divider-based deferral, two-stage page lookups,
free-page map with prefetch, page freeing, one-at-a-time discard and uplink output stage, the top's 20
scan chains and the top's measured size.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Downlink 0 holds two urgent queues, F for uplink u and G for uplink v, and serves one urgent queue at
       a time. Uplinks u and v each serve three other urgent inputs first. With a contended match of P = 400
       to 545 cycles, G waits 655 + 6P cycles, 3,055 to 3,925 in all, beyond the 3,000-cycle crossing bound.
     - moderate
     - The interface states the bound for at most one urgent queue per buffer, and up to 1,650 cycles more
       for each further urgent queue of the same buffer. Serving urgent queues in order of age is not built.
     - Run ``incast``, its sweep and light-load phases. No run is built to hold several urgent queues in
       one buffer.
   * - C2
     - Window of 100 cycles, ``DRAIN_RATE`` 0x10. Queue A is truncated, and its 13-page discard takes up to
       52 cycles. In the next slot queue B's head frame is too long for the window and is dropped. A
       partition runs one discard at a time, so B's discard ends about 36 cycles after the interface's limit,
       and a stored frame behind it loses eligible cycles.
     - moderate
     - The interface says that a discard runs after any discard already running in the partition, and that
       the cycles in which it waits are not eligible.
     - Run ``truncation``, for single discards only. Overlapping discards have no directed test yet.
   * - C3
     - The pipeline model checked that a page is freed only when the head moves into the next page. The
       design also frees the page of a queue that empties after a flit in bank 7, and adds the prefetch of
       free pages, the two-stage lookups with forwarding and the discard at a page in three cycles. The model
       has none of these.
     - moderate
     - Done. The pipeline model follows the design's page rules: the head advance engine frees every page
       that the head leaves, so a queue that empties after a flit in bank 7 frees its page too, and a new
       page is linked only while its queue holds a page. It also has the free map with its finder and
       two-entry prefetch, the two-stage lookups with forwarding at the head and at the read position, and
       the discard at one page in three cycles, which cuts a frame still arriving. No counterexample.
     - Pipeline model (two queues, four banks, three pages; 5,953,903 states, pass in 570 s on two
       threads), and four changed copies that fail on the page, loss, order and freed-read checks (Protocol models).
       Runs ``truncation`` and ``admission``.
   * - C4
     - A new match's first read meets a held write in its bank twice in a row, where headers of a non-empty
       queue arrive back to back. The crossbar output then idles two cycles, not the one that the interface
       allowed.
     - minor
     - The interface allows one or two idle cycles.
     - Run ``line_rate``, its handover phase, and the acceptance figure of run ``workload``.
   * - C5
     - The divider latches R when the guard starts at the partition's pins, three cycles before the slot
       boundary at the uplink ports, while the interface took R at the start of the slot. A write of
       ``DRAIN_RATE`` in those three cycles would give a different deferral decision from the interface's.
     - minor
     - The interface defines R as the value three cycles before the slot boundary at the uplink ports.
     - Run ``ready_random``, with random drain rates. No run yet writes ``DRAIN_RATE`` just before a slot
       boundary.
   * - C6
     - 4 x 69,000 + 70,000 = 346,000 cells against the specification's about 310,000. The plan still gave
       33,000 cells and 137 mW for the top and one BIST engine for all downlink buffers, and the models
       document still describes a free list kept as a stack.
     - minor
     - The plan gives the measured counts and states that the top is off its estimate. Its power and BIST
       tables are updated. The models document describes the free map with its finder since the pipeline model
       follows the design (C3).
     - Partition sizing run, the top's first synthesis and placement.

Claims that the review checked and found holding:

- The deferral rule in the divider's floor form equals ceil(F x R / 16) + 1 <= L for every F from 1 to 144,
  R from 0x10 to 0xFF and L from 1 to 4,199, and the divider with its step-down gives the exact quotient.
- The shortest window for 9,216-byte frames at 0x1F is 280 cycles.
- The downlink buffer with one holding register has 59 states and none of them stalls a write. Its banks
  differ by at most four flits, which the room rule needs.
- An acceptance of 100 in the workload with rotating 1,024-byte frames.
- The admission count equals floor((L + 63) / 512) + 1 pages.
- Page allocation keeps up with a two-entry prefetch, the discard of the longest frame takes up to 70
  cycles, and the two-stage lookups keep the latency within eight cycles.
- Scan chains stay under 1,200 flops.
- The power and IR estimates at the measured cell counts. The top's drop stays within its 12.6 mV share.
- The south band's worst cut carries about 1,400 wires against about 1,400 M6 tracks, which leaves only M4
  as margin.

   * - C7
     - A registered row merge taken as an eighth edge of the cut-through path. A flit transferred into the
       partition at edge 0 leaves the uplink output register after edge 7 and is transferred at the uplink
       in cycle 8, the interface's limit, so an eighth edge makes it cycle 9.
     - moderate
     - No stage is added. The row merge and the FIFO are kept together by the floorplan's regions (plan,
       Cut-through latency and Partition routing budget).
     - Run ``cut_through``. Partition route 5 for the merge-to-FIFO path.
   * - C8
     - A core reset whose synchronized release falls after edge F. Through cycle F+1 ``dl<k>_ready`` is still
       high, and the flit that is transferred at edge F+1 is lost, because the buffer's registers clear at
       that edge. ``axi_awready`` and ``axi_arready`` follow the same pattern at the first AXI reset edge.
       The fault predates the change; the bench's reference model allowed six cycles and missed it.
     - moderate
     - The state behind each downlink port and the AXI front end takes a copy of the synchronized reset one
       edge later, while the readies fall with the reset itself, so no transfer is taken at an edge that
       clears the logic behind it (plan, Resets). A transfer in the reset's first cycle is taken and then
       discarded with the rest of the state, as the partition's ingress does.
     - The assertions ``no_take_while_cleared`` in the buffer and the front end, seen failing on the old RTL
       in run ``reset_core``, and the bench's check of transfers during reset (Bench on the RTL).
   * - C9
     - The 2,060 port registers load every cycle without a clock gate, about 7.7 mW at 1.25 times the
       workload, beside the south pins where the top's IR drop is worst, and the plan's load table still
       counted 20,485 top flops.
     - minor
     - The power table counts them, and the band's grid is planned with them (L14).
     - The project's IR check on the rebuilt top.
   * - C10
     - The plan's counts no longer matched the RTL: ``ul_ready`` loads, the top's cells, flops and chain
       lengths.
     - minor
     - The plan's figures follow the rebuilt synthesis.
     - RTL timing 1.
   * - C11
     - The withdrawal of a first flit held into the last window cycle (Gatesim 1) covers frames of two data
       flits only. A frame of three or more flits whose first flit is taken with fewer cycles left than it
       has flits is truncated where it could wait for a later slot (192 bytes, ``ul_ready`` low to 3 cycles
       left: TRUNCATIONS went up by one on each uplink).
     - moderate
     - A held first flit stays presented while the deferral rule holds and is withdrawn in the first window
       cycle in which it no longer holds. The frame stays at the head, is not counted as a deferral and
       goes whole in a later slot, and the window starts no other frame after it (interface, Drain and
       deferral).
     - Runs ``held_first`` and ``line_rate_queues``.
   * - C12
     - No test holds a one-flit frame valid at one cycle left, and the reference skips that cycle, so a
       change that withdrew such frames would pass.
     - minor
     - The deferral rule needs at least two cycles left for any frame, so a held one-flit frame is withdrawn
       at the latest in the last window cycle, like every other, and no first flit is transferred there.
     - Runs ``held_first`` and ``line_rate_queues``.
   * - C13
     - The partition pipeline model never sends a first flit in the closing cycle, while the specification
       now sends a held one-flit frame there, and the model's notes do not list the difference.
     - minor
     - The specification transfers no first flit in the closing cycle either. The model withdraws a waiting
       start of frame in the first cycle in which the deferral rule fails, as the specification does, and
       checks that no start of frame leaves where the rule fails (Protocol models).
     - Pipeline model. Runs ``held_first`` and ``line_rate_queues``.
   * - C14
     - Each downlink sends 64- to 200-byte frames to its own uplink, which drains one queue at line rate
       with ``ul_ready`` high while that queue is also written. The read reaches bank 7 of a page in the
       cycle after the writer linked a new page from it, and waits a cycle for the new page's frame-end
       lookup. The read-ahead runs at its credit limit, so an uplink cycle five or six cycles later is idle
       while an eligible frame waits. This happens once or twice in about a third of 30,000-cycle runs,
       and the data stay intact.
     - moderate
     - The read takes a freshly linked page's frame-end row from a registered copy of the linking write and
       no longer waits for its lookup (plan, Pages and lookups).
     - Run ``line_rate_queues``.
   * - C15
     - Partition 0 at ``DRAIN_RATE`` 0x10 with 19-cycle slots and an 8-cycle guard alternates queues 6 and 13
       on uplink 0. Queue 13's slot drops a frame too long for the window, and queue 6's next slot opens
       while the read side still waits for queue 13's head to settle. Queue 6's deferred frame is then
       transferred from the second window cycle, so the first eligible cycle is idle with ``ul_ready``
       high. The data stay intact.
     - moderate
     - While a slot is open, the read side's lookup takes the slot's queue in its stop states too, so the
       new queue's head is looked up in the cycle in which its slot reaches the partition (plan, Drain).
     - Run ``slot_after_drop``.

Protocol models
---------------

These findings of the crossbar model and the partition pipeline model changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The reference's refusal rule moves a refused input's pointer past the output. Downlink 1 sends back
       to back to uplink 0, and downlink 0 sends frame F to uplink 0, then back to back to uplink 1. Every
       release of uplink 0 falls inside a match of downlink 0, and every request of downlink 0 falls inside
       a frame at uplink 0, so F never leaves.
     - serious
     - The urgent-queue rule: a queue that has waited 512 cycles requests only its uplink until it is
       granted, and urgent requests are granted first.
     - Run ``incast``, sweep phase. Crossbar model with aging in the incast case, and its copy without aging,
       which must fail.
   * - M2
     - A refused request kept only by an input whose last match ended at the bound. Downlink 1 sends to
       uplink 1 and holds one frame for uplink 0, and downlink 0 sends a 64-byte frame to uplink 0 every few
       cycles. Downlink 1's matches end because its next header comes a cycle after the frame boundary,
       never at the bound, so its request never stays. Each of its requests falls inside one of downlink
       0's frames, and its frame for uplink 0 waits for ever while uplink 0 is mostly idle.
     - serious
     - The urgent-queue rule, as M1.
     - Run ``incast``, light-load phase. Crossbar model with aging in the light-load case, and its copy
       without aging, which must fail.
   * - M3
     - Back-to-back 64-byte frames. The next header must be read beside the last data flit, but the
       header's length reaches the drain two cycles after its read request, too late for a frame of one data
       flit. The header waits a cycle and the uplink falls below line rate.
     - serious
     - An end bit for every stored flit, in flops (2,048 a partition), written by ingress and looked up at
       read issue.
     - Run ``line_rate``. Pipeline model.
   * - M4
     - Two two-flit frames fill a page exactly and both leave in one window. Freeing the page as its last
       row leaves puts the queue's tail page on the free list, and the queue's next frame links a new page
       from a free page. A discard that ends at a page end fails the same way.
     - serious
     - A page is freed when the head moves into the next page, and a queue that empties keeps the page of
       its last flit. The design later freed that page too where the last flit lies in bank 7 (C3).
     - Runs ``admission`` and ``truncation``. Pipeline model, with the bank-7 case (C3).
   * - M5
     - A read in the last cycle of a window and the next slot's first read in the same bank read that bank
       in two successive cycles, and a write held for it would stall.
     - moderate
     - The model issues no read in the last cycle of a window. The design keeps the banks of its last two
       read cycles and never reads a bank again within three cycles, across slot changes as well.
     - Runs ``line_rate`` and ``slot_close``. The buffer manager's assertions. Pipeline model.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The top's first placement. Its global route ends with 1,509 tracks of overflow in the south band,
       worst near downlink buffer 1's pin channels at the south edge. Most of the crossbar buses to
       partitions 0 and 3 run in the band instead of on M6 over the partitions, so R9 is not yet met.
     - serious
     - Partly fixed: the crossbar's buses to partitions 0 and 3 are held on M6 and M7, which cleared the
       band's middle. Open around downlink buffer 1 and the crossbar (12,997 routing violations on the first
       routed top, Top route 1; 33,671 once hold was repaired on the global routes,
       Top route 2). The buses to all four partitions on M6 and M7 moved no overflow: its peak
       lies in the band's south strip, where each downlink's 515 pins enter below macros that stand on the
       south edge.
     - A global route of the top without overflow, and its congestion map in the run record. Needs a routed
       design for the final check.
   * - L2
     - The partition's first global route: 56% of the die over capacity. The macros block M1 to M4, the
       partition routes only to M5, and a bank's slices stood side by side, so a slice's data had to cross
       macro rows that no horizontal layer crosses, and eight banks' read data ran north.
     - serious
     - Slices of a row's two banks paired across one pin channel, wider row gaps, the bank read data merged
       row by row (``row_merge``). 7% of the die over capacity after the fix; the route still leaves 11,075
       violations in pin channels 1 and 2 (Partition global route 1, Partition route 2), 13,014 in
       Partition route 3. Open.
     - A clean detailed route of the partition.
   * - L3
     - The partition's clock tree is 19 to 21 levels deep (401 to 434 ps against the plan's 300 ps), so the
       derate on unshared branches costs hold on most short paths: hold repair took 10.46% of cell area
       against the 7% limit.
     - serious
     - Partly fixed: a hold margin of 6 ps and test-mode budgets that follow the tree took the share to
       8.63% (17,034 hold cells, Partition route 3). Open: a common trunk ahead of a shallower
       tree, so that the derate falls on shared stages.
     - ``check-layout-uplink_port`` hold-buffer share under 7% on a routed partition.
   * - L4
     - The top's clk_axi tree is about 300 ps early against clk_core's, which the plan balances; in func the
       top's chains, which mix the two domains, and the real crossings miss hold by up to 291 ps. In shift
       and capture the ports that feed a partition directly have no top register on their test clock, so
       their budget counts from the clock's edge and they miss hold by up to 938 ps at global route.
     - serious
     - Partly fixed (Top route 2): chains at the AXI mux balance clk_axi's registers with the top's
       clk_core registers in func and capture mode; the flow reads every mode's constraints again once the
       tree is built, so test-mode budgets count from the mean arrival; functional inputs in test modes
       arrive 2 ns after their group's edge, as the tester drives them. Hold is repaired on the top's global
       routes, which took 34,073 buffers and cost the band its route. Open: the depth of the trees, on which
       the 5% derate costs hold on most short paths and on every input port.
     - Hold met in every mode in the top's sign-off run and in flat timing.
   * - L5
     - The partition's global route: 19,815 overflow markers, the map capped at 20,000, at the mouths of
       macro row 3's pin channels 1 and 2. About 700 nets meet 687 free tracks there, and only 256 of them
       are the channels' own buses; the drain side, the page tables and row 4's merge were placed across
       the mouths.
     - serious
     - Each group of cells is held to its own region in the first placement (control south, FIFO data
       north, each row's read registers and merge beside its read pins).
     - The partition's detailed route ends with 0 violations, and the command's routing, DRC and LVS checks
       pass (Sign-off 6). Global route still reports 5,404 overflow markers (open).
   * - L6
     - The top's band overflows at downlink buffer 1's pin channel (x 310 to 340 um), and 4,278 nets cross
       the cut at x = 320 um.
     - serious
     - The top's routing budget by cut and layer (plan, Floorplan).
     - The top's detailed route ends with 0 violations and LVS passes (Top route 3,
       Sign-off 6). Global route still reports 15,129 overflow markers, and the top's DRC was not
       run on that layout (open).
   * - L7
     - The partition's tree is 16 to 18 buffer levels, 401 to 455 ps at SS against the plan's 300 ps. The
       builder branches two ways a level; the 23 clock gates and the macros are not the cause. The clock
       pin is on the south edge, 590 um from the farthest register, which takes about 290 ps by wire and two
       local levels alone.
     - serious
     - Open. A hand-built trunk halved the depth but was not balanced and was not taken.
     - Clock trees 2.
   * - L8
     - The top's port skew, 69.7 ps against 33.9 ps at SS: ring stage 1 is clocked 70 ps early. Its branch
       runs up a channel under a double-spacing rule that the placement estimate does not price.
     - serious
     - Open: the partitions' views now carry their wires, and the window at the tree stage fell from 38.2
       to 21.7 ps. The routed tree is to be balanced on its extraction.
     - Clock trees 2; the top's sign-off clocks check.
   * - L9
     - ``dl<k>_valid`` into the downlink buffers' ``arrival_legal``, -296.3 ps at SS on 2,636 ends: the valid
       and the header's length decode share the first cycle after a 305 ps input budget.
     - serious
     - A port register before any decode (C7 to C10 reviewed it).
     - RTL timing 1 (-63.7 ps on 99 ends at global route). Open until the top's sign-off.
   * - L10
     - Flat timing: a partition's ``in_ready`` into the crossbar's grant, -427.1 ps at SS.
     - serious
     - The crossbar counts its own reset instead of reading ``in_ready``; the partitions' views also carried
       no wires, so the top balanced its tree to a partition insertion 160 ps short.
     - RTL timing 1 (path gone), Clock trees 2. Flat timing on the rebuilt layouts.
   * - L11
     - The partition: ``u_drain`` into ``out_empty``, -105.6 ps on 753 ends, and output setup -61.5 ps.
     - serious
     - Fit flags compared a cycle ahead and ``ul_ready`` recorded in equal registers, no new edge.
     - RTL timing 1 (-65.2 ps at global route). Open until the partition's sign-off.
   * - L12
     - Shift: ``scan_en3`` into partition 3, -268.5 ps flat, through repair chains.
     - serious
     - Balanced scan-enable trees.
     - Scan hold 1.
   * - L13
     - The top's hold repair at its buffer limit, 33,213 cells, 10.57% of cell area: 1,432 scan-input ends
       where consecutive chain flops sit on different tree branches, the 2,048 ``ul<k>_data`` outputs and the
       downlink pipelines.
     - serious
     - Chains ordered by clock leaf after the tree.
     - Scan hold 1; the hold-buffer share on the rebuilt top.
   * - L14
     - The project's IR check on the top, 6.44% on the placed top and 8.90% on the routed top with its wires, against
       2.0%: each M8-to-M5 stack in the band's pin channels is about 10.4 ohm.
     - serious
     - Open: the band's grid planned with its routing budget.
     - Top IR 1, Hand-off 1, Top route 3.
   * - L15
     - ``scan_in[0]`` to ``scan_in[3]`` and eight partition ``in_data`` ports meet logic without a port buffer.
     - moderate
     - Every port gets a buffer, and ports are buffered again after each setup repair (the repair on the
       global routes had taken nine ``in_data`` buffers away).
     - Scan hold 1; the partition's electrical check passes in Sign-off 7.
   * - L16
     - The extraction's wires never reached the timer until read back as SPEF, so the partition's timing
       views had no wire delay (clock to ``ul_valid`` 359.7 ps against 541.3 ps), and the flow's post-route
       reports and repair ran without wires.
     - serious
     - Each extraction in the flow and the project's checks is written as SPEF and read back.
     - Hand-off 1, Clock trees 2.
   * - L17
     - The partition's inputs from top registers had a least delay of 0 ps, so with about 400 ps of
       unshared tree on each side the path from pin to register had to fit between about 50 ps at FF and
       100 ps at SS. Hold missed by 22.4 ps (Sign-off 6).
     - serious
     - The inputs count on 20 ps of the top register's clock-to-output, which the top's hold check holds it
       to. Hold is met, setup misses by 11.0 ps on 209 ends: open until the tree's insertion comes down.
     - Sign-off 7.
   * - L18
     - The top's setup misses cross the band over about 350 um: the crossbar's registers to partitions 0
       and 3 (-199 to -246 ps), the downlink buffers' read registers into the crossbar (-146 to -273 ps), the
       partitions' ``cfg_rdata`` into the register file at the west end (-132 ps).
     - serious
     - Open. Fixing the crossbar's output inverters at its edges cured the first class and made the second
       worse by 156 ps (Top route 4). Setup repair on the global routes, the bus legs released from M6 and
       M7 and length bounds on the bus nets together took the global route from -425.1 to -329.3 ps (Top
       setup 1); the crossbar's place and its buses need one plan.
     - Top route 4, Sign-off 7, Top setup 1.
   * - L19
     - The top's M5 straps in the north strip continue the partitions' own strap tracks and came down to
       0.1 um above the partitions' north pins on those tracks; the router's way out over M6 and M7 left 120
       of the 133 violations of the top rebuilt on the signed-off partition.
     - serious
     - The top's partition grid keeps its straps 0.9 um off the partitions' north edge; the detailed route
       goes on in further calls while its violations fall.
     - Top route 5 (0 violations, ECO run on a clean route).
