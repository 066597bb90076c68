Mistletoe-DSC integration notes
===============================

The Mistletoe-DSC block (``dsc_top``) sits between the readout aggregator on its
west edge and the packetizer on its east edge, with the AHB-Lite fabric on its
north edge. It is handed over as a hard block of 2,062.08 x 3,798.90 um that
contains four copies of the hardened lane partition ``dsc_lane`` and 14
two-port SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``), two in the top and
three in each lane. These notes give what the chip integrator needs beyond the
ports and registers of *Mistletoe-DSC ports and registers*. The figures come
from the clean sign-off run of commit 7afee38 and the hand-off views built on it
(run record *Clean sign-off of both levels at one commit*).


Pins
----

All signal pins stand on the block's edges, as the top's LEF view gives them.
The pin order along each edge is in that view.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - edge
     - layer
     - pins
     - position (y from the south edge, x from the west)
   * - west
     - Metal3
     - ``west_data[40k+39:40k]``, ``west_valid[k]`` and ``west_ready[k]`` of
       lane k, 168 pins
     - each lane's 42 pins face its own partition, lane 0 at the north
   * - north
     - Metal2
     - ``ahb_*``, 90 pins
     - x from 1,731 to 1,822 um, with the unread ``ahb_trans[0]`` at 1,493 um
   * - east
     - Metal3
     - ``east_data[63:0]``, ``east_valid``, ``east_ready``, ``east_last``
     - y from 1,253 to 1,582 um
   * - east
     - Metal3
     - ``clk_core``, ``hclk``, ``clk_scan``, ``core_rst_n``, ``hresetn``,
       ``test_mode``, ``scan_en``
     - y from 1,900 to 2,611 um
   * - east
     - Metal3
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - spread along the whole edge

The supply pins are TopMetal2 stripes, 63 for ``VDD`` and 63 for ``VSS``, 8 um
wide and running east-west at a 60 um pitch a net, from about 10 um inside the
west edge to about 10 um inside the east edge. The chip grid joins them from
above or at their ends. The LEF view covers the whole outline with obstructions on
Metal1 to TopMetal2, so no chip wire may cross the block.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - pin
     - period
     - notes
   * - ``clk_core``
     - 8.680 ns
     - from the module PLL, the aggregator's word rate
   * - ``hclk``
     - 20.0 ns
     - fabric clock, asynchronous to ``clk_core``
   * - ``clk_scan``
     - 40.0 ns
     - scan shift only, selected by ``test_mode``

Both functional clocks pass a plain mux in the top that selects ``clk_scan``
while ``test_mode`` is high. The block has no divided or generated clock.

The port budgets count from the mean clock arrival at the block's registers,
which sign-off measures flat through both levels. The neighbours must clock their
own registers at that arrival, or the difference comes off the budgets. Sign-off
gives, for releases 1.0 to 1.3 alike (run record *Release 1.3: hand-off views of
both modes, reset bound and coupled parasitics*):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``
     - 3.069 ns
     - 1.942 ns
     - 1.293 ns
   * - ``hclk``
     - 2.890 ns
     - 1.825 ns
     - 1.242 ns
   * - ``clk_scan`` (shift)
     - 3.126 ns
     - 1.969 ns
     - 1.305 ns

The hand-off constraints of release 1.3 resolve the budgets within 0.018 ns of
these figures. Those of releases 1.0 to 1.2, and this table until release 1.3,
were up to 0.094 ns early, because the flow's parasitics carry a tenth of the
technology's via resistance.

