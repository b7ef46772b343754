Top IR 1: where the top's static drop comes from
================================================

On 2026-12-22 from 20:50 to 22:20, beside the clean rebuild of commit 4bb11f4 (``make -j2 gds-voq_group
abstract-uplink_port``), two threads.

What was run
------------

1. The project's IR check on the rebuilt top's placed database, with the partition's power from its
   clock-tree database (its routed database is refused by the extraction for its route faults):
   ``make ir-voq_group IR_DB_voq_group=build/voq_group/place.odb IR_DB_uplink_port=build/uplink_port/cts.odb``.
2. A scratch session that loads the same func map (1.25 times the workload's power) and writes the VDD
   network as a SPICE deck (``write_pg_spice`` after ``analyze_power_grid -enable_em``); the deck solved in
   ngspice (``op``, KLU) in under a minute, and its node voltages were read along the path from the worst
   cell pin to its bump. The deck has 2,012,632 resistors, 565,325 current sinks and 306 source points.

The project's check, on the placed top
--------------------------------------

.. code-block:: text

   voq_group  func           VDD  drop  40.60 mV  6.44%  limit 2.00% (12.6 mV)  FAIL  652.9 mW, worst pin rebuffer41143 at 582.9 3.0 um
   voq_group  func           VSS  drop  34.30 mV  5.44%  limit 2.00% (12.6 mV)  FAIL  652.9 mW, worst pin rebuffer41685 at 582.8 4.9 um
   voq_group  shift:u_port0  VDD  drop   7.08 mV  1.12%  limit 2.00% (12.6 mV)  PASS  168.8 mW, worst pin u_port0 at 103.6 350.2 um
   voq_group  shift:top      VDD  drop  33.00 mV  5.24%  limit 2.00% (12.6 mV)  FAIL  240.1 mW, worst pin rebuffer41143 at 582.9 3.0 um
   voq_group  shift:top      VSS  drop  28.70 mV  4.56%  limit 2.00% (12.6 mV)  FAIL  240.1 mW, worst pin _085406_ at 412.5 3.2 um

(The shift maps of partitions 1 to 3 read 0.92% to 0.98%.) The supply is the slow library's 0.63 V.

Where the worst drop lies
-------------------------

The worst pins stand in the south band's bottom rows, in the pin channel between the two macros of downlink
buffer 2's bank 1 (x = 581.1 to 596.2 um), where the macros' pipeline registers crowd. Along the path of
the worst VDD pin, in mV below 0.63 V:

.. list-table::
   :header-rows: 1

   * - Node
     - Drop (mV)
     - Step
   * - M9 at the nearest strap, M8 at the stack (586.87, 4.77 um)
     - 9.8
     - bump and mesh: 9.8
   * - M7, M6, M5 of that stack
     - 14.1, 18.5, 24.4
     - the stack's three cut levels: 14.5 (V7 3.0 ohm, V6 3.2 ohm, V5 4.2 ohm; 1.40 mA)
   * - M5 at the bottom row (y = 1.35 um)
     - 30.7
     - 3.4 um of M5 strap below the lowest M8 strap: 6.4
   * - M2 at the strap, M2 at the cell (582.62 um)
     - 33.8, 40.5
     - the M5 to M2 stack, 3.1; 4.2 um of M2 rail, 6.8

Findings:

- The top's stacks from M8 to M5 are the largest single step: three cut rows on a 0.12 um strap give about
  10.4 ohm a stack, and in the band's pin channels a stack carries up to 1.4 mA. The band draws several
  times the die's mean power density, and the grid there is the same as over the partitions.
- The bottom rows lie 3.4 um below the lowest M8 strap (3.77 to 5.77 um), and are fed along the strap and
  then the M2 rail.
- Bumps are modelled as a square of one M9 strap's width (2 um); the mesh and the bump's spreading give
  9.8 mV on their own, most of the 12.6 mV budget.
- The partitions' power is spread by the analysis over their supply pins: the deck holds 74,664 sinks on
  the M5 nodes of partition 0's straps, 0.24 um apart. In the func map the lowest M5 node over the partitions is 8.5 mV (1.35%) below the supply, at
  (3.67, 582.93) um in partition 0, and the shift maps of the partitions read 0.92% to 1.12%.
- The sign-off command's ir check read 11.04% at (103.6, 350.19) um in the run of Sign-off 3, which
  is the point at which the project's check lists partition 0 (its centre); whether the command spreads a
  partition's power over its straps as this analysis does was not read, since that run's report was lost.

Grid variants on the same placement
-----------------------------------

The placed top's grid was ripped up and laid again in a scratch session (``pdngen -ripup``, then the level's
grid script with the settings below overridden), and the project's check run on each (22:00 to 22:20, two
threads, beside the top's whole sign-off run). Figures are those of the project's check at 1.25 times the workload;
the limit is 2.0%.

