Flatworm-VOQ design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it. They worked concrete cases
through it and reported only faults that they could show. R1 to R15 come from that review. S1 to S4 come
from a second review of the changed architecture. Every fix is now in the plan and the interface.

Testbench runs go by the names that select them (``+test=NAME``). Rows whose run needs a routed design (R8,
R9, R13 and R14) are covered by the first full layout pass.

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
   * - R9
     - The band's cut beside the crossbar needs about 1,850 wires against about 1,940 raw tracks, less the
       supply stacks.
     - serious
     - The crossbar buses and the ring run on M6 over the partitions. Supply stacks only at strap crossings.
       A 100 um band.
     - First full layout pass, with a global route of the top without overflow and its congestion map.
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
     - First full layout pass, with the macro paths' slack against that margin.
   * - R14
     - In capture the five test clocks arrive over separate wires. A short top-to-partition path that holds
       in func fails hold in capture.
     - moderate
     - The test clocks run as a matched bundle, and capture is timed as its own mode with hold repair.
     - First full layout pass, with hold in capture at FF, flat timing and the hold-buffer share in capture.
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