The top's timing views carry the same latency as clock tree arcs. We budgeted
2.3 ns of insertion delay from the top's ``clk_core`` pin to a partition's clock
pin and 2.3 ns inside the partition, 4.6 ns against the 5.1 ns limit.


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
  and are served from the fourth ``hclk`` edge after ``core_rst_n`` rises (the
  fifth if it rises within a flop's recovery time of an ``hclk`` edge).
* After ``hresetn`` rises, the slave inserts wait states (``ahb_readyout``
  low) until its synchronised reset is released two ``hclk`` edges later. A
  transfer started in the first cycle after the release is therefore held and
  then served. In those two cycles ``ahb_readyout`` is low whatever the
  transfer, IDLE included, which departs from AHB-Lite's zero-wait rule for
  IDLE transfers. The zero-wait rule holds once the slave has left reset.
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
lane, need ``east_ready`` high and frames of at least the larger of 2,070 cycles
plus the largest spread between the lanes' frame closes and 2,080 cycles, which
is 2,582 ``clk_core`` cycles for a spread of 512. A frame shorter than 2,080
cycles starts late, because the previous frame's last word must leave east
first, and the delay grows from frame to frame until a lane stalls. The
derivation is in *Mistletoe-DSC specification*, section Short frames and
stalls.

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

Setup is checked at the slow corner with a 0.26 ns uncertainty, and hold at the
slow and fast corners with 0.05 ns. The west inputs carry hold delay inside the
block for their 0 ns minimum delay. The AHB slave's wait states vary with the
phase of the two clocks, and a master must allow any number.

Both reset pins take the 3.9 ns budget on their own clock. Inside the block each
is bounded by a maximum delay of 8.68 ns to the registers that it reaches, with
clock latency ignored, since the synchronisers take up the release. The hand-off
constraints carry that bound on both pins. With the top's timing view under a
wrapper, ``all_registers`` takes in the block, so the bound applies at its reset
pins, whose setup arcs in the view count no clock latency. In release 1.3 the
core reset keeps 0.489 ns of the bound at the slow corner and ``hresetn``
0.562 ns, in flat timing on the hand-off parasitics. In shift mode both pins
pass the synchronisers and are timed against ``clk_scan`` like the data ports.

The worst port slacks of the routed block are in the run record of the
integrator's check, for the top's views and for flat timing of both levels.


Scan
----

The block has full scan with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chains 4k to 4k+3 run in lane k, and chains 16 to 19 in the
top, where chain 19 holds the ``hclk`` registers. No chain crosses a clock
domain or a partition edge. Shift runs at 25 MHz on ``clk_scan`` with
``test_mode`` and ``scan_en`` high. Each lane's chains hold 606, 605, 606 and 605
flops, and the top's chains 16 to 19 hold 547, 551, 546 and 88 in release 1.2
(547, 547, 546 and 88 in release 1.0). In the RTL the
scan outputs are tied to 0 and the chains are stitched by the flow, so only the
routed netlists have them.

In ``test_mode``:

* both clock trees run from ``clk_scan``,
* every reset synchroniser output, and each lane's registered reset, is
  replaced by its reset pin, so both resets must be held high while shifting,
* every SRAM wrapper holds its memory, write and read enables low, so shifting
  never writes a memory and the SRAMs are not tested through the chains,
* the clock gates pass the clock while ``scan_en`` is high.

The SRAMs' own BIST pins are tied off inside their wrappers.


Power
-----

The block has one core supply and its ground, at 1.20 V nominal, with no power
domains. Inside the top, the TopMetal2 stripes join the partitions' supply pins,
which are on TopMetal1, and the top's own grid uses Metal5 and TopMetal1. Static
IR drop is budgeted at 1.5% in the top and 1.5% in each partition, 3% a rail in
all, from the top's TopMetal2 pins. The routed block drops 0.062% on ``VSS`` and
0.048% on ``VDD`` in all, at sign-off's workload. The chip's own drop up to the
TopMetal2 pins is outside this budget.

Sign-off's power on the bench's workload (33,332 cycles at the typical corner,
events on 63% of them) is 18.80 mW for the lane and 80.89 mW for the ECO'd top
with four lanes in release 1.3, 20.03 and 86.30 mW in the 125 MHz grade, and
12.56 and 53.61 mW in the low-power revision, against its goals of 15.97 and
68.75 mW.

Power at a full event rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's goals hold on the workload. A chip that keeps every lane busy
clocks the window's entries and the FIFO's item fields on every cycle, and for
that case we give an estimate, not a sign-off figure. ``make full-rate
FULL_RATE_FROM=build`` derives it from the duty table and the power by part of
sign-off's reports of the routed levels (run record *Release 1.5, part 2: the
low-power revision signed off, handed off and released*, section Power).

The window's gate opens for every item and while entries are pending, and the
item fields load once for every item taken, so both follow the events one to one
(63.1% and 63.0% of the cycles on the workload). Their registers and the leaves
of their clock branches are scaled by the inverse of that duty, which keeps their
power per clocked cycle as measured. Every other gate opens per frame, per access
or not at all on the workload, whose frames already carry an event on every
cycle, so it is kept at its measured duty, as is the top's own logic. The top
counts four lanes at the lane's estimate.

.. list-table:: Power at the workload and at an event on every cycle (mW, typical corner)
   :header-rows: 1

   * - part
     - workload (sign-off)
     - event on every cycle (estimate)
     - goal
   * - window entries, registers
     - 4.47
     - 7.09
     -
   * - window entries, clock leaves
     - 0.90
     - 1.43
     -
   * - FIFO item fields, registers and clock leaves
     - 0.59
     - 0.93
     -
   * - rest of the lane
     - 6.60
     - 6.60
     -
   * - lane
     - 12.56
     - **16.05**
     - 15.97
   * - top's own logic
     - 3.37
     - 3.37
     -
   * - top with four lanes
     - 53.61
     - **67.56**
     - 68.75

At an event on every cycle the lane is estimated 0.08 mW over its goal and the
top 1.19 mW under its own. The estimate leaves out the following, each bounded by taking the
whole part to follow the events one to one:

