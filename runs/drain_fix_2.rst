Drain fix 2: both levels rebuilt with the read side's lookup of a newly opened slot
===================================================================================

On 2026-12-25 both levels were rebuilt at THREADS=8 on the RTL of commit f117823, which changes one line of
the drain engine. The failing case: ``DRAIN_RATE`` 0x10, ``SLOT_CYCLES`` 19, ``GUARD_CYCLES`` 8 and two
calendar entries for queues 6 and 13 on uplink 0. Queue 13's slot drops a frame too long for the window,
and the read side waits in its stop states for queue 13's head to settle when queue 6's next slot opens.
There the lookup followed the stored target queue, which takes the slot's queue one edge later, so queue 6's
waiting frame missed the first window cycle. The lookup now takes the slot's queue whenever a slot is open.

The bench
---------

The new directed run ``slot_after_drop`` builds the case from the interface's rules and checks every cycle
of three windows, the start cycle of each frame and the queues' counters. A frame of eight data flits is sent
first, so that the deferred frame's header lies in bank 7; without it the old RTL passed the sequence, which
was found by probing the RTL, not from the specification.

.. code-block:: text

   old RTL, seeds 1 and 2    BENCH FAIL 4 errors, exit 1
     ul0: eligible cycle with ul_ready high and no transfer (L 11): first flit of frame 3 (downlink 0,
     uplink 0, queue 6, 576 bytes) due
   new RTL, seeds 1 and 2    BENCH PASS, 2,811 cycles
   make bench-rtl            28 of 28 runs pass (1 min 43 s)

The run fails and passes the same in Verilator, built with the IR check's options, not the sign-off
command's. The command takes at most twelve bench runs, so its lists at both levels are unchanged and the
new run is in ``make bench-rtl`` only.

Partition
---------

.. code-block:: text

   stage    synthesis 23 s, place 277, tree 47, clock tree 236, global route 316, detailed route 190,
            ECO 154, finish 82, GDS and views 80
   cells    101,033 after routing, 63% utilization, SLVT 13.50%, hold cells 6.43% of cell area
   clock    insertion 434.6 ps at most, 399.4 ps mean, at SS (project's layout check)

Its flow gate passed with setup +0.4 ps and hold +2.6 ps, and the command's slack check then missed setup by
5.6 ps on 52 ``in_data`` ends. The partition's ECO now repairs with an 8 ps setup margin, which the command
reads as setup +5.4 ps and hold +6.8 ps (Partition ECO 2). That build is the partition of record:

.. code-block:: text

   gate     setup +9.3 ps at SS (func), hold +2.7 ps at FF in every mode, 0 route violations
   cells    101,023, SLVT 13.56%, hold cells 6.43% of cell area
   clock    insertion 434.6 ps at most, 399.3 ps mean, at SS
   IR       func VDD 1.30% (at the south-edge input buffers, 119.6, 1.4 um), VSS 0.93%;
            shift 0.73% and 0.84% (make ir-uplink_port, 1.25 times the workload)
   floorplan check passes (32 chains of 689 to 690 flops, channels 15.12 um)

Against Drain fix 1 the insertion falls from 459.5 to 434.6 ps and the IR drop in func from 1.44 to 1.30%;
the hold cells rise from 4.32 to 6.43% of cell area, within the 7% target.
