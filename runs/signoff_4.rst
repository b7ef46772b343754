Sign-off 4: the partition with delay cells for hold, from a clean build
=======================================================================

The machine was replaced between sessions, so the build folder started empty. ``make -j2 gds-voq_group
abstract-uplink_port`` rebuilt both levels from commit 979959a on 2026-12-22 (09:45 to 11:56, eight threads a
stage). The partition's layout is the one of Partition route 4 (delay cells for hold,
commit d98ed6b): detailed routing again left 11,970 violations, the same count as that run's, as the flow
repeats exactly at a fixed thread count. Stage times of the partition: place 103 s, tree 46 s, cts 898 s,
groute 569 s, droute 1,000 s, eco 85 s, finish 82 s, three timing views 26 to 27 s each, GDS 33 s.

Then ``make signoff-uplink_port SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``, started at about 11:41 beside the
top's detailed routing, finished at 14:05 (8,620 s) with SIGNOFF OPEN: every check that fails stands in
signoff/pending.

.. code-block:: text

   SIGNOFF OPEN uplink_port (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  lock, design, size, structure, crossings 6 of 6, placement, grid, parasitics, corners, equiv,
         bench 15 of 15, macros, rtl, coverage 3 of 3, power 3 of 3 (177.5 mW), gatesim 24 of 24,
         ir 2 of 2, mutants 2 of 2, exceptions, constrained 26 of 26, sdc 29 of 29
   OPEN  lvs          386 shorts: VDD to VSS to _002415_ to _002416_, ... (the route's faults)
   OPEN  electrical   slew/func/SS: 5 pins over, worst u_buffer.g_row[3].u_merge/_0490_/A1 0.3624 ns
                      (at most 0.32); port_buffers: 8 in_data ports meet logic with no buffer
   OPEN  slack        setup/func/SS -0.10559 ns, u_drain.g_entry[5].stored_flits[2] to
                      u_drain.out_empty[3], 753 of 48,355 ends; output_setup/func/SS -0.061493 ns
                      (48 of 557); hold -0.030559 ns at SS, -0.02658 at TT, -0.025024 at FF, in_data[241]
                      into u_ingress.flit_data[241], alike in every mode
   OPEN  routing      4 of 33: 13,966 markers by the command's own router check, among them
                      end-of-line keep-out on M2 to M4 (1,081, 3,198, 1,303) and cut spacing on V3 and V4
                      (709, 639), between x = 66 and 130 um and y = 248 and 362 um (pin channels 1 and 2)
   OPEN  drc          3 of 8: M4.S.2 462, M5.S.2 148, V4.S.1-2-3 224, M3.S.6 11, M2.S.6 2 (204 of
                      1,020 windows)
   OPEN  clocks       port_skew/func/SS: 34.36 ps (at most 33.90), u_drain.out_data[40] at 451.5 ps,
                      mean 417.1 ps; 1 of 1,118 port registers
   figures (runs/signoff.csv): cell area 15,594 um2, power 177.5 mW, setup -0.1056 ns, hold -0.0306 ns,
            wire length 1.306 m, 1,304,029 vias

What it showed
--------------

- Gate-level simulation now passes 24 of 24 on the synthesized and final netlists (the bench of commit
  979959a), and the partition's row for it is removed.
- Against the route-3 run of Sign-off 2, the delay cells changed little in timing: setup -105.6 ps
  (was -108.0), hold -30.6 ps at SS (was -32.6) and -25.0 ps at FF (was -30.2); cell area fell from 16,099
  to 15,594 um2. The hold misses are on in_data inputs into the ingress registers, whose input budget the
  partition's late arriving clock leaves short; they are the same ends as before.
- The faults of the route stay where they were, in pin channels 1 and 2 at macro rows 1 and 2: they are the
  remaining routing problem of the partition (Partition route 4).

The rebuilt top: checks run alone
---------------------------------

The top rebuilt in the same make call (its stages: place 193 s, tree 160 s, cts 1,117 s, groute 612 s,
droute 2,579 s, eco 94 s, finish 118 s, GDS 65 s) reaches GDS with 13,977 violations left by detailed
routing, against 33,671 in Top route 2: delay cells now serve hold repair at the top too (commit
d98ed6b), and the partition's views are the new ones. A whole top run takes about five hours and did not fit
in this session beside the partition's, so ``signoff run signoff/voq_group.toml --only
routing,lvs,clocks,ir,levels,slack,electrical -j 14`` (own --out) was started at 14:20. By 16:36 it had
printed:

.. code-block:: text

   OPEN  electrical   9 of 19: slew/func/SS 67 pins over, worst _085405_/B1 2.387 ns (at most 0.32);
                      port_buffers: scan_in[0] to scan_in[3] meet logic with no buffer
   OPEN  slack        46 of 54: setup/func/SS -0.29628 ns, dl2_valid to downlink buffer 2's
                      arrival_legal, 2,636 of 47,482 ends; output_setup/func/SS -0.007597 ns (2 ends);
                      hold/func/SS -0.008131 ns (ring_in_data[46] into the first ring stage, 53 ends),
                      hold/func/FF -0.010806 ns (dl1_data[488] into downlink buffer 1, 89 ends),
                      hold/shift/FF and capture/FF -0.002873 ns (4 ends, a downlink buffer's scan input);
                      setup/func/TT -0.083947 ns (18 ends)
   OPEN  lvs          874 shorts, among them dl0_data inputs to other nets (the route's faults)

Routing, clocks, ir and levels had not printed when the session had to land; their verdicts on this top
are not read. The top's sdc, constrained and exceptions checks have not yet printed in any run whose
output was kept.

What it showed: hold at the top is now within 11 ps in every mode (it was -14.9 ps), and the hold cells
fell to 10.57% of cell area by the project's layout check (33,213 cells; 12.24% before), still over 7%.
Setup got worse at SS (-296.3 against -223.2 ps), now led by the downlink valid inputs into the downlink
buffers' arrival logic.
