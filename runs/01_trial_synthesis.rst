Trial synthesis and the window depth
====================================

The first synthesis of the lane at the planned ``WINDOW_DEPTH`` of 16 gave about
10,100 cells, well short of the 16,000 of the partition's estimate. The window's
entries and compares dominate the lane, so we synthesized it at the ends and middle of
the allowed range, from the slow-corner libraries at 8.68 ns with 0.26 ns of
uncertainty, before scan and hold buffers.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - lane cells
     - registers
   * - 12
     - 8,347
     - 1,772
   * - 16
     - 10,073
     - 1,976
   * - 20
     - 11,661
     - 2,190
   * - 24
     - 13,351
     - 2,420

Even at 24 the lane stays below its estimate, so we took the depth nearest it, 24,
and corrected the estimate in the specification instead of adding logic. The flow's
own synthesis of the depth-24 lane then gave 13,493 cells (2,422 registers) and the top
11,274 cells of its own logic, both with the clock met by the synthesis layout estimate.

A depth of 12 would also not have fitted the south macro row at 52% utilisation,
since the FIFO and bank 1 need a core at least about 1,390 um wide.
