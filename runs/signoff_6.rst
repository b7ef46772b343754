Sign-off 6: both levels routed clean
====================================

Both levels were rebuilt from commit 38c44bc, which carries the changes that the first full pass asked for:
the downlink port register, the crossbar's own reset count and the drain's registered flags
(RTL timing 1), the partition's placement regions (Partition route 5), the band's
floorplan (Top route 3), the scan chains ordered by the clock tree with the even scan-enable tree
and port buffers (Scan hold 1), the state behind each ready port cleared one edge after its reset
(design review C8), and every extraction read back as SPEF, so that the timer sees the wires (design review
L16). Later commits of this record change only documents and ``signoff/pending``.

``make gds-uplink_port abstract-uplink_port`` took 9 minutes and ``make gds-voq_group`` 55 minutes at eight
threads a stage, with the partition's sign-off run beside the top's build. Both detailed routes end with
no violation, for the first time. The top's stage times were cts 381 s, groute 215 s, droute 1,163 s, eco
1,317 s, finish 42 s and GDS 23 s. The routed netlists of both levels are equivalent to the RTL (the
project's equivalence run, exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (Sign-off 4, Sign-off 5)
     - This build
   * - Partition, global-route overflow markers
     - 19,815
     - 5,404
   * - Partition, detailed-route violations
     - 11,970
     - 0
   * - Top, global-route overflow markers
     - 20,000 (capped)
     - 15,129
   * - Top, detailed-route violations
     - 13,977
     - 0
   * - Partition, setup / hold at SS by the flow
     - -37.7 / -57.9 ps
     - -0.3 / -8.8 ps
   * - Top, setup at SS by the flow after the ECO
     - -233.0 ps
     - -203.7 ps, hold met in every mode

The partition's whole run
-------------------------

``make signoff-uplink_port SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from 06:59 to 07:50 (2,990 s of
checks), beside the top's build. The machine's used memory peaked at 43.6 GB with both running, and no swap
was used. Its verdict:

.. code-block:: text

   PASS  lock, design, size, structure, equiv 6 of 6, crossings, lvs 7 of 7, bench 15 of 15, placement,
         grid, rtl, parasitics, corners, macros, coverage, power 3 of 3, routing 6 of 6, ir 2 of 2,
         gatesim 24 of 24, exceptions, constrained, sdc, mutants
   FAIL  electrical   18 of 19: port_buffers, 8 ports meet logic with no buffer or pad between:
                      in_data[101], in_data[118], in_data[130], in_data[136], in_data[142] and 3 more
   OPEN  slack        45 of 54: hold/func/SS -0.022369 ns, in_data[195] to u_ingress.flit_data[195];
                      29 ends at SS, 97 at TT, 469 at FF (in_data[421]), the same in shift and capture
   FAIL  clocks       15 of 16: nothing fails under the pending row uplink_port:clocks: remove the row
   FAIL  drc          3 of 4: nothing fails under the pending row uplink_port:drc: remove the row
   SIGNOFF FAIL uplink_port (not signed off): 23 passed; failed: drc, clocks, electrical; open: slack

Setup is met at every corner (+1.5 ps at SS). The clocks check passes with the port registers within
13.7 ps of their mean at SS (limit 33.9 ps), the mean clock arrival being 387 ps. The DRC deck finds nothing
beyond a stock block's, and LVS is clean. The command's own IR check reads 0.40% against 0.8%, on 174.2 mW.

Two rows were stale (clocks and drc, both now passing) and one miss had no row: the buffers that the flow
puts on every port at placement were taken out again by repair on eight in_data ports, whose paths into the
ingress registers are setup-critical (in_data[101] reaches the D pin of u_ingress.flit_data[101] with no
cell between). The same ports carry the hold misses. The rows are now brought to these figures.

The project's checks on this partition: hold cells 4.69% of cell area in every mode (limit 7%), SLVT
16.71% of cells (limit 28%), clock insertion 423.4 ps at most and 390.8 ps on average at SS against the
plan's 300 ps (a miss, listed), and IR at 1.25 times the workload 0.90% (VDD) and 0.74% (VSS) in func and
0.69% and 0.84% in the shift model against 1.0%, so the project's IR target is met.

The top's checks
----------------

On the top we ran the command's checks that do not need the whole run, with 8 jobs beside the partition's
run: ``--only routing,lvs,slack,clocks,electrical,parasitics,goals,levels`` and, apart,
``--only power,ir``. The top's DRC, bench, coverage, mutants and gate-level checks were not run on these
layouts. The first run was stopped after 54 minutes, before its routing, clocks, goals and levels checks
had ended, so the top has no figure from these four.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1430 s
   PASS  lvs          7 of 8: nothing fails under the pending row voq_group:lvs: remove the row
   OPEN  slack        52 of 54: setup/func/SS -0.19925 ns, u_crossbar.g_out[0].captured[227] to
                      u_port0/in_data[227], 1,346 of 51,612 ends; setup/func/TT -0.001471 ns, 1 end
   OPEN  electrical   10 of 19: slew over on 259 pins at SS, worst _078085_/A 0.6014 ns (at most
                      0.32), bus_repeater_u_port0_in_data_476_1988/A 0.568 ns at TT
   PASS  power        4 of 4: 885.7 mW with the partitions' own runs
   OPEN  ir           0 of 2: VDD 11.009% at u_port0 (103.596, 350.332), VSS 10.296% at u_port2

Hold is met at every corner and mode. LVS is clean. The ir check still draws each partition's power at the
middle of each of its straps, so its row stays a tool row, and the project's check stands in. That check
reads 7.52% (VDD) and 7.78% (VSS) in func and 6.70% and 6.90% in the top's shift window against 2.0%, with
each partition's window at 0.98% to 1.18%, so the band's grid remains open.

Flat timing across the hierarchy (``make flat-timing``) reads setup -203.7 ps at SS in func (4,641 ends) and
-0.5 ps at TT (1 end), and hold -3.5 ps at FF in shift (2 ends); every other mode and corner is met, where
the first full pass read hold -94.9 ps at SS and -85.4 ps at FF.

The project's checks on the top: SLVT 18.15% of cells, hold cells 9.62% of cell area (33,240 cells,
limit 7%), insertion of the top's registers 656.8 ps at most and 628.5 ps on average at SS, the partitions'
registers up to 675.0 ps (plan 500 ps), and the partitions' clock pins 35.5 to 61.5 ps after the mean of the
top's clk_core port registers (limit 34.0 ps). The scan shift through all 148 chains, BIST of every macro
through AXI4-Lite and the four-state reset check pass on the final netlists of both levels. The equivalence
run proves both routed netlists equal to the RTL.

Not done: a whole run of the top on these layouts, the top's DRC, and the ECO for the partition's hold on
its in_data ports, which needs the port buffers kept through repair.
