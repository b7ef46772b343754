Sign-off 5: the top's whole run on the rebuilt layouts
======================================================

The machine was replaced between sessions, so the build folder started empty. ``make -j2 gds-voq_group
abstract-uplink_port`` rebuilt both levels from commit 4bb11f4 on 2026-12-22 (20:18 to 21:15, eight threads
a stage); the layouts are those of runs/signoff_4.rst (the flow repeats exactly at a fixed thread count):
the partition's detailed route again left 11,970 violations and the top's 13,977. Top stage times: cts
504 s, groute 282 s, droute 1,078 s, eco 41 s, finish 43 s, GDS 28 s.

Then ``make signoff-voq_group SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record``. A first start at 21:16 was killed by
the kernel for lack of memory at 21:30, while the mutants check's two syntheses (13 GB each) ran beside the
timing runs, with nothing else heavy on the machine; a 24 GB swap file was then added (uncommitted, on the
machine) and the run started again at 21:31. In that run the swap held up to 8 GB during the mutants check.

The partition's own whole run was not in this build (its report was lost with the earlier machine, and it
was not run again), so the top took each partition's power as zero: the power check notes that the power
of ``uplink_port`` is only what Liberty and ``power.macro_mw`` state. The top's power and IR figures of this
run are therefore those of the top's own cells and macros only.

Verdicts as printed
-------------------

.. code-block:: text

   PASS  lock, design, size, placement, structure, equiv 6 of 6, bench 16 of 16, grid 7 of 7,
         coverage 3 of 3, rtl 6 of 6, gatesim 24 of 24, crossings 8 of 8, mutants 2 of 2,
         macros 15 of 15, power 4 of 4, corners 14 of 14
   FAIL  parasitics   3 of 4: every loaded net has parasitics now, so the pending row
                      voq_group:parasitics (net8435, runs/signoff_2.rst) is stale
   OPEN  electrical   9 of 19: slew over on 67 pins at SS, worst _085405_/B1 and _085406_/B1 at
                      2.387 ns (at most 0.32); scan_in[0] to scan_in[3] meet logic with no buffer
   OPEN  slack        46 of 54: setup/func/SS -0.29628 ns, dl2_valid to downlink buffer 2's
                      arrival_legal, 2,636 of 47,482 ends; output_setup/func/SS -0.007597 ns
                      (u_port2/ul_data[325] to ul2_data[325]); hold/func/SS -0.008131 ns
                      (ring_in_data[46] into ring stage 1, 53 ends); setup/func/TT -0.083947 ns;
                      hold/func/TT -0.005165 ns; hold/func/FF -0.010806 ns (dl1_data[488], 89 ends);
                      hold/shift/FF and hold/capture/FF -0.002873 ns (4 scan inputs in downlink buffer 1)
   OPEN  drc          3 of 11: M4.S.2 470, M5.S.2 862, M6.S.2 593, M7.S.2 134, V4.S 161, M3.S.6 6
                      and more, on the band's route violations
   FAIL  ir           2 of 3: VDD 1.59% (10.0 mV), VSS 1.20% (7.6 mV) against 1.6%, static, fed over
                      the 399 M9 pin shapes of each net; with the partitions at zero power (above), so
                      the pending row voq_group:ir (11.04% with them, runs/signoff_3.rst) fails as stale
   FAIL  exceptions   3 of 4, constrained 26 of 27, sdc 30 of 31: each passes all its own items
                      and fails only on its pending row, which stood as "not yet read"
   OPEN  clocks       15 of 18: port_skew/func/clk_core 69.67 ps at SS, 56.59 at TT, 50.10 at FF
                      (at most 33.9 ps); ring stage 1's registers early (u_ring_stage1.out_data[302]
                      at 503.6 ps against a mean of 573.3 ps at SS); 873 of 3,102 port registers over
   OPEN  lvs          6 of 7: 874 shorts (the route's), such as dl0_data[175] to net15449

What it showed
--------------

- The top's sdc, constrained and exceptions checks pass; their pending rows, left from the lost report of
  runs/signoff_3.rst, come out. So does the parasitics row.
- The top's port skew misses by 36 ps at SS: ring stage 1's registers, in the channel between partitions
  0 and 1, are clocked 70 ps before the mean of the top's port registers.
- The top's IR passes without the partitions' power. With it, the run of runs/signoff_3.rst read 11.04%,
  worst at each partition's centre. The project's own check on the placed top reads 6.44% at 1.25 times
  the load with the partitions (runs/top_ir_1.rst), worst in the band.
