Gate-level bench 1: a first flit held into the last window cycle
================================================================

The sign-off command's gate-level check of the top, on the synthesized and the final netlist of the main
build, failed one run, ``reset_axi``, from all four starts (seeds 1 to 3 and all ones). The RTL run passed.
Every start failed at the same place, after the test-mode phase's core reset:

.. code-block:: text

   BENCH FAIL cycle 6026 (4085967): ul0: ul_eop 1 on flit 0 of frame 651 (downlink 0, uplink 0, queue 1, 80 bytes)
   BENCH FAIL cycle 6600 (4475139): counter at 4120 reads 27, expected 28 to 28
   BENCH FAIL cycle 6611 (4482597): counter at 4124 reads 17803, expected 17883 to 17883
   BENCH FAIL cycle 6644 (4504971): counter at 4130 reads 1, expected 0 to 0

Cause
-----

We rebuilt the gate-level bench from the command's own command lines in a scratch folder, with a probe bound
into ``uplink_port`` and the bench, and ran the RTL the same way. The partitions are RTL in this check, and no
input register of a partition took a value other than its pins held in the cycle before the edge, so the
clock muxes and the test-mode reset bypass played no part. Every port of the top matched the RTL run up to
493 ns, where ``ul_ready`` first differed. The bench's random ``ul_ready``, ring and payload all draw on one
random stream, and the gate-level model runs those processes in another order, so its runs see other
``ul_ready`` patterns than the RTL runs. The frame count before the first drain (19 against 24) differs for
that reason alone.

Frame 651 (two data flits, ``DRAIN_RATE`` 0x10) was presented at L 3 with ``ul_ready`` low at L 3 and 2 and
high at L 1. The drain engine turned the held ``ul_sop`` flit into a closing flit in the last cycle
(``ul_sop``, ``ul_eop`` and ``ul_stomp`` together). The MAC took it, and the partition counted a truncation
and discarded the frame's second flit. The interface withdraws an untaken ``ul_sop`` flit and presents the
frame again in a later slot. The RTL fails the same way in func mode with ``ul_ready`` low from L 60 to 2
and high at L 1. The eight runs of the bench with random or windowed ``ul_ready`` passed on the RTL from 30
seeds each (240 runs) and never met that pattern.

Fix
---

Commit a6b536c drops ``ul_valid`` in the last window cycle when the held flit is a ``ul_sop`` flit of a frame
with more than one data flit. The engine then rewinds as after any first flit left untaken by the window.
The interface and the plan state when ``ul_valid`` may fall. Commit 424f4cf ends ``slot_close`` with that
case on all four uplinks, which fails on the old RTL with 20 errors at seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (ad705f6)
     - After (424f4cf)
   * - ``reset_axi`` at gate level, synthesized and final netlists, four starts each
     - 8 of 8 fail, 4 errors each
     - 8 of 8 pass
   * - All twelve runs at gate level, synthesized and final netlists, four starts each
     - 88 of 96 pass
     - 96 of 96 pass
   * - ``slot_close`` on the RTL, seeds 1 to 3
     - 20 errors each (with the new case)
     - pass, 3,451 cycles (2,875 before the new case)
   * - ``make bench-rtl`` (four-state simulator, seeds 1 and 2)
     - 
     - 0 of 22 runs failed

Not checked
-----------

The partition's netlists and layout are those of Sign-off 6, built before the fix, so its equivalence and
its own gate-level check need a rebuild of the partition. The top's gate-level runs here used the top's
netlists of the main build with the partitions as RTL, as the command does, and were not run through the
sign-off command. Coverage and mutants were not rerun.
