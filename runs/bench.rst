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
pin them down; the room check for ``dl_ready`` uses an upper bound on the flits held, which is exact only in
the incast run (see Exit status, seeds, room and resets); the crossing bound is
measured at the uplink; overlapping discards in one partition have no directed test; the reference keeps two
versions of a calendar entry or drain rate near a slot boundary, not every value written in that time; a
BIST's duration is bounded only from below by its access count and loosely from above. Not run here:
gate-level simulation, and the four-state simulator on all twelve runs, which ran later (below).

Random starts and the bist miss
-------------------------------

The gate-level check's bist miss from seed 2 and all ones (a counter at 0x6128 reads 4, expected 2 to 3;
Sign-off 2) was the reference model's, not the design's. Built in Verilator from copies of the RTL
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

Weaknesses found on the way: the room check for ``dl_ready`` counted a frame as gone only once it left an
uplink, so its bound ran 200 to 3,000 flits above the real occupancy in bist, workload and admission, and an
early drop of ready was caught only while few frames were outstanding; the runs incast, line_rate,
slot_close, truncation, reset_core and workload drew the same traffic for every seed; the bench ended with
exit status 0 after ``BENCH FAIL``. The next section mends the last two and narrows the first.

Exit status, seeds, room and resets
-----------------------------------

This work changed only the bench and added ``make bench-rtl``. The RTL is that of the landed commit
79e258e. Short runs were built in Verilator 5.046 without optimization and run with ``+test`` and ``+seed``.
The four-state simulator ran every test through ``make bench-rtl``. The sign-off command's bench check
passed at both levels on the final bench:

.. code-block:: text

   voq_group    PASS  bench        16 of 16 items passed, 324 s
   uplink_port  PASS  bench        15 of 15 items passed, 325 s

Its twelve runs take 141,747 cycles and 12.6 s of simulation together (``rtl_simulation_s``), against the
command's 40 s. The workload's figures stand at 100.00 and 100.00 in the same window of 546.5 to 1,587.9 ns.

Failing runs
~~~~~~~~~~~~

A failing run printed ``BENCH FAIL`` and then ended with ``$finish``, so it exited 0 in both simulators and
only its verdict line told. The verdict of a failing run and the watchdog now end with ``$fatal``, after the
``BENCH FAIL`` line, and a passing run still ends with ``$finish``. ``make bench-rtl`` runs every test in the
four-state simulator at seeds 1 and 2 (``BENCH_SEEDS``) and counts a run as passed only with exit status 0
and ``BENCH PASS`` as its verdict.

We seeded two faults in copies of RTL files in the build folder, never in ``rtl/``:

- a downlink buffer whose room check asks for six free rows in each bank instead of two, so ``dl_ready``
  falls about eight flits early;
- a partition whose ingress stays in reset for 12 cycles after ``in_ready`` rises, so the partition takes
  flits while the logic behind its port is still in reset.

.. list-table::
   :header-rows: 1

   * - Fault, run
     - Simulator
     - Bench before
     - Bench after
   * - early ``dl_ready``, incast seed 1
     - Verilator, RTL assertions off as in the mutant check
     - ``BENCH FAIL 1769 errors``, exit 0
     - ``BENCH FAIL 5564 errors``, exit 1
   * - ingress in reset, reset_core seed 1
     - Verilator
     - ``BENCH PASS``, exit 0
     - ``BENCH FAIL 37 errors``, exit 1
   * - ingress in reset, reset_core seed 1
     - four-state simulator
     - not run
     - ``BENCH FAIL 38 errors``, exit 1

The first failing lines after the change:

.. code-block:: text

   BENCH FAIL cycle 896 (607827): dl1_ready low with at most 119 flits held in its buffer
   [12949000] %Fatal: voq_group_tb.sv:3114: Assertion failed in voq_group_tb: test incast seed 1 failed with 5564 errors

   BENCH FAIL cycle 12760 (8651619): ul1: presented frame matches no frame waiting in the slot's queue (word0 b7009600)
   [13589000] %Fatal: voq_group_tb.sv:3114: Assertion failed in voq_group_tb: test reset_core seed 1 failed with 37 errors

