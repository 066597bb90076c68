Whole sign-off of both levels
=============================

The lane's second whole run (31 checks, 17 minutes on six cores) gave SIGNOFF PASS,
with the reserved bits of the lane word listed as allowed unread inputs and the bench
of the mutant record. Its figures were recorded in ``runs/signoff.csv``.

The top's first whole run passed every check but ``structure``, which found
``ahb_trans[0]`` unread. A slave of single-word accesses treats SEQ and NONSEQ alike, so
the bit is listed as allowed, and the rerun gave SIGNOFF PASS, its ``levels`` check
reading the lane's passing run on the same GDS and RTL.

The project's own checks then ran on both levels' final layouts and sign-off outputs.
Two items failed:

* ``offsets``: the tables led the top's register mean by 1.203 and 1.208 ns at slow
  (limit 1.2 ns), where the flow's own table read 1.071 ns. Sign-off's slow-corner wires
  slow the deep register tree by about 0.13 ns more than the short table branches. The
  flow now aims the table lead at 0.95 ns on its own extraction.
* ``floorplan_targets``: each lane stood 30.24 um from the west edge (limit 30 um),
  because the west column was rounded up to the site grid. It is now rounded down,
  to 29.76 um.

Both fixes changed only the top's layout, which was rebuilt from the floorplan in two
minutes. The top's whole sign-off then gave SIGNOFF PASS again (setup slack 0.542 ns at
slow, hold slack 0.144 ns at fast in func), and every item of the project's checks
passed, with the scan shift through all 20 chains and the reset X check on the new
netlist. Short excerpts are in ``runs/excerpts/``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - table lead at slow, sign-off wires (ns)
     - 1.203 / 1.208
     - 1.084 / 1.090
   * - lanes from the west edge (um)
     - 30.24
     - 29.76
