Sign-off 8: the top's whole run on a clean route at commit 2ea91b5
=================================================================

The top ``voq_group`` of Top route 5 (commit 2ea91b5), on the views of the partition that signs off (B, commit
faff3be, Sign-off 7). ``signoff run signoff/voq_group.toml -j 8 --record`` from 19:14 to 22:23 (3 h 9 min).
Used memory peaked at 42.9 GB in the first ten minutes, with no swap. From 20:52 a rebuild of the partition
and the top ran beside it at eight threads in another worktree (Top route 5, last section), and used memory
reached 41.2 GB with both. The project's own checks then ran on the same layouts.

The command's verdicts
----------------------

.. code-block:: text

   SIGNOFF FAIL voq_group (not signed off): 21 passed; failed: clocks, sdc, constrained, exceptions, levels;
   open: ir, slack, electrical
   PASS   lock, design, size, structure, equiv 6 of 6, bench 16 of 16, placement, coverage, rtl,
          gatesim 24 of 24, crossings, grid, power, mutants, parasitics, corners 14 of 14, drc 3 of 3,
          macros 15 of 15, lvs 7 of 7, routing 6 of 6, goals 3 of 3
   ERROR  sdc, exceptions, clocks, constrained: openroad had not finished after 120 minutes
          (patience = 3 triples every time-out); see timing/shift/SS/audit.log
   FAIL   levels: nothing fails under the pending row voq_group:levels: remove the row
   OPEN   slack       setup/func/SS -232.6 ps (u_crossbar.g_out[0].captured[453] to u_port0/in_data[453],
                      1,871 of 51,612 ends); setup/func/TT -31.6 ps (8 ends); hold met everywhere
   OPEN   electrical  slew over 0.32 ns on 225 pins at SS, 180 at TT, 169 at FF, worst 0.680 ns
                      (rebuffer97679/A)
   OPEN   ir          VDD 11.092% at u_port0 (103.596, 350.46), VSS 9.987% at u_port2 (520.236, 350.46)

What changed against Sign-off 7 (layout A):

- The gate-level runs pass, 24 of 24: the drain engine's fix of Gatesim 1 is in the partition's views.
- Hold passes at SS, TT and FF in every mode. In Sign-off 7 the downlink data inputs missed by 11.6 ps at FF
  on layout A; on this layout they meet. Why they differ was not read.
- The levels check passes, since the partition's own whole run judged the GDS that the top reads. The row
  that listed it is removed.
- The ir check now has the partitions' power, and reads 11.09% at the middle height of partition 0's
  straps (y = 350.46 um is the middle of the partitions' straps, 100.17 to 600.75 um). The command still
  draws each partition's power at one point of each strap, so the row is a 'tool:' row again; the project's
  IR check below stands in.
- The four checks that rest on the timing audit of shift at SS did not finish within the command's time-out.
  In Sign-off 7 they passed on layout A, in a run of 2 h 34 min. Here the audit ran on one core from about
  19:50 to its time-out at 21:50, and from 20:52 it shared the cores with the rebuild beside it, so the
  machine was oversubscribed for most of its last hour. They are not passed on this layout.

Setup at SS misses by 232.6 ps on 1,871 ends, against 237.8 ps on 1,507 ends in Sign-off 7, in the same
class (the crossbar's registers into partition 0's ``in_data``, review row L18). The electrical misses are
the repeated buses and the rebuffer chains of the same class.

The project's checks on the same layouts
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Result
     - Verdict
   * - Flat timing (``make flat-timing``), the top with each partition's netlist and SPEF
     - SS func setup -251.9 ps (3,927 of 245,961 ends), TT func setup -40.3 ps (12 ends); setup met in shift
       and capture, and at FF; hold met at SS, TT and FF in every mode (least +4.2 ps, FF func)
     - fail, listed
   * - Scan shift (``make scan-shift``), all 148 chains with the staggered clocks
     - 148 chains, 110,766 flops, every chain's data unchanged; 689 to 690 flops in groups 0 to 3, 1,127 to
       1,128 in group 4
     - pass
   * - BIST through AXI4-Lite on the final netlists (``make bist-netlist``)
     - 9 units, 145 macros pass; with bit 37 of ``u_port2`` bank 3 macro 1 stuck at 1 partition 2 fails
       (map 00002000) and the run exits non-zero
     - pass
   * - Four-state reset check (``make reset-check``), RTL and both netlists
     - control outputs known in all 400 cycles after reset
     - pass
   * - Layout check of the top (``make check-layout-voq_group``)
     - SLVT 18.75%; hold cells 10.60% (35,207); insertion of the top's registers 710.4 ps at most, mean
       671.9 ps, the partitions' up to 714.1 ps; ring stage 1's port registers up to 51.2 ps before the mean at
       SS (43.9 TT, 40.5 FF)
     - SLVT pass; others fail, listed
   * - IR of the top at 1.25 times (``make ir-voq_group``)
     - func VDD 6.86%, VSS 7.16%; shift in the top's window VDD 6.24%, VSS 6.71%, at the band's pin channel
       near x = 349 um; each partition's shift window at most 1.15%
     - fail, listed
   * - IR of the partition at 1.25 times (``make ir-uplink_port``), layout B
     - func VDD 1.44%, VSS 1.02% at the input port buffers on its south edge (119.6, 1.4 um); shift 0.77%
       and 0.98%
     - func fail, listed; shift pass
   * - Flow gate of the top (``make gate-voq_group``)
     - passes with its listed rows: setup -251.8 ps, shift hold -462.0 ps (the gate alone), 0 route
       violations
     - pass
   * - Equivalence of the top's routed netlist with the RTL (``make equiv-voq_group``)
     - EQUIVALENT, exit 0 after 18 s, with ``scan_en4`` at 0 and the 21 boxes compared at their pins
     - pass
   * - The command's early run on the top's placed DEF (``signoff run --early``)
     - SIGNOFF PARTIAL, 5 checks pass, among them sdc 30 of 30 (412 s)
     - pass
   * - Floorplan checks (``make check-floorplan-voq_group check-floorplan-uplink_port``)
     - all targets met at both levels
     - pass

The partition's IR in func had read 0.90% on the layout of Sign-off 6. Layout B buffers every input port
after each repair, and its worst node is now among those port buffers at the south edge; this was not run
on B before today. The scan shift, BIST and reset check took 10, 7 and 9 s.

Not run on this layout: the command's sdc, exceptions, clocks and constrained checks to their end; the
hand-off views (``make handoff``).

The four audit checks alone
---------------------------

``signoff run signoff/voq_group.toml --only sdc,exceptions,clocks,constrained -j 8`` on the same layout, with
nothing else running, from 22:51 to 01:08 (8,225 s): sdc 30 of 30, exceptions 3 of 3 and constrained 26 of
26 pass. Clocks fails on port skew, 15 of 18 items: ring stage 1's ``out_data[165]`` register is clocked
54.3 ps from the clk_core port registers' mean at SS, 45.6 ps at TT and 41.1 ps at FF (at most 33.9 ps),
108 of 3,090 port registers over at FF. The project's layout check reads the same class (51.2 ps at SS).
