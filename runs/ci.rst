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

Later runs
----------

The CI run on commit 4bb11f4 took 10,024 s, close to the 10,800 s at which CI is cut off, and the one on
commit 5533e25 took 3,868 s. Most of the time went to the detailed routes of the two congested levels (the
top's alone took about 18 minutes). Both levels now route without a violation, and in this build the
partition reached GDS in 9 minutes and the top in 55 minutes at eight threads a stage, with the partition's
sign-off run beside it (Sign-off 6). ``make ci`` now prints the wall time of each of its three parts
(the sign-off command at each level, and the flow with its gate, equivalence, early and floorplan checks),
so that the next CI log gives the part times; they have not yet been read from a CI run.

The CI run on commit d5e6014 passed in 4,057 s, under the 90 minutes that CI is held to. Its part times
were not kept, because the CI log was read only for its verdict and total.
