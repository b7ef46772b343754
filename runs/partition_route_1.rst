Partition global route 1: macros that block every horizontal way
================================================================

The first global route of ``uplink_port`` (placement of commit 78fd40e, clock tree and setup repair done, M2
to M5 with capacity adjustments of 0.5, 0.4, 0.3 and 0.25) did not come near routing:

.. code-block:: text

   [WARNING GRT-9012] 56% of the die asks for more than detailed routing can fill, up to 922% near
   (82.1, 269.0) um. With 312921 tracks over 115% and 161014 gcell edges short of free tracks ...
   it is unlikely to close

Timing on the global routes fell from -29.2 ps (clock tree, estimated wires) to -301.8 ps, and hold repair
then inserted 18,973 buffers. The congestion map (20,000 markers, the map's cap) covered every macro row, in
both directions.

Diagnosis. The macros block M1 to M4 and the partition routes only to M5, which is vertical. The four macro
rows span the whole width as four facing pairs whose backs abut, so a horizontal wire can cross a macro row
nowhere: horizontal wiring exists only in the pin channels, in the 4.32 um gaps between macro rows and in the
south and north strips. The floorplan had put each bank's four slices in neighbouring macros (a row held bank
2r in columns 0 to 3 and bank 2r+1 in columns 4 to 7), so slice m of the flit lay in two columns, m and 4 + m,
half a partition apart. Its 128 write bits had to spread across the row, and its read data had to meet across
it, through the only horizontal ways there were.

Fix. The floorplan now pairs the slices (``MACRO_SLICE_PAIRS``): slice m of a row's two banks face each other
across pair m's pin channel, so a slice's write data (the same 128 bits for both macros) and read data run up
one column, on the vertical layers, and only control crosses the rows. The gaps between macro rows grew from
4.32 um to 12.96 um, corridors for that control and the clock tree, taken from the south and north strips.

.. list-table::
   :header-rows: 1

   * - Placement
     - Share of the die over capacity
     - Peak
     - Gcell edges short of free tracks
   * - Slices of a bank side by side, 4.32 um gaps (commit 78fd40e)
     - 56%
     - 922%
     - 161,014
   * - Slices paired across a channel, 12.96 um gaps (placed, no tree, same adjustments)
     - 10%
     - 141%
     - 94
   * - The same with adjustments of 0.3, 0.25, 0.25 and 0.15
     - 13%
     - 144%
     - 52

The router judges the second "most such dies close". The adjustments change little, so the flow keeps its
own. The remaining peaks lie in pin channels (near x = 76 and 124 um) and in the south strip, where the 512
input registers meet the write data's way north.
