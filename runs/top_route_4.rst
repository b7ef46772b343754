Top route 4: the crossbar's output inverters to the outer partitions fixed at the crossbar
=========================================================================================

On 2026-12-23 from 11:10 to 11:50, the top ``voq_group`` taken from its floorplan through global route by
``make groute-voq_group`` at THREADS=8, in a worktree of commit 142a95c with the change below, on the
partition's views of that commit. The reference is the main build of 142a95c without the change, run beside
it from the same views. Slack is the flow's own at SS and FF with 5% derate, on global-route parasitics.

Cause
-----

On the layouts of Sign-off 6, the worst top path ran from the crossbar's output register
``u_crossbar.g_out[0].captured[227]`` at (449.9, 27.0) um to partition 0's ``in_data[227]`` at (74.5, 100.2) um.
The placer had put the bit's output inverter beside its repeater in channel 1, at (206.6, 109.1) um, and
repair led the bit there from the register through ten buffers, west along the band's lower rows and through
the pin channels of downlink buffer 1. Those buffers took 580 ps of the 450 ps that the top keeps for the
crossing (-199.3 ps at SS).

.. code-block:: text

   u_crossbar.g_out[0].captured[227]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   0.7038
   rebuffer16096/Y (BUFx4f_ASAP7_75t_SL)   57.8 fF                     0.8658
   rebuffer70601/Y (BUFx2_ASAP7_75t_SL)                                1.0689
   _091253_/Y (INVx13_ASAP7_75t_R)                                     1.2197
   bus_repeater_u_port0_in_data_227_1679/Y (BUFx12f_ASAP7_75t_R)      1.2473
   u_port0/in_data[227] (uplink_port)                                  1.2832

Change
------

Each output inverter of the buses to partitions 0 and 3 was fixed at the crossbar's west or east edge, in a
column 7.6 um wide in the rows above the buffer macros, and only the kept nets (inverter to repeater, repeater
to pin) were held to M6 and M7.

Result
------

.. list-table::
   :header-rows: 1

   * - Global route
     - Without (main build)
     - With the fixed inverters
   * - Overflow markers
     - 15,570
     - 14,967
   * - Setup at SS, func (ps)
     - -273.4
     - -429.5
   * - Setup at FF, func (ps)
     - met
     - -132.9 (25 ends)
   * - Worst path
     - downlink buffer 1's read register to ``g_out[1].captured``
     - downlink buffer 0's ``flit_bank`` to ``g_out[1].captured``

The crossbar's registers to partition 0 no longer led the list, but the inverter columns took the rows above
the macros at both of the crossbar's edges (up to row 336), and the crossbar's 2,048 output registers were
pressed into x = 387 to 462 um and y = 5 to 73 um (365 to 516 um and 6 to 94 um before). The paths from the
downlink buffers into the crossbar, already the second class of misses, lost a further 156 ps. The change was
not taken. Both classes cross the band over about 350 um, so they need a plan for the crossbar's place and its
buses together, not a fix to one side.
