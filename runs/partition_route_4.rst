Partition route 4: delay cells for hold repair, and wider gaps between macro rows
===================================================================================

Scratch copies of the committed flow, each run from a saved stage of the partition's third pass
(Partition route 3), on 2026-12-22 between 04:32 and 06:04, beside the top's whole sign-off run.
Figures are the flow's own: hold cells are the cells that hold repair inserted (instance names ``hold*``),
as a share of standard-cell area without fillers, taps and macros; setup is at SS with 5% derate on the
global routes. "Overflow" sums usage over capacity on the congestion map's gcell edges (the map stops at
20,000 markers, so the figures for runs that reach it are lower bounds).

.. list-table::
   :header-rows: 1

   * - Run
     - Change against route 3
     - Hold cells (share)
     - Setup on the global routes
     - Global route
   * - route 3
     - none
     - 16,893 BUFx2/BUFx4 (8.57%)
     - -180.7 ps
     - 10% of the die over, peak 152%; overflow 85,595 or more, in the gaps at y = 150, 250 and 325 um
   * - A1
     - the kit's delay cells HB1 to HB4 (RVT) allowed for hold repair alone
     - 12,561, 10,090 of them HB (5.64%)
     - -191.0 ps
     - 10%, peak 162%; overflow 84,056 or more, in the same gaps
   * - A2
     - as A1, with BUFx2 to BUFx4 barred during hold repair
     - 12,540 (5.63%)
     - -217.3 ps
     - 10%, peak 154%
   * - B1
     - A1, gap between macro rows 19.44 um (from 12.96), south share 0.60
     - 11,511 (5.27%); 346 ends left at -11.5 ps (FF)
     - -214.7 ps
     - below the router's warning; overflow 41,596, moved into macro row 1 (y = 75 to 150 um)
   * - B2
     - A1, gap 21.6 um, south share 0.62
     - 14,501 (6.74%)
     - -159.7 ps
     - 7%, peak 142%; overflow 60,584, most in macro row 1
   * - B3
     - A1, gap 19.44 um, south share 0.65 (south band kept at 66.96 um)
     - 13,453 (6.03%); 559 ends left at -29.4 ps
     - -179.8 ps
     - 4%, peak 207%; overflow 58,720, most in macro row 1
   * - B4
     - A1, gap 17.28 um, south share 0.61 (south band 66.96 um)
     - 15,302 (7.44%)
     - -503.8 ps (a write-data wire into bank 5 at 575 ps)
     - overflow 55,294, most in macro row 1 and the gap above it

Findings:

- The delay cells take the hold cells' share from 8.57% to 5.64% at an unchanged floorplan, under the
  specification's 7%: one HB1xp67 (0.058 um2) gives about the delay that two BUFx2 (0.073 um2 each) gave.
  Barring the small buffers as well (A2) changes nothing. The committed flow now allows the four RVT delay
  cells for hold repair alone (``allow_hold_cells`` before the hold repair on the global routes and before
  the routed repair); every other step still bars them with the rest of the kit's weak cells.
- Wider gaps between the macro rows clear the gaps themselves in every run, but the overflow moves into the
  pin channels of macro row 1, and there it is vertical (6,862 of 8,671 crowded edges in B1): everything
  that runs between the south band and the rows above crosses row 1, in its four pin channels on M3 or over
  its macros on M5. The moved hot spot did not depend on the south band's height (B3, B4), so it is not the
  ingress logic spilling into the row. No gap width was adopted; the vertical capacity across row 1 is the
  next routing question.
- A1 taken on with eight threads through detailed routing and fill (run H, 05:49 to 06:04): 11,970
  violations left (route 3: 13,014), hold cells 5.64%, setup -37.7 ps and hold -57.9 ps at SS by the
  flow's extraction of the faulty route (route 3: -38.2 and -57.9 ps).
- Where hold repair works on the global routes of route 3's tree, 3,866 ends are within 6 ps of failing;
  2,040 of them are scan inputs and miss in shift mode (worst -65.2 ps, median -17.4 ps); none is a scan
  input that misses only in func or capture mode, where every scan enable is held low. The scan inputs'
  own ports need about 52 ps, since the chain's first flop is clocked after the mean arrival that their
  budget counts from.
- The tree's depth shows in one path: a flop in the south band, a few microns from the clk pin, is clocked
  301 ps after the pin at FF, since the tree climbs to its centre and back through 17 buffers. The derate
  falls on all of it.
- Four tree-stage variants from route 3's placement (06:50, three threads each) against its 401.3 to
  433.8 ps at SS (skew 32.4 ps): at most 100 um between the tree's cells, 417.6 to 449.3 ps; at most
  200 um, the same tree as route 3; BUFx24 at the root and in the tree, 452.6 to 476.8 ps (skew 24.2 ps);
  clusters of 48 sinks over 80 um, 419.3 to 449.3 ps. None of these settings shortens the tree: its
  latency follows the 500 um between the clk pin on the south edge and the farthest registers, and the
  clock gates that the tree reaches 256 ps before its last register.
