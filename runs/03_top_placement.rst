Top placement
=============

The first top floorplan gave the logic east of the partitions a column 360 um wide.
Global routing of the placed top then overflowed on 10,935 edges, nearly all in the
column between the lanes' east pins and the turned tables, where the four drain buses
and the table pins meet. We widened the region to 560 um, which leaves a logic column
at least 300 um wide beside the tables, and the trial global route fell to 11
overflowed edges at three places.

The same run stopped at its end-of-stage check on two faults of the top's functional
constraints:

* ``u_core_access.u_bus_reset_sync.stage1/D`` had no timing, because ``hresetn`` had no
  input delay and its maximum delay had no start. Both reset pins now have a 0 ns input
  delay on their own clock, and their bounds name the registers they reach.
* The ``hclk`` scan chain (``scan_in[19]``, ``scan_out[19]``) was timed against
  ``clk_core`` and missed by 4.28 ns. Those two ports now have the bus budget on
  ``hclk``.

After the fixes the top placed with a slow-corner setup WNS of +0.491 ns and no TNS,
13,150 instances, within the -0.43 ns placement target.
