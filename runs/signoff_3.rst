Sign-off 3: the top's first whole run that finished
===================================================

The top's third whole run of the second pass, ``make signoff-voq_group SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record``, on commit b7a44f5: the top of Top route 2 with the partition of
Partition route 3, the same layouts as Sign-off 2. It started at 04:13 on 2026-12-22, with
nothing else heavy on the machine (a first start at 04:03 was killed by the kernel for lack of memory while
a layout run went beside it).

What is known of it, and what is lost
-------------------------------------

The run went to its end: its record step wrote the top's figures into runs/signoff.csv (the ``voq_group``
rows, committed with this record as the command wrote them). The machine was then replaced before the next
session, and with it the build folder, the run's log and its report.json. What stands below is what the run
had printed by 08:24, read off its log while it ran. The verdicts of the checks that printed after that
(sdc, constrained, exceptions, routing, lvs, clocks, levels, goals, faults, record) and the final verdict
line were never read, and are not given here.

.. code-block:: text

   PASS  lock, design, size, structure, bench 16 of 16, equiv, coverage, rtl, placement, grid,
         mutants (the proofs that follow its survivors ended with their synthesis killed, signal 9,
         while the check still passed), crossings 8 of 8, macros 15 of 15, power 4 of 4,
         corners 14 of 14
   OPEN  gatesim      22 of 24: bist from seed 2 and from all ones (the bench before commit 979959a)
   OPEN  parasitics   1 of 184,485 loaded nets without parasitics: net8435
   OPEN  electrical   9 of 19: slew over on 61 pins at SS, worst 1.492 ns (at most 0.32);
                      scan_in[0] to scan_in[3] meet logic with no buffer
   OPEN  slack        48 of 54: setup/func/SS -0.22315 ns, crossbar output to u_port0/in_data[210],
                      2,697 ends; output_setup/func/SS -0.024758 ns; hold/func/SS -0.0149 ns,
                      ring_in_data[139] into the first ring stage; setup/func/TT -0.027586 ns
   OPEN  drc          3 of 13 (the route's violations of Sign-off 2)
   OPEN  ir           0 of 2: VDD 11.044% (69.6 mV) at (103.6, 350.19) um in u_port0, VSS 10.717% at
                      (520.2, 350.19) um in u_port2, against 1.6%; static, with the 399 M9 bump shapes
                      as ideal supplies
   figures (runs/signoff.csv): synth_cells 70,281, die 504,214 um2, cell area 22,607 um2 (the top's own
            cells), power 894.5 mW, setup -0.2231 ns, hold -0.0149 ns, wire length 3.749 m

Its timing audits at SS took most of its time: shift and capture from 04:58 to 06:58, then func from 06:58
to past 08:24.

What it showed
--------------

- The top's static IR drop is 11% at the workload's power, seven times its limit, and its worst points lie
  inside the partitions at about the middle of their height, in partitions 0 and 2. The top's grid joins
  each partition's M5 supply straps by the M5 to M8 stacks under its mesh (4,608 stack vias over partition
  0 in the grid's DEF); why the drop peaks there was not read before the report was lost. The check stands
  open; its cause is the next grid question at the top.
- Hold at the top stays within 15 ps, setup misses on the crossbar's outputs into partition 0, and every
  figure that this run shares with Sign-off 2 agrees with it.
- The gate-level bist miss is the bench's reference model, not the design (commit 979959a, Bench on the RTL,
  Random starts and the bist miss); the check passes 24 of 24 at both levels in a run of that bench alone
  (``--only bench,gatesim``, own --out, on 2026-12-22), on the synthesized and final netlists of the
  partition of Partition route 4 (delay cells for hold) and of the top above; each failed only on
  its stale pending row.
