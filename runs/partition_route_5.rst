Partition route 5: the partition's strips and macro rows held by the first placement
=====================================================================================

On 2026-12-23 from 03:10, on the flow of commit 0e1ffe5 with the changes below. The routing budget of the plan
(Floorplan, Partition routing budget) counts the nets of the routed partition of the clean rebuild of commit
4bb11f4 against the tracks at every macro row gap and pin-channel mouth. At the mouths of macro rows 3 and 4
it finds 86% to 104% of the free M3 and M5 tracks taken, so about 1.5 times what the global router may use
there. Only 256 of the about 700 nets at a mouth are the channel's own through-buses (a write data slice and a
merge slice). The rest come from where placement put the cells:

.. code-block:: text

   placed cells (um2), committed flow     south strip  gap 2/3  gap 3/4  channels of rows 2-4  north strip
   read-ahead FIFO (u_drain.g_entry)               0      323        7                   811            5
   next-page and frame-end tables                  0       93      400                   562          436
   all cells                                   2,203    1,085      929                 6,105          978

The north strip holds 978 um2 of cells in about 10,900 um2, the south strip 2,203 um2 in about 12,800 um2,
while the FIFO, the uplink register and the page tables fill gap 2/3 and the channels of rows 2 to 4. Row
3's read registers stand in gap 2/3 and part of row 4's merge at row 3's south mouth, so row 4's read data
runs a whole row south and back. Their wires, and the repair buffers on them, are what overflows the mouths.

Cause and fix
-------------

The fix holds each cell where the plan puts it during the first global placement, with one placement
region each:

- the north strip: the FIFO's data registers and clock gates and the uplink data register (3,584 flops);
- the south strip: ingress, the buffer's control, queue state and page tables, the drain's control, the
  counters, the registers and the memory test's control;
- each macro row's south 38.34 um, beside the macros' read data pins: its banks' read registers, its merge
  and its memory test compares;
- the rest of each macro row, beside the write data pins: its banks' holding registers and write data
  multiplexers.

A region admits no other cell, so each also takes the logic whose loads all lie in it (its registers' fan-in
cones and, in a row, the logic that feeds only its macros). Otherwise that logic piles against the region's
edge, as it did in trial 1 below. The regions go once the scan chains are stitched, before the timing-driven
placement and repair, because repair buffers join no region and legalization would throw those that it puts
inside far away (trial 6). The south share of the height beside the macros goes from 0.55 to 0.78 and the
uplink strip from 21.6 to 5.4 um (it holds 23 cells), so that the control fits the south strip at 38%. The
outline, the utilization and the macro arrangement are unchanged. Registering the merge at its row was not
taken: the merged slice crosses each mouth once either way, and the cut-through latency stays at seven edges.

Trials
------