* the data toggling of the free registers loaded with every event (input word,
  FIFO counts, the counter's pipeline, bank ports and history), at most
  +0.97 mW a lane,
* the combinational logic and the counter's SRAMs, at most +0.82 and +0.79 mW a
  lane,
* the clock buffers between each gate and its leaves, which the script does not
  count,
* the top's own combinational logic, at most +0.21 mW,
* glitch power, which sign-off's power leaves out on the workload as well.

With the first, second and fourth bounds added, the lane is at most 18.62 mW
and the top at most 78.05 mW.
The estimate also holds the frame rate at the workload's. If frames follow each
other with no gap, the per-frame groups rise by the same factor, the pixel path's
by about 0.56 mW on the top.


SRAM clock offsets
------------------

The clock pins of all 14 macros are fed early by a scheduled offset against the
register mean, 1.065 to 1.074 ns in the lanes and 1.105 to 1.108 ns at the
tables at the slow corner, and 0.437 to 0.450 ns at the fast corner. The offset gives the macros' inputs their hold
time and their read data more time. The tree is built inside the block, so the
integrator has nothing to match. The offset table in the hand-off folder lists
each macro clock pin with the path it serves and its setup and hold slack
before and after the offset, at both corners.


Hand-off views
--------------

``make handoff`` builds the views under ``build/handoff/``, one folder a level,
with a manifest of their checksums and the commit they came from. The 125 MHz
grade and the low-power revision have hand-off folders of their own (sections The
125 MHz grade and The low-power revision).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents and how it was made
   * - database
     - the router's routed database of each level and its DEF
   * - GDS
     - merged layout: the lane with its SRAMs, and the top with the four lanes'
       layout and its tables
   * - LEF
     - each level's abstract, written by the router from the routed database:
       pins on their edges, obstructions by layer, supply pins (TopMetal1 for
       the lane, TopMetal2 for the top)
   * - Liberty
     - each level's timing views of the functional and shift modes at the slow,
       typical and fast corners, each written in a session that loads its mode
       and corner alone, on that corner's SPEF, from the constraints without
       their driving cells, on the kit's cell Liberty (revision 0.1.4), which
       each view names in its header. The top's views time the lanes by the
       lanes' views of the same mode. They carry the top's port timing against
       ``clk_core`` and ``hclk``, or ``clk_scan`` in shift mode, its clock
       latency, and on the reset pins the bound of section Interface timing.
       The arcs of inputs with a long pin wire, and the arcs related to the
       top's clock pins, are corrected for the resistance of the pin's wire, as
       described below
   * - netlist
     - the routed Verilog netlist of each level with its scan chains
   * - SPEF
     - the extraction of each level with the kit's rules and the technology
       LEF's via resistances, with coupling capacitors, at the typical corner,
       and slow and fast files with every capacitance scaled by 1.12 and 0.88,
       as sign-off derives its corners from the same single-corner rules
   * - SDC
     - each level's constraints for the functional and shift modes, one file a
       corner. They are generated from the project's constraints and stand
       alone, with the budgets' reference, the mean register arrival, written
       in as resolved figures with a comment on where each came from. The
       top's exceptions on its own cells are in a separate file, which only a
       timing of the block from its netlist reads
   * - offsets
     - the SRAM clock offset table of each level

The hand-off parasitics and sign-off's own extraction of the same layout compare
as follows at the typical corner (in pF, each coupling capacitor counted once,
and the per-net figure adding it to both its nets). Slow and fast differ by the
same factors.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level and extraction
     - ground
     - coupling
     - per net
     - nets
   * - ``dsc_lane``, hand-off
     - 67.553
     - 26.208
     - 119.970
     - 16,780
   * - ``dsc_lane``, sign-off
     - 87.968
     - 13.646
     - 115.259
     - 16,774
   * - ``dsc_top``, hand-off
     - 82.534
     - 45.119
     - 172.773
     - 15,432
   * - ``dsc_top``, sign-off
     - 126.459
     - 21.897
     - 170.253
     - 15,431

The hand-off extraction gives each net 0.13 to 0.5 fF more than sign-off's,
whatever its size, which is 4.1% in all on the lane and 1.5% on the top, whose
nets are longer. It also grounds each pair of nets whose coupling sums to less
than 0.1 fF, where sign-off keeps such pairs, so it holds about twice as much
coupling. We found no extraction setting that closes either difference. The six
extra nets of the lane are unrouted ports. The releases before 1.3 handed off the
same per-net totals with every capacitor grounded, and with the flow's via
resistances, a tenth of the technology's from Via1 up.

``make check-handoff`` reads the top's LEF, Liberty and hand-off SDC in a fresh
OpenROAD session against a wrapper that instantiates ``dsc_top``, in both modes
at every corner. It finds every object that the constraints name and no
unconstrained endpoint. It then compares the setup and hold slack of every port
with flat timing of both levels' netlists and hand-off parasitics at the slow
and fast corners, on the cell revision that the views were written on, and fails
on any port whose two slacks differ by more than 0.015 ns or which only one of
them times. The tolerance is a tenth of the 0.15 ns by which port slacks moved
between the two cell revisions. The check also compares the top's abstract with
release 1.0's, and its bad inputs include release 1.2's functional views, shift
views without their scan arcs, and a view with the setup arcs of one west input
0.02 ns too large, which leaves the worst slack of its group as it was.

Up to release 1.3 the check compared the worst slack of each port group, and
that hid one port. The model writer lumps the wire from an input pin to its
first cells into the pin's capacitance, so a driver outside the block sees the
wire without its resistance and comes out slower than on the routed wire, while
the view's arcs already hold the wire's own delay. ``scan_in[17]`` has 1.3 mm of
wire to its first cell, 112 fF and 690 ohm. Into that load lumped, the
constraints' ``sg13g2_buf_4`` took 0.019 ns longer at slow than into the routed
wire, which left the view 0.022 ns pessimistic in setup and 0.019 ns optimistic
in hold. ``flow/handoff_views.tcl`` now times each input from the constraints'
driving cell, once on the routed wire and once with the wire's resistance
shorted, and moves the arcs from the pin by the difference: setup and delay arcs
down by the late figure, hold arcs up by the early one. Differences under 0.0005 ns are left alone. Each corrected pin
says so in the view, with its figures, and the hand-off notes list the pins.
The figures hold for that driving cell alone. No lane pin needs more than
0.0005 ns.

The top's clock pins have the same lumped wire, and the clock arcs behind them
take the pin's slew as a ramp into the routed wire. Under the wrapper the
driving cell therefore sees the lumped wire and is slower, and its slower edge
also reaches the first clock buffer. On ``hclk`` of the 125 MHz grade at slow,
``ahb_rdata[0]`` was 0.016 ns pessimistic in setup (view 8.510, flat 8.526 ns),
and its arrival breaks down as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``hclk`` to ``ahb_rdata[0]``, func, slow, late
     - view
     - flat
     - difference
   * - driving cell into the pin wire
     - 0.0666
     - 0.0625
     - +0.0041
   * - slew at the first clock buffer, as the arcs were written
     - 0.1131
     - 0.1016
     - +0.0029 ns of arc
   * - late delay arc against the model session's own late timing
     - 5.0290
     - 5.0209
     - +0.0081
   * - arrival at the port
     - 5.0955
     - 5.0805
     - +0.0150

The first two rows are the pin's wire. ``flow/handoff_views.tcl`` now times the
clock's arrival after the cells that each clock pin of the top drives, with the
constraints' driving cell on the routed wire, and again as the view builds it:
the driver into the shorted wire, then a ramp of the slew that it gives into the
routed wire. Every arc related to the pin moves by the difference, delay and
hold arcs down by the late figure, setup arcs up by the early one, and the pin's
clock tree arcs down. The reset pins' bounded setup arcs count no clock latency
and keep their figure. Shorting the wire alone would not do, since it also drops
the wire's own delay (0.009 ns on ``hclk``), which the arcs keep. Each corrected
pin names its figures in the view, and the hand-off notes list them. The lanes'
clock pins are driven by the top's clock tree, never by the driving cell, so
they are left alone (``clk_core`` of the lane would take 0.0025 ns at slow).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock pin
     - mode
     - release 1.3, late and early at slow (ns)
     - 125 MHz grade, late and early at slow (ns)
   * - ``hclk``
     - func
     - 0.0069 and 0.0060
     - 0.0069 and 0.0060
   * - ``clk_core``
     - func
     - 0.0017 and 0.0013
     - 0.0017 and 0.0013
   * - ``clk_scan``
     - shift
     - 0.0054 and 0.0048
     - 0.0054 and 0.0048

The third row of the first table is not corrected. The model writer's late
delay arcs lie above the late timing of the session that wrote them, by 0.001
to 0.009 ns depending on the output, while its early arcs match that timing
exactly.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - largest port difference, view minus flat (ns)
     - release 1.3
     - 125 MHz grade
   * - before the correction
     - -0.022 setup and +0.019 hold, ``scan_in[17]``, func, slow, and 4 ports
       beyond 0.015 ns
     - -0.024 setup and +0.024 hold, ``scan_in[18]``, func, slow, and 10
       ports beyond 0.015 ns
   * - after it, inputs
     - -0.007 hold, ``ahb_addr[13]``, func, slow (``scan_in[17]`` -0.006 hold,
       shift, fast)
     - -0.007 hold, ``ahb_addr[0]``, func, slow (``scan_in[18]`` +0.007 hold,
       func, slow)
   * - after it, every port
     - -0.014 setup, ``west_ready[1]``, shift, slow
     - -0.014 setup, ``ahb_rdata[26]``, func, slow, then -0.016 setup on
       ``ahb_rdata[0]`` on the grade's current layout
   * - after the clock pins' correction, every port
     - -0.008 setup, ``west_ready[0]``, shift, slow
     - -0.009 setup, ``ahb_rdata[0]``, func, slow


Release 1.2
-----------

Release 1.2 rounds the pixel counts to the nearest count, with the scaled count
kept in quarter counts (*Mistletoe-DSC specification*, section Changes after
release 1.0). It is an ECO of 526 cells on the routed top of release 1.0, and it
replaces release 1.1, which was not signed off. The lane is release 1.0's. ``make
handoff`` builds the views of release 1.2: the ECO'd top's database, GDS, LEF,
Liberty, netlist, SPEF, SDC and offset table, with release 1.0's lane views.

For the chip, the block is the same as in release 1.0. The ports, the pins, their
shapes and order, the outline, the obstructions and every placed cell of release
1.0 are unchanged, as sign-off's ``frozen`` check and the abstract comparison in
``make check-handoff`` show. The clock tree gains two leaf buffers and four
registers of the pixel datapath, and scan chain 17 grows from 547 to 551 flops
(``scan_in[17]`` to ``scan_out[17]``). The antenna figures of two pins,
``ahb_wdata[30]`` and ``core_rst_n``, differ from release 1.0's, because the
router rerouted their nets next to the new cells. The constraints are unchanged,
and the timing views and offsets are written anew from the ECO'd database. The
figures in the sections above are release 1.0's. Those of release 1.2 are in the
README's target table, and each release's are in *Mistletoe-DSC release
history*.


Release 1.3
-----------

Release 1.3 changes the hand-off views alone. The layout of both levels is
release 1.2's: databases, DEF, GDS, netlists and LEF are equal, and so are the
constraints. What changed:

* Each level has timing views of the shift mode beside the functional ones,
  named by mode (``dsc_top_shift_slow.lib`` and so on).
* The top's functional views carry the reset bound. The views of releases 1.0
  to 1.2 read up to 2.8 ns more setup slack on ``core_rst_n`` and ``hresetn``
  than the block has, because the model writer drops the bound and credits the
  clock latency. Their arcs are now raised to the block's own figures.
* The parasitics carry coupling capacitors and the technology's via
  resistances, and the views are written on them.
* Each view names the cell revision it was written on, 0.1.4.


The 125 MHz grade
-----------------

The grade runs ``clk_core`` at 8.000 ns and is a drop-in for release 1.3's
outline and pins. Both levels keep release 1.0's die, core, pin shapes and pin
order, which the grade's floorplans read from release 1.0's layout, so the chip
floorplan, the top's place in it and every pin position stay as they are. The
lanes and tables of the top stand where they stood. Both levels were built again
from RTL, so the grade is no ECO of release 1.3, and its top holds the
quarter-count rounding of release 1.2 in its netlist.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - pin
     - period
     - against release 1.3
   * - ``clk_core``
     - 8.000 ns
     - 8.680 ns in release 1.3
   * - ``hclk``
     - 20.0 ns
     - unchanged
   * - ``clk_scan``
     - 40.0 ns
     - unchanged, shift only

For the integrator nothing changes at the boundary but the period and the views.
The ports, modes, port budgets in nanoseconds, port drivers and loads,
uncertainties and derates are release 1.3's. Every bound of one ``clk_core``
period, the reset pins' maximum delay and the crossings' inside the block, is
8.000 ns, and the hand-off constraints give it as a literal figure. The
databases, netlists, parasitics, views, constraint copies and offset tables are
the grade's own. The integrator's check compares the grade's top abstract with
release 1.0's and finds size, pins, shapes, obstructions and pin order equal.
Only the pins' antenna figures differ (355 of 374 pins), since every net was
routed again.

``make handoff`` builds the grade's hand-off under ``build/handoff_125/``, beside
release 1.3's ``build/handoff/``, with the same folders and file names. Its notes
(``README.txt``) and manifest name the grade, release 1.4, ``clk_core`` at 8.000
ns and the commit. ``make check-handoff`` and ``make test-check-handoff`` run the
integrator's check and its bad inputs on both grades, and ``make handoff-125
check-handoff-125 test-check-handoff-125`` on the grade alone.

The port budgets count from the mean clock arrival at the grade's registers, as
in release 1.3. Sign-off of the grade's top gives:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``
     - 3.068 ns
     - 1.945 ns
     - 1.307 ns
   * - ``hclk``
     - 3.023 ns
     - 1.904 ns
     - 1.290 ns
   * - ``clk_scan`` (shift)
     - 3.135 ns
     - 1.979 ns
     - 1.324 ns

Against release 1.3's sign-off, ``hclk`` arrives 0.133 ns later at slow, 0.079 ns
at typical and 0.048 ns at fast, ``clk_scan`` 0.009 to 0.019 ns later, and
``clk_core`` within 0.014 ns. The hand-off constraints resolve the same
reference on the routed top with the hand-off's coupled parasitics and the lanes
timed by their views; their figures are in the constraint copies.

In flat timing on the grade's hand-off parasitics, on the kit's cell revision
0.1.4, the core reset keeps 0.494 ns of its 8.000 ns bound at slow and
``hresetn`` 0.434 ns. In shift mode at fast the core reset's removal at its
synchroniser keeps 0.042 ns, the thinnest reset margin of the grade (sign-off
+0.078 ns on revision 0.1.3).


The low-power revision
----------------------

The low-power revision (release 1.5) is the 115.2 MHz grade with clock gates on
its idle register groups. It is a drop-in for release 1.3 at both levels: its
floorplans read die, core, pin shapes and pin order, and the macros' places, from
release 1.0's layout, as the 125 MHz grade's do, and sign-off keeps its ports,
pins, pin order and outline against release 1.0's final layout. The function at
the ports is release 1.2's, cycle for cycle, and the clocks, modes, port budgets,
drivers, loads, uncertainties and derates are release 1.3's.

What differs for the integrator:

* The netlists hold the clock gates as ``sg13g2_slgcp_1`` cells, 17 in the lane
  and 10 in the top, the three released gates among them. Every gate has
  ``scan_en`` as its test enable, so all are open in shift mode.
* Sign-off's power on the bench's workload is 12.56 mW for the lane (goal
  15.97, release 1.3: 18.80) and 53.61 mW for the top with four revised lanes
  (goal 68.75, release 1.3: 80.89). Section Power gives an estimate at an event on
  every cycle.
* Nothing changes at the boundary. The integrator's check finds the top's
  abstract equal to release 1.0's in size, pins, shapes, obstructions and pin
  order, and only the pins' antenna figures differ (246 of 374 pins), since
  every net was routed again.
* The databases, netlists, parasitics, views, constraint copies and offset
  tables are the revision's own.

``make handoff`` builds the revision's hand-off under ``build/handoff_lp/``, with
the same folders and file names as release 1.3's. Its notes (``README.txt``) and
manifest name the revision, release 1.5 and the commit. ``make handoff-lp
check-handoff-lp test-check-handoff-lp`` builds and checks it alone.

The gates move the clock arrivals at the top's registers, to which a chip
balances its other blocks. Sign-off of the revision's top in the clean run of
release 1.5 gives these mean arrivals, with the difference from release 1.3's in
brackets:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``
     - 3.244 ns (+0.175)
     - 2.059 ns (+0.117)
     - 1.389 ns (+0.096)
   * - ``hclk``
     - 3.226 ns (+0.336)
     - 2.031 ns (+0.206)
     - 1.375 ns (+0.133)
   * - ``clk_scan`` (shift)
     - 3.292 ns (+0.166)
     - 2.081 ns (+0.112)
     - 1.397 ns (+0.092)

The revision's layout scripts are the 125 MHz grade's, whose ``hclk`` tree waits
for the ``clk_core`` register mean, as in that grade; in release 1.3 ``hclk``
arrives 0.18 ns ahead of it at slow.


The spare-cell base
-------------------

The spare-cell base (release 1.6) is the low-power revision laid out again at
both levels with clusters of spare cells, so that a later change of function can
be made on the metal and via masks alone. Its RTL, synthesized netlists, ports,
clocks, modes, constraints and port budgets are release 1.5's, and its footprint
is release 1.0's at both levels, so it is a drop-in for releases 1.0 to 1.5.
Sign-off keeps its ports, pins, pin order and outline against release 1.0's final
layout.

What differs for the integrator:

* The netlists hold the spares as ``spare_cNN_*`` cells, 468 in 26 clusters in
  the lane and 918 in 51 clusters in the top. Their inputs are tied inside their
  cluster and their outputs are left open. Each cluster's spare flop
  (``spare_cNN_flop``) sits under its spare clock gate (``spare_cNN_gate``) on
  the free clock tree and is in a scan chain, so the lane's chains are 610 to
  614 flops long and the top's own chains 90 to 571.
* Sign-off's power on the bench's workload is 12.89 mW for the lane and
  55.99 mW for the top with four base lanes (goals 15.97 and 68.75, release
  1.5: 12.56 and 53.61). The spare flops, gates and the buffers under them take
  0.26 mW of the lane's figure.
* Nothing changes at the boundary. The integrator's check finds the top's
  abstract equal to release 1.0's in size, pins, shapes, obstructions and pin
  order, and every slack of its 369 ports in the views within 0.015 ns of flat
  timing in both modes at slow and fast, the largest difference -0.008 ns
  (``scan_out[14]``, shift, slow), in the hand-off of commit c178e48.

``make handoff`` builds the base's hand-off under ``build/handoff_spare/``, with
the same folders and file names as release 1.5's, and ``make handoff-spare
check-handoff-spare test-check-handoff-spare`` builds and checks it alone. Sign-off
of the base's top in the clean run of release 1.6 gives these mean arrivals at its
registers, with the difference from release 1.5's in brackets:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``
     - 2.882 ns (-0.362)
     - 1.829 ns (-0.230)
     - 1.229 ns (-0.160)
   * - ``hclk``
     - 2.826 ns (-0.400)
     - 1.787 ns (-0.244)
     - 1.212 ns (-0.163)
   * - ``clk_scan`` (shift)
     - 2.923 ns (-0.369)
     - 1.847 ns (-0.234)
     - 1.235 ns (-0.162)

The base's top tree came out 0.31 ns faster at slow than release 1.5's at the
clock tree stage (register mean 3.026 against 3.336 ns), and the lanes' views
give a register mean of 1.690 ns against 1.745 ns. The top's port budgets and
views count from the base's own arrivals, so nothing changes at the pins, but a
chip that balanced its blocks against release 1.5's arrivals must take the
base's from its views.

Metal-only ECOs
~~~~~~~~~~~~~~~

A change of function on the base is made by rewiring spare cells, with every
base layer (wells, diffusion, implants, poly, contact) and every cell kept. The
clusters are listed by ``make spares``, which reports each cluster's place, its
cells by type, the ties and their loads, each spare flop's clock branch and scan
chain, and the farthest logic cell from a cluster. A logic cell of the lane is
at most 180.1 um from a cluster and one of release 1.7's top at most 188.4 um. The top's
west column of port buffers and the channels between the partitions have no
cluster within reach.

A change is a file in ``eco/metal/`` of ``rewire PIN NET`` lines, each moving one
pin to a net, and a new net is made by naming it. The stage,
``flow/metal/eco.tcl``, reads the routed base, applies the change, takes the
wires off the touched nets and routes them again with every clock net held as
it was. It may only rewire. It refuses a change that touches a clock net or a
supply pin, and it adds, removes, moves, resizes or swaps no cell, fill
included. An antenna violation on a touched net is mended by connecting the free
spare diode nearest to it, and otherwise by the router's layer hopping. The
stage then compares the result with the base's final DEF (every cell's master,
place, orientation and status, the pins, the supplies and each clock net's
connections and wiring) and stops on any difference, on a router marker or on an
antenna violation. A spare flop can be used, gated if it needs to be, by
rewiring its ``D``, ``RESET_B`` and ``Q`` and its gate's ``GATE``, since its
clock branch and its scan chain are built already.

