Bench on the RTL
================

The self-checking bench ran its twelve runs in Verilator on the RTL of commit 0028af0, with the read data
merged row by row, at the core period of 677.9 ps. Every run ends with BENCH PASS. The twelve runs take
134,000 cycles and about 13 s together, and the bench builds in about 3 minutes with four jobs. The sign-off
command's bench check passed at both levels: 16 of 16 items at the top (230 s with its build) and 15 of 15
at the partition, tested in all four instances (436 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Figures
   * - workload
     - 5,951
     - uplink_line_rate_pct 100.00, downlink_accept_pct 100.00 (window 546.5 to 1,587.9 ns)
   * - line_rate
     - 4,083
     - rotation_accept_pct 100.00, short_frame_line_rate_pct 100.00, handover 100.00 and 100.00
   * - ready_random, seeds 1 and 2
     - 6,071 and 4,615
     -
   * - incast
     - 17,501
     - worst wait of the swept frame 294 cycles; light load 84 and 73 cycles (bound 3,000)
   * - slot_close
     - 2,875
     -
   * - truncation
     - 14,069
     -
   * - admission
     - 21,343
     - store_fill_accept_pct 100.00
   * - reset_core, reset_axi
     - 12,003 and 7,214
     - reset release to ready in test mode: core 1 cycle (3 in func), AXI 2 (6 in func)
   * - registers
     - 24,113
     -
   * - bist
     - 14,433
     - partitions done 5,182 to 5,210 cycles after the start, downlink buffers 1,450 to 1,882, calendar 5,459

Coverage and mutants
--------------------

The earlier mutant run (23 of 30 over all modules, 13 of 20 in control logic) left survivors in units that
no directed case reached, because each case ran on one partition or downlink buffer. The runs now reach
every instance. No run added here found a fault of the RTL. What each run gained:

- slot_close: a truncation with ``ul_ready`` low at the close, followed at once by a slot of the same queue,
  which must send the frame behind it on every uplink.
- truncation: four passes, each after a core reset, move the stomp, filler, abort and deferral roles over all
  four partitions. The deferral role now also drops a frame too long for the window that reaches the head
  while the frame ahead of it leaves.
- admission: the store filled to its last page (``FREE_PAGES`` 0, the next frame dropped), one queue drained
  and refilled while the highest pages stay stored, then all data checked. Then page openings in successive
  cycles: frames of one queue that end in bank 0, each followed at once by a frame whose header opens the
  next page, forty pairs over 120 pages.
- reset_core: every counter of every queue of every partition counts one event (frame, bytes, drop,
  deferral, truncation), with ``MALFORMED`` and ``DL_FRAMING_DROPS``, and reads zero after the first core
  reset.
- registers: the same round, then a clear of each counter of queue 0 must leave the same counter of the 14
  other queues and the next counter of queue 0, and a clear in queue 1 must leave queue 0 counted again.
  Last, a write clears every counter of every queue.
- bist: all nine BIST units run, six of them under traffic from every downlink to every uplink. No unit may
  read done sooner than its run's accesses take (5,120 cycles for a partition, 1,280 for a downlink buffer,
  5,376 for the calendar), busy or not, nor later than twice that plus 2,000. Downlink buffer 1 runs a
  second time while it holds a frame waiting for a busy uplink and while a long frame still arrives.
- reset_axi: a phase in capture mode, ``test_mode`` high with scan enables low, every test clock in phase at
  the core period and the functional clocks stopped. Register accesses, traffic and both resets behave as
  in func, and each reset's release reaches ready sooner than through the synchronizer.
- every run: no output changes between a quarter and three quarters of the period, since every output is
  synchronous to a rising edge. This catches a clock mux that passes an inverted test clock.

Four failures on the way were the bench's own. The calendar check of the bist run sent its frame to
partition 2, whose BIST now ran, so partition 2 starts after that slot. The test-mode phase read
``FREE_PAGES`` after a core reset while the sources still sent, so it pauses them across the reset. The
reference model lost the older calendar entry when the same value was written twice in the slot that reads
the entry, and now keeps the older value through a rewrite of the same one. The slot_close phase at first
left downlink 2 at one flit every three cycles, so the frame behind the truncated one arrived too late for
the next window.

The bench itself was made smaller to compile. Verilator expanded the AXI master's tasks and the downlink
sources' frame builder at every call, which put about 17 MB of C++ into one function once the new cases
were in. All plain AXI accesses now go through one process, and a source builds a frame's flits only when
the flits before it have left. The largest function is now about 8 MB (11 MB before this work), and the
build takes about 3 minutes instead of 13.

