Sign-off 13: the partition's whole run on the strengthened bench
================================================================

``signoff run signoff/uplink_port.toml -j 5 --record --out build/signoff/uplink_port-13`` on the partition of
Drain fix 2, the same layout as Sign-off 11, with the bench of commit 8a1d377 (``slot_close`` ending with a
queue's frame entering at every cycle around its slot's start, the ``registers`` and ``admission`` runs of
Sign-off 12's record), from 02:48 to 05:30 on 2026-12-26 (9,702 s). The top's tree, global and detailed
routes of Top setup 2 ran beside it at 8 threads.

.. code-block:: text

   PASS   lock, design 14 of 14, size 2 of 2, structure 7 of 7, lvs 7 of 7, placement 4 of 4,
          equiv 6 of 6, rtl 6 of 6, bench 15 of 15, crossings 6 of 6, grid 7 of 7, power 3 of 3,
          routing 6 of 6, parasitics 3 of 3, electrical 19 of 19, slack 54 of 54, corners 14 of 14,
          ir 2 of 2, coverage 3 of 3, macros 7 of 7, gatesim 24 of 24, drc 3 of 3, mutants 2 of 2,
          exceptions 3 of 3, clocks 15 of 15, constrained 26 of 26, sdc 29 of 29
   N/A    frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals, faults,
          record (22 figures written to runs/signoff.csv, unchanged)
   SIGNOFF PASS uplink_port: 27 passed

Setup +5.4 ps and hold +6.8 ps, as in Sign-off 11. Coverage reads 99.6% of lines and 99.6% of branches. The
mutant check catches 27 of 30 and 19 of 20 (90% and 95%). Its survivors are ``buffer_manager.sv`` 344 twice
(mutants 19 and 32), 184 (26) and 189 (96), the same as in Sign-off 12's ``--only bench,mutants``. The bench
of the commits after this run, which catches 19 and 96 by the bench record, was not judged here.
