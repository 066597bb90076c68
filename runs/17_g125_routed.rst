Release 1.4, part 2: the 125 MHz grade routed, signed off and handed off
========================================================================

Part 1 took both levels of the 125 MHz grade (``clk_core`` at 8.000 ns) through global
route in release 1.0's die, pins and macro places (run record *Release 1.4, part 1: the
125 MHz grade through global route*). This part routes both levels, trims their clock
branches on the extracted wires, repairs the top's shift-mode hold, signs both levels off in
both modes at both corners, builds the grade's hand-off views and checks them port by port.

All figures below come from one run, unless a section names another: ``make signoff
THREADS=4 SIGNOFF_JOBS=12`` in a fresh clone of commit 3956d99 with an empty ``build/``
(79 min 49 s), which builds release 1.0, release 1.2's ECO and both levels of the grade from
synthesis and signs off all five configurations, followed by ``make handoff check-handoff
test-check-handoff capacitance-report picture-125`` in the same clone, pulled to commit
2984cd9, which changes the view writer alone (4 min 22 s). The DEF and GDS of the grade, of
release 1.0's lane and of the ECO'd top from that run equal the working build's byte for
byte. Excerpts are in
``runs/excerpts/`` (``signoff_1_4.txt``, ``g125_routed.txt``, ``offsets_g125.txt``,
``targets_g125.txt`` and ``handoff_check_1_4.txt``).

Stages after global route
-------------------------

Each stage saves its database. The grade adds one stage script a level, and then runs the
released lane's and top's own stages:

.. list-table::
   :header-rows: 1

   * - stage
     - lane (``dsc_lane_125``)
     - top (``dsc_top_125``)
   * - ``6_1_detailed_route``
     - antenna repair, detailed route from the saved guides
     - the same
   * - ``6_route``
     - the SRAM branches trimmed to 1.05 ns on extracted wires, routed again
     - the reset synchronisers' branches set again, routed again
   * - ``7_eco``
     - release 1.0's repair round (nothing to repair)
     - release 1.0's clock trim of the tables and the hclk tree, and its repair round in
       both modes
   * - ``final``
     - release 1.0's fill and checks
     - the same

