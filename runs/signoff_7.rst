Sign-off 7: the partition's input window, the top's whole run, and the drain engine's fix
========================================================================================

All on 2026-12-23, eight threads a stage. Three builds are named below.

- A: commit 142a95c. The partition rebuilt from placement from 10:44 to 10:51 (7 minutes to its views), and
  the top from its floorplan from 10:52 to 11:50 on those views (cts 462 s, groute 194 s, droute 1,005 s,
  ECO 1,162 s). The merge of comment edits after it (commits up to c35eeb6) made the partition's stages run
  again at 12:42; its GDS streamed again differs from A's only in the date fields of its BGNLIB and BGNSTR
  records, so those stages repeated exactly.
- B: commit faff3be, the drain engine's fix (Gatesim 1). The partition rebuilt from synthesis from 14:40 to
  14:50.
- C: the top rebuilt on B's partition views from 15:31 to 16:11 (cts 357 s, groute 195 s, droute 1,009 s).
  Its global route had 15,396 overflow markers (15,570 on A), and its detailed route left 133 violations
  (62 end-of-line keep-out, 31 end-of-line spacing, 18 minimum area, 12 metal spacing, 6 shorts), where A's
  ended clean. The ECO then does not run, so the flow reads hold -44.7 ps at SS and -40.6 ps at FF, and
  setup -237.9 ps at SS. C was not signed off. The router's result on a congested band moves with small
  changes of the partition's views, so the band's overflow (review row L18) has to come down before the top
  can be rebuilt with confidence.

Partition inputs
----------------

Sign-off 6 left hold open on the partition's ``in_data`` ports (-22.4 ps at SS, -21.2 ps at FF). Two causes:
the setup repair on the global routes took nine ``in_data`` port buffers away, and the inputs had a least
delay of 0 ps, so the path from pin to ingress register had to fit between about 50 ps at FF and 100 ps at
SS. The inputs from top registers now count on 20 ps of the top register's own clock-to-output (31 ps at FF
for the fastest in the top's hold paths), and ports are buffered again after each setup repair. On A every
input has its buffer and the flow's scenes read setup and hold met.

``signoff run --only slack,electrical,clocks -j 8`` on A:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed   (only the stale row of the eight bare ports)
   OPEN  slack        53 of 54 items passed
         fail setup/func/SS: -0.010964 ns, in_data[127] to u_ingress.flit_data[127]$_DFF_P_/D;
              209 of 48417 endpoints miss, by 0.7961 ns in all
   PASS  clocks       15 of 15 items passed
   figures: setup_slack_ns=-0.010964 hold_slack_ns=0.006129

Hold was met and setup now missed on the same ends, by the two hold cells that the repair had added beside
the port buffer. On B, whose drain engine differs by a few gates and which was placed again from synthesis,
``--only equiv,slack,electrical,clocks -j 4`` passed equivalence, electrical and every slack item (setup and
hold at SS, TT and FF in every mode); the run was stopped in its clocks check, which the whole run below
repeats. The window is still narrow while the tree's insertion stays near 400 ps (review row L17).

The top's whole run
-------------------

``signoff run signoff/voq_group.toml -j 8 --record`` on A's top, from 12:52 to 15:26 (2 h 34 min). A start
at -j 10 reached 48.2 GB of used memory and 0.9 GB of swap in its first six minutes and was stopped. At -j 8
used memory peaked at 46.9 GB, and swap held 0.6 to 1.3 GB, most of it pages left from the stopped start.
B's partition views were written at 14:50, while the run's LVS, routing, IR and clocks checks were already
running.

