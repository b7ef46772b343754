Sign-off 12: the top's whole run on the layout of Drain fix 2
=============================================================

``signoff run signoff/voq_group.toml -j 8 --record --out build/signoff/voq_group`` on the top of Drain fix 2
(RTL of commit f117823, the flow of commit 24f8b3f, the configuration of commit 92b32f0 with patience 5), on
the partition views that Sign-off 11 judged, from 19:48 on 2026-12-25 to 01:00 (18,601 s). Beside it ran the top's global-route
trials of Top setup 1 at eight threads and, from 23:12, the partition's bench and mutant checks below at four
jobs.

The command's verdicts
----------------------

.. code-block:: text

   PASS   lock, design 14 of 14, size, structure 7 of 7, equiv 6 of 6, bench 16 of 16, rtl 6 of 6,
          placement 4 of 4, coverage 3 of 3, crossings 8 of 8, gatesim 24 of 24, mutants 2 of 2, grid 7 of 7,
          power 4 of 4, parasitics 3 of 3, corners 14 of 14, lvs 7 of 7, macros 15 of 15, drc 3 of 3
          (10,793 s)
   N/A    frozen, rebuilt, antenna (the kit has no antenna rules)
   OPEN   slack 50 of 54, electrical 10 of 19, ir 0 of 2 (drop/VDD 10.967 %, drop/VSS 10.257 %, at most 1.6,
          at u_port0 and u_port2, (103.6, 350.3) and (520.2, 350.3))
   FAIL   sdc 30 of 31, exceptions 3 of 4, constrained 26 of 27, clocks 18 of 19 (16,800 s): in each the
          one item that fails is the pending row, under which nothing fails any more
   PASS   routing 6 of 6 (18,601 s), levels 1 of 1, goals 3 of 3
   N/A    faults, record (23 figures written to runs/signoff.csv)

   SIGNOFF FAIL voq_group (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions;
   open: ir, slack, electrical

Against the earlier runs of the top:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 10 (Drain fix 1)
     - Sign-off 12 (Drain fix 2)
   * - setup, func, SS
     - -230.6 ps, 2,522 ends
     - -363.0 ps, 2,423 of 51,612 ends, by 124.6 ns in all
       (``g_downlink[0].u_downlink_buffer.g_read[0].captured[310]`` to ``u_crossbar.g_out[0].captured[310]``)
   * - setup, func, TT / FF; shift, SS
     - -19.3 ps, 3 ends / met; met
     - -137.6 ps, 35 ends / -15.7 ps, 1 end; -4.9 ps, 1 end (``u_crossbar.g_out[0].captured[29]`` to
       ``u_port0/in_data[29]``)
   * - hold
     - -4.4 ps at FF (func), -7.0 ps at FF (capture)
     - met in every mode and corner
   * - slew over 0.32 ns
     - 187 pins at SS, worst 0.700 ns
     - 267 pins at SS, 231 at TT, 212 at FF, worst 1.24 ns (``_101241_/B1``)
   * - ir (the command, the workload's power)
     - 1.63% and 1.64%, with the partitions drawing nothing (top power 186.4 mW)
     - 10.97% and 10.26% at the partitions' mid-height, top power 880 mW with each partition's 173.5 mW
   * - sdc, exceptions, constrained, clocks
     - the timing audits ran past the 180-minute time-out
     - every item passes, port skew included; the audits of func, shift and capture at SS took about three
       hours each
   * - DRC, LVS
     - pass
     - pass

The ir check now counts each partition with the power of its own run. Its current map
(``ir/VDD.current.csv``) puts that current into one node a strap at the partition's mid-height, 4.85 mA on
each M5 strap at y = 350.3 um, which is how the command models a partition, not how the grid feeds it: the
top's M5 to M8 stacks stand over the partitions at every crossing (2,960 M5 to M6 via arrays of VDD over u_port0). The
row is a 'tool:' row again, as it was before Sign-off 10, and the project's IR check stands in (6.30% and
6.71% in func, 5.70% and 6.17% in the top's shift window, Drain fix 2). Sign-off 10's 1.63% read the top
alone, because the partition's run then had no verdict.

The four checks that fail do so only on their stale pending rows, which were removed after this run, so on
the committed pending list the top's open checks are slack, electrical and ir. The levels check passes, since
Sign-off 11 judged the partition's GDS that the top merges.

The partition's bench and mutant checks on the strengthened bench
-----------------------------------------------------------------

``signoff run signoff/uplink_port.toml --only bench,mutants -j 4 --out build/signoff/uplink_port-mutants``
on commit 650164f, whose bench adds to ``slot_close`` a queue's frame entering at every cycle around its slot
start while the queue is empty at a page end (2,259 s):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1556 s
   PASS  mutants      2 of 2 items passed, 2259 s
         survivor 19 (all): buffer_manager.sv:344, bit 3 of 'end_table[page][write_bank] <= write_last' inverted
         survivor 26 (all): buffer_manager.sv:184, 'cursor_head_valid | head_valid[queue]' stuck at 1
         survivor 32 (all): buffer_manager.sv:344, bit 7 of the same stuck at 1
         survivor 96 (control): buffer_manager.sv:189, 'target_head_valid | head_valid[queue]' stuck at 1

It catches 27 of 30 and 19 of 20 mutants, against 26 and 18 in Sign-off 11: ``queue_counters.sv`` 133 and
134 are now caught. On copies of the RTL mutated by hand as these lines are worded, 344 (twice) and 189 fail
the bench (189 in ``slot_close`` at seeds 1 and 2, "presented frame matches no frame waiting in the slot's
queue"), so the command's mutants of those lines behave otherwise than our copies, and the reason was not
read. For 184 no effect at the ports was found: a data flit would have to open a page while its queue's head
is neither valid nor held by the head-advance engine, and monitors in every bench run never saw that state.
This is not proven. The partition's whole run was not repeated, so its Sign-off 11 verdict stands on the
bench of that run.
