Mistletoe-DSC integration notes
===============================

The Mistletoe-DSC block (``dsc_top``) sits between the readout aggregator on its
west edge and the packetizer on its east edge, with the AHB-Lite fabric on its
north edge. It contains four copies of the hardened lane partition ``dsc_lane``
and 14 two-port SRAM macros. These notes give what the chip integrator needs
beyond the ports and registers of *Mistletoe-DSC ports and registers*.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - pin
     - period
     - edge
     - notes
   * - ``clk_core``
     - 8.680 ns
     - east, centre
     - from the module PLL, the aggregator's word rate
   * - ``hclk``
     - 20.0 ns
     - north
     - fabric clock, asynchronous to ``clk_core``
   * - ``clk_scan``
     - 40.0 ns
     - east, centre
     - scan shift only, selected by ``test_mode``

Both functional clocks pass a plain mux in the top that selects ``clk_scan``
while ``test_mode`` is high. The block has no divided or generated clock.

We budget 2.3 ns of insertion delay from the top's ``clk_core`` pin to a
partition's clock pin and 2.3 ns inside the partition, 4.6 ns in all against a
limit of 5.1 ns from the top clock port. The partition's timing views carry its
internal latency, so a flat or hierarchical analysis of the top sees the whole
delay. On the routed layouts, timed flat with sign-off's parasitics, the
registers of both levels are clocked 3.15 ns after the top's ``clk_core`` port at
the slow corner and 1.40 ns at the fast corner, within 0.18 ns of each other. The
lane pins see the clock 1.2 ns after the port, and the lane adds 1.73 ns inside.

The port budgets below count from the mean clock arrival at the block's
registers, as sign-off measures them. The integrator must clock the aggregator's
and packetizer's registers at that same mean arrival, or the difference comes
off the budgets.


Resets and sequencing
---------------------

``core_rst_n`` belongs to ``clk_core`` and ``hresetn`` to ``hclk``. Both are
active low and may be asserted asynchronously. Each is synchronised inside the
block, so ``core_rst_n`` may also be released at any time. ``hresetn`` should be
released just after an ``hclk`` edge, as AHB-Lite asks.

* At power-up, assert both resets with the clocks running and ``test_mode`` low,
  then release them in either order.
* After ``core_rst_n`` rises, the lanes clear their counter banks, and
  ``west_ready`` rises about 515 ``clk_core`` cycles (4.5 us) later. AHB
  accesses end in ERROR until the ``hclk`` side has seen the core reset end,
  and are served from the fourth ``hclk`` edge after ``core_rst_n`` rises.
* After ``hresetn`` rises, the slave inserts wait states (``ahb_readyout``
  low) until its synchronised reset is released two ``hclk`` edges later. A
  transfer started in the first cycle after the release is therefore held and
  then served.
* Either reset may be asserted alone at any time. What each does alone is
  specified in *Mistletoe-DSC specification*, section Resets.
* Both resets must be asserted while ``test_mode`` changes, in either
  direction. The clock muxes are plain muxes and can pass a runt pulse at the
  change, and the resets keep that pulse from corrupting any state.

The tables are never reset, and CTRL.enable is 1 after a core reset, so the
lanes count events as soon as the bank clear ends. Software loads both tables
after power-up. Frames that leave before the load has finished use whatever the
tables held, and a frame drained during a load may mix old and new entries. To
change W or D, software clears CTRL.enable, writes WINDOW, and sets the enable
again.


Aggregator and packetizer
-------------------------

The aggregator must deliver each lane's words in timestamp order and send the
marker of each frame on all four lanes, with the same frame number in bits [7:0]
and numbers counting up by one modulo 256. Both latency bounds, and a stall-free
lane, need ``east_ready`` high and frames of at least 2,070 cycles plus the
largest spread between the lanes' frame closes, 2,582 ``clk_core`` cycles for a
spread of 512. The derivation is in *Mistletoe-DSC specification*, section
Short frames and stalls.

The packetizer sees 128 pixel words per frame with ``east_last`` on the last. A
frame cut short by a core reset has no ``east_last``, and the next frame after
the reset starts a fresh count.


Interface timing
----------------

The budgets are the specification's. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 15 20

   * - ports
     - clock
     - input delay
     - output delay
     - load and driver
   * - ``west_*``
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
     - 10 fF, ``sg13g2_buf_4``
   * - ``east_*``
     - ``clk_core``
     - 3.9 ns
     - 3.9 ns
     - 10 fF, ``sg13g2_buf_4``
   * - ``ahb_*``
     - ``hclk``
     - 9.0 ns
     - 9.0 ns
     - 10 fF, ``sg13g2_buf_4``
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, functional mode
     - ``clk_core``
     - 3.9 ns
     - 3.9 ns
     - 10 fF, ``sg13g2_buf_4``
   * - ``scan_in[19]``, ``scan_out[19]``, functional mode
     - ``hclk``
     - 9.0 ns
     - 9.0 ns
     - 10 fF, ``sg13g2_buf_4``
   * - every data and scan port, shift mode
     - ``clk_scan``
     - 10.0 ns
     - 10.0 ns
     - 10 fF, ``sg13g2_buf_4``

Setup is checked at the slow corner (1.08 V, 125 C) with a 0.26 ns uncertainty,
and hold at the slow and fast corners with 0.05 ns. The west inputs carry hold
delay inside the block for their 0 ns minimum delay. The AHB slave's wait states
vary with the phase of the two clocks, and a master must allow any number.

Each lane's west pins face its own partition, lane 0 at the north. The pin order
along each edge is set by the floorplan script and is listed in the LEF view.


Scan
----

The block has full scan with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chain 4k to 4k+3 runs in lane k, and chains 16 to 19 in the
top, where chain 19 holds the ``hclk`` registers. No chain crosses a clock domain or a
partition edge. Shift runs at 25 MHz on ``clk_scan`` with ``test_mode`` and
``scan_en`` high. In ``test_mode`` the synchronised resets are replaced by the
reset pins, so both resets must be held high while shifting, and the SRAMs are
disabled.

In the RTL the scan outputs are tied to 0 and the chains are stitched by the
flow. Each lane's chains hold 606, 605, 606 and 605 flops, and the top's chains 16
to 19 hold 547, 547, 546 and 88.


Power
-----

The block has one core supply and its ground, at 1.20 V nominal, with no power
domains. The top's supply pins are TopMetal2 stripes. Inside the top, these
stripes join the partitions' supply pins, which are on TopMetal1, and the top's
own grid uses Metal5 and TopMetal1. Static IR drop is held to 1.5% in the top and
1.5% in each partition, 3% per rail in all, measured from the top's TopMetal2
pins. The chip's own drop up to those pins is outside this budget.


Hand-off views
--------------

``make handoff`` gathers these views under ``build/handoff/``, one folder a level:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - merged layout: the lane with its SRAMs, and the top with the four lanes'
       layout and its tables
   * - LEF
     - the lane's abstract with pins, obstructions and TopMetal1 supply pins
   * - Liberty
     - the lane's timing views at the slow, typical and fast corners, written one
       corner a session and carrying the lane's clock latency
   * - netlist
     - routed Verilog netlist of each level with its scan chains
   * - SPEF
     - the flow's nominal extraction of each level, which sign-off scales by
       1.12 and 0.88 for its slow and fast corners
   * - SDC
     - each level's constraints for the functional and shift modes

The SRAM timing comes from the kit's Liberty views of the macro at each corner.
