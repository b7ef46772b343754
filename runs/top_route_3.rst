Top route 3: the band's routing budget, a port strip, wider pin channels, outer buses repeated in channels
==========================================================================================================

On 2026-12-23 from 03:10 to 05:36, the top ``voq_group`` taken from its floorplan through global route and
hold repair by ``make groute-voq_group`` at THREADS=8 (its processes held to four cores), on the
partition's views of the main build. The layout before the change is the main build of commit 5533e25
(Sign-off 5), whose databases were read, not rebuilt. Slack is the flow's own at SS and FF with
5% derate, on global-route parasitics.

Budget of the committed band
----------------------------

``make band-budget`` (the script ``scripts/band_budget.tcl``) on the main build's global routes, after the
32,572 hold buffers of that stage, writes runs/top_route_3_budget.txt. A cut through a buffer macro keeps
2,405 tracks after the router's adjustments (M2 and M4 run only above the macro), and over buffers 1 and 2
such cuts carried 2,619 to 2,802 routed nets, with M2, M4 and M6 all over. Each 15.12 um pin channel had
one usable mouth of about 655 tracks for up to 918 nets, and the 1.08 um of rows below the macros of
buffers 1 and 2 carried 80 to 86 routed nets against 40 tracks. The lines of the budget at buffer 1:

.. code-block:: text

   CUT buffer 1 bank 0 east macro at x = 268.04 um, 1.08 to 100.17 um
     M2  tracks  2570  free  1173  after adjustment    586  global route   846
     M4  tracks  2064  free   975  after adjustment    682  global route   832
     M6  tracks  1548  free  1420  after adjustment   1136  global route  1317
     all tracks free  3568  after adjustment   2405  nets by pins  3025  by global route  2802
       buffer 0 read bank 1     458
       buffer 1 hold_data       446
       crossbar output 0        388
       buffer 1 read bank 0     336
   CUT buffer 1 bank 1 north mouth at y = 48.96 um, 317.91 to 333.03 um
     all tracks free   956  after adjustment    666  nets by pins   913  by global route   918

