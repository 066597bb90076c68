Release 1.4, part 1: the 125 MHz grade through global route
============================================================

Release 1.4 adds a second speed grade of the block, ``clk_core`` at 125 MHz (8.000 ns),
for processors whose aggregator sends 5.0 Gb/s a lane (*Mistletoe-DSC specification*,
section The 125 MHz grade). This first part makes the testbench judge any period, sets up
the grade's constraints, descriptions and sign-off configurations, and takes both levels
through synthesis, placement, clock trees and global route at 8.0 ns. The layout figures
below come from one run in a fresh clone of commit 689fc03 with an empty ``build/``: ``make
layout views-lane layout-eco`` (release 1.0's layout and release 1.2's ECO, 3 min 9 s), then
``make synth-125 route-lane-125 route-top-125 check-floorplan-125 groups-125 early-lane-125
early-top-125 picture-125 xprop-125 scan-shift-125 groups-lane-released
groups-top-released`` (1 min 55 s), four threads a session. Release 1.0's figures at 8.68 ns
come from that build's release 1.0 stages. The grade's databases after global route and every
group report equal those of the working build byte for byte, and the released layout equals
release 1.3's (``runs/excerpts/g125_layout.txt``, ``g125_groups.txt``, ``g125_early.txt``).

The bench at any period
-----------------------

``counter_hits`` times AHB accesses to the dead-time and weight tables against the drain's
reads on port A. Each of six kinds (dead-time and weight read and write held one cycle, a
dead-time read and a weight write not held) must be timed as planned at least twice. The
planner took the kinds strictly in turn and tried each only at the next falling edge of
``hclk``, so it relied on the phase drift of 8.68 ns against 20 ns. At 8.0 ns the two clocks
take two phases only: the read kinds never fit, nothing behind them was tried, and the run
failed six times with no access at all. At 7.99 ns it started four.

At each free ``hclk`` edge the planner now recounts, for each kind, the accesses timed as
planned so far, and tries the kinds with the fewest first. A held kind tries first the hold
depth (one cycle, or a second one) of which it has fewer. If that depth fits the clocks'
phase within the next 12 edges, the planner waits for it rather than let the kinds behind
it take the drain. No check changed: the end time of every access, two of each kind, the
read data and the registers after the held writes are checked as before. A new line counts,
for each kind, the accesses timed where a hold of a single cycle moves the end.

Counts of ``counter_hits`` on the patched RTL, held kinds (dead-time read and write, weight
read and write) and controls (dead-time read, weight write), the same in both simulators:

.. list-table::
   :header-rows: 1

   * - clk_core
     - accesses
     - held as planned
     - not held as planned
     - a single-cycle hold would move the end
     - verdict
   * - 8.68 ns, before
     - 38
     - 7, 7, 6, 6
     - 6, 6
     - 4, 4, 3, 3; 6, 6
     - pass
   * - 8.68 ns
     - 41
     - 7, 7, 7, 7
     - 6, 7
     - 4, 4, 4, 4; 6, 7
     - pass
   * - 8.0 ns, before
     - 0
     - 0
     - 0
     -
     - 6 failures
   * - 8.0 ns
     - 61
     - 10, 10, 11, 11
     - 9, 10
     - 0, 10, 0, 11; 0, 10
     - pass
   * - 7.99 ns
     - 58
     - 7, 9, 12, 12
     - 7, 11
     - 0, 9, 1, 12; 1, 11
     - pass
   * - 7.999 and 7.9995 ns
     - 61
     - 10, 10, 11, 11
     - 9, 10
     - 0, 10, 0, 11; 0, 10
     - pass
   * - 8.01 ns
     - 61
     - 9, 9, 12, 12
     - 8, 11
     - 0, 9, 0, 12; 0, 11
     - pass

