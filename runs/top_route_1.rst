Top route 1: first pass to GDS, without repair on the routes
============================================================

The top ``voq_group`` taken through every stage to GDS on the partition's views of partition route 2 (LEF
and a timing model for each corner from the routed partition, each written in a session of its own, and its
GDS). Slack is at SS with 5% derate; the views rest on the partition's extraction of a layout with routing
violations, so every figure that crosses a partition is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps), failing ends
     - Hold WNS (ps)
     - Notes
   * - Placement (ideal clocks)
     - -129.35 (TNS -164.62)
     - not timed
     - worst: the crossbar's offer into downlink buffer 0's ready logic, about 400 um away
   * - Clock tree, after setup repair
     - -141.6, 108
     - -291.3 func at SS, -760.0 shift
     - clk_core 41.4 to 614.4 ps (the partitions' pins early by their inner insertion, by design); clk_axi
       38.0 to 352.1 ps
   * - Global route, no repair
     - -355.3, over 1,000 (func); -150.1 (shift)
     - -319.7 func at SS, -937.8 shift at SS
     - 4% of the die over capacity, peak 196% at (332.9, 10.3) um, 1,890 gcell edges short
   * - Detailed route, fill and GDS (flow extraction with faults)
     - -18.4, 14 (func)
     - -232.6 func at SS, -466.1 shift at SS
     - 12,997 violations left after 5 rounds (shorts 5,282, end-of-line keep-out 3,832); ECO not run

The route's violations all lie in the band, 7,752 of them between x = 300 and 400 um (downlink buffer 1 and
the crossbar), 5,546 on M6: the band's M6 carries the downlink buffers' output buses to the crossbar and the
crossbar's buses to partitions 1 and 2, which this pass did not hold to the layers over the partitions.

Findings:

- The crossbar's 2,056 bus nets to partitions 0 and 3, held to M6 and M7, left the band: no overflow lies over
  the partitions or in the band's middle any more. The remaining peak is in the pin channel of downlink
  buffer 1 at the south edge, where the downlink's 514 input pins, the arrival registers and the macros'
  pins meet (design review R9 and L1 stay open).
- clk_axi's tree is not balanced with clk_core's, as the plan asks: its registers are clocked about 300 ps
  earlier. In func mode the scan-input pins of top chains that run from an AXI-domain flop into a core flop
  then miss hold by up to 291 ps, as do the real crossings between the two domains. The chains are stitched
  by location and mix the two domains, which shift (one test clock) allows. A balancing chain at the AXI
  mux's output, measured with the mean arrival of the sign-off command's procedure, was tried in the tree stage and
  taken out, because the procedure gave no mean in that session, and the time left did not allow another way.
- In shift and capture the ports that feed a partition directly (its scan inputs and ``ul<k>_ready``) miss
  hold by up to 938 ps: a test clock of group 0 to 3 reaches no register of the top, so the port budget's
  reference is the clock's edge at the port, and the partition's model asks its inner insertion as hold.
- The repair on the global routes ran over half an hour twice without ending (the hold misses above ask for
  thousands of buffers on tens of thousands of ends). This pass routes without it (``ROUTE_REPAIR 0`` in the
  top's late settings), so the routed figures show the layout before any repair after the tree.