.. code-block:: text

   PASS  lock, design, size, structure, equiv 6 of 6, coverage 3 of 3, bench 16 of 16, placement, rtl,
         crossings 8 of 8, grid 7 of 7, power 4 of 4, macros 15 of 15, parasitics 3 of 3, corners 14 of 14,
         mutants 2 of 2, exceptions, constrained 26 of 26, sdc 30 of 30, lvs 7 of 7, routing 6 of 6, goals 3 of 3
   FAIL  gatesim      22 of 24: reset_axi on the synthesized and the final netlist (Gatesim 1)
   FAIL  drc          3 of 4: only the pending row, which is stale: DRC passes
   FAIL  clocks       18 of 19: only the pending row, which is stale: port skew passes
   OPEN  slack        setup/func/SS -237.8 ps (g_out[0].captured[203] to u_port0/in_data[203],
                      1,507 of 51,612 ends); setup/func/TT -33.0 ps (3 ends); hold/func/TT -2.6 ps
                      (dl3_valid, 1 end); hold/func/FF -11.6 ps (dl0_data[247] into the port register,
                      669 ends)
   OPEN  electrical   slew over 0.32 ns on 218 pins at SS, 194 at TT, 185 at FF, worst 0.616 ns
                      (_088524_/A) and 0.611 ns (bus_repeater_u_port0_in_data_253_1735/A)
   OPEN  ir           VDD 1.82% and VSS 1.78% against 1.6%, at clkbuf_6_3_0__029388_ in channel 3
                      (620.8, 125.5) um, with the partitions' power at zero, since no run of the
                      partition had judged this GDS
   OPEN  levels       uplink_port: no run of its own has judged this GDS

   SIGNOFF FAIL voq_group (not signed off): 22 passed; failed: gatesim, drc, clocks;
   open: ir, slack, electrical, levels

This is the first whole run of the top on a clean route. Routing, LVS and DRC pass, and the command's port
skew passes at every corner. The setup misses are those of review row L18. The hold misses at TT and FF on
the downlink ports were read as met by the flow's own scenes. The IR figure is the top's own cells' drop:
the command could not take the partitions' power here, so its drawing of each partition's power at one point
a strap was not exercised, and the miss in channel 3 is the top's own.

The project's layout check on A's top: SLVT 14.67%, hold cells 9.92% of cell area (33,741), insertion of the
top's registers 722.2 ps at most (mean 688.6 ps), the partitions' registers up to 727.7 ps, and the
partitions' clock pins up to 49.5 ps after the clk_core port registers' mean at SS (47.6 at TT, 47.3 at FF).
Each is listed in ``signoff/pending``. Flat timing, the project's IR check, the scan shift, BIST and reset
checks on the final netlists were not run on these layouts.

The gate-level failure
----------------------

``reset_axi`` failed at every seed on both top netlists. The cause was in the partition's drain engine RTL, not
in the netlist: a first flit held by ``ul_ready`` into the last window cycle went out with ``ul_sop``,
``ul_eop`` and ``ul_stomp`` together. The gate-level model ran the bench's random processes in another order,
which gave the uplinks a ``ul_ready`` pattern that no RTL run had drawn (Gatesim 1). The fix withdraws such a
flit in that cycle. A review of the fix by a reader who did not write it found that frames of three or more
data flits taken at fewer cycles left than flits are still truncated where they could wait for a later slot
(review row C11, open).

The partition's whole run
-------------------------

``signoff run signoff/uplink_port.toml -j 6 --record`` on B, from 15:18 to 16:30 (1 h 12 min), beside the
top's build C. Used memory peaked at 40.2 GB for both together, and swap held about 1.2 GB of pages left
from the morning's stopped run.

.. code-block:: text

   PASS  lock, design, size, structure, equiv 6 of 6, crossings 6 of 6, bench 15 of 15, lvs 7 of 7,
         placement 4 of 4, electrical 19 of 19, parasitics 3 of 3, corners 14 of 14, slack 54 of 54,
         rtl 6 of 6, grid 7 of 7, macros 7 of 7, power 3 of 3, coverage 3 of 3, gatesim 24 of 24, ir 2 of 2,
         routing 6 of 6, drc 3 of 3, mutants 2 of 2, exceptions 3 of 3, clocks 15 of 15, constrained 26 of 26,
         sdc 29 of 29
   figures: synth_cells=72792 power_mw=173.14 setup_slack_ns=0.012484 hold_slack_ns=0.002231
   SIGNOFF PASS uplink_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off on B. The project's own checks on B: SLVT 16.16%, hold cells 4.24% of cell area,
both met; clock insertion 454.8 ps at most against the plan's 300 ps, listed. The project's IR check was not
run on B. The top reads B's views only in build C, which was not signed off.
