CI time 1: the flow stops at the top's detailed route
======================================================

The CI run of commit b217c50 was stopped at its limit of 10,800 s while the top's ECO was running. The sign-off
command's groups had passed at both levels (the partition's in 2,779 s, the top's in 3,166 s), and the
flow had built the partition to GDS and the top through detailed routing.

.. code-block:: text

   signoff-ci-voq_group: done in 3166 s
   groute: done in 531 s
   droute: done in 3738 s
   eco: running, log in build/voq_group/logs/eco.log
   make[2]: *** [flow/flow.mk:145: eco-voq_group] Terminated

Cause
-----

CI built both levels to GDS in series and ran the gate, the equivalence checks and both early runs after
the whole flow. The top's detailed route and its ECO each take over an hour on this design, and the two early
runs took 946 s (partition) and 412 s (top) on their own. The requirements ask CI for the flow through
detailed routing only.

Change
------

- The top's flow in CI stops at detailed routing. Its gate and the equivalence check read the routed
  database (``voq_group_LAST_STAGE=droute``); its ECO, finish and GDS run in ``make signoff``.
- The partition still goes through its ECO and finish, since the top is laid out on its final views, and its
  gate reads its final database as before.
- Each level's early run and the floorplan checks start once that level is placed, beside the rest of the
  flow (``make -j 2`` in ``flow-ci``).

Figures on the layouts of Drain fix 1
-------------------------------------

The gate on the top's routed database, run in a folder of its own on ``build/voq_group/route.odb``:

.. code-block:: text

   setup_slack:func                 fail worst -240.1 at SS
   hold_slack:func                  fail worst -48.2 at SS
   hold_slack:shift                 pass worst 11.3 at FF
   hold_slack:capture               fail worst -15.3 at FF
   router_drc                       pass 0 violations

So the ECO's hold repair is what brings func hold from -48.2 to -5.6 ps and capture from -15.3 to -11.1 ps.
The top's hold rows in ``signoff/pending`` give both figures, and the gate passes with them on the routed
top and on the partition's final database. On the same routed top the equivalence check gives EQUIVALENT
(32 s).

The stage times of the last local build give the new CI's length: about 2,000 s for the partition to its
views, 1,500 s for the top to global routing, 3,740 s for its detailed route and a few minutes for the gate
and the equivalence check, or about 7,500 s, with the early runs inside that time. A whole CI run was not
made here.

Left open
---------

The top's detailed route spends about 32 of its 66 minutes in one phase on one thread ("ways off blocks
and away from neighbours"), and the ECO's route repeats it. The nets that the log names there are the outer
partitions' ``in_data`` buses into their last repeaters (``bus_repeater_u_port0_in_data_*`` and
``bus_repeater_u_port3_in_data_*``, 49 nets named over both logs). Those repeaters stand in the 12 um
channels beside the outer partitions, 5 to 31 um above the band (for example
``bus_repeater_u_port0_in_data_10_1658`` at x = 211.5, y = 109.4 um, between u_port0 and u_port1), and the
bus nets are held to M6 and M7, so each one must come down from M6 through the channel's M5 straps to a cell
pin on M1. The router's log then says that long searches found no way past fixed metal, most often because
pins lie behind obstructions or supply wires (quoted in Tools, Log excerpts).

That the repeaters' place in the channels is the cause is a reading of the log and the routed DEF. It has
not been tried.
