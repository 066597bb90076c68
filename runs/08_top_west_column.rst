Top west column for port buffers
================================

The top's sign-off of timing and layout failed ``electrical/port_buffers`` on the 168
west ports, and its west hold margins (0.11 to 0.12 ns at fast) rested on a delay of the
top's whole register tree. The lanes stood 10 um from the west edge, so there were no
rows for a buffer or a hold cell on those ports.

The lanes now stand 30 um from the west edge: a 10 um margin, 10 um of rows with one
pair of TopMetal1 straps of their own, and the lanes' 10 um halo. The channels between
the lanes stay at 20 um. Every switching port has a buffer, hold repair works on both
sides of the west ports, and the register-tree delay is gone.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ports without a buffer
     - 168
     - 0
   * - west hold at fast, in / out (ns)
     - 0.12 / 0.11
     - 0.17 / 0.48
   * - hold cells, all (share of cell area)
     - 288 (1.30%)
     - 429 (1.77%)
   * - hold cells at the west ports
     - none possible
     - 194 (0.73%)
   * - func setup slack, slow (ns)
     - 1.506
     - 0.592
   * - func hold slack, fast (ns)
     - 0.107
     - 0.144

The west hold cells take more than the plan's 0.5% because the lanes now clock 0.07 to
0.09 ns after the top's register mean at fast and the west inputs' minimum delay is 0;
all hold cells together stay well under the 10% limit. The worst setup path at slow is
now ``core_rst_n`` into the core reset synchroniser under its 8.68 ns bound, where the
3.9 ns input delay and the clock arrival at the reference pin leave 0.59 ns. All 15
groups of timing and layout pass.
