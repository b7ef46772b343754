Sign-off 10: the top's whole run on the layout of Drain fix 1
=============================================================

``signoff run signoff/voq_group.toml -j 8 --record --out build/signoff/voq_group`` on the top of Drain fix 1
(RTL of commit d85131c, the flow of commit 8fab17c), on the partition views that Sign-off 9 judged, from
02:41 to 07:55 (18,850 s). Patience was 3 (commit 1562ae8), since the shift audit had run past two hours in Sign-off 8.
Beside it ran the partition runs of Partition ECO 1 at eight threads, the partition's bench check below at
four jobs, the protocol models and the project's checks below; used memory read at most 30 GB when
sampled.

The command's verdicts
----------------------

.. code-block:: text

   PASS   lock, design 14 of 14, size, structure 7 of 7, bench 16 of 16, equiv 6 of 6, rtl 6 of 6,
          coverage 3 of 3, placement 4 of 4, grid 7 of 7, gatesim 24 of 24, mutants 2 of 2, crossings 8 of 8,
          macros 15 of 15, parasitics 3 of 3, corners 14 of 14, lvs 7 of 7, power 4 of 4, drc 3 of 3
          (13,506 s)
   N/A    rebuilt, frozen, antenna (the kit has no antenna rules)
   OPEN   slack 50 of 54, electrical 10 of 19, ir 0 of 2 (drop/VDD 1.6284 %, drop/VSS 1.643 %, at most 1.6,
          at bus_repeater_u_port3_in_data_404_2461 (628.83, 127.17))
   ERROR  sdc, exceptions, constrained: openroad had not finished after 180 minutes (patience = 3), see
          timing/func/SS/audit.log
   OPEN   clocks: the same time-out, under its pending row
   PASS   routing 6 of 6 (18,776 s), goals 3 of 3
   FAIL   levels: uplink_port: no run of its own has judged this GDS
   N/A    faults (none listed), record (19 figures written to runs/signoff.csv)

   SIGNOFF FAIL voq_group (not signed off): 21 passed; failed: sdc, constrained, exceptions, levels;
   open: ir, slack, clocks, electrical