Mutants on the current RTL (``signoff run signoff/voq_group.toml --only mutants``, 1,885 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 23 of 30
     - 28 of 30
     - 26
   * - Control logic
     - 13 of 20
     - 17 of 20
     - 14

At the partition, whose mutants are tested in all four instances, the same bench catches 27 of 30 over all
modules and 19 of 20 in control logic (26 and 17 before; 898 s). Its survivors lie in the page and
frame-end tables and in a counter's clear against an event of the same cycle.

The top's survivors, with our reading of why no run catches them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Why it survives
   * - ``port_ingress.sv:87`` (partition 1)
     - the partition would take lengths up to 9,220 bytes
     - the downlink buffer drops those headers as malformed first, so no top port reaches it
   * - ``downlink_buffer.sv:516`` (downlink 1)
     - the queue-not-empty flag is not cleared by a reset or a BIST
     - the crossbar serves a queue only once its header count, which is cleared, shows a frame, and the flag
       is set by then anyway; the bist run restarts this buffer's BIST with frames of two queues held
   * - ``drain_engine.sv:543`` (partition 0)
     - header read tags survive a flush of the read pipeline
     - a stale tag loads the header register once more, and the restart reads the head frame's header
       again before the register is used
   * - ``drain_engine.sv:491`` (partition 3)
     - the flag of a page link forwarded to the drain is inverted
     - it moves a page crossing of the drain by a cycle, which the read-ahead absorbs in every run
   * - ``drain_engine.sv:1190`` (partition 2)
     - the restart flag after a discard is inverted
     - the drop of a too-long frame and the slot after a truncation, both tested, restart the drain without
       it

Coverage (``--only coverage``), all runs together:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Bar
   * - voq_group
     - 99.02% (2,025 of 2,045)
     - 98.55% (818 of 830)
     - 90%
   * - uplink_port
     - 99.27% (1,080 of 1,088)
     - 99.35% (455 of 458)
     - 90%

Before this work the top stood at 99.02% and 98.31%. The test-mode phase covers the clock muxes' and reset
synchronizers' test-mode arms. The branches still missed at the top include an AXI write or read that is
held in part when a core reset starts, a BIST start that meets a grant offer in the crossbar, and a
partition's drop counter taking a held drop while the drain reports one.

Known weaknesses of the bench: eligibility and exact deferral counts are checked only in runs without
crossbar contention; ``DROPS``, ``FREE_PAGES`` and ``FLITS`` are checked as ranges where the ports cannot
pin them down; the room check for ``dl_ready`` uses an upper bound on the flits held; the crossing bound is
measured at the uplink; overlapping discards in one partition have no directed test; the reference keeps two
versions of a calendar entry or drain rate near a slot boundary, not every value written in that time; a
BIST's duration is bounded only from below by its access count and loosely from above. Not run here:
gate-level simulation, the four-state simulator on all twelve runs.

Random starts and the bist miss
-------------------------------

The gate-level check's bist miss from seed 2 and all ones (a counter at 0x6128 reads 4, expected 2 to 3;
runs/signoff_2.rst) was the reference model's, not the design's. Built in Verilator from copies of the RTL
and the bench with prints (2026-12-22), partition 2's drain dropped frame 352, 9,216 bytes of downlink 1
for queue 1, at cycle 3,594 as it reached the head of the queue in a window of 112 cycles: at the drain
rate of 16 it needs 145 cycles, so it never fits, and the drop is counted ("Flatworm-VOQ interface", Drain
and deferral; "Flatworm-VOQ plan", Drain). The model was sure of that frame's drop only in the next
window, turns a drop into a count event only when a later frame of the same downlink is taken, and at the
end of the partition's BIST (started at cycle 4,430) took the frame as stored before the start and
discarded without a count ("Flatworm-VOQ interface", Memory BIST). The model now keeps such a frame out of
that rule, and the counter's range becomes 2 to 4.

Two more faults of the bench showed on the way:

- The bench gave ``clk_core`` its first value at time 0 in a procedure, so a random start of 1 made a
  falling edge at time 0; the bench's falling-edge blocks then drew extra random values and the whole
  traffic moved. Starts picked the traffic (two patterns over all starts tried), not only the design's
  state. The clock now has its value in its declaration: the traffic of a given ``+seed`` is the same from
  starts of 0, 1 and random (hashes of the accepted frames and of the whole trace after reset compared over
  six starts each for bist and ready_random with seeds 1, 3 and 7, and for incast and truncation).
- bist with ``+seed=7`` from a start of 0 failed with ``dl1_ready low with at most 72 flits held``. At the
  first read of a downlink BIST's done status, the model counted every flit that the buffer had taken since
  its release as gone; 124 of 128 rows were taken, and the design's ready fell as the interface says
  ("Flatworm-VOQ interface", Downlinks). The model now counts as gone only the frames begun before the
  start was answered, which the BIST's 1,280 cycles outlast. Its bound then never falls below the real
  occupancy (minimum 0 on every downlink over bist seeds 1 to 8, workload, ready_random and admission; the
  old bound fell 43 to 54 flits below it in every bist seed).

With the three fixes, every run passes from ``+seed=1`` to ``8`` with random starts (120 runs), and bist and
workload also from starts of 0 and 1; before them, 119 of the 120 passed. Bad inputs: a design copy whose
drain never reports its drops fails with ``counter at 6128 reads 0, expected 2 to 4`` (seeds 1 and 2); one
whose downlink buffer drops ready with 12 rows free in a bank after a BIST fails with ``dl0_ready low with
at most 108 flits held`` (seed 7) and ``dl2_ready low with at most 105 flits held`` (seed 1).

Weaknesses found on the way, not yet mended: the room check for ``dl_ready`` counts a frame as gone only once
it leaves an uplink, so its bound runs 200 to 3,000 flits above the real occupancy in bist, workload and
admission, and an early drop of ready is caught only while few frames are outstanding; the runs incast,
line_rate, slot_close, truncation, reset_core and workload draw the same traffic for every seed; the bench
ends with exit status 0 after ``BENCH FAIL``, and is judged by that line.
