Partition ECO 1: a setup margin in the partition's ECO, not taken
==================================================================

Sign-off 9 missed setup in the partition by 4.0 ps at SS on three ``in_data`` ends (``in_data[456]`` to
``u_ingress.flit_data[456]``), where the flow's own extraction read +1.1 ps. The path is the port, its input
buffer and two hold cells; its capture register is clocked 66 ps before the register that the port budget
counts from. The ECO repairs with a setup margin of 0, so we tried a margin in the ECO alone, large enough
to cover the 5.1 ps by which sign-off read the end below the flow.

The runs were made in a separate worktree and build folder on the partition of Drain fix 1, from the clock
tree on (the level's late settings count from there), at eight threads; each route stage gave 0 violations
in its first call. Sign-off was run as ``signoff run signoff/uplink_port.toml --only slack``.

Results
-------

.. list-table::
   :header-rows: 1

   * - ECO setup margin
     - ECO's last kept round
     - Flow gate, setup at SS / hold at FF
     - Sign-off setup
     - Sign-off hold
   * - 0 ps (Drain fix 1, Sign-off 9)
     - 
     - +1.1 / +5.8 ps
     - -4.0 ps, 3 ends (``in_data[456]``)
     - met
   * - 10 ps
     - setup +11.3, hold +0.15 ps
     - +11.3 / +0.1 ps
     - +10.8 ps
     - -2.2 ps at FF, 2 ends (``in_data[116]``), in func, shift and capture
   * - 6 ps
     - setup +6.1, hold +0.23 ps
     - +6.1 / +0.2 ps
     - +5.5 ps
     - -2.1 ps at FF, 2 ends (``in_data[116]``), in func, shift and capture

Both margins close setup, and both move the hold miss to another ``in_data`` end. The ECO's log says that
at some ends more hold margin would cost the setup margin, so that its rounds keep 0.17 ps there, and that
the rounds end short of the hold target (quoted in Tools, Log excerpts).

The flow's own timer on the final database of the 6 ps run gives ``u_ingress.flit_data[116]`` setup
+26.8 ps at SS and hold +0.21 ps at FF, where sign-off reads hold -2.1 ps, a difference of 2.3 ps. The path
is now the port and its input buffer alone (29 ps at FF), and its capture register is clocked 42 ps after
the budget's register at FF. With Drain fix 1's margin of 0 the gate's worst hold was +5.8 ps, so the setup
repair of the margin runs took hold from this end. Which change did so was not read.

Decision
--------

Not taken. A hold miss can't be traded for a slower clock, so the layout of Drain fix 1 (setup -4.0 ps,
hold met) stays the partition of record, and the ECO keeps a setup margin of 0. The patch of the margin
(``ECO_SETUP_MARGIN`` in the late settings, read by ``flow/eco.tcl``) was not committed.

Next
----

The window on the ``in_data`` ends is set by the spread of their capture registers' clock arrivals about
the budget's register, up to 66 ps early at SS and 42 ps late at FF, against the 30 ps that the tree is
asked to keep at the port registers. Closing both sides needs either those registers nearer the mean
arrival or a hold repair that leaves the setup margin only where the end has little setup to spare.
