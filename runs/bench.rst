Bench on the RTL
================

The self-checking bench ran its twelve runs in Verilator (``--binary --timing -O3``) on the RTL of commit
6b7b589 with the bench of commit 11180b2, at the core period of 677.9 ps. Every run ends with BENCH PASS.
The same twelve runs passed in the sign-off command's bench check (16 of 16 items, 783 s with its build).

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
     - 5,833 and 4,389
     - 
   * - incast
     - 17,501
     - worst wait of the swept frame 294 cycles; light load 84 and 73 cycles (bound 3,000)
   * - slot_close
     - 2,105
     - 
   * - truncation
     - 4,205
     - 
   * - admission
     - 14,007
     - store_fill_accept_pct 100.00
   * - reset_core, reset_axi
     - 3,649 and 3,169
     - 
   * - registers
     - 7,177
     - 
   * - bist
     - 10,645
     - 

The twelve runs take 14 s of run time together. Before this, the bench had failed on four faults of the
RTL, all fixed: the crossing of a waiting frame was not bounded (incast), ``dl_ready`` fell with room left
(incast, registers), a downlink BIST started under full-rate contention deadlocked (bist), and the
design's own assertions fired before reset in four-state simulation. Two further failures were the bench's
and followed changes of the interface: the discard time at a too-long frame (slot_close) and the freeing of
an emptied queue's last page after a flit in bank 7 (truncation, admission).

Known weaknesses of the bench: eligibility and exact deferral counts are checked only in runs without
crossbar contention; ``DROPS``, ``FREE_PAGES`` and ``FLITS`` are checked as ranges where the ports cannot
pin them down (an emptied queue may keep or free its last page, since the ports do not show the bank of its
last flit); the room check for ``dl_ready`` uses an upper bound on the flits held; the crossing bound is
measured at the uplink; overlapping discards in one partition have no directed test. Not run here:
coverage, gate-level simulation, the four-state simulator on all twelve runs.

Mutants
-------

The sign-off command's mutant check ran on both levels before CI took it up, on the RTL and bench above.
At the partition, whose mutants are drawn from the partition's RTL and tested in all four copies where they
stand, it passed both bars (1,361 s); its survivors are four in the queue counters and the page tables and
three in control logic. At the top (2,477 s) it caught 23 of 30 mutants over all modules (the bar is 26) and
13 of 20 in control logic (the bar is 14), the same in the CI run of runs/ci.rst. The top's survivors, with
the test that each calls for:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Better test
   * - ``port_ingress.sv:94``, bit 2 of the 9,216-byte limit
     - the partition would take lengths up to 9,220
     - none at the top's ports: the downlink buffer drops those headers first; a partition-level bench
   * - ``mbist_engine.sv:149`` (downlink 0), ``:57`` (partition 3), ``:49`` (partition 2)
     - compare, end of address range and read elements of engines that no run starts
     - start BIST on every downlink buffer and every partition, and check its duration
   * - ``queue_counters.sv:176`` and ``:173`` (partition 1)
     - a clear of one queue clears the others; a core reset leaves a counter
     - clear one queue's counter and read its neighbours; read every counter after a core reset
   * - ``reset_sync.sv:19``, ``clock_mux.sv:9``
     - the reset bypass and the AXI clock in test mode
     - a run with ``test_mode`` high and the test clocks as functional clocks
   * - ``downlink_buffer.sv:516`` (downlink 1), ``test_controller.sv:185`` (downlink 1)
     - stale queue flags after a BIST; BIST done too early
     - BIST of downlink buffer 1 under traffic, with status read while it runs
   * - ``buffer_manager.sv:639`` (partition 0)
     - the free-page finder near page 254
     - fill partition 0's store to its last pages
   * - ``drain_engine.sv:541``, ``:489``, ``:1183`` (partitions 0, 3, 2)
     - reset of a header tag, a link forwarding case, the restart after a discard
     - the truncation and reset cases on every partition, not one

Most survivors sit in a partition or downlink buffer that a run does not reach, because each directed case
runs on one instance. The mutants stay listed in ``signoff/pending`` with these figures until the bench
runs its cases on every instance.