Scratch placements of the worktree's flow at four threads, each followed by a global route of the placed
database alone (no clock tree and no repair on the routes, the flow's layer adjustments). That route is
called "quick" here; on the committed placement it gives 14,932 markers, where the flow's global route
after the tree and repair gives 19,815.

.. list-table::
   :header-rows: 1

   * - Trial
     - Held by regions (first placement unless noted)
     - Setup at placement (ps)
     - Quick global route
   * - committed
     - the uplink strip only
     - +3.93
     - 14,932 markers, 7% of the die over, peak 145% at (80.9, 256.5) um
   * - 1
     - the whole drain and the page tables in the north strip (south share 0.42), their logic left free
     - -195.5
     - 20,000 (the map's cap), 23%, peak 1,371%: the tables' logic piled in row 4's channels
   * - 2
     - FIFO, uplink register and page tables north with their fan-in (south share 0.39)
     - -135.5
     - 20,000, 6%, peak 252%: the counters and queue state moved into rows 3 and 4
   * - 3
     - trial 2 and a south strip for ingress, counters, registers, queue state and memory test
     - -759.3
     - 20,000, 4%, peak 1,112%: the drain's control, left free, sat in row 1's channel 1
   * - 4
     - FIFO and uplink register north; all control, the drain's included, south (0.62)
     - -916.7
     - 16,658, 3%, peak 1,472%: FIFO to drain control to uplink flags crosses the rows twice
   * - 5
     - drain, queue state and tables north; ingress and allocation south (0.33)
     - -1,764
     - 20,000, 5%, peak 905%: the write cursor and the queue tails split
   * - 6
     - FIFO data and uplink register north, all control south (0.78), regions kept through repair
     - -409.7
     - 20,000, 31%, peak 1,994%: repair buffers, kept out of the strips, filled row 1
   * - 7
     - trial 6, regions removed before the timing-driven placement
     - +15.05
     - 19,388, 13%, peak 204%: rows 2 to 4's read registers and merges drifted south into row 2
   * - 8
     - trial 7 and a region per macro row for its banks' registers, merge and compares
     - -22.86
     - 5,368, below the router's warning
   * - 9
     - trial 8 with each row split: read side south, holding side north
     - +10.02
     - 3,470, below the router's warning
   * - 10
     - trial 9 with the write data register and the merge selects left free
     - -1.81
     - 5,233, below the router's warning
   * - 11
     - trial 9 with the regions kept through the timing-driven placement
     - -348.8
     - 20,000, 38%, peak 442%: the uplink flags' loop through the drain's control spans the height
   * - 12
     - trial 9 with the control's ports (``slot_*``, ``cfg_*``, the uplink flags' ports) in the middle 30 um of
       their edges
     - -21.10
     - 5,160, below the router's warning, still most in pin channel 1

Route 5: trial 9 through the flow
---------------------------------

``make groute-uplink_port`` at eight threads (04:06 to 04:18), from synthesis unchanged, and again from the
committed files (04:54 to 05:03) with the same figures.

.. code-block:: text

   global route overflow markers: 5480
   func_SS        setup worst   -145.2 ps  failing    334
   func_FF        hold  worst    -16.7 ps  failing    201
   [WARNING RSZ-0066] Unable to repair all hold violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow (the rebuild of 4bb11f4)
     - Route 5
   * - Overflow markers after repair on the global routes
     - 19,815 (GRT-9012: 10% of the die, peak 162%)
     - 5,480 (no GRT-9012 warning)
   * - Tracks over capacity at a marked gcell edge
     - 4.1 on average, 10,568 markers 5 or more over
     - 1.5 on average, 4,834 markers at most 2 over, 151 markers 5 or more over
   * - Where
     - gaps 1/2 to 3/4 and the mouths of row 3's channels 1 and 2
     - vertical, in pin channel 1 of rows 1, 2 and 4 (3,613), the rest of row 4's channels
   * - Setup on the global routes (func, SS)
     - -191.0 ps, 1,000 or more ends
     - -145.2 ps, 334 ends
   * - Hold on the global routes (FF)
     - met
     - -16.7 ps on 201 ends, ``in_data`` into the ingress registers
   * - Hold cells
     - 12,561, 5.63% of cell area
     - 14,334, 6.46%
   * - Utilization at placement
     - 61.0%
     - 61.3%

The failing setup ends of route 5 are the macros' write data pins of banks 5 and 6 (137 ends, -156 ps from
the write data register in the south strip, with two hold cells before each pin) and the FIFO's data (89
ends, -162 ps from the merge selects in the south strip through the row merges), then the uplink data
register (95 ends, -24 ps) and the link candidates (40 ends, -24 ps).

Route 6: the write data register and the merge selects left free
-----------------------------------------------------------------

Route 5's two failing groups start at registers that fan out to every macro row and that the south strip
held: the write data register and the merge selects. Route 6 left both to the first placement (trial 10),
with ``make groute-uplink_port`` at eight threads (04:41 to 04:49). The write data register went to gap 1/2
and row 1's channels, so the ingress register's 512 wires and the write data's run through row 1 both
ways, and row 1's channels 0 and 1 overflowed (3,582 markers). The same two groups still fail, since the
merge chain and the write data fan-out span the height either way. Not taken.

.. code-block:: text

   global route overflow markers: 9036
   func_SS        setup worst    -92.5 ps  failing    464
   func_FF        hold  worst     -3.4 ps  failing     26
   u_buffer.write_data[142] -> u_buffer.g_bank[6].g_macro[1] (wd_in)   -92.47
   u_drain.merge_select[0] -> u_drain.g_entry[3].stored_data[232]      -89.87

Both paths are one cycle over the partition's height by design: the fan-out of the write data to eight
banks, and the row merge from row 1's read registers through four rows to the FIFO. An extra registered
stage for either changes the drain engine's timing of its FIFO write, which lies outside this work.

What remains open
-----------------

Global route still overflows, by one or two tracks, in channel 1, where the drain's control in the south
strip reaches the FIFO and the uplink flags beside the ``ul_*`` pins, and in the read side of each row.
Moving the control's ports to the middle of their edges (trial 12) did not move that load to channel 2.
At row 1's south mouth route 5 counts 163 to 322 nets a channel by their pins, well under the 456 tracks
that the global router sees, so the rest of the overflow is local to the read sides, where the read data
pins, the read registers and the merge meet the through-buses.
Detailed routing was not run, since the global route does not reach zero overflow and setup misses by more
than 20 ps. The routing budget was measured on the committed layout only; the new layout has no detailed
route to count. The partition's pins move along their edges with the macros, so the top must be built again
on the new abstract.
