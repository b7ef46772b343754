Partition ECO 2: a setup margin in the ECO, from the gap between the flow's extraction and sign-off's
========================================================================================================

The partition was rebuilt from synthesis on the RTL of commit f117823 (Drain fix 2) with the flow as it
stood. Its flow gate passed with setup +0.4 ps at SS and hold +2.6 ps at FF, but the sign-off command read
setup -5.6 ps at SS on 52 ``in_data`` ends (``signoff run ... --only slack``, 1,092 s):

.. code-block:: text

   fail setup/func/SS: -0.005629 ns (at least 0), in_data[500] to u_ingress.flit_data[500]$_DFF_P_/D;
   52 of 48437 endpoints miss, by 0.09308 ns in all

Hold met at every corner and mode there, at +6.6 ps at FF. On the layout of Drain fix 1 the same class of
ends had missed by 4.0 ps where the flow read +1.1 ps (Sign-off 9).

Cause
-----

Every failing end is an input port, one or two hold cells, the port buffer and the long wire from the port
buffer to the ingress register. We timed the layout of Drain fix 1 in the flow's own timer with three sets
of parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics in the flow's timer
     - ``in_data[456]`` setup at SS
     - Load of the port buffer ``input22187``
   * - The flow's extraction (and each older extraction version the router offers)
     - +3.1 ps (+3.0)
     - 7.39 fF
   * - The sign-off command's SPEF of the same layout
     - -4.1 ps (the command: -4.0)
     - 8.45 fF

So the flow's timer agrees with the command once it reads the command's wires, and the gap is the
extraction, which reads this net about 14% lighter. The router's sign-off forecast does not close it: its
plain form read +2.9 ps on the same end, and its default form -69 ps, with -470 ps elsewhere.

On the first build of Drain fix 2 the five worst ends read -1.2 to -1.9 ps in the flow's timer on the
command's SPEF and 20.8 to 25.5 ps of hold slack at FF, so their hold cells are more than the final layout
needs. Which repair step added them was not read. The ECO repairs to a setup margin of 0, and in the flow's
reading these ends met, so it left them.

Fix
---

The partition's ECO now repairs setup to a margin of 8 ps (``ECO_SETUP_MARGIN`` in the late settings), above
the 5.1 and 6.0 ps gaps measured on the two layouts. The tree and global-route repairs keep a margin of 0.
The top's ECO keeps 0, since its setup misses by far more.

Results
-------

Both builds come from the same netlist, tree and routes; only the ECO differs. The command's figures are from
``--only slack`` runs.

.. list-table::
   :header-rows: 1

   * - Build
     - ECO rounds (flow)
     - Flow gate, setup SS / hold FF
     - Sign-off setup at SS
     - Sign-off hold
   * - ECO margin 0
     - 
     - +0.4 / +2.6 ps
     - -5.6 ps, 52 ends (``in_data[500]``)
     - +6.6 ps at FF
   * - ECO margin 8 ps
     - setup -4.6 to +9.6 ps, hold +0.4 to +2.6 ps, 1,361 hold cells
     - +9.3 / +2.7 ps
     - +5.4 ps
     - +6.8 ps at FF, met in every mode

The margin build keeps the rest: 101,023 cells, SLVT 13.56%, hold cells 6.43% of cell area, insertion
434.6 ps at most (mean 399.3) at SS, 0 route violations. A 6 and a 10 ps margin on the layout of Drain fix 1
had closed setup there too but opened a 2.1 ps hold miss on another ``in_data`` end (Partition ECO 1); on
this layout the command meets hold with 6.8 ps to spare, so the margin is taken.

Not done
--------

The extraction gap itself is not closed: the flow still reads port wires lighter than the command, so the
margin is a measured allowance, not a model. The ECO's log warned that some hold checks stayed under the hold
margin (the flow's worst hold is +2.7 ps against 6 ps); the command reads +6.8 ps.