The lane is routed first, and its views (LEF, Liberty at three corners, each from a session
of its own on its extracted parasitics with the technology LEF's via resistances) are written
from the routed lane. The top is then laid out again from its floorplan on those views; part 1
had used views written from the lane's global routes. The grade from floorplan to both GDS,
the routed views and the pictures takes 3 min 30 s at four threads.

.. list-table:: Flow timing at each stage (slow setup, fast and slow hold, ns; hold cells as
   a share of standard-cell area)
   :header-rows: 1

   * - level
     - global route
     - detailed route
     - after the trims
     - ``7_eco`` and ``final``
   * - lane setup / hold fast / hold slow
     - +0.497 / +0.105 / +0.292
     - +0.566 / +0.096 / +0.250
     - +0.566 / +0.097 / +0.287
     - +0.566 / +0.097 / +0.287, hold cells 0.25%
   * - top setup / hold fast / hold slow
     - +0.246 / +0.106 / +0.250
     - +0.242 / +0.026 / -0.031
     - +0.187 / +0.026 / -0.031
     - +0.462 / +0.134 / +0.344, hold cells 2.15%

The router left no marker on either level at any stage, and no antenna violation. On the
top's global routes 20 gcell edges, then 14 after the repairs, use part of the room that
the layer adjustments keep for the detailed router (part 1, on the early lane views: 29 and
26; release 1.0: 21 and 20), in the logic column beside the upper end of the dead-time
table. The detailed router closed them with no marker, so nothing was changed in placement
or in the adjustments. The lane had 2 such edges, and none after the repairs.

SRAM clock offsets
------------------

The flow pads each SRAM branch at the clock tree to the register mean less the offset, at
slow, on placement estimates. On the lane, with the target of 1.05 ns held to 0.02 ns, the
smallest delay cell overshot the bank branches by 1.3 ps, so they kept no pad (part 1). After
routing, on extracted wires, the banks were at 1.160 and 1.161 ns and the FIFO at 0.998 ns.

The lane's detailed-route stage now measures each branch on the extracted wires and builds a
branch again where it lies outside the tolerance. The change each branch needs comes from the
extracted wires, and is made on the estimates, which differ little for one cell. A branch
clocked too late loses the branch buffer whose removal makes it earliest, and then waits like
any other. After routing the delay cells' steps of about 0.1 ns are too coarse for a window
of 0.04 ns, so the padding then tries each candidate cell as one more pad, in place of the
last pad, and as the size of each branch buffer (``sg13g2_buf_4`` to ``_16``), and keeps
the nearest, for up to four steps (``flow/g125/stages.tcl``). The stage measures again after
routing and takes a second round where a branch is still outside.

.. list-table:: Lane offsets at slow, flow extraction (target 1.05 +- 0.02 ns)
   :header-rows: 1

   * - branch
     - global route
     - detailed route
     - round 1
     - round 2 (final)
     - what was done
   * - ``u_counter.u_bank0``
     - 1.170
     - 1.160
     - 1.059
     - 1.056
     - a ``sg13g2_buf_16`` pad, a branch buffer resized to ``_8``
   * - ``u_counter.u_bank1``
     - 1.177
     - 1.161
     - 1.052
     - 1.048
     - a ``sg13g2_buf_8`` pad, a branch buffer resized to ``_8``
   * - ``u_fifo.u_fifo_ram``
     - 1.008
     - 0.998
     - 1.005
     - 1.041
     - one of its four branch buffers removed and a ``sg13g2_buf_16`` pad (round 1); the
       pad taken out again and two branch buffers resized, to ``_8`` and ``_4`` (round 2)

Every lane offset is now within its tolerance. The lane's fast-corner hold stays at +0.097 ns
and its setup at +0.566 ns.

The top's tables keep release 1.0's trim in ``7_eco``: its target is 0.95 ns within
0.04 ns, 0.1 ns under the plan's 1.05 ns, because sign-off's slow-corner wires slow the top's
deep register tree by about 0.13 ns more than the short table branches (``flow/top/cts.tcl``).
After routing the tables stood at 0.724 and 0.732 ns, and the trim took them to 0.929 and
0.924 ns, with the hclk tree from 0.273 to 0.019 ns behind the register mean.

The offsets that the specification bounds at 1.2 ns, timed by the project's check on both
levels' netlists with sign-off's parasitics (``make check-offsets``, flat):

.. list-table::
   :header-rows: 1

   * - pins
     - slow
     - fast
     - worst slack through the port, either corner
   * - lane banks (each lane)
     - 1.067 to 1.073
     - 0.454 to 0.457
     - +0.204
   * - lane FIFO (each lane)
     - 1.051
     - 0.441
     - +0.132
   * - top tables
     - 0.996 to 1.002
     - 0.413 to 0.415
     - +0.165

Each SRAM clock pin's offset at slow and fast, with its worst setup and hold paths and their
slack before the offset (the pin at the register mean) and after it, is listed in
``runs/excerpts/offsets_g125.txt`` from the flow's tables (``reports/offsets.txt`` of each
level) and the project check's table.

Reset pins
----------

Part 1 put the reset synchronisers on a clock branch of their own, 0.25 ns ahead of the
register mean, so that the shift-mode removal check at the reset pins has room. The first
whole sign-off of the routed top failed on it (``clocks``): ``port_skew`` of hclk was
1.604 ns at slow against 0.6, with ``u_bus_reset_sync.stage2`` clocked at 1.429 ns against a
mean of 3.033 ns. The hclk synchronisers' branch hung from a pad of the hclk tree, and
release 1.0's clock trim after routing takes those pads out and pads the tree again in front
of its entry buffer, so the branch lost 1.6 ns of wait.

Two changes fixed the cause. The branch no longer hangs from a clock pad, so the hclk branch
now hangs from the clock mux, ahead of the pads. And since the trim then moves the hclk tree
but not the branch, the detailed-route stage sets a synchroniser branch again, on extracted
wires, where it lies less than 0.25 ns ahead of the ``clk_core`` register mean, which the
trim brings both trees to. The hclk branch went from 2.925 ns to 2.748 ns (target 2.741 ns);
the core's, 0.31 ns ahead, was kept.

.. list-table:: Reset pins after routing (ns)
   :header-rows: 1

   * - check
     - flow
     - sign-off
     - flat, 0.1.3 / 0.1.4
   * - functional bound of 8.000 ns, ``hresetn`` to the bus-side synchroniser, slow
     - +0.462
     - +0.475
     - +0.475 / +0.440 (worst setup of the top)
   * - functional bound, ``core_rst_n`` and ``hresetn`` at the synchronisers' resets, slow
     -
     -
     - +0.53 and +0.58 / +0.49 and +0.56
   * - shift-mode removal at ``u_core_reset_sync.stage1``, fast
     - +0.050
     - +0.078
     - +0.11 / +0.07
   * - shift-mode removal at ``u_bus_reset_sync``, fast
     -
     -
     - +0.16 / +0.13