With the RTL's own assertions on, the early ``dl_ready`` copy stops first at the buffer's ``room_rule``
assertion, also with exit status 1.

Seeds
~~~~~

Six tests drew the same frames at the same cycles for every seed, and only their payload bytes followed
``+seed``. Each now takes its choices from the seed:

.. list-table::
   :header-rows: 1

   * - Test
     - What the seed picks
   * - workload
     - a frame length for each of 16 rotation steps, 896 to 1,152 bytes and the same on all four downlinks
       at a step, so every step stays a permutation; the four queues; the rotation's first uplink; the phase
       of each uplink's 400 Gb/s ``ul_ready`` pattern
   * - line_rate
     - the two queues, the rotation's first uplink, the phase of the ``ul_ready`` patterns
   * - incast
     - the four queues, the length of the long frames (1,024 to 2,047 bytes), the uplink of the new phase 4
   * - slot_close
     - the queue, which uplink takes each of the four roles, and the queue of the closing part
   * - truncation
     - queues A and B, and the order in which the four passes move the roles
   * - reset_core
     - the queue, the lengths of the endless frames, when and for how long the resets in traffic fall, and
       the frames of the new traffic through a reset

The bench prints ``NOTE frame hash H payload hash P``, over every accepted header with its cycle and over
every accepted flit. Before the change, seeds 1 and 2 gave equal frame hashes and equal cycle counts in
workload, line_rate, incast, slot_close and truncation, and equal cycle counts in reset_core. After it, every
test gives a different frame hash for each of seeds 1 to 8 in Verilator, and for seeds 1 and 2 in the
four-state simulator. A reset_core run now waits until downlink 0 is inside a frame with 24 or more flits to
come before its reset falls, because a random length could otherwise end that frame just before the reset,
and the run's check that downlink 0 resumes in mid-frame would fail on the bench's own timing.

Downlink room
~~~~~~~~~~~~~

``dl<k>_ready`` may be low for room only while at least 120 of the buffer's 128 places are taken or
promised, and never for another reason, such as a write that meets a busy bank ("Flatworm-VOQ interface",
Downlinks). The bench cannot see the buffer, so it holds the flits accepted less the flits known to have
left as an upper bound on the occupancy, and fails a cycle with ``dl_ready`` low outside reset and BIST in
which that bound is below 120. A flit used to count as gone only once its whole frame had left an uplink. It now counts as gone once it, or a later flit of its downlink and
uplink, has been seen at the uplink, since frames cross whole and in order. Where a frame waits in a
partition for its slot, the ports cannot show that it has left the buffer, and the bound stays high.

Phase 4 of incast makes the check exact on every downlink. All four downlinks send long frames to one
uplink, whose window stays open with ``ul_ready`` high and its queue draining at one flit a cycle. A buffer
fills while another holds the match, and all its earlier flits have been seen at the uplink by then, so the
bound equals its occupancy when its ready falls. Before, downlink 3 never met the check in incast.

Lowest bound seen in a cycle with ``dl_ready`` low for room, over the four downlinks:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (seeds 1 and 2)
     - After (seeds 1 to 8)
   * - incast
     - 125 (downlinks 0 to 2, downlink 3 never low)
     - 125 on every downlink in every seed
   * - registers
     - 127 to 443
     - 127 to 428
   * - bist
     - 125 to 751
     - 125 to 751
   * - ready_random
     - 181 to 261
     - 173 to 509
   * - reset_axi
     - 209 to 236
     - 127 to 236
   * - workload, line_rate, slot_close, truncation, admission, reset_core
     - never low
     - never low

