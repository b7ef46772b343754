Sign-off 1: the first whole runs, and the project's checks on the final netlists
================================================================================

The first pass of both levels to GDS (Partition route 2, Top route 1) was taken through
the project's checks and one whole run of the sign-off command at each level. The layouts still have
routing violations, so every figure that rests on extraction is an estimate, and the checks that need clean
metal fail on that alone.

Own checks on the final databases and netlists
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Check (make target)
     - Result
     - Verdict
   * - ``scan-shift``, both final netlists, five staggered test clocks
     - 148 of 148 chains pass; partitions 688 to 689 flops, top 1,024 to 1,025; 108,577 flops on chains, all
       of the netlists'; 11 s
     - pass
   * - ``bist-netlist``, BIST through AXI4-Lite
     - 9 units and 145 macros pass; done within 5,396 core cycles; 8 s
     - pass
   * - ``reset-check-final``, four states from X
     - control outputs known in all 400 cycles after reset
     - pass
   * - ``equiv-uplink_port``, ``equiv-voq_group``, routed netlists against the RTL
     - equivalent (24 s and 17 s)
     - pass
   * - ``check-floorplan-*`` on the final DEFs
     - every target met; partition utilization 63.96% with fill left out; channels 11.96 um
     - pass
   * - ``check-layout-uplink_port``
     - SLVT 25.40% of cells; hold cells 10.46% of cell area (all modes together); clock insertion not
       measured, the extraction refuses the layout (RCX-0577, 3,366 faults)
     - fail
   * - ``check-layout-voq_group``
     - SLVT 23.09%; hold cells 0.08% (no repair after the tree); clocks at the port registers not measured
       (RCX-0577)
     - fail
   * - ``flat-timing``, the top with each partition's netlist and SPEF
     - SS func setup -274.1 ps (8,730 of 241,584 ends), hold -294.0 ps; SS shift setup -786.6 ps, hold
       -111.0 ps; FF func setup -26.8 ps, hold -199.6 ps (3,900 ends); capture setup met at every corner
     - fail
   * - ``ir-uplink_port``
     - not measured: the extraction refuses the faulty routed partition (RCX-0577)
     - fail
   * - ``ir-voq_group``
     - not measured: the top's map takes each partition's power, whose extraction the faulty routed partition
       refuses (RCX-0577)
     - fail

The flat timing's worst setup paths run from the downlink ports (``dl1_data``, ``dl2_data``) into the
downlink buffers' arrival registers, whose clock arrives early against the mean that the port budget counts
from; the flow's own extraction of the top alone gave -18.4 ps, so most of the flat figure is the clock
imbalance that the top's views of the partition hide (clk_axi against clk_core, and the partitions against
the top's registers).

The partition's whole run
-------------------------

``signoff run signoff/uplink_port.toml -j 2`` on the first routed partition, started at 16:09. The kernel
stopped it for lack of memory at about 17:38, when the top's detailed route (about 10 GB) and two proof
processes of another sign-off run (about 10 GB each) ran beside it; no verdict and no report.json were
written. The run was not repeated in this session. What it printed before it stopped:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 37 s
   OPEN  structure    5 of 6 items passed, 44 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ...
   FAIL  equiv        6 of 7 items passed, 222 s
           fail pending/*: nothing fails under the pending row uplink_port:equiv: remove the row
   FAIL  antenna      0 of 1 items passed, 1643 s
           fail pending/*: nothing fails under the pending row uplink_port:antenna: remove the row
           note: the kit has no antenna rules
   FAIL  crossings    6 of 7 items passed, 1674 s
           fail pending/*: nothing fails under the pending row uplink_port:crossings: remove the row
   OPEN  lvs          5 of 7 items passed, 1702 s
           fail shorts: 361 shorts: VDD to VSS to _002416_ to _002619_, ... and 356 more
           fail opens: 1 of 116860 nets open: _032039_ (_099386_/E on M1 at 74.871 383.769 um does not reach rebuffer1981/A)
   FAIL  placement    4 of 5 items passed, 3081 s
           fail pending/*: nothing fails under the pending row uplink_port:placement: remove the row

So equivalence, antenna, crossings and placement pass on the routed partition (their pending rows were
stale and are removed), the 24 unread upper bits of the configuration data are now allowed with their
reason, and LVS finds the route's shorts (361, one of them VDD to VSS) and one open.

The top's whole run
-------------------

``signoff run signoff/voq_group.toml -j 3`` on the first routed top, with the routed partition's views,
started at 17:39. At the time of this record it had printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 69 s
   OPEN  structure    5 of 6 items passed, 83 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0],
           axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  equiv        6 of 7 items passed, 475 s
           fail pending/*: nothing fails under the pending row voq_group:equiv: remove the row
   FAIL  antenna      0 of 1 items passed, 943 s
           fail pending/*: nothing fails under the pending row voq_group:antenna: remove the row
   FAIL  placement    4 of 5 items passed, 1774 s
           fail pending/*: nothing fails under the pending row voq_group:placement: remove the row
   FAIL  rtl          6 of 7 items passed, 2153 s
           fail pending/*: nothing fails under the pending row voq_group:rtl: remove the row
   FAIL  grid         7 of 8 items passed, 2762 s
           fail pending/*: nothing fails under the pending row voq_group:grid: remove the row
   PASS  bench        16 of 16 items passed, 2765 s
   PASS  coverage     3 of 3 items passed, 2954 s
   FAIL  power        4 of 5 items passed, 3138 s
           fail pending/*: nothing fails under the pending row voq_group:power: remove the row
           note: the power of fakeram7_64x256, uplink_port, fakeram7_256x32 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates

So equivalence, the RTL match, antenna, placement, the grid, the bench, coverage and power pass on the
routed top (their stale pending rows are removed), and the two byte-offset bits of each AXI4-Lite address
are now allowed.

It then printed, at 3,671 s:

.. code-block:: text

   OPEN  crossings    7 of 8 items passed, 3671 s
           fail reset/rst_core_n: rst_axi_n to u_axi_registers.u_axi_frontend.axi_arready: stage 1 of 2
           (u_axi_registers.u_axi_frontend.axi_arready) must feed one flip-flop of its own clock and nothing
           else, and feeds axi_arready, ... and 21 more, ... rst_axi_n to
           u_axi_registers.u_axi_frontend.axi_bresp[0]: ... and 110 more

This is a finding of the routed netlist that no earlier run showed: the check takes registers of the AXI
front end as first stages of rst_axi_n's synchronizer. The test-mode bypass of ``reset_sync`` is the likely
path; it is not yet read, and the row stays open with this text.

The run had not reached its verdict when this record was committed (18:48): gatesim, mutants,
macros, routing, drc, lvs, ir and the timing group were still to come, and no report.json was written. A
run of the partition's timing group alone (``--only timing``, its own --out) was started at 18:08 beside it
and had not finished either. The pending rows for the checks not yet read keep the reasons that the flow's
own reports give (routing violations, the extraction's refusal, the figures of the flow's extraction); the
next whole run of each level replaces them with the command's own figures. Neither level is signed off.
