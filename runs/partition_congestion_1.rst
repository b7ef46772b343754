Partition congestion 1: where the route violations stand, and what sits there
=============================================================================

Read on 2026-12-22 from 22:20, with one trial from 22:24 to 22:44, on the partition of the clean rebuild of commit 4bb11f4 (the layout of
Partition route 4, whose detailed route leaves 11,970 violations), in single-thread sessions
beside the top's whole sign-off run. Inputs: the detailed router's report (build/uplink_port/reports/
droute_drc.rpt) and the global-route database (groute.odb).

Macro rows (y, um): row 1 66.96 to 150.96, row 2 164.16 to 248.16, row 3 261.36 to 345.36, row 4 358.56 to
442.56. Pin channels (x, um, between the macros' edges): 0 at 17.80 to 32.92, 1 at 66.36 to 81.48, 2 at
114.92 to 130.04, 3 at 163.48 to 178.60.

Where the violations are
------------------------

Of the 11,940 violation boxes in the report (a box is counted in a channel if it lies within 1.2 um of it):

.. code-block:: text

   channel 1, macro row 3           4,545
   channel 2, macro row 3           3,185
   channel 1, gap between rows      2,065   (rows 2/3 and 3/4)
   channel 2, gap between rows        791
   channel 2, macro row 4             623
   over macros, gaps                  495
   everything else                  < 250
   by height: y = 250 to 280 um      8,139; y = 330 to 360 um 2,802
   by layer: M3 5,307, M5 2,023, M4 1,775, M2 1,454, V3 720, V4 643, V2 18

So nearly all of them stand at the two mouths of macro row 3's pin channels 1 and 2, most at its south
mouth (y = 250 to 280 um).

It is not through traffic
-------------------------

From the pins' places on the global-route database, the nets whose pins lie both south and north of a
whole macro row number 35, 34, 145 and 26 for rows 1 to 4; the nets that cross a row's middle line number
1,619 to 2,384, almost all of them short nets between the registers inside one pin channel. M5 alone offers
about 4,000 tracks across the partition's 196 um. The crowding is local.

What stands there
-----------------

The 4,192 signal nets named in the violations between x = 66 and 131 um and y = 248 and 362 um were traced
to their cells (the 400 most named): row merges (``u_buffer.g_row[k].u_merge``, 169 cells), the banks'
read registers (``read_word``, 139), rebuffers and other repair cells (about 600), and the macros of banks
4 and 5 (row 3) most. Placement of the row merges (cells of ``u_buffer.g_row[k].u_merge``, y in 20 um
bins):

.. code-block:: text

   merge of row 1 (841 cells)   y = 60 to 120, beside its row
   merge of row 2 (984 cells)   y = 160 to 200, beside its row
   merge of row 3 (857 cells)   y = 240 to 300, at row 3's south mouth
   merge of row 4 (804 cells)   347 cells at y = 240 to 300, 100 um south of its row; 368 at y = 360 to 400

Each merge spreads over the four channels by slice, as planned, but the merge of row 4 is split: about
two fifths of it sits at row 3's south mouth with row 3's own merge, so two rows' merges, row 3's read
registers and their repair buffers share the mouths of channels 1 and 2.

Findings
--------

- The partition's route faults come from local crowding at row 3's channel mouths, not from a lack of
  vertical tracks across the macro rows; this replaces the reading of Partition route 4 that the
  vertical capacity across row 1 was the question.
- The plan's statement that placement puts each row's merge beside its row does not hold for row 4. A
  region for each row's merge was tried (below) and did not clear the mouths.

Trial: a region for each row's merge
------------------------------------

A scratch copy of the flow held each row's merge cells to its macro row's height (an INCLUSIVE region per
row over the core's width, in the partition's preplacement, as the uplink strip is held) and ran from
placement to global route with three threads (22:24 to 22:44). The placer then put each merge against the
north edge of its region, at the north mouth of its row's pin channels (merge of row 3: 913 of 974 cells
at y = 340 to 345 um; row 4: all at y = 420 to 442 um), and the global route's overflow markers moved with
them:

.. code-block:: text

   overflow markers by height (25 um bins)    committed           with merge regions
   y = 150                                      2,203               2,959
   y = 225 to 250                               5,836               7,047
   y = 275                                      2,172                 184
   y = 325 to 350                               7,005               4,641
   y = 425                                         73               2,430
   all (the map stops at 20,000)               19,815              20,000
   setup at SS on the global routes           -134.0 ps           -194.4 ps

The regions do not clear the mouths; they move the crowding from mouth to mouth, and setup got worse. The
trial was not taken into the flow. The markers are horizontal congestion at the mouths (capacity 14, use
28 on a gcell edge): the row's merge and read registers meet the wires that run along the gap between
macro rows there. That joins the finding of Partition route 4 that wider gaps move the overflow
rather than clear it.