The design's ready falls at a bound of 125 in phase 4. A buffer copy whose ready falls two rows early in
each bank reads 121 there and passes, as the interface allows. The copy that falls about eight flits early
fails with ``dl1_ready low with at most 119 flits held`` (above).

Resets at the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions receive the core reset one register after the top ("Flatworm-VOQ interface", Clocks and
resets), so the crossbar and a partition leave reset in different cycles. A new step ends reset_core in
func and the test-mode phase of reset_axi. It is written from the interface's reset rules alone:

- Each downlink holds 24 frames of 64 to 263 bytes for all four uplinks and four queues. Flits are offered
  only once the reset has acted, since flits taken before it go with the flushed buffers, and they stay
  offered through the reset (4 to 15 cycles more), in which no flit may be taken.
- A write of ``DRAIN_RATE`` to every partition is offered through the reset. Each must read back, and
  ``PORT_READY`` must read 0xF.
- Downlink 0 must take a flit in the first cycle of ``dl0_ready`` after the release ("The first cycle in
  which a port can accept a transfer after a reset is an ordinary cycle"). All four downlinks took their
  first flit at t0 in func and in test mode.
- Every frame taken after the release must leave whole once the calendar runs, and the counters must agree.

The step does not rest on the RTL's present timing, and so it cannot see a short gap. In this RTL the
first flit taken at t0 reaches the partitions' inputs 10 cycles after their ``rst_n`` pins rise (a probe in
a copy of the RTL). A copy whose crossbar ignores ``in_ready`` passes, as do copies whose ingress stays in
reset 1 to 4 cycles after ``in_ready`` rises. The copy that keeps it in reset 12 cycles fails (table above).
A copy that gives the partitions their reset one or more registers later fails earlier, on the rule that
``ul_stomp`` is high from 6 cycles after ``rst_core_n`` falls. So from the ports, a partition that takes
flits while its logic is in reset is caught only when the gap outlasts the path from the downlink port to
the partition, about 9 cycles here.

Per-test results
~~~~~~~~~~~~~~~~

Every run passes, each line below with exit status 0 and ``BENCH PASS``. The cycle counts of the two
simulators differ at one seed because their random generators differ; both follow ``+seed``.

.. list-table::
   :header-rows: 1

   * - Test
     - Verilator, seed 1
     - Verilator, seed 2
     - Four-state simulator, seed 1
     - Four-state simulator, seed 2
   * - workload
     - pass, 5,939 cycles
     - pass, 5,935 cycles
     - pass, 5,761 cycles
     - pass, 5,929 cycles
   * - line_rate
     - pass, 4,083 cycles
     - pass, 4,083 cycles
     - pass, 4,083 cycles
     - pass, 4,083 cycles
   * - ready_random
     - pass, 6,071 cycles
     - pass, 4,615 cycles
     - pass, 6,013 cycles
     - pass, 5,267 cycles
   * - incast
     - pass, 19,331 cycles
     - pass, 19,153 cycles
     - pass, 19,241 cycles
     - pass, 19,241 cycles
   * - slot_close
     - pass, 2,875 cycles
     - pass, 2,875 cycles
     - pass, 2,875 cycles
     - pass, 2,875 cycles
   * - truncation
     - pass, 14,069 cycles
     - pass, 14,069 cycles
     - pass, 14,069 cycles
     - pass, 14,069 cycles
   * - admission
     - pass, 21,343 cycles
     - pass, 21,343 cycles
     - pass, 25,007 cycles
     - pass, 21,327 cycles
   * - reset_core
     - pass, 14,891 cycles
     - pass, 14,883 cycles
     - pass, 14,975 cycles
     - pass, 14,887 cycles
   * - reset_axi
     - pass, 9,984 cycles
     - pass, 9,944 cycles
     - pass, 9,849 cycles
     - pass, 10,114 cycles
   * - registers
     - pass, 24,113 cycles
     - pass, 23,913 cycles
     - pass, 23,313 cycles
     - pass, 23,713 cycles
   * - bist
     - pass, 14,433 cycles
     - pass, 14,431 cycles
     - pass, 14,901 cycles
     - pass, 14,457 cycles

