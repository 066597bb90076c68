Lane clock tree, early SRAM clocks and routing
==============================================

The lane was taken from placement through the clock tree, routing, an ECO stage and
fill to GDS and timing views, about a minute on four threads.

The register tree alone arrived at 1.1 ns at the slow corner, too early to give the
SRAMs a 1.05 ns lead from a branch at the clock pin. One delay cell in front of the
tree's root moved the register mean to 1.669 ns, and buf_16 branches from an entry buffer
at the clock pin feed the six SRAM clock pins. Without the lead, hold into the SRAM
inputs missed by up to 0.73 ns at slow and 0.30 ns at fast, and the read paths had only
0.06 to 0.12 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - pin
     - lead, slow / fast (ns)
     - setup before / after, slow (ns)
     - hold before / after, fast (ns)
   * - bank 0 A_CLK
     - 1.033 / 0.443
     - 0.120 / 1.133
     - -0.243 / 0.191
   * - bank 1 A_CLK
     - 1.032 / 0.442
     - 0.058 / 1.070
     - -0.211 / 0.222
   * - FIFO B_CLK
     - 1.041 / 0.438
     - 0.085 / 1.109
     - -0.190 / 0.239

The first sign-off of timing and layout failed ``electrical/port_buffers`` on 33 ports
(``cfg_delay``, ``drain_data`` and others) that met logic without a buffer. The clock
tree stage now buffers every switching port first, and the rerun passed every group of
timing and layout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup slack (ns)
     - 1.019
     - 2.921
     - 4.142
     - 6.923
   * - hold slack (ns)
     - 0.341
     - 0.096
     - 0.342
     - 0.096

Hold repair added 56 cells (0.25% of the cell area). Global routing had no overflow
against the real capacity, the detailed router ended with no markers, and DRC and LVS
passed (15 and 8 minutes). Clock latency at sign-off is 1.728 ns from the lane's pin with
0.106 ns of skew, inside the 2.3 ns lane budget. IR drop reads 0.027%.
