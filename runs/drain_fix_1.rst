Drain fix 1: both levels rebuilt with the drain engine's withdrawal and page-crossing fixes
==========================================================================================

On 2026-12-24, on a new machine with an empty build folder, both levels were rebuilt from synthesis at
THREADS=8 (``make gds-voq_group``) with three changes of the drain engine and one of the flow gate. The RTL
changes answer three failing cases:

- A frame of ten data flits presented at L = 28 with ``ul_ready`` low until L = 6 was taken at L = 5 and
  ended stomped, counted in ``TRUNCATIONS``, since a held first flit was withdrawn only in the last window
  cycle (review row C11, bench ``held_first``). A held first flit is now withdrawn in the first cycle in
  which the deferral rule no longer lets its frame start.
- After such a withdrawal of a frame of one data flit, the next frame's first flit behind it in the FIFO
  became the start candidate and was counted in ``DEFERRALS`` (``held_first``, and ``line_rate`` with 7
  deferrals counted on partition 2 against 2). The window now starts no other frame after a withdrawal.
- An uplink draining a queue that its writer was still filling lost a cycle when the read reached bank 7
  as the writer linked a new page from it (review row C14, bench ``line_rate_queues``: three idle eligible
  cycles at each seed on the old RTL). The fresh page's frame-end row now comes from a registered copy of
  the linking write.

The bench passed 26 of 26 runs on the final RTL (``make bench-rtl``, both seeds, in 115 s). Both new tests
failed on the RTL of commit 3b65601 with the faults' own messages.

The flow gate
-------------

The gate read each mode's constraints once, before its scene existed, so shift and capture port budgets
counted from the clock's edge at the port instead of the registers' mean arrival (about 670 ps early at SS).
It now reads the modes as the flow's stages do (``read_modes``) and times the flow's SS and FF scenes. On
the partition's routed layout of commit 3b65601 (rebuilt here at THREADS=6 as a baseline):

.. code-block:: text

                      gate as it was (Sign-off 7)     gate now
   setup, func        -4.7 ps at SS                   +5.6 ps at SS
   hold, every mode   -6.2 ps at SS                   +8.0 ps at FF

Both partition rows of ``signoff/pending`` are removed. The top's baseline reached the end of its global
route (15,414 overflow markers, as in Top route 5, so the rebuild repeated that layout) and was then
stopped to free the machine. Both gates on that database (``FLOW_STAGE=groute``, so on estimated wires and
before the detailed route's and the ECO's hold repair):

.. code-block:: text

                      gate as it was           gate now
   setup, func        -108.0 ps                -77.0 ps at SS
   hold, func         -30.1 ps                 -58.7 ps at SS
   hold, shift        -502.0 ps                -17.5 ps at FF
   hold, capture      +21.8 ps                 -17.5 ps at FF
   setup, shift       +211.8 ps                +211.8 ps at SS

The gate script, given that report and ``signoff/pending`` without the row ``flow/voq_group/hold_slack/*``,
fails as it should:

.. code-block:: text

   voq_group:hold_slack:func                    FAIL                           worst -58.7 at SS
   voq_group:hold_slack:shift                   FAIL                           worst -17.5 at FF
   voq_group:hold_slack:capture                 FAIL                           worst -17.5 at FF
   voq_group gate: 3 failing items that /tmp/pending_nohold does not list

The row, which covered every mode with a figure that the gate had never measured, is removed. A hold miss
that the gate reads on a final layout is listed under its mode with the gate's figure.

Partition
---------

A first rebuild with the withdrawal and crossing fixes alone passed its gate (setup +0.7 ps, hold +8.1 ps,
0 route violations). The top on its views was stopped after 28 detailed-route iterations in which the
violations moved between 68 and 1,100, once the bench had found the deferral count above. The partition was
then rebuilt with all three fixes:

.. code-block:: text

   stage    place 317 s, tree 55, clock tree 414, global route 438, detailed route 130, ECO 163, finish 68
   gate     setup +1.1 ps at SS (func), hold +5.8 ps at FF in every mode, 0 route violations
   cells    72,611 synthesized, 62% utilization, SLVT 17.65% of 97,397 cells, hold cells 4.32% of area
   clock    insertion 459.5 ps at most, 428.6 ps mean, at SS (project's layout check)
   IR       func VDD 1.44% (at the south-edge input buffers, 119.6, 1.4 um), VSS 0.96%; shift 0.73% and 0.84%

Top
---

The top on the new partition's views, from the floorplan:

.. code-block:: text

   stage            place 193 s, clock tree 598 s, global route 569 s, detailed route 3,988 s
   global route     15,686 overflow markers, 32,727 hold buffers from the repair on global routes
   detailed route   0 violations after the first call
   after the route  setup -240.1 ps at SS (func, 1,000+ ends), hold -48.2 ps at SS and -42.7 ps at FF
                    (func), -15.3 ps at FF (capture), by the flow's extraction

Of the detailed route's 3,988 s, about 35 minutes went to a late single-threaded phase in which the router
leads long lone wires off the partitions (the repeated buses to u_port0 and u_port3), 6 to 33 s a net. The
ECO ran on the clean route in 4,628 s, each of its rounds routing clean again. The flow gate on the final
layout (``make gate-voq_group``) passes with the rows of ``signoff/pending``:

.. code-block:: text

   voq_group:setup_slack:func                   fail, listed  worst -240.2 at SS
   voq_group:hold_slack:func                    fail, listed  worst -5.6 at FF
   voq_group:setup_slack:shift                  pass          worst 33.7 at SS
   voq_group:hold_slack:shift                   pass          worst 11.3 at FF
   voq_group:setup_slack:capture                pass          worst 1846.4 at SS
   voq_group:hold_slack:capture                 fail, listed  worst -11.1 at FF
   voq_group:router_drc                         pass          0 violations

The last detailed-route round, which clears the nets of remaining violations, did not run, since the
first call left none.

Not run on this layout: the top's sign-off, flat timing, the scan shift, BIST and reset checks on its
netlist, the top's IR check and the layout picture.

The top's bench in the sign-off command, with its list of twelve runs (``signoff run signoff/voq_group.toml
--only bench -j 3``, 698 s, on the RTL of this build and the bench that holds the two new tests):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 698 s

The project's CI checks on these builds, run by hand: the floorplan checks of both levels pass (partition 32
chains of 689 to 690 flops, top 20 chains of 1,127 to 1,128), the four-state reset check on the RTL passes
(control outputs known in all 400 cycles after reset), and the partition's early run on its placed DEF gives
SIGNOFF PARTIAL with its five checks passing (sdc 29 of 29, 946 s). The top's early run was not made.
