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

Scan shift and memory BIST on the netlist
-----------------------------------------

Both tests (``make scan-shift``, ``make bist-netlist``; ``scripts/gatesim.mk``) run the whole design flat in the
simulator's four-state mode without timing: the top's netlist, the partition's netlist in its four places, the
macro models and the kit's cell models. The final netlists did not exist when they were written, so both were
first run on netlists written from the placed databases (``make gatesim-netlists``), about 570,000 instances:
the partition placed at 13:16 and the top at 10:54.

``make scan-shift`` holds every scan enable high and runs the five test clocks at 5 ns, group k rising at k ns,
with inputs driven and outputs strobed 2 ns after each group's edge. It flushes zeros, measures each chain with
a marker bit, then loads and unloads a 0011 and a pseudo-random pattern. Every output bit must equal the input
one chain length earlier, inverted for an odd length, and the chains must hold every flop of the netlists.
``make bist-netlist`` starts every BIST through AXI4-Lite and reads the status registers.

.. code-block:: text

   group 0  chains 688 to 689 flops
   group 4  chains 1024 to 1025 flops
   flops on chains  108557  equal to the 108557 flops of the netlists  PASS
   scan shift passed: 148 chains, 108557 flops
   calendar memory    busy 0 done 1 failed 0 fail map 00000000, seen done 5396 cycles after the start ...  PASS
   memory BIST passed: 9 units, 145 macros

The shift takes 5,302 cycles and about 15 s, the BIST about 8 s. The bad inputs are copies made in
build/gatesim: netlists with chain flops changed, and a macro model with one bit stuck in one instance.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Line printed
   * - Flops 100 of chain 3 and 600 of chain 20 exchange their scan inputs (chains of 1,188 and 188)
     - ``chain   3 group 0  length 1188  <= 1200, data unchanged  FAIL  3566 bits compared, 1175 wrong``,
       and the same for chain 20 in every partition
   * - The same with flops 50 and 650
     - ``chain   3 group 0  length 1288 ... FAIL ... unknown at the end of the flush, over the limit``
   * - Scan input of flop 500 of top chain 140 tied low
     - ``chain 140 group 4  length    0 ... FAIL  no marker in 2400 cycles``
   * - Flop 300 of chain 7 left out of its chain
     - ``flops on chains  108553  equal to the 108557 flops of the netlists  FAIL``
   * - Bit 37 of u_port2 bank 3 macro 1 stuck at 1
     - ``partition 2        busy 0 done 1 failed 1 fail map 00002000 ... FAIL``
   * - Bit 200 of downlink buffer 1 bank 0 half 1 stuck at 0
     - ``downlink buffer 1  busy 0 done 1 failed 1 fail map 00000020 ... FAIL``
   * - Bit 5 of the calendar macro stuck at 1
     - ``calendar memory    busy 0 done 1 failed 1 fail map 00010000 ... FAIL``
   * - A fault named for an instance that does not exist
     - ``bist-netlist: no macro instance ends in u_port7.u_buffer.g_bank[3].g_macro[1].u_sram.u_macro``
   * - No final netlist
     - ``scan_shift: no netlist build/uplink_port/final.v``