The last column shows a limit of the end-time check. At 8.0 ns a read held one cycle ends at
the same ``hclk`` edge as one not held, whatever the phase, so only a second hold can move
its end. A scratch copy of the RTL whose collision logic never holds reads passed all twelve
runs at 8.0 ns, and at 7.999, 7.9995 and 8.01 ns. So each access is now also checked at the
SRAM: the macro's check model (``tb/dsc_sram_check.sv``), which binds itself to every macro,
records port B's accesses while the bench watches, and each access of the drain must appear
once, on its table, with its direction and word, exactly at the ``clk_core`` edge
``port_edge + hold``. A first version bound its monitor from the bench itself, which
sign-off's design check refused (``bench/inside``); the record now lives with the macro's
model and the bench only reads it. All 41 accesses at 8.68 ns and all 61 at 8.0 ns are seen
at the edge expected, on the RTL and in ``gatesim`` on both netlists.

Scratch copies of the collision logic, ``counter_hits``:

.. list-table::
   :header-rows: 1

   * - copy
     - 8.68 ns
     - 8.0 ns
   * - never holds
     - fails, at the port and the end time
     - fails, at the port and the end time
   * - never holds a read
     - fails, at the port and the end time
     - fails at the port alone (passed before the port check)
   * - never holds a write
     - fails, at the port and the end time
     - fails, at the port and the end time

The first line at 8.0 ns of the copy that never holds a read: ``BENCH FAIL edge 23822:
dead-time read of word 64 at port edge 21818 against a port A read: port B enabled at edge
21818, expected 21819``.

At 8.68 ns all twelve runs pass with release 1.2's figures (4.000 events a cycle, pixel
latency 38, event latency margin 3, error +145 thousandths). Release 1.0's RTL with
``+arithmetic=1.0`` gives -8423 and release 1.1's with ``+arithmetic=1.1`` gives -514, their
recorded figures. At 8.0 ns all twelve runs pass with the same four figures. The
quarter-count patch moved only in the line numbers of its bench hunks; the patched files
equal the old ones but for the planner and the port check. The twelve runs take 8 to 9 s in
Verilator before and after.

Under sign-off, bench, coverage, mutants and ``gatesim`` pass at all three released levels
with the same mutant draws and verdicts as before the change: 29 of 30 and 18 of 20 on both
tops (survivors 5, 92 and 107, as before), 30 of 30 and 20 of 20 on the lane, lines 99.5% and
branches 99.4% on the ECO'd top. The grade's benches at 8.0 ns pass under ``signoff run
signoff/g125/dsc_top.toml --only design,bench`` (17 of 17 items, figures 4, 38, 3, 145) and
the lane's (15 of 15). Its planted lane fault fails the bench at 8.0 ns (``--only faults``,
1 of 1).

The grade's configuration
-------------------------

* ``constraints/g125/`` holds the grade's four constraint files. They equal the released
  ones but for ``clk_core`` at 8.000 ns and every bound of one period at 8.000 ns: the reset
  pins in both modes, the crossings and the core reset into the bus-side synchroniser.
* ``designs/g125.py`` writes the grade's descriptions from ``design.json`` and
  ``designs/dsc_lane.json`` into the grade's copy (``build/g125/src``), with the patched RTL
  and bench, ``clk_core`` at 8.0 ns and ``+period_ns=8.0`` on every run.
* ``signoff/g125/dsc_lane.toml`` and ``signoff/g125/dsc_top.toml`` include their level's
  limits, hold ``period_clk_core_ns`` at 8.0 at most, keep release 1.0's ports, pins, pin
  order and outline under ``[frozen]``, and the top carries release 1.2's four goals and
  its three planted faults on the grade's copy. The lane's planted fault is applied to the
  grade's copy too. ``signoff run --only lock,design`` passes on both, and runs in CI.
* ``signoff/dsc_top.common.toml`` keeps what the three top configurations share; their
  modes and lane views moved into each.