In Verilator every test also passes at seeds 3 to 8 (88 runs with seeds 1 and 2). ``make bench-rtl`` took
50 s for its 22 runs. With the partition copy whose ingress stays in reset, it ends:

.. code-block:: text

   bench-rtl: reset_core seed 1 exit 1, BENCH FAIL 38 errors
   bench-rtl: 1 of 1 runs failed, logs in build/bench/e12
   make: *** [Makefile:98: bench-rtl] Error 1

The top's coverage and mutant checks on the new bench (``signoff run signoff/voq_group.toml --only
coverage,mutants -j 2``, 1,132 s and 2,247 s) give the figures of the earlier run and the same five
survivors:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1132 s
   lines     99.022 % (at least 90), 2025 of 2045 covered
   branches  98.554 % (at least 90), 818 of 830 covered
   PASS  mutants      2 of 2 items passed, 2247 s
   all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

In that run the equivalence proof of the survivors was killed (``yosys exited with -9``), so they stand
untried, as survivors. Not run here: the partition's coverage and mutant checks, gate-level simulation, and
random starts.

Still open: the room bound is exact only in incast and runs up to 751 flits above the occupancy where frames
wait in a partition (bist, registers, ready_random, reset_axi), so an early fall of ``dl_ready`` is caught
in those runs only while few frames wait; a partition that takes flits while its logic is in reset is
caught from the ports only when the gap exceeds about 9 cycles.

Transfers in reset
------------------

No port may take a transfer while the logic behind it is in reset (the plan, Resets). The bench did not
check this. Its model skipped every downlink transfer while ``rst_core_n`` was low and judged ``dl_ready``
only from 6 cycles after the fall, the interface's bound for the level of the ready, so a flit taken at the
first edge of a core reset went unseen. No test offered an AXI access at the first edges of a reset.

Rule
~~~~

We take the reset of a port's logic from the interface ("Flatworm-VOQ interface", Clocks and resets). Each
reset is synchronized into its own domain and takes effect two to three cycles after the port changes; in
shift and capture ``reset_sync`` passes the port straight through (the plan, Resets). The ready ports fall
at the first edge after the synchronized reset falls, and the logic behind them is cleared from the next
edge, so a transfer in the last cycle with ready high is taken by logic that is not yet in reset. Reset ends
the same way. The bench moves both reset ports only at a falling core edge, away from every rising edge of
either clock, so the logic behind a port is in reset at exactly these edges of its domain's clock:

.. list-table::
   :header-rows: 1

   * - Mode
     - Edges in reset
   * - func
     - from the fourth edge after the port falls to the third edge after it rises
   * - test mode
     - from the second edge after the port falls to the first edge after it rises

The model fails every transfer (valid and ready both high at the edge) at such an edge. ``dl0`` to ``dl3``
are judged against the core reset. ``axi_aw*``, ``axi_w*`` and ``axi_ar*`` are judged at the ``clk_axi``
edges against the AXI reset and against the core reset, because the interface holds off every new AXI access
while a core reset holds the register file. Each run prints, for each of the seven ports, the edges in reset
with valid high, those that were a reset's first edge, and the transfers among them.

The interface of commit 8977dac did not yet say when the logic behind a ready is cleared. The check's first
version took the edge at which the synchronized reset is first seen as the first edge in reset, one edge
earlier than above in both modes.

Traffic at the first edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first reset of reset_core falls with all four downlinks in traffic, so their flits are offered at its
first edges. We added accesses that are first offered at the first ``clk_axi`` edge at which a reset holds
the logic behind an idle target, and a test-mode core reset whose sources run at full rate across its first
three edges. The master now offers through an AXI reset for these steps, as one outside our reset does. Each
access must wait for the reset to end, complete with ``OKAY``, and read back.