The trial change at each level cuts a pair of spare inverters into one net of
the level's own logic with slack to spare, which leaves the function as it was:

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - level
     - net and cluster
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - lane
     - ``_07954_`` into ``u_fifo``'s ``item_delayed_wrap`` logic, ``spare_c14``
       about 20 um away
     - 5.519 to 5.400
     - 7.215 to 7.162
     - 1.821 to 1.914
     - 0.688 to 0.730
   * - top
     - ``_03298_`` into the pixel path's ``value_a`` logic, ``spare_c07`` about
       10 um away
     - 5.741 to 5.677
     - 7.309 to 7.278
     - 1.062 to 1.119
     - 0.406 to 0.432

``make layout-trial`` runs both stages, in 6 s for the lane and 10 s for the top
(with the GDS merge, 10 s and 60 s). Each trial rerouted four nets and held 469
clock nets in the lane and 451 in the top. Sign-off of each trial
(``signoff/spare/trial_lane.toml`` and ``trial_top.toml``, ``make
signoff-trial``) with ``[frozen]`` against the base's final DEF, keeping
``base_layers``, ``clock_tree``, ``logic``, ``pins`` and ``outline``, passed
``frozen``, ``equiv``, ``rtl``, every timing check, ``antenna``, ``routing``,
``drc`` and ``lvs``, with no cell added, removed, resized or moved. ``make
offsets-trial`` found both trials' SRAM clock offsets and offset tables equal to
the base's line for line. No trial net broke the antenna rule, so the spare diode
was tried only on a scratch copy with a forced violation.