At global route part 1 had +0.150 ns on the bound and +0.030 ns on the removal. The reset
pins' worst figures are the top's worst setup in sign-off and the top's worst shift-mode
hold; both stay the thinnest margins of the grade.

Shift-mode hold of the crossings
--------------------------------

At global route the top missed shift-mode hold at fast on 52 endpoints (worst -0.189 ns),
where ``clk_scan`` drives both trees and the bus-to-core crossings keep their hold checks. On
the extracted wires after the detailed route none of them missed. Release 1.0's repair round
in ``7_eco``, which repairs hold to 0.10 ns in every scene of both modes where any endpoint
lies under 0.05 ns, then ran because of the functional slow corner (-0.031 ns on one
endpoint) and four shift-mode endpoints under 0.05 ns. The reset nets were held since
stitching, so no delay cell went onto them.

.. list-table:: Top hold, endpoints under 0 and worst slack (flow, ns)
   :header-rows: 1

   * - scene
     - global route
     - detailed route
     - ``7_eco``
   * - func slow
     - 0, +0.254
     - 1, -0.031
     - 0, +0.344
   * - func fast
     - 0, +0.100
     - 0, +0.026
     - 0, +0.134
   * - shift slow
     - 0, +0.011
     - 0, +0.035
     - 0, +0.241
   * - shift fast
     - 52, -0.189
     - 0, +0.017
     - 0, +0.050

The repair added 457 hold cells; with the ones before, 536 cells and 2.15% of the top's
standard-cell area (limit 10%). Functional setup rose from +0.187 to +0.462 ns in the same
stage, from the trim of the tables.

Sign-off
--------

Every configuration gave SIGNOFF PASS in the clean run (``runs/excerpts/signoff_1_4.txt``),
the grade's with ``record`` passing against the figures that the working build had recorded
in ``runs/signoff.csv``, and ``lock`` passing::

   SIGNOFF PASS dsc_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsc_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS dsc_lane_125: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dsc_top_125: 33 passed; not applicable: rebuilt

.. list-table:: Sign-off figures of the grade (``report.json``)
   :header-rows: 1

   * - figure
     - ``dsc_lane_125``
     - ``dsc_top_125``
   * - setup, func, slow / typ / fast
     - +0.634 / +1.804 / +2.401
     - +0.475 / +1.810 / +2.557
   * - hold, func, slow / typ / fast
     - +0.323 / +0.208 / +0.122
     - +0.454 / +0.265 / +0.148
   * - setup / hold, shift, slow
     - +3.445 / +0.427
     - +17.169 / +0.244
   * - setup / hold, shift, fast
     - +6.194 / +0.122
     - +18.765 / +0.078
   * - clock latency, skew, port skew (slow)
     - 1.686, 0.073, 0.040
     - 3.135, 0.413, 0.364 (shift; hclk 0.235 in func)
   * - die area, utilisation
     - 1,354,032 um2, 56.6%
     - 7,833,636 um2, 77.2%
   * - static IR drop, worst rail
     - 0.029%
     - 0.039%
   * - power on the bench's workload
     - 20.0 mW
     - 86.3 mW
   * - DRC, LVS, antenna
     - pass (862 rules), pass, 0 nets
     - pass (862 rules), pass, 0 nets
   * - ``frozen`` against release 1.0's DEF
     - ports, pins, pin order, outline unchanged
     - the same
   * - goals
     - die area, period 8.0
     - die area, period 8.0, release 1.2's four goals (11 items)
   * - planted faults
     - 1 of 1 caught
     - 3 of 3 caught
   * - ``equiv`` / ``rtl``
     - proved / proved
     - proved / 1,565 of 1,732 registers proved, the rest on 64 random runs
   * - bench figures at 8.0 ns
     - 4.000, 38, 3, +145
     - the same
   * - lines / branches covered
     - 100% / 99.3%
     - 99.5% / 99.4%
   * - mutants caught (all / control)
     - 30 of 30 / 20 of 20
     - 29 of 30 / 18 of 20 (survivors 5, 92, 107)

In the same run the lane, release 1.0's top and the ECO'd top of release 1.3 each gave
SIGNOFF PASS with ``record`` passing against release 1.3's figures, and their layout files
are release 1.3's.

Release sign-off
----------------

The records of the clean run were committed as b18d442, which changes no input of the
build. At b18d442 in the clean clone, on its build, ``signoff run signoff/g125/dsc_lane.toml
-j 12 --release`` (8 min 21 s) and then ``signoff run signoff/g125/dsc_top.toml -j 12
--release`` (11 min 57 s) gave (``runs/excerpts/g125_1_4_release.txt``)::

   SIGNOFF PASS dsc_lane_125: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dsc_top_125: 33 passed; not applicable: rebuilt