.. list-table::
   :header-rows: 1

   * - Test, mode
     - Reset
     - Offered at its first edge
   * - reset_core, func
     - core, 6 to 11 cycles, after the BIST abort
     - a write of calendar entry 201
   * - reset_axi, func
     - AXI, 10 to 15 core cycles, after the cut calendar write
     - a read of ``ID``
   * - reset_axi, test mode
     - AXI, 6 to 11 cycles, after the AXI reset in traffic
     - a write of calendar entry 201
   * - reset_axi, test mode
     - core, 6 cycles, in traffic (it replaces the reset with the sources paused before it)
     - a read of ``ID`` and a flit on every downlink

A source that pauses after the first edges can hold a header through the reset, which is then taken at the
release and takes pages in a partition. The test-mode step then skips its check of 256 free pages and prints
how many headers were taken (``NOTE free pages after the test-mode core reset not checked: 1 headers taken at
the release``, reset_axi seed 1).

Results
~~~~~~~

On the RTL of commit 5e986e3, whose buffers and AXI front end clear their state one edge after their ready
falls, every port is offered at the first edge of a reset and none is taken, and ``make bench-rtl``
(four-state simulator, seeds 1 and 2) passes every run:

.. code-block:: text

   NOTE edges in reset with valid high: dl0 15 (1 first, 0 taken), dl1 15 (1 first, 0 taken), dl2 15 (1 first, 0 taken), dl3 15 (1 first, 0 taken), axi_aw 18 (1 first, 0 taken), axi_w 18 (1 first, 0 taken), axi_ar 18 (2 first, 0 taken)
   bench-rtl: 0 of 22 runs failed, logs in build/bench/final

The sign-off command's bench check (``signoff run signoff/voq_group.toml --only bench -j 2``, Verilator)
passes on the same bench and RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 266 s

Bad inputs, each a copy in the build folder, never in ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Result
   * - the RTL of commit 8977dac, against the check's first version
     - reset_core, reset_axi, seeds 1 and 2
     - fail, 9 and 15 errors at each seed; every port taken at the first edge of a reset in both modes
   * - commit 5e986e3 with the AXI front end's ready registers reset one edge late (``state_rst_n``)
     - reset_axi seed 1
     - fail, ``axi_ar transfer at edge 1 of the AXI reset (test_mode 0)``, ``axi_aw`` and ``axi_w`` at edge 1
       in test mode
   * - commit 5e986e3 with the downlink buffers' ready also blocked one edge late
     - reset_core, reset_axi, seeds 1 and 2
     - fail, 3,347 to 7,760 errors; every downlink taken at the first edge of each core reset

The first version of the check on the RTL of commit 8977dac, whose readies fell at the same edge as today
but whose logic was cleared at that edge, failed at the first edge of every reset:

.. code-block:: text

   BENCH FAIL cycle 5552 (3764595): dl0 transfer at edge 1 of the core reset (test_mode 0)
   BENCH FAIL cycle 9546 (6472527): axi_aw transfer at edge 1 of the core reset (test_mode 0)
   BENCH FAIL cycle 1070 (725799): axi_ar transfer at edge 1 of the AXI reset (test_mode 0)
   BENCH FAIL cycle 4404 (2986251): axi_aw transfer at edge 1 of the AXI reset (test_mode 1)
   BENCH FAIL cycle 4531 (3072357): axi_ar transfer at edge 1 of the core reset (test_mode 1)

The bench built as the sign-off command builds it (Verilator 5.046, ``--x-initial unique``, ``-O1``, 4 min
23 s with two jobs) failed the same way on that RTL with seed 1, reset_core with 7 errors and reset_axi with
13, exit status 1, and the sign-off command's bench check on it read:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 256 s
           fail run/test=reset_core: BENCH FAIL cycle 5504 (3732051): dl0 transfer at edge 1 of the core reset (test_mode 0)
           fail run/test=reset_axi: BENCH FAIL cycle 1070 (725799): axi_ar transfer at edge 1 of the AXI reset (test_mode 0)

