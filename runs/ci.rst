CI in a fresh clone
===================

We ran ``.ci/run`` once in a fresh clone of commit 2b47112, with an empty home folder and no sign-off lock
folder beside it, before landing. It took 52 minutes of wall time (205 minutes of processor time), the
sign-off command's bench and mutants at both levels running beside the flow.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Flow of both levels through placement
     - passed: synthesis, floorplan, power grid, scan, placement, abstract of the partition
   * - Flow gates
     - passed, with the misses listed under flow/ keys in ``signoff/pending``
   * - Equivalence of the placed netlists with the RTL
     - both proved (20 s and 15 s)
   * - ``signoff --early`` on both placed levels
     - SIGNOFF PARTIAL, nothing failed
   * - Floorplan and scan targets, reset check
     - every target met; no control output unknown after reset
   * - Sign-off, voq_group: lock, design, bench, mutants
     - bench 16 of 16; mutants 23 of 30 and 13 of 20, under the bars of 26 and 14
   * - Sign-off, uplink_port: lock, design, bench, mutants
     - the bench did not build: the partition's configuration named only its own macro's model, while its
       bench, the top's, builds the downlink and calendar macros too

The lock check was not applicable in this clone (no lock folder beside it); CI has one. After the run the
partition's configuration and design file name the top's macros and their models, and its bench passes
(15 of 15 items, 863 s, every partition instance tested where it stands), and its mutants pass both bars
(1,361 s). The top's mutant figures are listed in ``signoff/pending``.