Release 1.7
-----------

Release 1.7 changes how the AHB slave sees the core reset, in all four forms
(*Mistletoe-DSC specification*, section The slave's view of the core reset).
The ports, pins, budgets and constraints of every form stay, and the outcomes at
the bus are in *Mistletoe-DSC ports and registers*, section Requests that meet.
A master sees two differences. An access sampled at the third ``hclk`` edge
after ``core_rst_n`` rises is always refused, and an access in progress when a
core reset asserts ends OKAY if the core side had already completed it.

Every form's top was laid out again, so its views, netlist, parasitics and clock
arrivals are new, and a chip that was balanced against an earlier release must
take release 1.7's views. The lanes are unchanged. The figures in the sections
above that name an earlier release describe that release's layout. Release
1.7's, from the views and the integrator's check of its clean run, are these:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - top, slow corner
     - 115.2 MHz
     - 125 MHz
     - low power
     - spare base
   * - ``clk_core`` arrival in the func view, min / max (ns)
     - 1.724 / 3.092
     - 1.977 / 3.280
     - 1.980 / 3.219
     - 1.914 / 3.189
   * - ``hclk`` arrival in the func view, min / max (ns)
     - 2.620 / 2.664
     - 2.900 / 3.099
     - 2.764 / 3.039
     - 2.553 / 2.971
   * - reset bound kept, flat, ``core_rst_n`` / ``hresetn`` (ns)
     - 0.663 / 0.680
     - 0.260 / 0.250
     - 1.028 / 0.981
     - 1.095 / 1.055
   * - ``core_rst_n`` removal in shift mode, flat, fast (ns)
     - 0.128
     - 0.031
     - 0.063
     - 0.049
   * - largest port difference, view against flat timing (ns)
     - 0.006
     - 0.011
     - 0.009
     - 0.010

The spare-cell base's release 1.6 top clocked ``clk_core`` at most 2.882 ns
late at slow, against 3.189 ns now. The low-power revision's table clocks land at
0.944 and 0.953 ns on the flow's extraction, within 0.006 ns of the top's flow
target of 0.95 ns, and its top's global route puts 13 gcell edges into the
router's reserve (the base's 33), none short of tracks.