* The hand-off notes read the reset pins' bound from the hand-off constraints, and the
  scan-shift and reset X benches take ``CORE_PERIOD`` as a parameter (``CORE_PERIOD_NS`` in
  make). At 8.0 ns the reset X check passes on the grade's RTL and synthesized netlists,
  and the scan shift passes through all 4 and 20 chains of the grade's netlists after
  global route.

Release 1.3's configurations after the split
--------------------------------------------

The fresh clone was pulled to commit 73ac8af, which changes only the bench and the patch, and
``make signoff THREADS=4 SIGNOFF_JOBS=12`` ran there without ``--record`` (44 min 14 s). It
rebuilt the patched copy and redid no synthesis or layout stage, so the layout files are
release 1.3's. The lane, release 1.0's top and the ECO'd top each gave SIGNOFF PASS (30, 30 and
32 checks; ``lock`` is not applicable in a clone), with ``record`` passing against
``runs/signoff.csv``. Every figure of the three ``report.json`` files equals release 1.3's
but the simulator's run time, and the project's checks passed on both tops (268 target lines,
scan shift and reset X check; ``runs/excerpts/signoff_1_4_part1.txt``).

Synthesis and floorplan
-----------------------

Both levels were synthesized from the grade's copy at 8.000 ns with the released settings.
Synthesis's own estimate missed 8.0 ns on the lane by 0.03 ns (the bank read into
``u_counter.read_data``), and met it on the top with 0.09 ns to spare; placement and the
trees closed the lane with room, so no other setting was tried.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - standard-cell area
     - release 1.0 (8.68 ns)
   * - ``dsc_lane``
     - 13,574
     - 2,422
     - 226,522 um2
     - 13,493 cells, 225,405 um2
   * - ``dsc_top``
     - 11,647
     - 1,732
     - 178,500 um2
     - 11,267 cells, 174,222 um2 (release 1.2's patched top: 11,661, 178,488 um2)

The floorplans (``flow/g125/lane/floorplan.tcl``, ``flow/g125/top/floorplan.tcl``) read die,
core (rows and macros together), every signal pin's shape and the macros' places and
orientations from release 1.0's final DEF of the level, and find the macros in the netlist
by their instance names. The macros stay where release 1.0 placed them: the lane's outline
and pins are release 1.0's, so the same places keep each SRAM's pins facing the logic and
the data flow of release 1.0. The lane's floorplan stops outside 52 +- 1%; it read 52.1%
(cells 226,615 um2, macros 451,950 um2, core 1,302,659 um2), and the floorplan check, now
held to +- 1% for the grade, passed on both levels. After global route both levels have
release 1.0's die, all pins of release 1.0 with equal shapes (165 and 374) and the macros
at release 1.0's places.

Reset pins
----------

At 8.68 ns the top's core reset kept 0.546 ns in sign-off, with a 0.63 ns delay cell that
release 1.0's ECO stage had put on the pin's net to mend the pins' removal check in shift
mode. With the same delays that bound would miss by 0.13 ns at 8.0 ns. The pins' input
delay counts from the register mean clock arrival, about 3.3 ns at the top, so the pin's
path has 8.0 - 3.9 - 3.3 - 0.2 (recovery) ns, about 0.6 ns, to its synchroniser.

* The floorplan puts each reset pin behind a port buffer by the pin, and its synchronisers
  (``u_core_reset_sync``, ``u_bus_reset_sync`` and the core-side synchroniser of the bus
  reset) in a 60 x 40 um region beside the pins, clear of the dead-time table's halo. The
  test-mode bypass takes a buffer of its own. Once the chains are stitched, the port net,
  the synchronisers' net and both buffers are held as built, so that no later repair puts
  a delay onto the synchronisers' path.
* The shift-mode removal check wants the synchronisers' clock no later than the register
  mean, from which the pins' input delay counts; at global route it missed by 0.128 ns
  (slow) and 0.111 ns (fast) on ``u_core_reset_sync``. The functional bound ignores the
  capture clock. Before global route the synchronisers of each clock are moved onto a branch
  buffer taken from their tree upstream and padded to the mean less 0.25 ns: clk_core 3.255
  to 2.943 ns against a mean of 3.254 ns, hclk 3.222 to 2.986 ns against 3.238 ns, at slow.

At global route the pins meet their bound with 0.150 ns (``core_rst_n`` into
``u_core_reset_sync.stage2``, func, slow), and their removal holds in shift mode with
0.217 ns (slow) and 0.030 ns (fast). The global-route clock is about 0.1 to 0.4 ns later than
the extracted one, which counts against the bound.

Timing by group
---------------

All figures are worst slacks in ns, each corner in a session of its own, with parasitics
from the placement or the global routes (``make groups-125``); the lists of paths are in
``runs/excerpts/g125_groups.txt``. Release 1.0's are its own stages at 8.68 ns. The flow's
estimate at placement, with 5% derates and 260 ps of uncertainty, was -0.159 ns on the lane
and -0.236 ns on the top, within the 5% of the period (-0.40 ns) allowed.

The lane:

.. list-table::
   :header-rows: 1

   * - group
     - setup, func, slow: placement 1.0 / 8.0
     - setup, func, slow: global route 1.0 / 8.0
     - hold, func, slow / fast: global route 8.0
     - setup, shift, slow: global route 8.0
     - hold, shift, slow / fast: global route 8.0
   * - SRAM read
     - 0.407 / -0.159
     - 1.061 / 0.652
     - 5.181 / 1.777
     - 32.604
     - 5.185 / 1.784
   * - SRAM write
     - 3.019 / 2.642
     - 2.053 / 2.247
     - 0.291 / 0.122
     - -
     - - / -
   * - counter loop
     - 2.514 / 2.100
     - 2.561 / 2.921
     - 0.454 / 0.160
     - 34.925
     - 0.465 / 0.152
   * - window match
     - 0.628 / 0.274
     - 1.080 / 0.488
     - 0.613 / 0.206
     - 32.327
     - 0.618 / 0.212
   * - reset pins
     - 3.841 / 3.170
     - 3.168 / 2.250
     - 0.621 / 0.214
     - 3.361
     - - / -
   * - input ports
     - 0.470 / 0.205
     - 0.953 / 0.647
     - 0.404 / 0.103
     - 26.303
     - 0.401 / 0.109
   * - output ports
     - 2.170 / 1.902
     - 2.968 / 2.019
     - 0.363 / 0.123
     - 27.717
     - 0.368 / 0.126

The top:

.. list-table::
   :header-rows: 1

   * - group
     - setup, func, slow: placement 1.0 / 8.0
     - setup, func, slow: global route 1.0 / 8.0
     - hold, func, slow / fast: global route 8.0
     - setup, shift, slow: global route 8.0
     - hold, shift, slow / fast: global route 8.0
   * - SRAM read
     - 0.474 / -0.236
     - 1.220 / 0.430
     - 4.924 / 1.583
     - 32.319
     - 4.926 / 1.567
   * - SRAM write
     - 5.877 / 5.116
     - 4.626 / 3.761
     - 0.319 / 0.219
     - -
     - - / -
   * - weight stage
     - 0.871 / 0.483
     - 0.981 / 0.479
     - 0.532 / 0.184
     - 32.439
     - 0.535 / 0.186
   * - reset pins
     - 4.002 / 3.562
     - 0.969 / 0.150
     - 0.788 / 0.300
     - 16.910
     - 0.217 / 0.030
   * - input ports
     - 1.456 / 0.746
     - 1.720 / 0.727
     - 0.354 / 0.104
     - 24.439
     - 0.424 / 0.117
   * - output ports
     - 1.914 / 1.276
     - 2.176 / 1.504
     - 0.387 / 0.088
     - 16.910
     - 0.370 / 0.052

Causes of the worst path of each group after global route, func, slow:

* SRAM read: the SRAM's clock-to-output, 6.9 ns at slow, and 0.7 ns of logic to the slot
  register (lane: FIFO ``B_DOUT`` to ``u_fifo.slot_data``; top: weight table ``B_DOUT`` to
  the bus read data). The clock offsets below give the rest.
* SRAM write: the write enables and data launch from registers a clock offset ahead of the
  SRAM's clock; 2.2 ns (lane) and 3.8 ns (top) to spare.
* Counter loop: the hit compare of ``u_counter.hit_newer`` into the merge of the newer data,
  one stage of logic; 2.9 ns to spare.
* Window match: the delayed compare from the FIFO's delayed item into
  ``u_window.accidental_hit``, a 24-bit compare and the hit logic.
* Weight stage: the multiplier of ``scaled_b`` by the weight into ``weighted_b_high[23]``,
  whose carry ripples through about twenty a21oi stages at 0.2 ns. It keeps 0.479 ns on the
  kit's cell revision 0.1.4, so the RTL fallback of the plan was not needed.
* Reset pins: as above.
* Ports: the input budget of 3.8 ns (lane west) or 4.2 ns (lane east, ``cfg_window`` into the
  FIFO's span compare), and on the top ``east_ready`` into the output stage.

Hold at fast keeps 0.103 ns (lane) and 0.088 ns (top) in func mode. In shift mode the lane
keeps 0.109 ns. The top misses hold in shift mode on 48 endpoints at fast, the worst -0.193
ns, all on the crossings between the bus and core trees (``u_ahb_slave.request_q`` into the
request synchroniser, the held address and data words into ``u_core_access``), which only
share a clock in shift mode. Release 1.0's global route had 13 such endpoints (worst -0.099
ns) and its ECO stage mended them after routing with a shift-mode hold repair; the grade's
routed stages must do the same.

Via resistance
--------------

The grade's flow sets the technology LEF's via resistances (20 ohm a cut from Via1 to Via4,
4 and 2.2 ohm on the top vias) after the platform's RC settings, which carry a tenth of them.
On the grade's own databases:

.. list-table::
   :header-rows: 1

   * - level and stage
     - LEF's vias: setup slow / hold fast
     - platform's vias
     - register mean at slow
   * - lane, placement
     - -0.159 / -0.241
     - -0.157 / -0.241
     -
   * - top, placement
     - -0.236 / -0.179
     - -0.233 / -0.180
     -
   * - lane, global route
     - +0.488 / +0.109
     - +0.513 / +0.114
     - 1.687 against 1.660 ns
   * - top, global route
     - +0.150 / +0.087
     - +0.238 / +0.091
     - 3.395 against 3.288 ns

Placement estimates count no vias, so the change shows after the trees and global route, most
on the top's long clock tree.

SRAM clock offsets and hold buffers
-----------------------------------

The offsets were derived again for 8.0 ns from the paths they trade. On a counter bank the
read path (``A_DOUT`` into the drain) misses by 0.35 to 0.49 ns with no offset, and port A's
inputs have 3 ns and more; the window is therefore about 0.6 to 1.2 ns, the cap. The
released target of 1.05 ns stands. The padding could not reach it on the banks, whose
branches stayed at 1.17 to 1.18 ns, within the cap (see ``tools/README.rst``). After global
route, at slow:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - offset
     - worst setup path with the offset
     - setup before / after
     - hold before / after
   * - lane bank 0 ``A_CLK``
     - 1.170
     - ``A_DOUT[4]`` into ``u_drain.slot[4]``
     - -0.353 / 0.808
     - -0.416 / 0.745
   * - lane bank 0 ``B_CLK``
     - 1.170
     - ``hit_newer`` into ``B_DIN[29]``
     - 3.567 / 2.387
     - -0.403 / 0.758
   * - lane bank 1 ``A_CLK``
     - 1.177
     - ``A_DOUT[14]`` into ``u_drain.slot[80]``
     - -0.487 / 0.681
     - -0.447 / 0.721
   * - lane bank 1 ``B_CLK``
     - 1.177
     - ``hit_newer`` into ``B_DIN[31]``
     - 3.456 / 2.269
     - -0.463 / 0.705
   * - lane FIFO ``A_CLK``
     - 1.008
     - ``ram_write`` into ``A_MEN``
     - 6.260 / 5.233
     - -0.696 / 0.292
   * - lane FIFO ``B_CLK``
     - 1.008
     - ``B_DOUT`` into ``u_fifo.slot_data``
     - -0.336 / 0.652
     - -0.487 / 0.501
   * - top dead-time table ``A_CLK`` / ``B_CLK``
     - 1.070
     - table read into the pixel path / bus read data
     - 0.195 / 1.205, -0.516 / 0.495
     - -0.588 / 0.423, -0.697 / 0.314
   * - top weight table ``A_CLK`` / ``B_CLK``
     - 1.086
     - table read into the pixel path / bus read data
     - 0.105 / 1.132, -0.510 / 0.517
     - -0.533 / 0.494, -0.179 / 0.848

Hold buffers after global route: 47 cells and 708 um2 on the lane (0.25% of its
standard-cell area), 148 cells and 1,869 um2 on the top (0.81%), against 10%.

Global route
------------

Global route ran with the released layer adjustments on both levels, and ended with no
overflow of the tracks themselves, which would stop the stage. Some gcell edges use part of
the room that the adjustments keep for the detailed router (the router's own message says
that all have free tracks; it is quoted in ``tools/excerpts.txt``): on the lane 2 after the first route and none reported after the repairs, on the
top 29 and then 26. Release 1.0 had 1 and 21 then 20, and routed clean. The tightest area is
88% (lane) and 94% (top) of what the detailed router can fill, with none of the die above
100%.

The early sign-off on each level's placed database (``make early-lane-125 early-top-125``,
the top with the lane's views written from its global routes) gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passing on both (``runs/excerpts/g125_early.txt``).
The pictures after global route are ``doc/images/dsc_lane_125_global_route.png`` and
``doc/images/dsc_top_125_global_route.png``.

What part 2 must close
----------------------

* Detailed routing of both levels, the views of the routed lane for the top (the top's
  layout so far reads views written from the lane's global routes), and the top again on
  them.
* The shift-mode hold misses on the bus-to-core crossings (48 endpoints at fast after
  global route), by a hold repair in shift mode after routing as in release 1.0.
* The reset pins' margins: 0.150 ns on the functional bound and 0.030 ns on the shift-mode
  removal at fast, at global route. The routed clock will move both.
* The lane's bank offsets of 1.17 to 1.18 ns lie 0.02 to 0.03 ns under the 1.2 ns cap.
* The grade's sign-off (``dsc_lane_125``, ``dsc_top_125``), with ``frozen``, the goals, the
  planted faults, ``equiv`` and ``rtl``, flat timing on both cell revisions, the project's
  checks, the hand-off views and the integrator's check at 8.0 ns, and the release.

What was not checked
--------------------

* No layout of the grade is routed, so nothing here is a sign-off figure. The group tables
  are the flow's estimates.
* The top's 26 gcell edges into the detailed router's reserve are more than release
  1.0's 20, in the logic column beside the upper end of the dead-time table. Whether they
  route clean is seen only in part 2.
* At exactly 8.0 ns the two clocks take two phases only, fixed by their start times, and the
  bench has no setting that offsets ``hclk``. The request synchroniser, the first edges after
  either reset and the table holds are exercised at those two phases alone; 8.68 ns covers
  the rest for the released grade.
* The grade's mutants, coverage and ``gatesim`` run only with its sign-off in part 2, so the
  port check has run on netlists at 8.68 ns only. The released levels' mutant draws hold no
  mutant of the collision logic.
* The port check takes the hold that the bench computes from the pixel words it has seen; it
  does not record port A's read of the word itself.
