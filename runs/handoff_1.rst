Hand-off 1: views, pin orders and IR maps of the final layouts
==============================================================

On 2026-12-23 from 03:10 to 04:20, two threads, in a build folder of its own that started as a copy of the
main build's ``uplink_port`` and ``voq_group``: the layouts of the clean rebuild of commit 4bb11f4
(Sign-off 5). At commit 0e1ffe5 every stage key of both levels matched the copied ones but the
top's GDS stage, whose key holds the absolute paths of its LEF and layout inputs, so it ran again in the new
folder (32 s). Its GDS differs from the main build's in 4,848 bytes, which we take to be the structures'
dates; the two were not compared further. The workload run's activity (``build/ir/activity``, 20:34 on
2026-12-22) was copied too.

Views
-----

``make handoff`` wrote both levels' views into ``build/handoff/`` (first 03:42 to 03:47, again 04:00 to
04:04 after the change below). Each of the top's three corner sessions takes about a minute, extraction 25
to 29 s of it.

.. code-block:: text

   voq_group    voq_group.gds 537 MB, .lef 0.9 MB, .v 18.9 MB, _SS/_TT/_FF.spef 459 MB each,
                _SS/_TT/_FF.lib 12.7 MB each, _func/_shift/_capture.sdc 16,679 / 14,193 / 14,041 lines
   uplink_port  uplink_port.gds 173 MB, .lef, .v, _SS/_TT/_FF.lib (the flow's views), _SS/_TT/_FF.spef
                235 MB each, flat SDC of each mode
   pin order check: PASS, 513 ring bits abut west to east, 5603 pins on their edges

The first top models were written straight after the extraction, and the session's log said that the timer
sees no wires until a SPEF file is read back. With the SPEF read back in the hand-off script the models
changed:

.. list-table::
   :header-rows: 1

   * - Entry at the smallest slew and load
     - SS without wires
     - SS with wires
     - TT
     - FF
   * - ``voq_group``, clock to ``ul0_valid``
     - 678.1 ps
     - 782.1 ps
     - 587.9 ps
     - 482.6 ps
   * - ``voq_group``, setup of ``dl0_valid``
     - 256.3 ps
     - 440.9 ps
     - 355.8 ps
     - 311.8 ps

A second SS model of the top, written from the committed constraints with their ``set_driving_cell`` lines
and the same SPEF, differed from the hand-off's by less than 0.5 ps in 32,939 of its 32,940 table entries
(12.9 ps in one entry of ``ul2_data[215]``). The drivers are left out all the same.

The partition's views, which the flow's view stage wrote and the top's layout read, have the same fault:
that stage extracts and writes the model without reading the wires back. A model written from the same
database with its SPEF read back, in a scratch session:

.. list-table::
   :header-rows: 1

   * - ``uplink_port`` at SS
     - flow's view (no wires)
     - with the extracted wires
   * - clock to ``ul_valid``
     - 359.7 ps
     - 541.3 ps
   * - setup of ``in_valid``
     - 202.3 ps
     - 323.1 ps

The hand-off gives the partition's views as the top read them, and the integration notes say how far
they are optimistic. Every flow stage that extracts has the same message in its log (detailed route, ECO,
finish, at both levels), so the repair after routing, the final reports and the flow gate's slack
figures see no wires either; sign-off and flat timing read SPEF files and are not affected. Not changed
here: the fix is to read the SPEF back (or to hand the extraction to the timer) in those stages, and it
changes the views that the top is laid out with, so both layouts have to be run again after it.

Sign-off checks of the views
----------------------------

``signoff run signoff/voq_group.toml --only macros,corners --out build/signoff/handoff-check -j 2`` (03:11
to 03:41):

.. code-block:: text

   PASS  macros   15 of 15 items passed, 958 s
                  note: fakeram_256x128 is not placed at this level, so its views were not compared
   PASS  corners  14 of 14 items passed, 1774 s
                  note: one set of RC rules serves the slow and the fast corner
   SIGNOFF PARTIAL voq_group (not signed off): 2 passed

Among them ``lef/uplink_port``, ``liberty/uplink_port`` and ``model/uplink_port`` (0 differences) and
``files/SS``, ``files/TT``, ``files/FF`` (0 files that don't suit their corner). The top's own views have
no level above them to be checked by the command.

Pin orders
----------

The table has 5,603 pins. Downlinks and the ring are in bit order. The uplinks are not: their pins follow
the partition's, whose pin placer put ``ul_data`` in no order (``ul0_data[110]`` westmost, the control
pins at order 144 to 163 of 523). The check was run on a copy of the table in which ``ring_out_data[5]``
and ``ring_out_data[6]`` were exchanged:

.. code-block:: text

   $ tclsh scripts/pin_order_check.tcl /tmp/pin_order_bad.txt
   pin order check: FAIL, 2 faults in /tmp/pin_order_bad.txt
     ring_in_data[5] at y = 106.5240 um on M4, ring_out_data[5] at y = 107.4840 um on M4
     ring_in_data[6] at y = 107.4840 um on M4, ring_out_data[6] at y = 106.5240 um on M4
   exit 1

An empty table fails with ``no pins`` and a missing one with Tcl's error, both exit 1.

IR on the final layouts
-----------------------

The IR check had only run on placed and clock-tree databases, because the extraction refused the routed
ones for their route faults. It now keeps the result despite them, as the flow's own extraction does.
``make ir-uplink_port`` and ``make ir-voq_group`` ran first at 03:47 to 03:52. Like the views, that run's
power counted no wires; with the extraction handed to the timer they ran again at 03:53 to 03:59, and a
third time at 04:06 to 04:11 with the same figures and the same pictures, byte for byte. Each run takes
under three minutes a level. At 1.25 times the workload and in the shift model, against 1.0%
(partition) and 2.0% (top):

.. list-table::
   :header-rows: 1

   * - Map
     - Power, no wires
     - VDD / VSS, no wires
     - Power
     - VDD / VSS
   * - ``uplink_port`` func
     - 106.7 mW
     - 0.72% / 0.63%
     - 127.7 mW
     - 1.12% / 0.88%
   * - ``uplink_port`` shift
     - 130.2 mW
     - 0.69% / 0.68%
     - 182.9 mW
     - 1.02% / 0.98%
   * - ``voq_group`` func
     - 602.3 mW
     - 4.41% / 3.90%
     - 787.9 mW
     - 8.90% / 7.83%
   * - ``voq_group`` shift, partitions' windows
     - 153.0 mW
     - 0.82 to 0.97% / 0.80 to 0.86%
     - 205.7 mW
     - 1.14 to 1.37% / 1.12 to 1.21%
   * - ``voq_group`` shift, the top's window
     - 185.7 mW
     - 3.59% / 3.13%
     - 323.6 mW
     - 7.38% / 6.86%

.. code-block:: text

   uplink_port  func           VDD  drop   7.07 mV  1.12%  limit 1.00% (6.3 mV)  FAIL  127.7 mW, worst pin input15746 at 114.6 1.4 um
   uplink_port  shift          VDD  drop   6.42 mV  1.02%  limit 1.00% (6.3 mV)  FAIL  182.9 mW, worst pin rebuffer11849 at 98.8 252.4 um
   voq_group    func           VDD  drop  56.10 mV  8.90%  limit 2.00% (12.6 mV)  FAIL  787.9 mW, worst pin rebuffer9783 at 582.8 7.3 um
   voq_group    shift:top      VDD  drop  46.50 mV  7.38%  limit 2.00% (12.6 mV)  FAIL  323.6 mW, worst pin rebuffer9783 at 582.8 7.3 um

The wires count: at the workload the partition draws 102.1 mW in this model (85.3 mW without them), and
the top 630.3 mW with its partitions (481.8 mW). The top's figures on the routed layout are therefore worse
than those on its placement (6.44%, Top IR 1), where the placement's wire estimate did reach the
timer. The worst pins are again in the band's bottom rows, in the pin channel of downlink buffer 2. The top's
drop at the partitions' pins is at most 1.40% (VDD) and 1.37% (VSS) in func, so with the partition's own
1.12% and 0.88% a partition's cells see 2.52% and 2.25%, within the specification's 3%; the top's band cells
see up to 8.90%. The maps are ``doc/images/ir_*.png``, drawn by ``scripts/ir/ir_map.py`` from the check's
tables.

Figures read from the final layout and existing reports
-------------------------------------------------------

From the top's final database in a scratch session: die 832.572 x 605.610 um; partitions at x = 5.424,
213.840, 422.256 and 630.672 um, each 196.452 x 500.040 um from y = 100.170 um; the six clock-root muxes
(the OA222 cells on ``test_mode``) at x = 410.130 to 420.390 um, y = 3.240 um. Pin spans are those of the
pin table.

For the integration notes, from the sign-off reports of the runs of Sign-off 5 (the partition's
repeated whole run and the top's whole run): partition clock latency 417.1 ps, skew 83.2 ps, port skew
34.4 / 29.1 / 26.9 ps at SS / TT / FF, mean port-register arrival 417.1 / 335.2 / 293.3 ps, and its
command IR 0.46% (2.93 mV); top clk_core mean port-register arrival 573.3 / 452.1 / 389.2 ps, clk_axi
563.5 / 438.0 / 370.0 ps.

What failed or was not checked
------------------------------

- The IR check misses at both levels on the final layouts: the partition by 0.12% in func and 0.02% in
  shift, the top by a factor of four in the band.
- The partition's views and the flow's post-extraction timing reports are timed without wires (above).
- The uplink pins are not in bit order. The pin check does not judge order along an edge, only the ring's
  abutment and the edges.
- The three SPEF files of a level hold the same RC, since the kit has one set of rules.
- The flat SDC files were not read back by another timer, and the hand-off GDS was not compared with the
  main build's beyond its size and bytes.
- No whole sign-off was run.
