Floorplan and reset checks
==========================

We have two checks of our own that the sign-off command does not make. ``scripts/check_floorplan.tcl`` holds a
placed level and the flow's settings to the floorplan and scan targets. It prints one line per target with the
measured value, the limit and PASS or FAIL, and exits non-zero on any failure or anything it could not
measure. ``tests/reset_check/reset_check_tb.sv`` starts the top from unknown with the clocks running, applies
both resets and fails if a control output is unknown (X or Z) in any of the 400 cycles after them. Each was
run on the good input that exists and on bad copies of it, through the make targets ``check-floorplan-LEVEL``
(``CHECK_DEF`` picks another DEF) and ``reset-check-STAGE``.

Floorplan check on the partition
--------------------------------

The input is the partition's first placed DEF, ``build/uplink_port/place.def`` of 07:14. Every target is met:

.. code-block:: text

   $ make check-floorplan-uplink_port
   level uplink_port (partition), build/uplink_port/place.def, not routed
   utilization        62.75%, cells 16518 and macros 44943 over 97941 um2, setting 62    60.0-64.0%, setting 62           PASS
   keep-outs          0 inside, nearest cell 1.09 um (x), 1.08 um (y)                    halo 1.08 x 1.08 um, none inside PASS
   pin sides          1207 ports, 0 off their edge                                       north ul_*; south *              PASS
   centre pins        clk, farthest 0.01 um from the centre                              south, within 9.82 um            PASS
   macro orientation  32 memories, 0 wrong, narrowest channel 15.12 um                   R0 or MY, 15.12 um channel       PASS
   routing layers     settings M2-M5, not routed yet: settings only                      signals M1-M5                    PASS
   scan chains        32 chains, 23713 scan flops, 741 to 742                            <= 1200, spread <= 7             PASS
   all targets met

Most bad inputs are copies of that DEF in ``build/checks/cases_part/``. Orientations and pins were edited in
the DEF text, and the flop and the chains were moved and joined in the database and written out again. The
routing-layer case ran the good DEF against a copy of the settings, and the utilization case is an earlier
trial placement. Each fails the one target it breaks and no other.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Line printed
   * - Memory ``g_bank[0].g_macro[1]`` turned from R0 to R180
     - ``macro orientation  32 memories, 1 wrong ... FAIL``, then ``u_buffer.g_bank\[0\].g_macro\[1\].u_sram.u_macro R180``
   * - Memory ``g_bank[0].g_macro[2]`` turned from MY to R0, a legal orientation with its pins against the
       back of its neighbour
     - ``macro orientation  32 memories, 1 wrong, narrowest channel 0.00 um ... FAIL``, then
       ``u_buffer.g_bank\[0\].g_macro\[2\].u_sram.u_macro R0, pins face west with 0.00 um clear``
   * - ``in_valid`` moved to the north edge
     - ``pin sides  1207 ports, 1 off their edge ... FAIL``, then ``in_valid on north, expected south``
   * - A flop placed 0.54 um west of an R0 memory, inside its 1.08 um halo
     - ``keep-outs  1 inside, nearest cell 0.54 um (x), 1.08 um (y) ... FAIL``
   * - Chains 1 and 2 stitched onto the end of chain 0
     - ``scan chains  32 chains, 23713 scan flops, 0 to 2223  <= 1200, spread <= 22  FAIL``
   * - ``clk`` moved 78 um west along the south edge
     - ``centre pins  clk, farthest 78.17 um from the centre  south, within 9.82 um  FAIL``
   * - The settings' top routing layer raised to M6 (in a copy of the settings)
     - ``routing layers  settings M2-M6, not routed yet: settings only  signals M1-M5  FAIL``
   * - The trial placement of 06:32, on an outline that the flow has since grown
     - ``utilization  64.88%, cells 14955 and macros 44943 over 92328 um2, setting 62 ... FAIL``
   * - A DEF that does not exist
     - ``cannot read the design: ORD-0003``, exit 2

On an earlier trial placement, a DEF cut short and one with a misspelt keyword each stopped the DEF reader
(ODB-0421), and the check exited 1. A DEF without its PINS section failed pin sides, centre pins and scan
chains, and a DEF read without the memory's LEF stopped the reader. None of them passed a target.

Floorplan check on the top
--------------------------

The top is not placed yet. Its rules were run on a layout made for the purpose in
``build/checks/top/``, with an abstract of the partition (written from its trial placement) four times, the 17
memories as two facing pairs per downlink buffer and the calendar macro at the west end, every top port, and
16 top chains of 10 flops. The top's LEF list had the partition's abstract added.

With the top's settings as they are, two targets cannot be measured, because the settings give no halo and no
pin channel. This is the result that the top will get until its floorplan settings exist:

.. code-block:: text

   keep-outs          not measured: flow/voq_group/settings.tcl sets no MACRO_ROWS_HALO_X halo > 0, no row or cell in it   FAIL
   macro orientation  not measured: flow/voq_group/settings.tcl sets no MACRO_PIN_CHANNEL R0 or MY, pins facing the channel FAIL
   2 targets failed

With a halo of 1.08 um and a channel of 15.12 um added to a copy of the settings, every target is met
(5,595 ports, channels 12.00 um, 16 chains of 10 flops and 128 chains through the partitions). The bad
copies:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Line printed
   * - ``u_port3`` moved 8 um east
     - ``partition channels channels 12.00, 12.00, 20.00 um, 1 wrong ... FAIL``, then
       ``20.00 um between u_port2 and u_port3``
   * - ``u_port1`` mirrored (MY)
     - ``partition channels channels 12.00, 12.00, 12.00 um, 1 wrong ... FAIL``, then ``u_port1 MY``
   * - ``ring_out_valid`` moved to the west edge
     - ``pin sides  5595 ports, 1 off their edge ... FAIL``, then ``ring_out_valid on west, expected east``
   * - ``scan_in[5]`` and ``scan_in[37]`` wired to each other's partition
     - ``scan chains ... FAIL``, then ``chain 5 of group 0 passes u_port1/scan_in[5] and 0 top flops``
   * - One net given an M2 wire
     - ``level voq_group (top), ..., routed``, and ``routing layers  settings M2-M7, wires left to the sign-off
       routing check ... PASS``

Reset check
-----------

.. code-block:: text

   $ make reset-check-rtl
   read of 0x0000: data 564f5147, response 0
   read of 0x4000: data 01000020, response 0
   reset check passed: control outputs known in all 400 cycles after reset

Seeds 2 and 3 (``RESET_CHECK_SEED``) pass too. On the netlists (``make reset-check-synth``) the run passes with the same lines. That
run used the partition's synthesized netlist from the flow (LVT, RVT and SLVT cells) and a trial synthesis of
the top in RVT cells, because the flow has not yet synthesized the top. ``make reset-check-final`` fails,
because no final netlist exists yet (``build/uplink_port/final.v`` cannot be read).

For the bad input, a copy of the RTL had the reset of ``axi_bresp`` removed from ``axi_frontend``. The bench
names the output in its first unknown cycle and fails:

.. code-block:: text

   axi_bresp is xx in cycle 1 after reset
   400 unknown control outputs in 400 cycles after reset

The run also fails when one of the design's own assertions fires after reset. On an intermediate RTL the free
page count of every partition stayed unknown after reset, and ``no_double_free`` fired from the first cycle.
The RTL of 07:12 passes.

Not yet run: the floorplan check on a placed or routed top and on a routed partition, and the reset check on
the flow's top netlist and on either final netlist.