The one-line figures, against Sign-off 8 (layout of commit 2ea91b5, the partition before the drain
engine's fixes):

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 8
     - Sign-off 10
   * - setup, func, SS
     - -232.6 ps, 1,871 of 51,612 ends
     - -230.6 ps, 2,522 of 51,612 ends (``u_crossbar.g_out[0].captured[132]`` to ``u_port0/in_data[132]``)
   * - setup, func, TT
     - -31.6 ps, 8 ends
     - -19.3 ps, 3 ends (into ``u_port3/in_data``)
   * - hold, func, FF
     - met
     - -4.4 ps, 7 ends (``dl1_data[341]`` into the downlink buffer's port register)
   * - hold, capture, FF
     - met
     - -7.0 ps, 4 ends (the crossbar's registers into ``u_port3/in_data``)
   * - slew over 0.32 ns
     - 225 pins at SS, 180 at TT, 169 at FF, worst 0.680 ns
     - 187 pins at SS, 141 at TT, 128 at FF, worst 0.700 ns (``_093182_/A``), among them the outer buses'
       repeaters (``bus_repeater_u_port0_in_data_495_1989/A``, 0.572 ns)
   * - ir (the command, the workload's power)
     - top 11.09% at the partitions' mid-height, each partition's power drawn at one point a strap
     - VDD 1.63% and VSS 1.64% (at most 1.6%) at the outer buses' repeaters in the channel between u_port2
       and u_port3 (628.8, 127 to 129 um); the worst node is no longer at a partition's mid-height
   * - sdc, exceptions, constrained, clocks
     - the audit of shift at SS timed out at 120 minutes; alone they passed but for port skew
     - the audits of func, shift and capture at SS each ran until the 180-minute time-out

The flow gate had read hold -5.6 ps at FF in func (1 end) and -11.1 ps in capture (7 ends) on this
layout, so the command and the flow agree on where the hold misses are and differ by up to 4 ps on their
size. Setup at SS is in the same class as before (review row L18).

The project's checks on the same layouts
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Verdict
   * - Scan shift on the final netlists (``make scan-shift``)
     - 148 chains, 110,806 flops, all shift with the staggered clocks (20 s)
     - pass
   * - Memory BIST through AXI4-Lite on the final netlists (``make bist-netlist``)
     - 9 units, 145 macros, every unit done without a failure (14 s)
     - pass
   * - Four-state reset check on the RTL, the synthesized and the final netlists (``make reset-check``)
     - control outputs known in all 400 cycles after reset
     - pass
   * - Equivalence of the top's routed netlist with the RTL (``make equiv-voq_group`` at the routed stage)
     - EQUIVALENT, exit 0 after 32 s, with ``scan_en4`` at 0
     - pass
   * - Flat timing across the hierarchy (``make flat-timing``), the top with each partition's netlist and
       SPEF
     - func: setup -240.2 ps at SS (6,047 of 246,034 ends) and -13.9 ps at TT (2 ends); hold +3.6 ps at
       SS, -6.9 ps at TT (180 ends) and -16.5 ps at FF (278 ends), ring stage 2's output registers into
       ``ring_out_data``; capture: hold -11.1 ps at FF (7 ends, the crossbar into u_port3's ingress);
       shift met at every corner (538 s)
     - fail, listed
   * - The project's layout check of the top (``make check-layout-voq_group``)
     - SLVT 15.11% passes; hold cells 10.55% of cell area (35,500 cells); insertion of the top's
       registers 675.6 ps at most (mean 642.8), the partitions' registers up to 702.1 ps; clk_core port
       registers up to 70.3 ps after their mean at SS (``u_port1/clk``), 61.4 at TT and 61.7 at FF
     - fail, listed
   * - The project's IR check of the top (``make ir-voq_group``), 1.25 times the workload
     - func VDD 6.08% and VSS 6.25%; shift in the top's window 5.57% and 6.00%, in the partitions' windows
       1.20% at most; worst at the band's pin channel near x = 349 um and at the outer buses' repeaters near
       x = 629 um (344 s)
     - fail, listed
   * - Protocol models (``make model``, eight threads)
     - every run passes or ends in its expected counterexample; ``port_pipeline`` 5,953,903 states in
       142 s, the whole target 255 s
     - pass

Flat timing reads hold misses that the command does not: ``ring_out_data`` from ring stage 2 by up to
16.5 ps at FF, where flat timing on the layout of Sign-off 8 met hold everywhere. In a flat session the port
budgets count from the mean arrival over every clk_core register, the partitions' own among them, while the
command reads the partitions through their views. Why these output ends moved between the two layouts was
not read.

The partition's bench in the command
------------------------------------

``signoff run signoff/uplink_port.toml --only lock,design,bench,coverage,mutants -j 4`` with the partition's
new list of twelve runs (commit 9cbdb4f), in a separate worktree: bench 15 of 15, coverage 3 of 3, mutants
both bars (2,736 s). Six mutants survive, four over all modules and two in control logic:

- ``queue_counters.sv:134`` and ``:133``, a counter's clear compared against an event queue of the same cycle;
- ``buffer_manager.sv:344``, two bits of the frame-end table's write;
- ``buffer_manager.sv:184`` and ``:189``, the head-valid flags of the cursor and the lookup target held at 1.

An earlier list caught 27 of 30 and 19 of 20 on an older RTL (Bench on the RTL). These survivors need better
tests, which this work did not write.

Not run or not read
-------------------

- How the routing check weighs its tiles' markers was not read: its first tiling (17 um) found 520 markers
  in ten strips, among them min width on M5 along y = 19.0 um, its second (21 um) 230, and it passes
  6 of 6.
- The four checks on the timing audit, alone on this layout.
- The partition's whole run to its verdict (Sign-off 9 had not finished), and a whole run of CI in its new
  form.
- The hand-off views of these layouts (``make handoff``).
