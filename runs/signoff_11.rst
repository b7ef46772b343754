Sign-off 11: the partition's whole run on the layout of Drain fix 2
===================================================================

``signoff run signoff/uplink_port.toml -j 6 --record --out build/signoff/uplink_port`` on the partition of
Drain fix 2 (RTL of commit f117823, the ECO's 8 ps setup margin, GDS without dates), from 13:24 to 15:56
(8,513 s). The top's ECO, its slack check, the project's checks and, for the last 40 minutes, the top's audit
checks ran beside it; used memory stayed under 36 GB when sampled. A first start on the same layout, with a
GDS that still carried its date, was stopped after 20 checks had passed, so that the run judges the file that
a rebuild gives.

.. code-block:: text

   PASS   lock, design 14 of 14, size, structure 7 of 7, grid 7 of 7, crossings 6 of 6, lvs 7 of 7,
          placement 4 of 4, macros 7 of 7, equiv 6 of 6, rtl 6 of 6, parasitics 3 of 3,
          electrical 19 of 19, slack 54 of 54, corners 14 of 14, power 3 of 3, bench 15 of 15,
          coverage 3 of 3, routing 6 of 6, ir 2 of 2, gatesim 24 of 24, drc 3 of 3, mutants 2 of 2,
          exceptions 3 of 3, clocks 15 of 15, constrained 26 of 26, sdc 29 of 29
   N/A    rebuilt, frozen, antenna (the kit has no antenna rules), levels, goals, faults,
          record (22 figures written to runs/signoff.csv)
   SIGNOFF PASS uplink_port: 27 passed

The figures against Sign-off 7, the partition's last pass (RTL before the drain engine's fixes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 7
     - Sign-off 11
   * - Setup slack (func, SS)
     - +12.5 ps
     - +5.4 ps
   * - Hold slack
     - +2.2 ps
     - +6.8 ps (FF)
   * - Port skew at SS (func), at most 33.9 ps
     - passed
     - 28.8 ps, ``u_drain.out_data[496]``
   * - Mutants, all and control
     - passed
     - 26 of 30 and 18 of 20 caught
   * - Power at the workload
     - 173.1 mW
     - 173.5 mW
   * - Synthesized cells
     - 72,792
     - 72,746

The six mutants that survive are those of Sign-off 10's bench run: ``queue_counters.sv:133`` and ``:134``,
``buffer_manager.sv:344`` twice, ``:184`` and ``:189``. After this run the ``registers`` and ``admission``
runs were strengthened, and on copies of the RTL mutated by hand as the report words them they now catch the
first four; the command's bench check passes 15 of 15 with them (734 s), and its mutant check has not been
run on them. The two head-valid survivors (``:184``, ``:189``) still need tests.

The partition is signed off. The top's levels check needs this run to say PASS on the same GDS and RTL; the
top's whole run on Drain fix 2 has not been made, so that check has not been judged.
