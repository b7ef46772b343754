Top placement 1: floorplan from the partition's abstract
=========================================================

The first placement of ``voq_group`` at full size, with the partitions as black boxes from the placed
partition's abstract (LEF and an SS timing model written in a session of its own), scan flops swapped and
the top's 20 chains stitched, 5% derate, 20 ps setup uncertainty and ideal clocks at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 70,436 (20,485 flops, 17 macros; partitions as black boxes)
   * - Die
     - 832.572 x 604.260 um (1.38:1), core inset 1.08 um
   * - Partitions
     - R0 at x = 5.424, 213.840, 422.256 and 630.672 um, y = 100.170 um; channels 11.964 um
   * - South band
     - 100.17 um
   * - Placed instances
     - 161,441, of which 63,830 buffers and 26,646 taps and end caps
   * - SLVT share
     - 16.3% of cells
   * - Scan
     - 20 chains of 1,024 to 1,025 flops
   * - Worst setup slack
     - -33.80 ps (target -34 ps)
   * - Total negative slack
     - -134.33 ps over four endpoints
   * - Hold, ideal clocks
     - +30 ps
   * - Global route overflow
     - 1,509 tracks on 1,488 gcell edges, peak 185% near (332.9, 2.3) um

Earlier tries in the same session showed what the floorplan had to fix. The ring's repair buffers were
routed round through the band and gave -387 ps until the ring cells were placed by query along one row each
(input buffer in the west margin, stage 1 in channel 0/1, a repeater in channel 1/2, stage 2 in channel 2/3,
output buffer in the east margin). The register, calendar and AXI paths were at -49 to -70 ps until those
units' flops were held at the west end for the first placement only; a fence kept through repair pushed
repair buffers away and gave -144 ps.

The four remaining misses are ``ul<k>_ready`` into the partitions. The top side takes 21 ps after the
270 ps input delay; the partition model asks for 399.8 ps of setup at ``ul_ready`` where 366 ps is left. The
cause is inside the partition (Partition placement 1), which is being fixed in its RTL.

Global routing of this placement does not meet design review R9. All 594 overflow markers lie in the band
below the macro tops, most in the pin channels of downlink buffer 1 (x from 310 to 340 um). The band's worst
vertical cut, at x = 320 um, is crossed by 4,278 nets on horizontal layers (M2 1,607, M4 1,562, M6 1,109).
The crossbar's output buses to partitions 0 and 3 run mostly in the band instead of on M6 over the
partitions: for ``u_port0`` about 8,700 um of horizontal guide lies in the band against 1,950 um over the
partition. The next layout run has to steer those buses onto M6 over the partitions and keep cells out of
the buffers' pin channels.

The flow gate, run again on the same placement after the partition's uplink stage was rebuilt, adds two
findings that this record did not have at first. In shift mode the worst setup slack is -737.3 ps:
``scan_en4`` reaches the top's 20,485 scan flops through a chain of about 50 buffers that repair built for
fanout and slew (2.7 ns after the 2 ns input delay), where a balanced tree is needed. And the layout tool's
``check_setup`` reports the reset synchronizers' first stages (func) and the partition reset registers
(shift and capture, through the test-mode bypass) as unconstrained, though each is bounded by
``set_max_delay`` from its reset port; the sign-off command's early constrained check passes them. Both are
listed in ``signoff/pending``. The gate also found the top's own chains 144 to 147 without a tester delay
in shift, which the shift constraints now cover.

Not run: clock tree, detailed routing, IR drop.