Nothing was open, and ``lock``, ``goals``, ``faults`` and ``record`` (19 figures each) passed.
Two notes of the release runs are not in the clean run's: sign-off did not run the kit's extra
DRC rules, as it does not for a release of over 10,000 cells (they ran and passed in the clean
run), and the top's ``rtl`` check reports 264 of 6,224 compare points on 20,000 random
cycles, where the clean run counted 167 of 1,732 registers on 64 random runs.

Project checks
--------------

``make signoff`` runs the project's checks on the grade with the released levels' scripts
(``g125-checks``), all passing (``runs/excerpts/targets_g125.txt``):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 125 MHz grade
   * - insertion delay from the top clock port, flat
     - 5.1 ns
     - 3.135 ns slow, 1.387 ns fast
   * - skew among unscheduled registers, flat
     - 0.7 ns
     - 0.380 ns slow, 0.217 ns fast (the synchronisers' early branch included)
   * - SRAM clock offsets, flat
     - 1.2 ns
     - 1.073 ns at most (above)
   * - hold buffers
     - 10% of cell area
     - lane 0.25%, top 2.15%
   * - static IR drop
     - 1.5% a level, 3% summed
     - lane 0.029%, top 0.039%, summed 0.068% (VSS)
   * - flat timing, func, 0.1.3 (setup slow / hold fast)
     - >= 0
     - +0.475 / +0.076
   * - flat timing, shift, 0.1.3
     - >= 0
     - +16.792 / +0.077
   * - flat timing, func, kit 0.1.4
     - >= 0
     - +0.440 / +0.047
   * - flat timing, shift, kit 0.1.4
     - >= 0
     - +16.685 / +0.048
   * - scan shift at 8.0 ns
     - every chain
     - 4 lane chains, 20 top chains
   * - reset X check at 8.0 ns
     - no unknown control output
     - XPROP PASS on the RTL and the routed netlists
   * - floorplan
     - utilisation 52 +- 1%, aspect 1.6, channels <= 30 um, pins as release 1.0
     - 52.09%, 1.579, 11.3 to 29.8 um; the floorplan check and ``frozen`` pass

Nothing of the grade is in a pending list.

Hand-off
--------

``make handoff`` builds the grade's hand-off in ``build/handoff_125/`` beside release 1.3's
in ``build/handoff/``, with the same files: databases, DEF, GDS, netlists, LEF, Liberty of both
modes at slow, typical and fast, coupled parasitics with the technology's via resistances,
constraint copies of both modes from ``constraints/g125/`` (8.000 ns in every bound of one
period), offset tables, a README and a manifest that name the grade, release 1.4 and the
commit. The make rules take the grade as a parameter.

The integrator's check now compares every port, where it compared the worst slack of each
port group. The group comparison had hidden ``scan_in[17]`` of release 1.3, 0.022 ns
pessimistic in setup and 0.019 ns optimistic in hold. The pin has 1.3 mm of wire to its first
cell (112 fF, 690 ohm), and the model writer lumps the wire into the pin's capacitance, so the
constraints' driving cell (``sg13g2_buf_4``) sees the whole capacitance without the
resistance that shields part of it, and comes out 0.019 ns slower than on the routed wire,
while the arcs already hold the wire's own delay. ``flow/handoff_views.tcl`` now times that
driver into each input's routed wire and into the same wire with its resistance shorted, and
moves each arc from the pin by the difference; a pin so corrected says so in the view, with
its figures. The correction holds for that driving cell alone. A new bad case moves one west
input's arcs by 0.02 ns, which the group comparison passed; the port comparison refuses it in
both grades.

The same lumping on the top's clock pins made every ``hclk``-timed output of the grade 0.010
to 0.016 ns pessimistic in setup, and ``ahb_rdata[0]`` (-0.016 ns at slow) failed the port
comparison. On ``hclk`` at slow, 0.0041 ns of it is the driving cell into the lumped wire,
0.0029 ns the slower edge at the first clock buffer, and 0.0081 ns the model writer's late
delay arcs, which lie above the late timing of its own session. The view writer now times
each clock pin's first cells as the view builds them (the driver into the shorted wire, then
that slew into the routed wire) and as routed, and moves every arc related to the pin by the
difference (``hclk`` 0.0069 ns late and 0.0060 ns early, ``clk_core`` 0.0017 and 0.0013,
``clk_scan`` 0.0054 and 0.0048). Shorting the wire alone would also drop the wire's own
delay, which the arcs keep. The writer's late-arc excess is not corrected.