Listed misses
-------------

* The lane of the low-power revision and of the spare-cell base is at 49.97%
  utilisation in release 1.0's outline, under the plan's band of 52 +- 1%. Its
  gated registers lost their hold multiplexers, which leaves 198,962 um2 of cells,
  and no logic is added to reach a size. The miss stands in ``signoff/pending``,
  a row for each form (``floorplan_lp``, ``floorplan_spare``) with its figure and
  cause, and the floorplan check and the floorplan targets report it as MISS at
  that figure. While it stands, these two forms are not signed off.

Known weaknesses
----------------

These stay open, and are listed as weaknesses rather than misses.

* The ECO's two new leaf buffers of the path clock and the four new registers are
  under ``[frozen]`` ``except``. Every leaf of that clock already drove 8
  registers, the fanout limit, so the new registers could not join their
  neighbours' leaves.
* In the ECO's ``rtl`` check, 177 of 6,224 compare points of the product registers
  rest on random runs. ``equiv`` proves the ECO's netlist against the synthesized
  patched RTL.
* Sign-off's own draw of mutants holds none in the changed logic. A hand probe of
  380 mutants of it, outside sign-off, left 66, each of which changes only bits
  that the sum stages never carry from.
* Three top mutants survive. None is visible in the functional mode, and each
  shows only as a change that the interface leaves free (run record *Mutation
  check and the bench's answers*).
* The reset pins' paths into their synchronisers keep 0.725 ns under the
  8.68 ns bound in sign-off of the 115.2 MHz grade's top, and 0.663 ns in flat
  timing on the hand-off parasitics.
* In the 125 MHz grade the core reset's shift-mode removal at its synchroniser
  keeps 0.068 ns in sign-off at fast, and 0.031 ns in flat timing on the hand-off
  parasitics and the kit's revision 0.1.4. The reset bound keeps 0.295 ns at slow
  in sign-off and 0.250 ns in flat timing.
* In the 125 MHz grade's ``rtl`` check, 264 of 6,224 compare points of the top
  rest on random cycles, as in the ECO's; ``equiv`` proves the routed netlist
  against the synthesized patched RTL. The same three top mutants survive at
  8.0 ns as at 8.68 ns.
* At exactly 8.0 ns ``clk_core`` and ``hclk`` take two phases only, and the
  bench cannot offset ``hclk``, so the table-hold cases of ``counter_hits`` run
  in those two phases alone. The port check of those cases takes the edge at
  which it expects each access from the bench's own hold computation, and does
  not record port A.
* The integrator's check compares every port with flat timing, and the largest
  remaining difference in release 1.7 is 0.011 ns, in the 125 MHz grade
  (0.006 to 0.010 ns in the other forms), the view pessimistic. Most of it is the model writer's late delay arcs, which lie up
  to 0.009 ns above the late timing of the session that wrote them, and which
  the views do not correct. ``scan_en`` is held constant in both modes, so its
  switching between shift and capture is timed nowhere.
* The correction of the input and clock arcs for their pin wire holds for the
  hand-off constraints' driving cell, ``sg13g2_buf_4``. The largest input
  corrections are on ``scan_in[17]`` and ``scan_in[18]``, 0.020 and 0.012 ns at
  slow in release 1.3 and 0.021 and 0.019 ns in the 125 MHz grade, and the
  largest clock one is 0.0069 ns on ``hclk``. A chip that drives these pins
  with another cell should time them from its own driver.
* The hand-off extraction gives 4.09% (lane) and 1.48% (top) more capacitance a
  net than sign-off's own extraction of the same layout, and twice as much of it
  as coupling. No crosstalk analysis was run.
* The SRAM timing views are the kit's, with slow, typical and fast corners; the
  kit's DRC ran without the density rules, and the lanes and SRAMs are black boxes
  in the top's DRC and LVS (the lane by its own passing run). A stricter copy of
  the kit's antenna deck ran once by hand on the merged GDS of the tops of
  releases 1.0, 1.1 and 1.2 and found nothing (release 1.3's GDS equals 1.2's). It
  is not part of ``make signoff``.
* Equivalence of the lane's netlists runs with the checker's control rule off. One
  attempt to keep it on failed on the lane's registered reset
  (``tools/README.rst``).
* Sign-off times on the flow platform's cell Liberty (revision 0.1.3), and the
  flow, the views and the flat check beside it on the kit's (0.1.4). The lane's
  views that the top's layout and sign-off read keep the flow's grounded
  parasitics and its via resistances, a tenth of the technology's.
* The revision keeps four surviving mutants (lane: ``u_fifo.ram_write`` stuck at
  1, and the drain's fourth slot loaded on every fetch, which is likely
  equivalent since that slot then holds no word; top: a request synchroniser's
  first stage and ``u_pixel_path.factor_valid`` never reset). The locked bench
  takes no new test.
* The revision's power goals hold on the bench's workload, with events on 63%
  of the cycles. At an event on every cycle the lane is estimated 0.08 mW over
  its goal, and the top with four lanes 1.19 mW under its own (section Power).
* The revision's top register clock skew is 0.399 ns at slow in flat timing, and
  the base's 0.415 ns, set by the reset synchronisers' early branch, as in the
  125 MHz grade (0.320 ns). The 115.2 MHz grade's top keeps 0.213 ns. The core
  reset's removal at its synchroniser in shift mode at fast keeps +0.101 ns in
  the revision's sign-off and +0.068 ns in flat timing on the kit's cell revision
  0.1.4. The tops' global routes put 13 (revision) and 33 (base) gcell edges into
  the router's reserve of its capacity adjustment, all with free tracks, and
  detailed routing ends with no marker.

What was not checked
--------------------

* The integrator's check compares every port at the slow and fast corners. At
  the typical corner the views are read under the wrapper but not compared with
  flat timing. The pin-wire correction of inputs and clock pins was checked with
  the hand-off's driving cell alone.
* ``scan_en`` and ``test_mode`` are held constant by each mode's constraints, so
  no view and no check times ``scan_en`` as it changes between shift and
  capture. A chip that switches it on ``clk_scan`` must budget that itself.
* The views and flat timing count each coupling capacitor as ground at both
  ends. No crosstalk analysis was run at either level.
* The hand-off parasitics differ from sign-off's own extraction by the figures
  in section Hand-off views.
* Sign-off and the project's checks of the targets time on the flow platform's
  copy of the cell Liberty (revision 0.1.3). Flat timing of both levels on the
  kit's revision 0.1.4, which the chip is timed on, runs beside them in ``make
  signoff`` and passes. In release 1.7 its worst setup slack is 0.274 ns (the
  125 MHz top at slow) and its worst hold slack 0.025 ns (the same top's shift
  mode at fast). The 115.2 MHz grade's ECO'd top keeps 0.425 and 0.041 ns, the
  low-power revision 1.002 and 0.067 ns and the spare-cell base 0.950 and
  0.031 ns.
* The 115.2 MHz lane's timing views that the top's layout and sign-off read were
  written on the flow's grounded parasitics, with the flow's via resistances. The
  125 MHz lane's were written on grounded parasitics with the technology's via
  resistances. Flat timing of both levels of each grade on sign-off's extraction,
  which uses the technology's, passes.
* The SRAM timing, function and power rest on the kit's Liberty views and
  behavioural model of the macro. Collisions of a read and a write on one
  address are kept out by the design and checked by a testbench assertion on
  every macro, not by the model.
* DRC ran without the density rules. A stricter copy of the kit's antenna deck
  ran by hand on the top's merged GDS of releases 1.0, 1.1 and 1.2, and not as
  part of the sign-off. Release 1.3's GDS equals release 1.2's.
* The spare-cell base's top holds 918 spare cells, 5.5% of its cells, half a
  point over the plan's 2 to 5%, since every square of its grid that lies on rows
  takes a cluster. With clusters only where logic stood at placement, hold cells
  of the lanes' inputs that came later lay 266 to 276 um from a cluster.
* Five of the top's spare flops join their chain by a link of 400 um to
  1.18 mm, because the clusters at the column's north and south ends have no
  register near them. The links are shift paths, with 40 ns of period.
* No trial used a spare flop, a spare gate or a spare diode. The flop's and the
  gate's clock branch and chain are checked by sign-off and the scan shift, and
  the diode was joined to a net on a scratch copy only.
* Release 1.7's base top has had no metal-only trial. The top's trial change,
  ``eco/metal/trial_top.tcl``, names nets of release 1.6's layout and runs at
  commit c178e48. The lane's trial runs on release 1.7's base, whose lane is
  unchanged.
* A tie net of an earlier layout of the base's lane was extracted in two pieces
  by sign-off and whole by the flow. Ties joined to their nearest pins removed the
  net, and both levels pass sign-off's parasitics check, but the cause in the
  extraction was not found.
* Every form's top clocks its registers differently from its earlier release
  (section Release 1.7), so a chip that balanced its blocks against an earlier
  release's arrivals must take release 1.7's from its views.
* Sign-off's crossing check does not judge reset-domain crossings. It passes
  release 1.6's slave, whose state machine took an asynchronously asserted reset
  as data, as well as release 1.7's. The project's test ``make ahb-reset`` stands
  in. It checks on the RTL that the slave's cross-domain terms change at
  ``hclk`` edges alone and fails on copies of the slave with release 1.6's terms
  put back, but a zero-delay simulation cannot show two flops capturing one
  asynchronous change differently, nor the setup and recovery cases at the edges
  after a core reset falls and rises.
