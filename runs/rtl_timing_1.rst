RTL timing 1: the top's downlink inputs, the partitions' ready and the drain's output decision
==============================================================================================

Three setup classes of the sign-off runs were traced to the RTL and changed there (commits 55b26f1 to
33f11d1; the layouts below were built from 81560cb, and 33f11d1 only moves declarations). Each change was
judged by ``make`` at eight threads in a build of its own: the top through global routing with the
partition's views of the main build (``VIEWS_AS_THEY_ARE=1``), and the partition through global routing.
No sign-off run, flat timing run or detailed route was made on the changed RTL.

Causes
------

- Top, ``dl<k>_valid`` into the downlink buffers (-296.3 ps on 2,636 ends, Sign-off 5). The valid,
  the take, the arrival clock gate's enable and the header's length check shared the cycle after the 305 ps
  input budget. Before hold repair the clock-tree database already missed by -159.8 ps from ``dl0_data[9]``
  into ``arrival_legal``, and the global route by -330.0 ps.
- Flat timing, ``u_port2/in_ready`` into the crossbar (-427.1 ps, and -282.1 ps in the top's own run). The
  crossbar already registered ``in_ready``, and the path met setup by 52.7 ps on the clock-tree database. It
  failed after hold repair had put 714 ps of delay cells on its route across the band.
- Partition, ``u_drain`` into ``out_empty`` (-105.6 ps on 753 ends, Sign-off 4). The worst path
  started at a FIFO entry's frame length, behind the entry's gated clock (launched 108 ps after the capture
  register's clock), and passed the fit comparison, the display selection and the start decision. Most
  other ends started at ``ready_taken``, the one register that recorded ``ul_ready`` and selected the FIFO
  pointers for all 512 data bits, the output decision and the read credit. 424 ends were ``ul_ready`` into
  ``out_data`` itself, which this change does not touch.

.. code-block:: text

   setup/func/SS -0.29628 ns, dl2_valid to downlink buffer 2's arrival_legal, 2,636 of 47,482 ends
   u_port2/in_ready (uplink_port) 0.7548 ... 7 hold cells ... 1.4691 u_crossbar.partition_ready[2]/D  -0.2821
   setup/func/SS -0.10559 ns, u_drain.g_entry[5].stored_flits[2] to u_drain.out_empty[3], 753 of 48,355 ends

Fixes
-----

- Each downlink buffer has a port register in front of the arrival register, loaded every cycle with no
  clock gate. Only the take and the last gates of the ready register's own decision stand between a port and
  a flop. ``dl<k>_ready`` keeps its rule of the interface (120 of 128 places taken or promised): the port
  flit counts against both banks, and the arrival flit now only where it is stored.
- The crossbar counts four edges after its own reset instead of sampling ``in_ready``, which is low only in
  the partition's reset; a check holds the count to ``in_ready`` in simulation.
- The drain registers each FIFO entry's fit and too-long flags a cycle ahead on the ungated clock, records
  ``ul_ready`` in eleven registers of one value (eight for the data multiplexer's slices, one each for the
  output decision and the read credit, one for the bookkeeping), forms the read credit a cycle ahead, and
  gives ``ul_valid`` a register of its own. The cut-through path keeps its seven edges.

Results
-------

Worst setup slack at SS in func mode on each stage's database, read with the func constraints and the
flow's parasitic estimate: placement with ideal clocks, the clock-tree database with propagated clocks
before hold repair, and the global route with hold repaired. Rows named "all ends" are the flow's own
reports; the classes come from a timing query of the same database (a scratch script, not committed).
"Before" is the main build (commit 5533e25), "after" this branch.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Before
     - After
   * - Downlink inputs to the top's first registers
     - placement
     - -88.2 ps (``dl1_data[17]`` to ``arrival_legal``)
     - +14.4 ps (``dl3_valid`` to ``input_stopped``)
   * -
     - clock tree
     - -159.8 ps, 16 ends
     - +3.9 ps, 0 ends
   * -
     - global route
     - -330.0 ps, 2,069 ends
     - -63.7 ps, 99 ends (95 of them ``dl<k>_data`` to ``port_data``)
   * - ``in_ready`` into the crossbar
     - placement, clock tree
     - +93.1 ps, +52.7 ps (hold +70.1 ps)
     - no path
   * -
     - global route
     - -198.2 ps, 2 ends
     - no path
   * - The top, all ends
     - placement
     - -149.0 ps, TNS -3,952 ps
     - -0.4 ps, TNS -0.4 ps
   * -
     - clock tree
     - -162.6 ps, 125 ends
     - -68.9 ps, 69 ends (``u_port3`` configuration data into the register file)
   * -
     - global route
     - -341.9 ps
     - -330.6 ps (both the crossbar's bus into ``u_port0``)

The partition's classes, worst slack and failing ends from the same kind of query on each stage's
database (SS, func, with the constraints' 5% derate):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement before / after
     - Clock tree before / after
     - Global route before / after
   * - Into ``out_empty``
     - +21.9 / +39.2 ps
     - -6.7 / +14.7 ps
     - -211.2 / -65.2 ps
   * - Into the other flag registers
     - +28.7 / +34.3 ps
     - -3.8 / +2.1 ps
     - -156.8 / -25.2 ps
   * - From the FIFO entries
     - +22.2 / +56.7 ps
     - -4.8 / +14.7 ps
     - -179.6 / -60.4 ps
   * - From ``ready_taken`` (after: and its copies)
     - +5.7 / +21.4 ps
     - -5.6 / +20.6 ps
     - -211.2 / -121.7 ps
   * - FIFO data multiplexer into ``out_data``
     - +34.6 / +82.8 ps
     - +2.3 / +47.6 ps
     - -158.5 / -68.8 ps
   * - Into the buffer's lookups
     - +10.8 / +24.1 ps
     - -6.4 / +8.8 ps
     - -195.2 / -135.4 ps
   * - ``ul_ready`` into ``out_data``
     - +3.9 / -2.2 ps
     - -55.7 / -28.7 ps
     - -138.0 / -69.1 ps (357 / 281 ends)
   * - ``out_data`` to ``ul_data``
     - +12.0 / +28.3 ps
     - -11.8 / -26.5 ps
     - -177.2 / -104.5 ps (209 / 67 ends)
   * - Row merge into the FIFO (``merge_select`` to ``stored_data``)
     - 
     - 
     - -184.5 / -364.6 ps (514 / 1,560 ends)
   * - The partition, all ends (the flow's report)
     - +3.9 / -2.2 ps
     - -66.6 / -28.7 ps (584 / 45 ends)
     - -191.0 / -344.9 ps (1,000+ ends both)

Every class that the change aimed at improves by 70 to 150 ps on the global route, and the drain's
``ready_taken`` and fit paths leave the worst 25 classes. The partition as a whole gets worse there, because
placement moved the FIFO and the uplink registers about 70 um north (mean y of the FIFO entries 381 um
against 313 um, of ``out_data`` 384 um against 320 um, the ``ul_*`` pins at the north edge) and the row
merge of macro row 0 18 um south. The bank data now cross about 300 um from the row merge into the FIFO in
one cycle, against about 215 um, and that class leads at -364.6 ps. The same layout shift also moved the
buffer's write data into the macros (-205.6 ps against -152.4 ps). The registered row merge, planned as the
cut-through path's eighth edge, cuts this path; both changes have to be placed together before either
figure is read as final.

Synthesis: the top grows from 70,302 to 74,586 cells and from 20,485 to 22,545 registers (the four port
registers, 2,060 flops); its longest scan chain grows from 1,025 to 1,128 flops, within 1,200. The
partition has 72,603 cells against 72,802, and 31 registers more (22,054).

The testbench passes 16 of 16 on the RTL (``signoff run signoff/voq_group.toml --only bench``), with
the line rate and acceptance at 100%; the crossing waits of the incast runs grow by one cycle (295, 85
and 74 cycles against 294, 84 and 73), the port register's. The sign-off bench is built without
``--assert``, so eleven of its tests were also run in the four-state simulator with every assertion live,
and pass, as does ``make reset-check-rtl``. Mutants of the new checks fail as they should: a crossbar count of two edges fails
``model_behind_partition``, a credit formed with the wrong bound fails ``credit_agrees``, fit flags
compared against the quotient in force fail ``fits_agree``, and a room check three rows too strict fails
``room_rule`` in the incast test. ``make lint`` gives the six warnings of the main branch and no more.

What is open
------------

- Class 1 still misses by -63.7 ps after global routing. 95 of the 99 ends are ``dl<k>_data`` into the new
  port register, which placement put up to six repeaters away from its pins, and four are ``dl<k>_valid``
  into ``dl_ready``, ``input_stopped`` and ``port_take``; the capture clock of both stands 68 ps before the
  mean arrival. The port registers need a place beside the south edge's pins, which is a floorplan change.
- The partition's global route misses by -344.9 ps, worse than the main build's -191.0 ps, on the row
  merge into the FIFO (above). The partition was not taken further than the global route.
- No sign-off run, flat timing or detailed route was made on this RTL, so none of the sign-off figures
  above is replaced yet. Equivalence, mutants, coverage and gate-level simulation were not run.