.. list-table:: Integrator's check, largest port difference, view minus flat (ns)
   :header-rows: 1

   * - views
     - release 1.3 (115.2 MHz)
     - 125 MHz grade
   * - by port group, as before
     - -0.010 (``scan_out``, shift setup, slow)
     -
   * - by port, before the pin-wire corrections
     - -0.022 / +0.019 (``scan_in[17]``, setup / hold); 4 checks beyond 0.015
     - -0.024 / +0.024 (``scan_in[18]``); 10 checks beyond 0.015
   * - inputs corrected
     - -0.014 (``west_ready[1]``, shift setup, slow)
     - -0.016 (``ahb_rdata[0]``, func setup, slow): fails
   * - clock pins corrected too
     - -0.008 (``west_ready[0]``, shift setup, slow)
     - -0.009 (``ahb_rdata[0]``, func setup, slow)

Both grades pass: no unmatched object, every endpoint constrained (682 timed endpoint paths
in func, 684 in shift), the reset pins within 0.002 ns of flat timing at their bound (the
grade's ``hresetn`` keeps 0.434 ns of its 8.000 ns bound at slow in flat timing on the
hand-off parasitics), and the grade's top abstract equal to release 1.0's in size, pins,
shapes, obstructions and pin order, with the pins' antenna figures changed since every net
was routed again. Every bad case is refused in both grades
(``runs/excerpts/handoff_check_1_4.txt``). The grade's hand-off takes 49 s to build and its
check 32 s, given the layout; it is not in CI, which would have to lay out the grade first.
``make capacitance-report`` still covers release 1.3's files alone.

CI
--

CI runs ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of both grade
configurations at every landing, beside the released levels' groups. The whole of ``.ci/run``
took 15 min on a clean clone (the grade's step 896 s, the longest), against 8.5 min before.

Failed on the way
-----------------

* The first lane trim computed a branch's target on the estimates after it had taken the
  branch's pads out, so in its second round it read the stripped branch against the padded
  one and left bank 0 at 1.169 ns. The target is now taken before the pads come out.
* With one pad a step the FIFO branch stayed 0.033 ns off after a branch buffer was removed:
  a second ``sg13g2_buf_16`` in front of the first added 0.1 ns where the first had added
  0.03 ns. The fine steps were then allowed to resize the branch buffers.
* The hclk synchronisers' branch and sign-off's ``port_skew``, above. A development sign-off
  run of the top was stopped for it, and the stop by command name also ended a CI run on
  another branch that was running the same configuration; that CI run was repeated and
  passed.
* The first port-by-port comparison of the grade passed on a build made before the reset
  branch change, with -0.014 ns at most, and failed on the final layout with -0.016 ns on
  ``ahb_rdata[0]``, which led to the clock pins' correction.

Open and weaknesses
-------------------

* The top's shift-mode removal at the core reset synchroniser keeps +0.078 ns in sign-off at
  fast, +0.07 ns flat on the kit's revision, and +0.042 ns in the integrator's flat timing on
  the hand-off's coupled parasitics and the kit's revision, the grade's thinnest margin; the
  reset bound keeps +0.475 ns.
* The top's tables are trimmed to release 1.0's 0.95 ns in the flow, which sign-off's
  extraction reads as 0.996 to 1.002 ns; the lane's branches to 1.05 ns, read as 1.051 to
  1.073 ns. No offset is closer than 0.127 ns to the 1.2 ns cap.
* The FIFO branch of the lane reaches its SRAM through three branch buffers where it had
  four, the last of them a ``sg13g2_buf_4``; sign-off's clock slew and electrical checks pass
  on it.
* In the top's ``rtl`` check 167 of 1,732 registers' next states rest on 64 random runs, as
  in release 1.2's ECO (177 of 6,224 points there); ``equiv`` proves the routed netlist against
  the synthesized patched RTL.
* Three top mutants survive at 8.0 ns, the same three as at 8.68 ns (5, 92, 107).
* The views' pin-wire correction holds for the constraints' driving cell alone; an integrator
  who drives the pins otherwise sees the lumped pin capacitance of the view.
* From part 1, kept: at exactly 8.0 ns ``clk_core`` and ``hclk`` take two phases only, and the
  bench cannot offset ``hclk``, so the table-hold cases run in those two phases alone; and the
  port check of ``counter_hits`` trusts the bench's own hold computation for the edge at which
  it expects each access, and does not record port A.
* Older items remain as listed in the integration notes, section Known weaknesses: the ECO's
  leaf buffers under ``except``, DRC without the density rules, equivalence of the lane with
  the checker's control rule off, and no crosstalk analysis.
