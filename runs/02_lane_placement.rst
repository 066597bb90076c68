Lane placement at depth 24
==========================

The lane was floorplanned at 52.0% utilisation and 1.6:1 (core 1,442 x 901 um), scan
flops swapped in, the grid built and the design placed with timing-driven global
placement at a density of 0.6. The run took 15 s to placement on four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - TNS (ns)
     - instances
   * - global placement
     - +0.386
     - 0
     - 15,186
   * - design repair
     - +0.347
     - 0
     - 15,947
   * - timing repair and legal placement
     - +0.407
     - 0
     - 15,942

The worst paths at placement were the SRAM read paths (FIFO port B data into the
output slots, bank port A data into the drain slots), with the SRAM clock still at the
register arrival. The counter loop into the bank's write port had 2.3 ns to spare before
the planned early SRAM clock takes about 1.05 ns of it. No RTL change was needed.
The placement target (WNS no worse than -0.43 ns) is met with margin.
