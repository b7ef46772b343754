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

Top
---

The top was rebuilt from synthesis on the partition's views of the margin build, beside the partition's
sign-off run and other jobs, so its stage times are longer than alone:

.. code-block:: text

   stage    place 179 s, tree 215, clock tree 2,021, global route 469, detailed route 4,257, ECO 2,942,
            finish 98, GDS 49
   global   16,891 overflow markers; 33,179 hold cells from the repair on the global routes
   route    0 violations; setup -357.9 ps at SS (TNS -109.5 ns), hold -50.3 ps at SS and -44.3 ps at FF
   ECO      rounds 1 to 6 kept; round 3 traded setup for hold (setup -357.8 to -382.5 ps, TNS -115.6 to
            -178.7 ns, hold -50.5 to -19.5 ps); after round 6 no end misses hold in the flow's timing, so the
            ECO's new last hold step added nothing
   final    setup -382.7 ps at SS and -22.9 ps at FF in func, -15.3 ps at SS in shift; hold met in every
            mode (+0.8 ps at FF); 175,554 cells, 88% of the core

The command's slack and electrical checks on this top (``--only slack,electrical``, 1,962 s):

.. code-block:: text

   fail setup/func/SS: -0.36303 ns, g_downlink[0].u_downlink_buffer.g_read[0].captured[310] to
        u_crossbar.g_out[0].captured[310]; 2423 of 51612 endpoints miss, by 124.6 ns in all
   fail setup/func/TT: -0.13762 ns, u_crossbar.g_out[0].captured[29] to u_port0/in_data[29]; 35 ends
   fail setup/func/FF: -0.015728 ns, the same end; 1 end
   fail setup/shift/SS: -0.004948 ns, the same end; 1 end
   hold met at SS, TT and FF in every mode, worst +0.1 ps (func, FF)
   fail slew/func/SS: 267 pins over; worst _101241_/B1 1.24 ns (at most 0.32)

The project's layout check of the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Drain fix 1
     - Drain fix 2
   * - Hold cells, all modes
     - 10.55% of cell area
     - 9.82% (34,562 cells)
   * - Insertion of the top's registers at SS
     - 675.6 ps at most, 642.8 mean
     - 673.3 ps at most, 650.4 mean
   * - Insertion of the partitions' registers at SS
     - 702.1 ps at most
     - 693.4 ps at most
   * - clk_core port registers from their mean at SS
     - +70.3 ps (u_port1/clk)
     - +47.1 ps (u_port3/clk), 49.0 at TT, 49.4 at FF
   * - SLVT share
     - 15.11%
     - 17.22%

Hold at the top is met in every mode and corner by the command, where Drain fix 1 missed by 4.4 ps (func)
and 7.0 ps (capture) at FF, and the port registers' spread is back under Sign-off 8's 51.2 ps. Setup is
worse: the worst end at SS moves from -230.6 to -363.0 ps, TT from -19.3 to -137.6 ps, and FF (-15.7 ps) and
shift at SS (-4.9 ps) now miss on one end each, ``u_crossbar.g_out[0].captured[29]`` into
``u_port0/in_data[29]``. Its path at global routing already held a 301 ps wire between two repair buffers
in the band, and the worst func end is the downlink buffers' read registers into the crossbar, both in the
class of review row L18. On the final database that wire is net ``net79956``, from ``load_slew79976`` at
(330.4, 24.0 um) to ``rebuffer94218`` at (260.6, 24.3 um): its cells stand 70 um apart in the band and its
route is 452 um long, so the route detours about six times over. Slew is over its limit on 267 pins at SS,
against 187. These are listed misses that
this layout makes worse; the causes beyond those paths were not read, and no further attempt at the top was
made in this work.

The project's checks on the final databases of both levels
----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Verdict
   * - Flat timing across the hierarchy (``make flat-timing``)
     - func setup -382.7 ps at SS (5,507 of 246,077 ends), -147.2 ps at TT (46 ends), -22.9 ps at FF
       (2 ends); shift setup -15.3 ps at SS (1 end); hold met in every mode and corner, func +5.6 ps at FF
       and +12.2 ps at TT
     - fail, listed (setup)
   * - Scan shift on the final netlists (``make scan-shift``)
     - 148 chains, 110,806 flops, all shift (21 s)
     - pass
   * - Memory BIST through AXI4-Lite on the final netlists (``make bist-netlist``)
     - 9 units, 145 macros, every unit done without a failure (14 s)
     - pass
   * - Four-state reset check on the RTL, synthesized and final netlists (``make reset-check``)
     - control outputs known in all 400 cycles after reset
     - pass
   * - Equivalence of the top's final netlist with the RTL (``make equiv-voq_group``)
     - EQUIVALENT, exit 0 after 26 s, with ``scan_en4`` at 0
     - pass
   * - IR check of the top (``make ir-voq_group``), 1.25 times the workload
     - func VDD 6.30% and VSS 6.71%; shift in the top's window 5.70% and 6.17%, in the partitions' windows
       1.16% at most; worst at the band's pin channel near x = 349 um
     - fail, listed
   * - Layout pictures (``make pictures``, ``make ir-pictures``)
     - both levels' final DEFs and IR maps, in ``doc/images``
     - 

Flat timing, which read hold misses on ``ring_out_data`` (func, -16.5 ps at FF) and into u_port3's ingress
(capture, -11.1 ps at FF) on Drain fix 1, now meets hold everywhere. The top's IR drop in func rises from
6.25 to 6.71% at the same place, a listed figure that this layout makes worse; its cause was not read.

The ECO's last hold step
------------------------

Before the top's ECO began, the step was tried on a copy of the routed top of Drain fix 1 with the
partition's new views, where the rounds had left one end at -5.6 ps at FF in func
(``g_downlink[1].u_downlink_buffer.port_data[341]``). It put one HB1 cell in front of that pin; the route
had two violations after its first iteration and none after its second, and was then stopped in its
single-threaded phase on the outer buses' nets, so its extraction and timing were not reached. A first form
of the step, ``repair_timing -hold -allow_setup_violations`` over the whole design, inserted 31,093 hold
cells at a 6 ps margin and 21,073 at a margin of 0 for the same one end, and was dropped. On the partition
the step finds no end and its ECO gives the same parasitics as before.