The simulation has no timing, so it checks the order of the staggered edges but not the hold paths that
they make; those are timed by the sign-off command and the flat timing below.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` (``scripts/flat_timing.tcl``) times the top's netlist with each of the four partition
instances given the partition's own netlist and parasitics (``read_spef -path u_portK``), one session for each
mode and corner (SS, TT, FF), with propagated clocks, the modes' constraints and the 10% derate on the macros'
typical views. It prints worst setup and hold slack, total negative slack and failing endpoints for each
mode and corner, and fails on any negative slack and on anything it could not read: a missing netlist or
parasitics file, a partition that links as an empty box, a cell with no timing view, a net without
parasitics, an SDC object that is not found, an unclocked register or ideal clocks.

It was first run on netlists written from the placed databases, with ideal clocks and parasitics estimated
from the placement, where it reproduced the flow's -33.7 ps on ``ul<k>_ready`` into ``out_stomp`` at SS.
Those figures rest on no tree and no extraction and are not results. The bad inputs are in
build/flat_timing/bad; each exited non-zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Line printed
   * - The partition's ``ul_ready`` input buffer replaced by six delay cells
     - ``SS func setup worst -555.0 ps, total -1071747.8 ps, 2096 of 241545 endpoints failing >= 0 ps FAIL``
       (39.3 PASS before)
   * - A partition parasitics file that does not exist
     - ``SS func parasitics no file ...: wires count as zero every loaded net annotated FAIL``
   * - A partition parasitics file with one net renamed
     - ``parasitics ... 4 warnings ... FAIL``
   * - The top's parasitics given as the partition's
     - ``parasitics cannot read ...: [ERROR STA-1644] ... FAIL``
   * - A partition netlist with ports only
     - ``netlists 161458 cells, 134812 timed; ... 4 instances wrong ... FAIL``, then ``u_port0 is an empty box``
   * - The top's netlist with ``u_port1``'s ``clk`` unconnected
     - ``clocks ideal, 22050 register clock pins unclocked; ... FAIL``
   * - A netlist that does not exist
     - ``netlists cannot read ... [ERROR ORD-2008] ... FAIL``

Layout metrics
--------------

``make check-layout-LEVEL`` (``scripts/check_layout.tcl``) reads a level's database (``CHECK_DB``, by default
its final one) and prints the SLVT share of the standard cells (taps, fill and decap left out; limit 28%), the
area share of the cells that hold repair inserted, for each mode (limit 7%; where the flow repairs all modes
at once, the total stands for each), the clock insertion at SS (the plan's 300 ps inside the partition and
500 ps for the whole) and, at the top, the spread of the port registers' clock arrival about the mean at SS, TT
and FF (34 ps, 5% of the period). At the partition level the port registers' spread is the sign-off command's
clocks check and is not repeated here. The bad inputs are copies in build/checks_layout/cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Line printed
   * - The placed DEF with 7,500 RVT cells renamed to SLVT
     - ``SLVT share 29.97%, 26588 of 88723 cells ... <= 28.0% of cells FAIL``
   * - Hold cells tripled, no records
     - ``hold buffers func 7.06%, 13399 hold cells of all modes; no record hold_repair_func.txt, so the total
       stands ... FAIL``
   * - A func record with one name that is not in the database
     - ``hold buffers func 2.47%, 4470 cells in hold_repair_func.txt, 1 of them not in the database ... FAIL``
   * - A delay cell on the clock leaf of the partition's latest register
     - ``clock insertion max 913.4 ps at u_drain.g_entry[2].stored_length[12]$_DFF_P_/CLK`` (733.1 without it) FAIL
   * - A top whose partition models predate the partition's tree
     - ``insertion, partitions not measured: uplink_port_SS.lib gives 0.00000 ps inside at u_port3/clk ... FAIL``
   * - A delay cell before ``u_port3/clk`` on a balanced test tree
     - ``port registers SS ... farthest +137.9 (u_port3/clk) ... FAIL`` (+17.4 PASS without it)
   * - A delay cell on the leaf of a ``dl0`` input register
     - ``port registers SS ... farthest +169.8 (g_downlink[0]...arrival_data[25]$_DFF_P_/CLK) ... FAIL``
   * - The top's DEF with ``u_port3`` moved 2.16 um east
     - ``partition channels channels 11.96, 11.96, 14.12 um, 1 wrong ... FAIL``
   * - No final database
     - ``cannot read the design: no file build/voq_group/final.odb``, exit 1

IR drop at 1.25 times the workload
----------------------------------

``make ir-LEVEL`` (``scripts/ir.mk``, ``scripts/ir/``) takes the workload run's activity from the bench (a SAIF
file over the run's measured window and each macro's access count), matches every register of the level to
its RTL name, sets each instance's power times 1.25 (the macros at the specification's figures by their
measured access rate), and analyses the VDD and VSS grids from the bumps (the top) or from the feet of the
top's stacks on the partition's straps (the partition). The shift model toggles every flop once a shift
cycle and takes each group's charge over its own 1 ns. Limits: 2.0% of the supply at the top and 1.0% in a
partition, at SS (0.63 V). It fails if fewer than 99% of the registers are matched, if the analysed total
differs from the power set by over 0.5%, or if a source misses a strap of its net.

It was first run on the partition's clock-tree database and the top's placed database (no tree), which are
not results; the figures on the routed levels are in the run records. The bad inputs are copies under
build/ir/bad; each exited non-zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Line printed
   * - Partition with the VSS stacks from M2 to M5 removed over 60 x 60 um of macro rows
     - ``func VSS: the analysis stopped (PSM-0069) ... Cut off from the main part of net VSS ...``
   * - Partition with the VSS stacks removed over 60 x 50 um of the south strip
     - ``uplink_port func VSS drop 72.70 mV 11.54% limit 1.00% (6.3 mV) FAIL`` (0.96% PASS before)
   * - Partition at three times the 1.25 times load
     - ``uplink_port func VSS drop 18.20 mV 2.89% limit 1.00% (6.3 mV) FAIL``
   * - Top with every second VDD M8 strap removed
     - ``func VDD: the analysis stopped (PSM-0069) ... Cut off from the main part of net VDD ...``
   * - Top with the partition powers tripled
     - ``voq_group shift:u_port1 VDD drop 22.00 mV 3.49% limit 2.00% (12.6 mV) FAIL`` (1.16% PASS before)
   * - A bench scope that is not in the dump
     - ``activity: macros under voq_group_tb/missing/u_port0 count no window cycles``
   * - A SAIF file cut after 200,000 lines
     - ``voq_group_tb/dut/u_port1: only 3 of 22018 registers found in the workload's activity``
   * - The bump list moved 3 um east
     - ``102 of 102 VDD sources in build/ir/bad/bumps_shifted.txt miss the straps of VDD``
