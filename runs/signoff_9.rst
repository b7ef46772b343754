Sign-off 9: the partition's whole run on the layout of Drain fix 1
==================================================================

``signoff run signoff/uplink_port.toml -j 5 --record --out build/signoff/uplink_port`` on the partition of
Drain fix 1 (RTL of commit d85131c), from 20:34. The top's flow ran beside it at eight threads, so the
machine held 13 threads for most of the run, and used memory stayed below 20 GB.

The command's verdicts as they came in
--------------------------------------

.. code-block:: text

   PASS   lock, design 14 of 14, size, structure 7 of 7, equiv 6 of 6, lvs 7 of 7, crossings 6 of 6,
          grid 7 of 7, placement 4 of 4, rtl 6 of 6, coverage 3 of 3, power 3 of 3, macros 7 of 7,
          electrical, parasitics, ir 2 of 2, corners 14 of 14, bench 15 of 15, routing 6 of 6,
          gatesim 24 of 24 (9,399 s)
   N/A    frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL   slack 53 of 54: setup/func/SS -0.003954 ns, in_data[456] to u_ingress.flit_data[456]$_DFF_P_/D;
          3 of 48437 endpoints miss, by 0.004149 ns in all

The bench's twelve runs are the partition's list of that commit, which does not hold ``held_first`` or
``line_rate_queues`` (both pass in ``make bench-rtl`` and in the top's run of the command). Hold passes at SS, TT and FF in every
mode. The one miss is the input budget into the ingress registers: the flow's extraction reads +1.1 ps on
the same layout, the command -4.0 ps. It is listed as ``uplink_port:slack``.

The run was still in its mutants, DRC and timing audits when this record was written, so it has no verdict
and wrote no row to ``runs/signoff.csv``.