Seen from the ports, commit 5e986e3 behaves as commit 8977dac did at the first edge of a reset. Both take
a transfer there and lose it with the reset. Only the interface's statement of when the logic is cleared
tells them apart, and the bench follows it. The difference inside is held by the front end's
``no_take_while_cleared`` assertion.

Not run here: the bench on the netlists, the partition's bench, and the coverage and mutant checks. The interface's bound of 6 cycles for ``dl_ready`` to fall is
unchanged in the model. It judges the level of the ready and not transfers, and it is looser than the rule
above.

Partition survivors of Sign-off 12
----------------------------------

The partition's mutant check of Sign-off 12 left four survivors in ``buffer_manager.sv``, although copies of
the RTL mutated by hand at the same lines failed the bench. The command mutates the netlist that Yosys reads,
in which the loops over pages and queues are unrolled, so each of its mutants changes one cell: one page and
bank of the frame-end table, or one queue of a lookup. The hand copies changed every page and every queue,
and any traffic reached them. We rebuilt the command's mutant bench from its ``mutated.v`` and build
commands, with the RTL read again to the same netlist, and ran each mutant as its ``runs/N.log.cmd`` does
(Verilator 5.046, ``+verilator+seed+1 +verilator+rand+reset+1``, seed 1). The mutant is in all four
partitions, as in the command.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no run caught it
   * - 19, line 344
     - The end bit of page 163, bank 3 is loaded in every cycle except the one that writes it, so it holds
       the write register's last-flit bit, which is 0 while ingress is idle.
     - A frame must end there and its end bit must come from the table, which happens only with 163 lower
       pages taken and the drain entering page 163 after that flit was written. In the four-state
       simulator the random fill of admission put only middles of frames there, and its workload at seed 1
       meets the case by chance. Verilator's draw of the same seed does not.
   * - 96, line 189
     - The drain's lookup of queue 5 sees a valid head while the queue is empty and the head advance engine
       is elsewhere.
     - The take-up then starts from the page that the queue's last frame freed, when the queue's next flit
       is written in the take-up cycle or the one before. The arrival sweep of slot_close makes exactly
       that case, but for one random queue B (4 and 8 at seeds 1 and 2 in the four-state simulator).
   * - 32, line 344
     - Every data flit written to page 172 also writes its end bit into bank 7's place.
     - See below. We found no effect at the ports.
   * - 26, line 184
     - A data flit of queue 8 that opens a page links it from the previous page even while the queue's
       head is invalid and the engine is elsewhere.
     - See below. We found no effect at the ports.

The fixes are two changes to listed runs, with no new run:

- slot_close: the arrival sweep now gives each uplink its own queue B and is repeated, each pass after a core
  reset, until every queue has been queue B on some uplink (four passes for 15 queues).
- admission: a last phase fills the store after a core reset with frames of two data flits for one queue per
  partition, led by a frame of 2 + k mod 3 data flits in partition k, until no page is free, and then drains
  it in one window. Between partitions every place of every page but the queue's last holds a frame end
  that the drain takes from the table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 19
     - admission passes
     - admission fails: ``ul0: ul_eop 0 on flit 1 of frame 4139 (downlink 0, uplink 0, queue 10, 128 bytes)``
   * - 96
     - slot_close passes
     - slot_close fails: ``ul1: presented frame matches no frame waiting in the slot's queue (word0 b5009c00)``
   * - 32, 26
     - every run passes
     - every run passes
   * - none
     - every run passes
     - every run passes from starts of zeros and of ones, admission and slot_close also at ``+seed=2``

Both new cases also fail their mutant at ``+seed=2``, and in the four-state simulator at seeds 1 to 4.
Unmutated, both pass at seeds 1 to 8 there, and ``make bench-rtl`` passes all 28 runs (74 s). The twelve
listed runs take 210,890 cycles in the mutant bench against 196,515 before (slot_close 6,800 to 16,847,
admission 25,723 to 30,051), and 50.7 s against 48.4 s on three shared cores.

