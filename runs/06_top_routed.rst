Top clock trees, early table clocks and routing
===============================================

The top went from placement to GDS in about two minutes of flow time. The tree builder
balanced the lanes, through the latency in their timing views, against the top's own
registers: lane pins at 1.22 ns and all registers at 2.95 to 3.13 ns from the clock port
at the slow corner. The two tables lead the register mean by 1.02 ns at slow and 0.45 ns
at fast, which took hold into the dead-time table from -0.53 to +0.45 ns at slow.

Two balances beyond the plan were found on the way:

* In shift, ``clk_scan`` drives both trees, and the ``hclk`` tree arrived 2.3 ns before
  the core tree. Sign-off failed hold between the domains on 51 ends by up to 1.95 ns and
  port skew by 2.16 ns. The ``hclk`` tree now waits behind delay cells for the core
  register mean.
* The west ports ran straight into the lanes, with no rows for hold cells, so the top's
  register side was delayed until hold into and out of the lanes was even at fast.

Sign-off of timing and layout then failed three groups:

* ``electrical/port_buffers`` on the 168 west ports, which met lane pins with no top
  buffer, because the lanes stood 10 um from the die edge with no rows beside them.
* ``slack`` in shift, one end each: ``core_rst_n`` to the configuration clock gate's
  enable (-0.543 ns) and ``hresetn`` to ``ahb_readyout`` (-0.830 ns).
* ``sdc/input_delay`` on the same two reset pins, whose input delays counted from the
  ideal clock edge and so lay 3.1 to 3.3 ns before the mean register arrival.

The reset pins now take their budgets from the mean register arrival, and the top's
floorplan gets a column of rows along the west edge for the port buffers and their hold
cells. Functional timing passed at every corner (setup 1.506 ns and hold 0.107 ns at
their worst), 288 hold cells took 1.30% of the cell area, and DRC and LVS passed in 26
and 16 minutes.
