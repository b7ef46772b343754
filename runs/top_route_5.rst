Top route 5: the north strip's straps kept off the partitions' pins
=====================================================================

On 2026-12-23 from 17:40 to 19:13, the top ``voq_group`` at THREADS=8. The reference is build C, the top of
commit 4a22990 on the views of the partition that signs off (B, commit faff3be); the change is commit
2ea91b5, on the same partition views. Slack is the flow's own at SS and FF with 5% derate.

Cause
-----

Build C's detailed route left 133 violations, so its ECO stage did not run (Sign-off 7 record, build C).
The router's report (``build/voq_group/reports/droute_drc.rpt``) puts 120 of them on M6 between y = 600.704
and 600.736 um, just above the partitions' north edge (y = 600.750 um), at 31 pairs of ``ul_data`` pins
5.4 um apart: 60 line-end keep-out, 30 line-end spacing, 12 spacing and 18 minimum-area markers. The other
13 lie along the M5 strap pair at x = 327.5 um in the band (six shorts on M6, cut spacing on V6, corner and
line-end spacing on M4).

The 31 pairs stand on the partition's own supply straps. Each partition pin is an M5 rectangle at the north
edge (for ``ul_data[105]``, x 25.056 to 25.080 um in the partition, y 500.496 to 500.580 um), on the track of
the partition's own VSS strap, which ends 1 um further south. The top's grid continues that strap into the
north strip on the same track, and it started at y = 600.846 um, 0.096 um above the pin. The routed net
``net13707`` (``u_port0/ul_data[105]`` to its hold buffer) shows the way out that this left:

.. code-block:: text

   NEW M6 ( 30480 600720 ) ( 30492 * )        pin's via up to M6, 12 nm of M6
   NEW M7 ( 30480 600720 ) ( * 601488 )        up on M7 past the strap's end
   NEW M6 ( 30032 601488 ) ( 30480 * )        west on M6 to a free track
   NEW M7 ( 30032 601488 ) ( * 603472 )        and up again to the strip's rows

Two such pins 0.096 um apart each put an M6 pad at y = 600.72 um, and the pads' line ends clash. The other
net's strap of each pair started at y = 601.807 um, a row above, and its pins routed clean.

Tries on build C's routed database
----------------------------------

- The router's command that mends markers on a routed design left 135 markers after 9 s: its windows at
  the pins held the partition's blockage (11,934 pieces) and found no answer. Not taken.
- A second detailed-route call from C's wires took 133 violations to 128 in 59 s and reported that a
  further call may close the route; the 120 at the pins stayed. Taken into the flow for the band's rest:
  ``flow/droute.tcl`` calls the router again, up to four calls, while the count falls.

Change
------

The top's partition grid gets a halo of 0.9 um on the partitions' north side (``PARTITION_NORTH_KEEPOUT`` in
``flow/voq_group/settings.tcl``, used in ``flow/voq_group/pdn.tcl``), so no core strap comes within 0.9 um of
the pins. The strip's first row lies 1.08 um above the partitions, so every rail still meets its straps:
the strap at x = 30.480 um now starts at y = 601.746 um, and the grid check reads every shape of VDD and VSS
connected.

Result
------

``make gds-voq_group`` from the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - C (4a22990)
     - Top route 5 (2ea91b5)
   * - Global route overflow markers
     - 15,396
     - 15,414
   * - Hold buffers from the repair on global routes
     - 32,936
     - 32,944
   * - Detailed route violations
     - 133 (ECO not run)
     - 0 after the first call, 1,493 s
   * - ECO
     - not run
     - run on the clean route, 1,190 s; its later rounds undone as they lost
   * - Setup at SS after the flow (func)
     - -237.9 ps (flow gate)
     - -251.8 ps
   * - Hold after the flow
     - -44.7 ps SS, -40.6 ps FF (no ECO)
     - met, but for -0.8 ps on one end at FF (func)

Stage times: place 112 s, tree 71 s, clock tree 379 s, global route 212 s, detailed route 1,493 s, ECO
1,190 s, finish 47 s, GDS 22 s. The global route's overflow is the band's, as before; the route closes
despite it. The setup class is unchanged (review row L18). The top's whole sign-off run on this layout is
Sign-off 8.

The same flow on the partition with the drain engine's withdrawal rule
------------------------------------------------------------------------

From 20:52 to 22:17 the same flow, in a worktree of branch ``drain-window`` (commit f74957b: review rows C11
to C13, the bench passing 88 of 88 runs at RTL), rebuilt the partition from synthesis and then the top on the
partition's new views, with ``make gate-uplink_port`` and ``make gate-voq_group`` at THREADS=8. The
partition's flow gate passes: setup +5.8 ps and hold +14.1 ps by the gate's extraction, 0 route violations.
The top's detailed route left 115 violations after its first call and 49 after the second; the third call
gained nothing, so the ECO did not run and the top's gate failed on them. All 49 lie in the band: shorts on
M6 and M2 and line-end markers on M4 along the strap pair at x = 327.5 um in downlink buffer 1's pin channel
(x 320 to 330 um, y 5 to 45 um), line-end markers at x = 350 um, and shorts on M6 at x 510 to 530 um. These
are the band's congestion (about 15,400 overflow markers at global route), which moves with each change of
the partition's views. The branch is not merged until the band routes with margin (review row L18).