The cause is in the floorplan. The buffer macros stood on the south edge, so the downlink pins entered
under them, the arrival registers took the bottom rows of the pin channels and the pin wires ran along the
south edge to them (the global route's peak near (332.9, 2.3) um), while each channel's one mouth
carried its two macros' 1,046 pins' traffic. Over buffers 1 and 2, where the macros halve the horizontal
layers, the cut also carried the outer buffers' read data to the crossbar and the crossbar's buses to the
outer partitions. Those buses are held to M6 and M7 but were repeated by repair in the band's rows, the
only rows on their way, so each bit came back into the band at each of about five repeaters (10,410 nets
held to M6 and M7 after repair, against 2,056 at placement).

Changes
-------

- A: a port strip of 10.8 um under the buffer macros (``PORT_STRIP_HEIGHT``) and pin channels of 21.6 um
  (``MACRO_PIN_CHANNEL``).
- B: A, with each bit of the crossbar's buses to partitions 0 and 3 repeated once in the channel beside
  its partition, its wires, inverter and repeater kept from repair (``BUS_REPEATER_GAPS``); the band's M5
  straps every 2.7 um (``PDN_STRAP_PITCH``); the six clock muxes two strap pairs apart.
- C: A with B's repeated buses, whose repeaters now fill the channel's rows from the partition's edge up
  (in B, one a row up to 140 um high, the inverters' wires to them missed the slew limit at placement by
  up to 160 ps), the clock muxes 5.4 um apart as in B, the committed M5 straps every 5.4 um, and buffers 0
  and 1 placed a pin channel east of the calendar macro and buffers 2 and 3 against the core's east edge.
  The floorplan check asks for that once the channel is 21.6 um: in A and B the calendar's pins faced
  buffer 0 at 4.44 um, and the check failed on B's placement. C passes it.

A and B ran from settings that were not committed; C is the committed flow (commit 21d9a87).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Committed (main build)
     - A
     - B
     - C (committed flow)
   * - Placement: setup WNS / TNS (ps, ideal clocks)
     - -149.0 / -3,952
     - -83.2 / -193
     - -50.1 / -146
     - -11.2 / -17
   * - Cells after placement
     - 157,783
     - 160,576
     - 154,710
     - 155,014
   * - Clock tree: setup WNS func SS (ps)
     - -162.6
     - -107.7
     - -82.8
     - -100.9
   * - First global route: gcell edges short of free tracks
     - 1,997 (4% of the die over 115%, peak 189% at (332.9, 9.1) um)
     - 8
     - 1
     - 4
   * - Hold buffers inserted on the global routes
     - 32,572
     - 32,836
     - 31,612
     - 31,883
   * - Congestion markers after hold repair (flow's count, cap 20,000)
     - 20,000
     - 18,198
     - 19,220
     - 15,321
   * - Their summed excess in the band (tracks)
     - 116,272
     - 59,021
     - 70,699
     - 51,431
   * - Global route: setup WNS func SS (ps)
     - -341.9 (1,000+ ends)
     - -337.8 (1,000+)
     - -493.9 (1,000+)
     - -353.1 (1,000+)
   * - Global route: hold WNS func FF (ps)
     - -27.7 (236 ends)
     - -72.3 (239)
     - -38.3 (1,000+)
     - -57.7 (489)
   * - Own IR check, placed, func VDD / VSS
     - 6.44% / 5.44%
     - 3.71% / 3.35%
     - 2.29% / 2.22%
     - 4.76% / 5.35%
   * - Own IR check, placed, shift (top's window) VDD / VSS
     - 5.24% / 4.56%
     - 4.98% / 5.21%
     - 3.49% / 3.48%
     - 5.22% / 5.54%
   * - Own IR check, clock-tree database, func / shift VDD
     - not run
     - 4.17% / 3.95%
     - 2.73% / 2.73%
     - 5.11% / 5.29%

Before hold repair, the router's short gcell edges (more wires than free tracks) fell from 1,997 to 8 with
A and to 1 with B. Its congestion markers, gcells whose use passes the capacity left after the
adjustments, count the rest; the flow reports them after hold repair, and they are far from zero in every
variant. B's denser straps take capacity from the gcells they cross, so B shows more markers than A
although fewer edges are short of real tracks. C, with the repeated buses and the committed straps, has
the fewest markers and the least excess: half the committed layout's. Its congestion lies in the port
strip under buffers 1 and 2 and at the north mouths of the two pin channels beside the crossbar, as the
router's maps (drawn from its congestion reports) and the placements' pictures showed; none lies over the
partitions or in the crossbar's middle.

The budget at the deciding cuts of each variant is tabled in the plan (Floorplan, Band routing budget).
The full reports are runs/top_route_3_budget.txt (committed layout) and runs/top_route_3_budget_after.txt
(C). In C the cut through buffer 1's bank 0 carried 2,524 routed nets against 2,404 tracks (2,802 before),
buffer 2's 2,335, the strip below buffer 1's macros 528 against 425, and the north mouths beside the
crossbar 988 and 947 against about 933 (918 and 838 against about 655 before).

Grid variants
-------------

The project's IR check (``make ir-voq_group IR_DB_voq_group=... IR_DB_uplink_port=build/uplink_port/cts.odb``,
1.25 times the workload, limit 2.0%) on the variants' databases, the grid laid again in a scratch session
(``pdngen -ripup``, then the level's grid script with the settings named) where it differs from the
database's own:

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Grid in the band, channels and margins
     - Database
     - func VDD / VSS
     - shift, top's window, VDD / VSS
   * - 0.12 um straps every 5.4 um (committed)
     - A placed
     - 3.71% / 3.35%
     - 4.98% / 5.21%
   * - 0.12 um every 2.7 um
     - A placed
     - 2.21% / 2.24%
     - 3.83% / 4.27%
   * - The same, clock muxes a strap pair apart
     - A placed
     - 2.21% / 2.24%
     - 3.59% / 3.79%
   * - 0.12 um every 5.4 um (committed)
     - A clock tree
     - 4.17% / 4.13%
     - 3.95% / 4.25%
   * - 0.12 um every 2.7 um
     - A clock tree
     - 3.17% / 2.95%
     - 3.27% / 3.11%
   * - 0.12 um every 2.7 um, five cut rows
     - A clock tree
     - 3.05% / 2.81%
     - not read
   * - 0.216 um every 2.7 um
     - A clock tree
     - 2.65% / 2.46%
     - 2.75% / 2.62%
   * - 0.12 um every 5.4 um (committed)
     - C placed
     - 4.76% / 5.35%
     - 5.22% / 5.54%
   * - 0.12 um every 2.7 um
     - C placed
     - 2.25% / 2.52%
     - 3.24% / 3.33%
   * - 0.12 um every 5.4 um (committed)
     - C clock tree
     - 5.11% / 5.67%
     - 5.29% / 5.25%
   * - 0.12 um every 2.7 um
     - C clock tree
     - 3.46% / 3.43%
     - 3.27% / 3.14%

On the placed databases the worst shift pin is a clock mux at the root, because before the tree each mux
drives its group's clock pins alone; on the clock-tree databases the worst pins are at the west edge of
buffer 2's macros, beside the crossbar, and in the port strip. With the committed grid, C's worst func pins
are the crossbar bus repeaters in the channel between partitions 2 and 3 (628.8, 127.2 um), which fill
their rows from the partition's edge up; the denser straps, which also cover the channels, bring them to
2.25%. Denser straps help more than more cut rows, and wider straps more still, at a cost in M5 that the
pin channels' mouths cannot spare. B carries the denser straps and its global route had more congestion
markers and a setup 156 ps worse than A's; its repeated buses should have helped, so the straps are the
likely cost, but the two were not routed apart. C, the committed flow, keeps the 5.4 um pitch.

D: the bus inverters fixed in the crossbar's gap
------------------------------------------------

A fourth run (D, 05:10 to 05:36) fixed the 1,028 kept inverters in the crossbar's gap, in rows filled from
the band's top down, so that the flop's net to its inverter stays short. Its first global route had no gcell
edge short of tracks and 3 after hold repair, 17,908 markers after hold repair (31,340 hold buffers), a
summed excess of 49,164 and hold at FF of -4.6 ps (5 ends), but setup at global route fell to -434.4 ps (a
BIST fail map from buffer 3 to the test controller, then the buffers' read paths at -371.7 ps), 538 repeater
inputs missed the slew limit against C's 178, since each inverter now drives the whole way from the crossbar
to the channel beside its partition, and the inverters' block at the band's top became the worst IR pin
(6.00% VSS in func on the clock-tree database, at (459.8, 98.3) um). D was not taken; its change is not in
the committed flow. A single inverter cannot drive the 220 to 260 um from the crossbar to the channel within
the slew limit, and no row lies on that way, so each bit needs a stronger driver or a wider wire there.

What failed or went unchecked
-----------------------------

- Overflow is not zero and setup at global route misses by far more than 20 ps, so detailed routing was not
  run. In the committed layout (main build) and A, the worst paths run from a downlink buffer's read
  register or bank select (``flit_bank``) through the read multiplexer and a wire of 250 to 330 ps on
  global-route parasitics to a crossbar output register, whose clock arrives about 125 ps before the
  launching register's.
- In C the worst path (-353.1 ps) is a repeated bus bit to partition 3. The placer put the kept inverter
  beside its repeater in the channel (32 ps between them), so the flop's net to it crossed the band and
  repair strung ten buffers on it; 178 repeater inputs miss the 320 ps slew limit (up to 524 ps). Fixing the
  inverter beside the register (D) moved the misses onto the inverter's own wire, so each bit needs a
  stronger driver or a wider wire over the partition it crosses.
- Hold repair still inserts about 33,000 buffers, the buffer limit, with 1,000 or more ends left at FF.
  Their nets take up to 400 of a cut's tracks. The hold budget is not changed here.
- The remaining congestion lies in the port strip under buffers 1 and 2 and at the north mouths of the
  two pin channels beside the crossbar (buffer 1's bank 1 and buffer 2's bank 0).
- The project's IR check stays above the top's 2.0% in every variant. On a placed database the shift map puts
  the whole switching of each clock tree on its mux, since the tree is not built yet, so the placed shift
  figures are led by a clock mux; the figures on the clock-tree database are given beside them.
- The input register stage planned at each downlink port and the registered ``in_ready`` copy were not in
  the netlist; the budget counts their area in the port strip but not their nets.