.. list-table::
   :header-rows: 1

   * - Variant
     - Band and channel straps (M5)
     - Stack cut rows
     - func VDD
     - func VSS
     - shift, top's window, VDD / VSS
   * - committed
     - 0.12 um, a pair every 5.4 um
     - 3
     - 6.44%
     - 5.44%
     - 5.24% / 4.56%
   * - w312
     - 0.312 um, every 5.4 um
     - 3
     - 4.17%
     - 3.51%
     - 3.76% / 3.90%
   * - r8
     - 0.12 um, every 5.4 um
     - 8
     - 5.05%
     - 4.43%
     - 4.17% / 4.41%
   * - c1
     - 0.312 um, every 5.4 um
     - 8
     - 3.81%
     - 3.29%
     - 3.68% / 3.84%
   * - c2
     - 0.312 um, every 2.7 um
     - 8
     - 2.14%
     - 1.87%
     - 2.68% / 3.16%
   * - c3
     - 0.312 um, every 2.7 um
     - 3
     - 2.37%
     - 2.00%
     - 2.73% / 3.21%

(0.36 um was refused: M5 takes 0.024, 0.12, 0.216, 0.312 um and so on.) The partitions' maps did not move
(0.92% to 1.12% in shift). In shift, the top's worst pin in every variant is one cell of the clock
muxes at the clock root (_085406_, an OA222 with test_clk4 and clk_core among its inputs, at 412.5, 3.5 um).

Findings: wider and denser straps in the band and channels take the func drop from 6.44% to about 2.1% to
2.4%; more cut rows add little once the straps are wide. None of the variants meets 2.0% in shift. The
cost falls on the band's routing: 0.312 um straps every 2.7 um take about 23% of the M5 tracks and, at
the stacks, of the M7 tracks in the band and channels (4.4% now), and eight cut rows take about a quarter
of the band's M6 tracks (a tenth now), where horizontal M6 is the scarce resource. No variant was taken
into the flow in this session; each needs the top's placement and routing run again.

Variant c3 through detailed routing
-----------------------------------

Variant c3 (0.312 um straps every 2.7 um, three cut rows) was set in a scratch copy of the top's settings
and the top run from its floorplan through detailed routing with eight threads (23:00 to 23:58, beside the
sign-off run's last audits), on the same partition views.

.. code-block:: text

                                            committed         c3
   clock tree stage                          504 s            367 s
   hold ends left at global route, SS func   0                1,068 (worst -77.8 ps); hold repair found
                                                              6,842 ends and stopped on packed rows
   detailed routing violations               13,977           65,428
     of them on M6 / M5 / M7                 6,388 / 2,466 / 726   22,014 / 11,472 / 5,759
     below y = 50 um (the band's south half) 13,773           56,599
   flow's setup / hold at SS, routed         -429.4 / -153.0  -199.1 / -147.5 ps

Wider and denser straps in the band cost far more in routing than they give in drop: detailed routing
left almost five times the violations, most of them in the band's south half, and hold repair on the
global routes no longer converged. c3 is rejected as it stands; the band's drop needs a grid change that
keeps the band's M5 to M7 tracks (for example, wider straps only over the macros' pin channels, or a
local grid under the clock root's muxes), judged at global route before routing.

Not done in this session: any change to the committed grid. Besides wider and denser band straps, the
figures point to an M8 strap nearer the south edge and a wider strap or a local grid over the clock root's
muxes. Bumps stay modelled as a 2 um square until the chip gives their pads.

The sign-off command's ir row, repeated
---------------------------------------

We ran the command's power, ir and levels checks again on the same layout, with the partition's whole run
in the build (``signoff run signoff/voq_group.toml --only power,ir,levels -j 4``, 43 minutes, command
version 1.6d). It reads the same as before, so the ir row stays a 'tool:' row:

.. code-block:: text

   PASS  power        4 of 4 items passed, 754 s
           note: each uplink_port counts with the 177.5 mW of its own run
   OPEN  ir           0 of 2 items passed, 2599 s
           fail drop/VDD: 11.031 % (at most 1.6), 69.5 mV at u_port0 (103.596, 350.19)
           fail drop/VSS: 10.704 % (at most 1.6), 67.4 mV at u_port2 (520.236, 350.19)

Its current map (ir/VDD.current.csv) again puts each partition's current into one node a strap, at
y = 350.19 um.
