Top setup 1: three changes to the top's global route, judged there
====================================================================

On 2026-12-25 from 20:05 to 21:55 we ran the top's global-route stage again from the clock-tree database of
Drain fix 2 (its ``cts.odb``, the partition views of Sign-off 11), six times, each in a worktree of commit
92b32f0 at THREADS=8 with one change in ``flow/voq_group/preroute.tcl``, beside the top's whole sign-off run.
The reference is Drain fix 2's own global route, whose layout the command reads at -363.0 ps at SS. Slack is
the flow's own at SS and FF with 5% derate on global-route parasitics, after the stage's hold repair
(``reports/groute_scenes.txt``). The router's report of late registers, run on each saved database
(``top_setup_1/late_registers.tcl``) and summed by ``top_setup_1/classes.py``, gives the worst slack and the
total slack of the listed register groups.

Cause
-----

The late-register report of Drain fix 2's global route puts every class of miss on a long crossing of the
band whose delay per mm is four to ten times that of the best buffered wire:

.. code-block:: text

   register                        start                              slack  buffer  wire   best  buffers  distance  per mm
   u_port0/in_data                 u_crossbar.g_out[0].captured      -448.6   409.0  326.4  151.8       10    456.5   1546.6
   u_crossbar.g_out[3].captured    g_downlink[1]...g_read[0].captured -409.2   435.8  394.5   79.5        7    237.3   3206.8

What we read behind it:

- The outer buses' band legs, from the crossbar's register to its output inverter, are held to M6 and M7
  like the kept nets over the partitions. Over the buffer macros M6 is the only free horizontal layer, so
  these legs detour: of the 533 nets of the routed top with over 60 um of detour, 334 run on M6 and M7 and
  483 lie in the band. ``net79956`` joins two cells 70 um apart at y = 24 um and is routed 452 um, 262 um of
  it on M7 (the 301 ps wire of the worst end into the partitions).
- 3,471 nets between standard cells cross x = 295 um, in downlink buffer 1, where the band's 100 um keep M2 and M4 only in the
  12 um strip under the macros and the 40 um above them. The overflow is highest there and at the
  matching columns of downlink buffer 2 (x = 500 to 600 um).
- The top repairs no setup on its global routes, so no step sees these wires before the ECO on the routed
  database.
- Hold repair on the global routes stops at its buffer limit (33,179 cells, the limit being 33,186), and
  the paths that it delays take setup. The worst path shares only the first 216 ps of its 689 ps clock
  path between launch and capture.

Changes
-------

The runs wrote these changes inline; the scripts under ``top_setup_1/`` are the same changes with the
procedures of ``tools/analysis.tcl``. Each is sourced by the preroute file after ``flow/voq_group/buses.tcl``
and ``tools/analysis.tcl`` (bus legs first, then length bounds, then route repair):

- Route repair (``route_repair.tcl``): setup is repaired on the global routes before hold. A first try that
  also repaired slew there added 63,704 buffers to 51,082 nets, 31,133 of them for sharper edges into or
  over the partitions, and took setup to -1,919 ps; it was stopped at -472.8 ps after 17 minutes.
- Bus legs (``bus_legs.tcl``): only the 2,056 kept nets stay on M6 and M7; the 3,973 band legs may take any
  layer.
- Length bounds (``length_bounds.tcl``): each of the 6,029 bus nets may run 1.2 times its pins' half
  perimeter and 10 um more, so the router takes them first and lets them give way last.

Result
------

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS / FF (ps)
     - Overflow markers
     - Late registers: worst, total
     - Into the crossbar / to the outer partitions
   * - Drain fix 2
     - -425.1
     - -72.2
     - -61.1 / -51.2
     - 16,891
     - -448.6, -165.5 ns
     - -409.2 / -448.6
   * - Route repair
     - -369.1
     - -120.3
     - -59.8 / -51.1
     - 17,623
     - -382.3, -78.3 ns
     - -382.3 / -240.2
   * - Bus legs
     - -363.9
     - -83.8
     - -94.8 / -89.3
     - 14,942
     - -392.3, -203.7 ns
     - -392.3 / -381.6
   * - Length bounds
     - -391.8
     - -103.2
     - -64.6 / -63.1
     - 15,588
     - -389.1, -210.6 ns
     - -389.1 / -267.3
   * - Length bounds and route repair
     - -409.0
     - -141.1
     - -37.1 / -55.5
     - 16,027
     - -409.0, -153.7 ns
     - -409.0 / -200.9
   * - All three
     - -329.3
     - -70.8
     - -65.0 / -69.3
     - 16,212
     - -329.3, -70.6 ns
     - -329.3 / -219.5

Route repair halves the listed total and takes the crossbar's ends into the outer partitions from -448.6 to
-240.2 ps. Bus legs alone shortens the worst detours and lowers the overflow, but the released legs crowd
the band's lower layers, and the total grows. Length bounds alone helps the outer buses and costs the paths
into the crossbar. With length bounds and route repair, 100.0 ns of the total moves to the downlink port
registers (``dl2_data`` into ``port_data``), whose paths of about 5 um carry four or five cells of the hold repair. All three together give the best
figures in every column but hold at FF: the worst end (-329.3 ps) is now the downlink buffers' reads into
the crossbar, 275 um with 11 buffers at 2,352 ps per mm against 334.

None of them comes near meeting, and the overflow stays between 14,942 and 17,623 markers, so no detailed
route was started and none of them is in the flow. The misses that are left are the band's own: more
horizontal demand than tracks at the buffer macros' pin channels, a hold repair that fills the band with
some 32,000 cells because the launch and capture clocks part near the tree's root, and the downlink buffers'
bank select (``flit_bank``) spread over 350 um. Restoring the -232.6 ps of Sign-off 8 needs a plan for the
crossbar's place and its buses together (review row L18); all three changes together are the start that
these runs point to.

The last row was run again from these scripts as committed (commit 683ebc0, with a preroute file
that sources the three), from 22:01 to 22:14, and gave the same figures to the 0.1 ps.

Not done: any run past global route, any change to the tree, and any try on the other classes. For the
tree, the runs point to putting the delay that matches the partitions' insertion into one chain below the
registers' clock mux, so that the band's launch and capture clocks share it, in place of the chains that
each branch now gets.
