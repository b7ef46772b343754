Partition placement 2: the uplink stage rebuilt, and a north strip tried
=========================================================================

After placement 1 the drain's output stage was rebuilt so that ``ul_ready`` only selects the next value of
the uplink's flag registers and enables the data register (commit 6b7b589). We placed the partition twice
on that RTL: once with the committed flow, and once with the twelve flag registers and ``ready_taken`` held
in a 24 um strip along the north edge, beside the ``ul_*`` pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ps)
     - Total negative (ps)
     - Failing endpoints
   * - Placement 1 (old output stage)
     - -142.9
     - -5,780
     - 73
   * - Rebuilt stage, committed flow (trial placement)
     - -67.4
     - -428
     - 14
   * - Rebuilt stage, flags held in a north strip
     - -247.9
     - -65,676
     - many

With the rebuilt stage the misses are ``ul_ready`` into the flag registers (``out_stomp`` at -67.4 ps,
``out_empty``, ``out_sop``, ``out_filler``, ``out_valid``, ``out_end`` between -25 and -40 ps) and three
bits of ``u_buffer.quiet_count`` (-7 to -18 ps). The placer puts the flag registers about 380 um south of
the pin, and synthesis left four gates after ``ul_ready``, because without wires it saw positive slack.

Holding the flag registers in the strip made it worse. Their select logic stayed in the south with the
drain state that feeds it, so ``ul_ready`` ran south and back (-247.9 ps on ``out_stomp``), and
``ready_taken``, now in the strip, drove the drain's bookkeeping across the partition (-162 ps). We reverted
the strip. The fix that follows from this run is in synthesis: keep ``ul_ready`` as the last select of each
flag register, and then hold each register with its select gate beside the pins. It is listed as open.