Mutant 32 changes the bank-7 end bit of page 172 only while bank 7 of that page is not yet written in its
current use. A queue fills a page in bank order, so the write of bank 7 comes last and sets the bit
correctly, and no later write reaches the page before it is freed. The drain uses that bit only when it
reads a data flit in bank 7, which must have been written by then. A row that the drain took from the
table earlier has its bank-7 bit replaced by the write itself as it arrives, or the whole row is replaced by
a restart. A monitor followed the mutant's table bit and the drain's copy of it beside the RTL in every
bench run and in a scratch case that keeps 171 pages stored while another queue streams through the pages
above in cut-through, with random lengths, gaps and ``ul_ready``. The table bit differed for up to 17,389
cycles and the drain's copy for up to 263, but never at a read of bank 7 (0 of about 380 reads in each
partition). The same case fails with mutant 19 when 162 pages are stored.

Mutant 26 writes an extra link only from the page of the frame's previous flit while the queue's head is
invalid. The head is invalid only after it crossed the end of that page with nothing left, which freed the
page. A frame is stored whole before ingress stores another, so the freed page can go to no other queue
before the link is written, and each later owner writes its own link from the page before anything follows
it. The condition itself never arose: monitors counted no such flit in any bench run, and a scratch case
that forced partition 0's slot pins from queue 8 to queue 9 in mid-frame saw the partition abort the frame,
after which its rest was discarded and never stored. The uplink traces of that case were equal with and
without the mutant.

Neither argument is proven. The command's own proofs of 26 and 32 did not finish in their time limit, and
we ran no formal check. The new cases rely on the mutant being present in all four partitions, as the
command places it: queue 5 is queue B on one uplink only, and a frame end lies in page 163, bank 3 in
partitions 0 and 3 only.

Calendar length in run
----------------------

The reference model stepped the calendar with the ``CAL_LENGTH`` written before the boundary itself, one
boundary earlier than the interface gives ("Flatworm-VOQ interface", Global registers), and wrapped by modulo
where the interface returns to entry 0 from an entry at or past a shortened length. It now keeps the length
taken at each boundary for the step at the next, and the registers run rewrites ``CAL_LENGTH`` while the
calendar runs, from 1 to 3 in a slot's guard and from 3 to 6 and 6 to 2 43 cycles before a boundary, and
entry 1 39 cycles before the slot that reads it, with each entry opening its own uplinks. The RTL passes at
seeds 1 to 6, as do all 28 runs of ``make bench-rtl`` (83 s) and the sign-off command's bench check (16 of 16
items), while the old model fails at the first boundary after the first change (``ul0: ul_valid high outside
a send window of an enabled slot``, cycle 23,225 at seed 1), and a model with only the modulo left, or a copy
of the sequencer that wraps by modulo and passed the run before, fails at the shrink (cycle 25,225).

The command's bench and mutant checks on this bench (commit 8f7118b, ``signoff run signoff/uplink_port.toml
--only bench,mutants -j 3``, 2026-12-26) pass 15 of 15 runs at the partition (1,711 s) and catch 28 of 30
mutants and 20 of 20 in control logic (2,523 s). The survivors are 26 and 32, as argued above.
At the top the same checks (``signoff/voq_group.toml``, ``-j 4``) pass 16 of 16 runs (981 s) and catch 28 of
30 mutants, one set aside by the command's rule, and 19 of 20 in control logic, one proved equivalent
(2,860 s). The survivors are ``port_ingress.sv`` 87 (mutant 5, a bit of the length limit's constant in
``u_port1``), ``downlink_buffer.sv`` 547 (25, downlink buffer 1's clear of ``visible_nonempty``) and
``drain_engine.sv`` 579 (99, ``u_port0``'s flush of ``tag_header_valid``); none of them was read further.
