Mistletoe-DSC release history
=============================

Releases 1.1 and 1.2 are ECOs on the routed top of release 1.0, and release 1.3
hands off the layout of release 1.2 with new views. Release 1.4 adds a second
speed grade, built again from the same RTL at 125 MHz, release 1.5 a low-power
revision of the first, with clock gates, and release 1.6 a new layout of that
revision with spare cells for metal-only ECOs. Release 1.7 changes how the AHB
slave sees the core reset, in the committed RTL, and lays every form's top out
again. The lane partition is release 1.0's in every release. Changes of function
after release 1.0 come as patches in ``eco/``, applied to a copy. Each release
before 1.7 is rebuilt from its own commit. The arithmetic of each release is
given in *Mistletoe-DSC specification*, section Changes after release 1.0.


Listed misses
-------------

The lane utilisation of the low-power revision and the spare-cell base, 49.97%
against the plan's band of 52 +- 1%, is a miss. It stands with its figure and
cause in ``signoff/pending``, a row for each form (``floorplan_lp``,
``floorplan_spare``), and these two forms are not signed off in any release while
it stands. The floorplan check and the floorplan targets report it as MISS at
that figure and do not fail on it, so ``make -j3 signoff`` exits 0 when nothing
else fails; the limit is unchanged. The layout and sign-off inputs are release
1.7's, and the clean run of commit 66757ce gave release 1.7's figures (run record
22). On that build, with the miss read from ``signoff/pending`` (commit 5a85d8b),
the revision's and the base's project checks exit 0 with the same MISS (run record
23). At the commits of releases 1.5 to 1.7 the two checks report the miss as FAIL
and ``make signoff`` ends with exit 2 after every check has run.


Release 1.7
-----------

Release 1.7 is commit e85ed7a. Its layout and sign-off inputs are those of
commit bd06ee6, and d3501f7 adds the recorded figures. It holds all four
forms: the 115.2 MHz grade, the 125 MHz grade, the low-power revision and its
spare-cell base, each in release 1.0's outline and pins and a drop-in for its
earlier release.

What changed:

* The AHB slave's state machine reads ``core_rst_n`` through
  ``dsc_reset_status_sync`` on ``hclk``, a flop cleared by the pin and a two-flop
  synchroniser behind it, so every input of its next-state logic changes at
  ``hclk`` edges alone. The request flop alone keeps an asynchronous clear, and
  the acknowledge synchroniser is cleared by the bus reset alone
  (*Mistletoe-DSC specification*, section The slave's view of the core reset).
  In release 1.6 and before, a core reset close to an ``hclk`` edge could leave
  the slave's state registers disagreeing, so that an access ended OKAY with the
  previous read's data, or OKAY for a write that was never made.
* After a core reset, accesses sampled at the first three ``hclk`` edges are
  refused and those from the fourth on are served (*Mistletoe-DSC ports and
  registers*, section Requests that meet). The third edge could serve before.
* The synchronised core reset's bound, hold exception and crossing entry reach
  the bus-side reset synchroniser's clear pins alone, in both grades.
* The tops of all four forms are synthesized and laid out again, the 115.2 MHz
  grade's with its rounding ECO on the new top. The ECO's fanout buffers now
  take a net's scan input too where they would leave the net over the limit.
  The lanes do not change.
* ``make ahb-reset`` and its bad cases, in CI.
* The top's metal-only trial leaves the build, since its change names nets of
  release 1.6's layout. It runs at commit c178e48. The lane's trial stays.
* The hand-off folders of all four forms name release 1.7.

Closed for release 1.7: the slave's mend in all four forms, each top laid out
again and given SIGNOFF PASS in both modes at both corners with nothing open, the
project's checks on every top, and every form handed off and checked port by
port. Listed and open: the lane utilisation of the revision and the base, 49.97%
against the plan's band of 52 +- 1%, on which ``make signoff`` ends with exit 2
after every check has run, the base top's spare share of 5.5%, no metal-only
trial on the base's new top, sign-off's crossing check, which does not judge
reset-domain crossings and passes release 1.6's slave too, and the weaknesses in
*Mistletoe-DSC integration notes*, section Known weaknesses.

The figures come from the clean run ``make -j3 signoff THREADS=4 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` in a fresh clone of commit bd06ee6 with an empty
``build/`` and an empty ``HOME`` (51 min 49 s), recorded in run record *Release
1.7: the AHB slave's view of the core reset*. All nine configurations gave
SIGNOFF PASS, and their figures were recorded and committed as d3501f7. On
that build, ``signoff run --release`` gave SIGNOFF PASS with nothing open for the
four tops, each with 33 checks, ``lock``, ``goals``, ``faults`` and ``record``
(19 of 19) among them (``runs/excerpts/release_1_7.txt``), and ``make handoff check-handoff`` passed every form's
integrator's check. Release 1.7's 115.2 MHz and 125 MHz grades are signed off.
Its low-power revision and spare-cell base are not, because of their lane's
utilisation miss (section Listed misses).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - target
     - ``dsc_top_eco``
     - ``dsc_top_125``
     - ``dsc_top_lp``
     - ``dsc_top_spare``
   * - sign-off verdict
     - PASS, 32 checks
     - PASS, 32 checks
     - PASS, 32 checks
     - PASS, 32 checks
   * - power on the workload
     - 80.82 mW
     - 86.17 mW
     - 53.60 mW (goal 68.75)
     - 55.99 mW (goal 68.75)
   * - setup slack, func, slow
     - +0.725 ns
     - +0.295 ns
     - +1.027 ns
     - +1.095 ns
   * - hold slack, fast, both modes
     - +0.137 ns
     - +0.068 ns
     - +0.101 ns
     - +0.096 ns
   * - insertion delay / skew, flat, slow
     - 3.099 / 0.213 ns
     - 3.302 / 0.320 ns
     - 3.224 / 0.399 ns
     - 3.196 / 0.415 ns
   * - table SRAM clock offsets, flat, slow
     - 1.105 to 1.107 ns
     - 1.070 to 1.073 ns
     - 0.997 to 1.006 ns
     - 1.038 to 1.044 ns
   * - hold buffers, % of cell area
     - 2.00
     - 2.20
     - 2.71
     - 3.87
   * - static IR drop, worst rail
     - 0.035%
     - 0.045%
     - 0.041%
     - 0.037%
   * - mutants caught (all / control)
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - hand-off against flat timing
     - within 0.006 ns
     - within 0.011 ns
     - within 0.009 ns
     - within 0.010 ns

Release 1.6's tops gave +0.546, +0.475, +0.919 and +1.236 ns of setup slack and
+0.130, +0.078, +0.055 and +0.088 ns of hold slack, in the same order. The base's
51 clusters reach every logic cell east of the partitions within 188.4 um
(release 1.6: 194.0 um).

To rebuild release 1.7, check out its commit into a fresh clone:

.. code-block:: sh

   git checkout e85ed7a  # release 1.7; c178e48 for 1.6, 7cfcdfb for 1.5, b18d442 for 1.4, 3b552b3 for 1.3
   ln -s /path/to/an/empty/folder build
   make -j3 signoff      # nine sign-off runs and the project's checks; ends on the lane utilisation miss
   make handoff          # the hand-off views of release 1.7's four forms


Release 1.6
-----------

Release 1.6 is commit c178e48. Its layout and sign-off inputs are those of
commit a56b4ec: d71d3c0 adds the base's recorded figures, 2ae2f40 a unit of the
power-by-part script, and c178e48 the pictures and excerpts. It adds the
spare-cell base of the low-power revision: release 1.5's
RTL and synthesized netlists laid out again at both levels with clusters of spare
cells, in release 1.0's outline and pins (*Mistletoe-DSC specification*, section
The spare-cell base), so that a later change of function can be made on the
metal and via masks alone. Releases 1.0 to 1.5 build from the same checkout with
their own layout files and sign-off figures.

What changed:

* The spare plan (``flow/spare/plan.tcl``) and the spare stage
  (``flow/spare/spares.tcl``), which places 26 clusters in the lane and 51 in the
  top after the logic's placement, ties their inputs, hangs each spare gate on the
  root net of its clock and stitches each spare flop into a chain of its clock.
* The base's flow (``flow/spare.mk``), its sign-off configurations
  (``dsc_lane_spare``, ``dsc_top_spare``) with release 1.5's goals, its hand-off in
  ``build/handoff_spare/`` and its project checks (``spare-checks``), among them
  the spare report, ``make spares``.
* The metal-only stage (``flow/metal/``, ``flow/metal.mk``) with change files in
  ``eco/metal/``, and a logic-neutral trial at each level with its own sign-off
  configuration (``dsc_lane_trial``, ``dsc_top_trial``). The trials are records
  and are not released.
* ``make signoff`` runs every configuration as a target of its own, each top after
  its lane, so that ``make -j3`` runs three side by side, and runs every top's
  project checks however the others end.
* CI runs the base's bench and coverage without mutants while its descriptions
  name the revision's RTL, bench, model and runs byte for byte.
* Run record *Release 1.6: the spare-cell base, its metal-only stage and its
  release* covers the plan's figures, the layout, the trials, the clean run, the
  release runs and the hand-off.

Closed for release 1.6: the spare-cell base at both levels, SIGNOFF PASS in both
modes at both corners with nothing open, within release 1.5's power goals on the
workload, handed off and checked port by port, its spare report passing at both
levels, and its metal-only stage tried at both levels with the sign-off checks
that a metal change can move passing and the SRAM offsets unchanged. Releases 1.3
to 1.5 are unchanged beside it. Listed and open: the lane's utilisation of 49.97%
against the plan's band of 52 +- 1%, on which ``make signoff`` ends with exit 2
after every check has run, the top's spare share of 5.5%, half a point over the
plan, and the weaknesses in *Mistletoe-DSC integration notes*, section Known
weaknesses.

The figures come from the clean run ``make -j3 signoff THREADS=4 SIGNOFF_JOBS=5
SPARE_SIGNOFF_FLAGS=--record`` in a fresh clone of commit a56b4ec with an empty
``build/`` (1 h 47 min), recorded in run record *Release 1.6: the spare-cell base,
its metal-only stage and its release*. All nine configurations gave SIGNOFF PASS,
the seven released ones with their recorded figures, and the base's figures were
recorded and committed as d71d3c0. The clean run was repeated without
``--record`` in a fresh clone of commit c178e48 (1 h 55 min): all nine gave
SIGNOFF PASS with ``record`` passing, the base's figures equal to the first run's
in every recorded digit. At c178e48 on that build, ``signoff run
signoff/spare/dsc_lane.toml --release`` and ``signoff run
signoff/spare/dsc_top.toml --release`` gave SIGNOFF PASS with nothing open, the
lane with 32 checks and the top with 33, ``lock``, ``goals``, ``faults`` and
``record`` (19 of 19) among them (``runs/excerpts/spare_1_6_release.txt``), and
``make handoff check-handoff`` passed the base's integrator's check
(``runs/excerpts/handoff_check_1_6.txt``). Release 1.6's 115.2 MHz and 125 MHz
grades are signed off. Its low-power revision and spare-cell base are not,
because of their lane's utilisation miss (section Listed misses).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - limit or goal
     - ``dsc_lane_spare``
     - ``dsc_top_spare``
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 31 checks (32 with ``record`` in the second run and the release run)
     - PASS, 32 checks (33 with ``record``)
   * - power on the workload (goal)
     - <= 15.97 / 68.75 mW
     - 12.895 mW
     - 55.990 mW with four base lanes
   * - kept from release 1.0 (``frozen``)
     - ports, pins, pin order, outline
     - all kept
     - all kept
   * - setup slack, func, slow
     - >= 0 ns at 8.68 ns
     - +1.112 ns
     - +1.236 ns (flat +1.119, kit 0.1.4 +0.950)
   * - hold slack, func, fast
     - >= 0 ns
     - +0.097 ns
     - +0.149 ns (flat +0.102)
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +4.685 / +0.097 ns
     - +17.575 / +0.088 ns (flat +17.251 / +0.102, kit 0.1.4 hold +0.067)
   * - insertion delay / skew
     - <= 5.1 / 0.7 ns
     - 1.690 / 0.078 ns inside the lane
     - 2.979 / 0.410 ns flat, slow
   * - SRAM clock offsets, flat, slow
     - <= 1.2 ns
     - 1.055 to 1.080 ns
     - 1.005 to 1.008 ns
   * - hold buffers
     - < 10% of cell area
     - 0.50%
     - 3.01%
   * - static IR drop
     - 1.5% a level, 3% summed
     - 0.026%
     - 0.033% (sum 0.058%)
   * - spare clusters, cells, reach
     - reach about 200 um
     - 26, 468, 180.1 um
     - 51, 918, 194.0 um
   * - bench: events a cycle, first pixel word, latency margin, error
     - 4.0, <= 48 (38), >= 0 (3), +-500
     - 4.000, 38, 3, +145
     - 4.000, 38, 3, +145
   * - equivalence
     - netlist to RTL
     - ``equiv`` and ``rtl`` proved
     - ``equiv`` proved; ``rtl`` with 1,473 of 1,732 registers proved, the rest on
       64 random runs
   * - mutants caught (all / control)
     - 85% / 70%
     - 30 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 100% / 99.3%
     - 99.5% / 99.4%
   * - scan shift, reset X check
     - every chain, no unknown control output
     - 4 chains
     - 20 chains, XPROP PASS
   * - floorplan
     - utilisation 52 +- 1%, channels <= 30 um
     - **49.97%, a listed miss** (50.4% with spares)
     - channels 11.3 to 29.8 um
   * - hand-off views against flat timing
     - within 0.015 ns a port
     -
     - all 369 ports within 0.015 ns of flat timing in both modes, the largest
       difference -0.008 ns; abstract equal to release 1.0's

To rebuild release 1.6, check out its commit into a fresh clone:

.. code-block:: sh

   git checkout c178e48  # release 1.6; 7cfcdfb for 1.5, b18d442 for 1.4, 3b552b3 for 1.3
   ln -s /path/to/an/empty/folder build
   make -j3 signoff      # nine sign-off runs and the project's checks; ends on the lane utilisation miss
   make handoff          # the hand-off views of releases 1.3 to 1.6


Release 1.5
-----------

Release 1.5 is commit 7cfcdfb. Its layout and sign-off inputs are those of
commit 8c05270, and 7cfcdfb adds the revision's recorded figures. It adds a
low-power revision of the 115.2 MHz grade, with clock gates on the register
groups that the bench's workload leaves idle, in release 1.0's outline and pins
(*Mistletoe-DSC specification*, section The low-power revision), so that it is a
drop-in for release 1.3. Releases 1.0 to 1.4 build from the same checkout with
their own layout files and sign-off figures.

What changed:

* The revision's gates are the patch ``eco/lp/01_clock_gates.patch``, applied to
  a copy after the quarter-count patch: 16 gates in the lane and 8 in the top,
  each with ``scan_en`` as its test enable. Gated registers load on every edge of
  their gated clock, with no branch that repeats the gate's enable.
* Its sign-off configurations (``dsc_lane_lp``, ``dsc_top_lp``) with the
  ``power_mw`` goals, its design descriptions and its flow (``flow/lp.mk``, with
  the 125 MHz grade's stage scripts and the revision's own top clock tree stage).
  Run record *Release 1.5, part 1: the low-power revision through routing* covers
  the duty measurement, the gates and the layout through routing.
* Run record *Release 1.5, part 2: the low-power revision signed off, handed off
  and released* covers the dead branches taken out, the layout done again, the
  clean run, the project's checks, the release runs and the hand-off.
* ``make signoff`` builds and signs off seven configurations and runs the
  project's checks on every top (``lp-checks`` for the revision).
* The revision's hand-off in ``build/handoff_lp/``.
* Every grade's floorplan reads the synthesized netlists and release 1.0's DEFs by
  content, so a new thread count redoes synthesis alone.
* CI runs the revision's bench, coverage and mutants, and leaves the 125 MHz
  top's mutants to ``make signoff`` while its RTL and bench equal the ECO'd top's.

Closed for release 1.5: the low-power revision at both levels, SIGNOFF PASS in
both modes at both corners with nothing open, within its power goals on the
workload, handed off and checked port by port, and releases 1.3 and 1.4 unchanged
beside it. Listed and open: the lane's utilisation of 49.97% against the plan's
band of 52 +- 1%, on which ``make signoff`` ends with exit 2 after every check has
run, and the weaknesses in *Mistletoe-DSC integration notes*, section Known
weaknesses.

All figures come from one run: ``make -j3 signoff THREADS=4 SIGNOFF_JOBS=12
LP_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8c05270 with an empty
``build/`` (3 h 11 min), recorded in run record *Release 1.5, part 2: the
low-power revision signed off, handed off and released*. All seven configurations
gave SIGNOFF PASS, the five released ones with their recorded figures. The
revision's figures were recorded in that run and committed as 7cfcdfb, which
changes no input of the build. At 7cfcdfb on that build, ``signoff run
signoff/lp/dsc_lane.toml --release`` and ``signoff run signoff/lp/dsc_top.toml
--release`` gave SIGNOFF PASS with nothing open, 32 and 33 checks passing, among
them ``lock``, ``goals``, ``faults`` and ``record`` (``runs/excerpts/lp_1_5_release.txt``).
Release 1.5's 115.2 MHz and 125 MHz grades are signed off. Its low-power revision
is not, because of its lane's utilisation miss (section Listed misses).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - limit or goal
     - ``dsc_lane_lp``
     - ``dsc_top_lp``
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 31 checks
     - PASS, 32 checks
   * - power on the workload (goal)
     - <= 15.97 / 68.75 mW
     - 12.563 mW
     - 53.612 mW with four revised lanes
   * - kept from release 1.0 (``frozen``)
     - ports, pins, pin order, outline
     - all kept
     - all kept
   * - setup slack, func, slow
     - >= 0 ns at 8.68 ns
     - +0.994 ns
     - +0.919 ns (flat +0.920, kit 0.1.4 +0.897)
   * - hold slack, func, fast
     - >= 0 ns
     - +0.124 ns
     - +0.145 ns (flat +0.124)
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +4.755 / +0.124 ns
     - +17.101 / +0.055 ns (flat +16.729 / +0.054, kit 0.1.4 hold +0.008)
   * - insertion delay / skew
     - <= 5.1 / 0.7 ns
     - 1.745 / 0.087 ns inside the lane
     - 3.289 / 0.333 ns flat, slow
   * - SRAM clock offsets, flat, slow
     - <= 1.2 ns
     - 1.061 to 1.088 ns
     - 0.977 to 1.053 ns
   * - hold buffers
     - < 10% of cell area
     - 0.36%
     - 2.58%
   * - static IR drop
     - 1.5% a level, 3% summed
     - 0.023%
     - 0.036% (sum 0.058%)
   * - bench: events a cycle, first pixel word, latency margin, error
     - 4.0, <= 48 (38), >= 0 (3), +-500
     - 4.000, 38, 3, +145
     - 4.000, 38, 3, +145
   * - equivalence
     - netlist to RTL
     - ``equiv`` and ``rtl`` proved
     - ``equiv`` proved; ``rtl`` with 1,474 of 1,732 registers proved, the rest on
       64 random runs
   * - mutants caught (all / control)
     - 85% / 70%
     - 30 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 100% / 99.3%
     - 99.5% / 99.4%
   * - scan shift, reset X check
     - every chain, no unknown control output
     - 4 chains
     - 20 chains, XPROP PASS
   * - floorplan
     - utilisation 52 +- 1%, channels <= 30 um
     - **49.97%, a listed miss**
     - channels 11.3 to 29.8 um
   * - hand-off views against flat timing
     - within 0.015 ns a port
     -
     - 0.010 ns

To rebuild release 1.5, check out its commit into a fresh clone:

.. code-block:: sh

   git checkout 7cfcdfb  # release 1.5; b18d442 for 1.4, 3b552b3 for 1.3
   ln -s /path/to/an/empty/folder build
   make signoff          # seven sign-off runs and the project's checks; ends on the lane utilisation miss
   make handoff          # the hand-off views under build/handoff/, build/handoff_125/ and build/handoff_lp/


Release 1.4
-----------

Release 1.4 is commit b18d442. Its layout and sign-off inputs are those of
commit 3956d99, and its hand-off's those of 2984cd9, which changes the view
writer alone. It adds a 125 MHz grade of the block (*Mistletoe-DSC
specification*, section The
125 MHz grade): both levels built again from RTL with ``clk_core`` at 8.000 ns,
in release 1.0's die, core, pins and pin order, so that the grade is a drop-in for
release 1.3's place in the chip. The 115.2 MHz grade stays buildable from the same
checkout with release 1.3's layout files and sign-off figures.

What changed:

* The grade's constraints, design descriptions, sign-off configurations
  (``dsc_lane_125``, ``dsc_top_125``) and flow (``flow/g125/``), with the
  technology LEF's via resistances from placement on. Run record *Release 1.4,
  part 1: the 125 MHz grade through global route* covers the bench at any
  period, the configuration, and the layout through global route.
* Detailed routing of both levels, the lane's SRAM branches trimmed to 1.05 ns on
  the extracted wires, the top laid out again on the routed lane's views, the
  reset synchronisers' early clock kept through release 1.0's clock trim, and the
  top's shift-mode hold repaired by release 1.0's repair round (run record
  *Release 1.4, part 2: the 125 MHz grade routed, signed off and handed off*).
* ``make signoff`` builds and signs off both grades, five configurations, and runs
  the project's checks on every top (``g125-checks`` for the grade).
* The grade's hand-off in ``build/handoff_125/``. The integrator's check compares
  every port rather than each port group's worst, and the views of both grades
  correct the arcs of long input pin wires and of the top's clock pins for the
  wire's resistance under the constraints' driving cell.
* CI runs the bench, coverage and mutants of the grade's two configurations.
* The README was shortened; release 1.3's full table and the list of weaknesses
  moved here and to the integration notes.

Closed for release 1.4: the 125 MHz grade at both levels, signed off in both
modes at both corners with nothing open, handed off and checked port by port, and
the 115.2 MHz grade unchanged beside it.

All figures come from one run: ``make signoff THREADS=4 SIGNOFF_JOBS=12`` in a
fresh clone of commit 3956d99 with an empty ``build/`` (79 min 49 s), followed by
``make handoff check-handoff test-check-handoff capacitance-report picture-125``
in the same clone pulled to 2984cd9, which changes the view writer alone (4 min
22 s), recorded in run record *Release 1.4, part 2: the 125 MHz grade routed,
signed off and handed off*. All five configurations gave SIGNOFF PASS: the
115.2 MHz lane, release 1.0's top and the ECO'd top with release 1.3's figures,
and the grade's lane and top with the figures below. The project's checks passed
on every top, 402 target lines among them. Excerpts of that run are in
``runs/excerpts/`` (``signoff_1_4.txt``, ``g125_routed.txt``,
``offsets_g125.txt``, ``targets_g125.txt`` and ``handoff_check_1_4.txt``), and
the grade's recorded figures in ``runs/signoff.csv``.

The records of that run were committed as b18d442, which changes no input of the
build. At b18d442 in the clean clone, on its build, ``signoff run
signoff/g125/dsc_lane.toml -j 12 --release`` and then ``signoff run
signoff/g125/dsc_top.toml -j 12 --release`` gave SIGNOFF PASS with nothing open,
32 and 33 checks passing, among them ``lock`` (the locked limits and bench
included), ``goals``, ``faults`` and ``record``
(``runs/excerpts/g125_1_4_release.txt``). In the release runs sign-off did not
run the kit's extra DRC rules, as it does not for a release of over 10,000 cells;
they ran and passed in the clean run. Release 1.4 is signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - limit or goal
     - ``dsc_lane`` at 125 MHz
     - ``dsc_top`` at 125 MHz
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 32 checks
     - PASS, 33 checks
   * - period of ``clk_core`` (goal)
     - <= 8.0 ns
     - 8.0 ns
     - 8.0 ns
   * - kept from release 1.0 (``frozen``)
     - ports, pins, pin order, outline
     - all kept
     - all kept
   * - die area (outline goal)
     - <= 1,356,000 / 7,850,000 um2
     - 1,354,032 um2
     - 7,833,636 um2
   * - setup slack, func, slow
     - >= 0 ns at 8.0 ns
     - +0.634 ns
     - +0.475 ns (flat +0.475, kit 0.1.4 +0.440), the reset bound
   * - hold slack, func, fast
     - >= 0 ns
     - +0.122 ns
     - +0.148 ns (flat +0.076, kit 0.1.4 +0.047)
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +3.445 / +0.122 ns
     - +17.169 / +0.078 ns (flat +16.792 / +0.077)
   * - reset pins
     - bound of 8.000 ns met; shift-mode removal met
     -
     - bound +0.475 ns slow; removal +0.078 ns fast
   * - insertion delay / skew
     - <= 5.1 / 0.7 ns
     - 1.686 / 0.073 ns inside the lane
     - 3.135 / 0.380 ns flat, slow
   * - SRAM clock offsets, flat, slow
     - <= 1.2 ns
     - 1.051 to 1.073 ns
     - 0.996 to 1.002 ns
   * - hold buffers
     - < 10% of cell area
     - 0.25%
     - 2.15%
   * - static IR drop
     - 1.5% a level, 3% summed
     - 0.029%
     - 0.039% (sum 0.068%)
   * - bench at 8.0 ns: events a cycle, first pixel word, latency margin, error
     - 4.0, <= 48 (38), >= 0 (3), +-500
     - 4.000, 38, 3, +145
     - 4.000, 38, 3, +145
   * - planted faults
     - the bench fails on each
     - 1 of 1
     - 3 of 3
   * - equivalence
     - netlist to RTL
     - ``equiv`` and ``rtl`` proved
     - ``equiv`` proved; ``rtl`` with 167 of 1,732 registers on random runs
   * - mutants caught (all / control)
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 29 of 30 / 18 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 100% / 99.3%
     - 99.5% / 99.4%
   * - scan shift, reset X check at 8.0 ns
     - every chain, no unknown control output
     - 4 chains
     - 20 chains, XPROP PASS
   * - floorplan
     - utilisation 52 +- 1%, channels <= 30 um
     - 52.09%
     - channels 11.3 to 29.8 um
   * - hand-off views against flat timing
     - within 0.015 ns a port
     -
     - 0.009 ns (release 1.3's views: 0.008 ns)

To rebuild release 1.4, check out its commit into a fresh clone:

.. code-block:: sh

   git checkout b18d442  # release 1.4; 3b552b3 for 1.3
   ln -s /path/to/an/empty/folder build
   make signoff          # both grades, five sign-off runs and the project's checks, 80 minutes on 15 cores
   make handoff          # the hand-off views under build/handoff/ and build/handoff_125/


Release 1.3
-----------

Release 1.3 is commit 3b552b3, whose build inputs are those of commit 3d4d664. It
changes the hand-off alone. The databases, DEF, GDS, netlists and LEF of both
levels equal release 1.2's, and so do the RTL patch, the constraints, the ECO
stage and the sign-off configurations.

What changed:

* Both levels have timing views of the shift mode at slow, typical and fast,
  beside the functional ones, named by mode. The top's shift views time the
  lanes by the lanes' shift views.
* The top's functional views carry the reset pins' bound, a maximum delay of
  8.68 ns to the registers with clock latency ignored. ``flow/handoff_views.tcl``
  raises the setup arcs of ``core_rst_n`` and ``hresetn``, which the model
  writer had credited with 2.6 to 2.8 ns of clock latency at slow, to the
  block's own figures.
* The hand-off SPEF carries coupling capacitors from the kit's rules and the
  technology's via resistances. The views and the constraint copies are written
  on it, and ``make capacitance-report`` sets its totals beside sign-off's.
* Each view names the cell revision it was written on, 0.1.4. The integrator's
  check times the wrapper in both modes, compares each reset pin, and fails on a
  view that differs from flat timing on the same revision by more than 0.015 ns.
  Release 1.2's views and shift views without scan arcs are among its bad inputs.
* ``make signoff`` also times both tops flat on the kit's revision 0.1.4, beside
  the flow platform's 0.1.3.

Closed for release 1.3: hand-off views of both modes, the reset pins' bound in
the top's views, coupled hand-off parasitics, one cell revision in each
comparison of the integrator's check, which now fails beyond 0.015 ns, and flat
timing of both tops on the kit's cell revision 0.1.4 in ``make signoff``.

All figures come from one run: ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3d4d664 with an empty
``build/`` (41 min 49 s), followed by ``make handoff check-handoff
test-check-handoff capacitance-report`` on the same build (2 min 11 s), recorded
in run record *Release 1.3: hand-off views of both modes, reset bound and coupled
parasitics*. The lane, release 1.0's top and the ECO'd top gave SIGNOFF PASS with
release 1.2's figures, the simulator's run time aside, and the project's checks
passed on both tops. Every sign-off figure equals release 1.2's, and the lane's
release 1.0's. Flat figures time both levels' netlists together, each with the
parasitics extracted by sign-off, on its cell Liberty (revision 0.1.3) unless the
kit's 0.1.4 is named.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - limit or goal
     - release 1.3
   * - sign-off verdicts
     - SIGNOFF PASS
     - PASS for the lane, release 1.0's top and the ECO'd top
   * - layout files against release 1.2
     - equal
     - DEF, netlists and LEF by sha256, GDS by ``strmcmp``, all equal
   * - top's view against flat timing, func and shift, slow and fast
     - within 0.015 ns a port group
     - largest 0.010 ns (``scan_out``, shift setup, slow)
   * - reset pins, view against flat setup slack
     - within 0.015 ns, never more optimistic
     - ``core_rst_n`` 0.487 / 0.489 ns slow, ``hresetn`` 0.560 / 0.562 ns
       (release 1.2: 3.371 / 0.586)
   * - hand-off capacitance per net against sign-off's extraction
     - stated
     - +4.09% lane, +1.48% top, coupling 26.2 and 45.1 pF
   * - flat timing on cell revision 0.1.4, ECO'd top
     - >= 0 ns
     - setup +0.306 ns slow, hold +0.078 ns fast (func)
   * - flat timing on cell revision 0.1.4, release 1.0's top
     - >= 0 ns
     - setup +0.530 ns slow, hold +0.060 ns fast (func)

The same run gives these figures of both levels of the 115.2 MHz grade, the lane
beside the ECO'd top of releases 1.2 and 1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - limit or goal
     - ``dsc_lane``
     - ``dsc_top`` (releases 1.2 and 1.3)
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS (the ECO's configuration, 31 checks)
   * - mean pixel-count error (bench workload)
     - at most 500 thousandths either way
     -
     - +145 (release 1.1: -514, release 1.0: -8423)
   * - planted faults of the change
     - the bench fails on each
     -
     - 3 of 3
   * - cells added by the ECO
     - <= 560
     -
     - 526; none removed, resized or moved
   * - kept from release 1.0 (``frozen``)
     - ports, pins, pin order, outline, placement, clock tree, but for the new
       registers and their leaf buffers
     -
     - all kept; 6 clock-tree changes excepted
   * - die area (outline goal)
     - <= 1,356,000 / 7,850,000 um2
     - 1,354,032 um2
     - 7,833,636 um2
   * - setup slack, func, slow
     - >= 0 ns at 8.68 ns
     - +1.019 ns
     - +0.546 ns (flat +0.573)
   * - hold slack, func, fast
     - >= 0 ns
     - +0.096 ns
     - +0.130 ns (flat +0.101)
   * - flat timing on cell revision 0.1.4, func
     - >= 0 ns
     -
     - setup +0.306 ns slow, hold +0.078 ns fast
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +4.142 / +0.096 ns
     - +17.486 / +0.142 ns (flat +17.145 / +0.086)
   * - setup and hold uncertainty
     - 260 ps / 50 ps
     - in SDC, sign-off ``sdc`` check passes
     - same
   * - port budgets: west in 3.5 ns, east out 3.9 ns, AHB 9 ns on hclk
     - as stated, from mean register arrival
     - partition budgets 3.8 / 4.2 ns
     - sign-off ``sdc`` check passes
   * - insertion delay from the top clock port (flat)
     - <= 5.1 ns
     - 1.728 ns inside the lane
     - 3.133 ns slow, 1.393 ns fast
   * - skew among unscheduled registers (flat)
     - <= 0.7 ns
     - 0.106 ns
     - 0.146 ns slow, 0.143 ns fast
   * - scheduled SRAM clock offsets (flat)
     - <= 1.2 ns
     - 1.065 to 1.074 ns slow
     - tables 1.105 to 1.107 ns slow
   * - hold buffers
     - < 10% of cell area
     - 0.25%
     - 1.74%
   * - partition shape and starting utilisation
     - 1.6:1, 52%
     - core 1,441.9 x 903.4 um (1.60:1), 52.0%
     -
   * - channels between partitions
     - <= 30 um
     -
     - 22.7 um
   * - static IR drop per rail
     - 1.5% each level, 3% summed
     - 0.027%
     - 0.036% (sum 0.062%)
   * - throughput (bench)
     - >= 4.0 events per cycle
     - 4.000
     - 4.000
   * - event latency margin (bench)
     - >= 0 cycles, >= 3 for the ECO
     - 3
     - 3
   * - first pixel word after the last counter write (bench)
     - <= 48 cycles, exactly 38 for the ECO
     - 38
     - 38
   * - synthesized cells
     - 32,000 lane, 24,000 top
     - 13,490
     - 11,655 (patched top)
   * - equivalence
     - netlist to synthesized RTL, and to RTL
     - proved
     - ``equiv`` proved; ``rtl`` passes with 177 of 6,224 points on random runs
   * - mutants caught (all / control)
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 29 of 30 / 18 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 100% / 99.3%
     - 99.5% / 99.4%
   * - scan shift, reset X check
     - every chain, no unknown control output
     - pass
     - 20 chains (chain 17 now 551 flops), XPROP PASS
   * - hand-off abstract
     - release 1.0's
     -
     - size, pins, shapes, obstructions and order equal; two pins with other antenna
       figures
   * - hand-off views against flat timing (1.3)
     - func and shift, within 0.015 ns a port group
     -
     - largest 0.010 ns; reset pins 0.002 ns (1.2: 2.785 ns)
   * - hand-off parasitics (1.3)
     - coupled, totals against sign-off's
     -
     - coupling kept; per net +4.09% lane, +1.48% top


Excerpts of that run are in ``runs/excerpts/`` (``signoff_1_3.txt``,
``layout_1_3.txt``, ``handoff_check_1_3.txt`` and ``flat_timing_1_3.txt``, with
the ECO's stage and checks in the release 1.2 files), and its recorded figures in
``runs/signoff.csv``.

The records of that run were committed as 3b552b3, which changes no input of the
build. At 3b552b3 in the working repository, with ``build/`` linked to the clean
run's build, ``signoff run signoff/eco/dsc_top.toml -j 12 --release`` gave
SIGNOFF PASS with nothing open, 33 checks passing, among them ``lock`` (the
locked limits included), ``goals``, ``faults`` and ``record``
(``runs/excerpts/dsc_top_eco_1_3_release.txt``). Release 1.3 is signed off.
The integration notes at 3b552b3 repeat release 1.2's section and the list of
unchecked items of release 1.2 after the new list. Commit 2e17101 takes the
repeat out and changes nothing else.

To rebuild release 1.3, check out its commit into a fresh clone:

.. code-block:: sh

   git checkout 3b552b3  # release 1.3; ccdfe2d for 1.2
   ln -s /path/to/an/empty/folder build
   make signoff          # both levels, the ECO and three sign-off runs, 42 minutes on 15 cores
   make handoff          # the hand-off views under build/handoff/


Release 1.2
-----------

Release 1.2 is commit ccdfe2d, whose build inputs are those of commit 46a3066. It keeps the scaled count in
quarter counts, ``c2_b = (n_b * f + 2^11) >> 12`` and
``v_b = (c2_b * W_b + 2^15) >> 16``, and replaces the rounding of release 1.1,
whose error goal was missed. Its ECO starts from the routed top of release 1.0,
not from that of release 1.1.

What changed:

* The patch ``eco/rounding.patch`` adds the half 2^11 to the low slice of the
  count product, two 2-bit registers ``scaled_a_quarters`` and
  ``scaled_b_quarters`` that hold bits 13:12 of the scaled sums, and the
  quarters' share ``(r * W_b) >> 2`` with the half 2^13 to the low slice of the
  weight product. It changes the model to the 1.2 arithmetic and adds the bench's
  cases of release 1.2 (*Mistletoe-DSC specification*, section Verification
  plan). ``make`` applies it to a copy under ``build/eco/src``.
* The ECO stage ``flow/top_eco/`` synthesizes the added logic as a block of its
  own, against the arrival and required times that release 1.0's routed top
  gives its ports, divided by 1.6. It places the 503 cells of that logic, 13
  fanout buffers, the 4 new registers with their ties and two leaf buffers of the
  path clock, 526 cells, without moving any released cell. The registers are
  stitched into scan chain 17, which grows from 547 to 551 flops.
* The ECO's sign-off configuration ``signoff/eco/dsc_top.toml`` allows up to 560
  added cells. Its ``frozen`` check excepts the four new registers and their two
  leaf buffers, since every leaf of the path clock already drove 8 registers,
  the fanout limit. It plants three faults, each of which the bench must fail:
  the count half dropped, the count half one short (2047), and the quarters'
  share dropped from the weight slice.

What stayed: the lane, the top's ports, pins and their order, outline,
placement of every released cell and clock trees apart from the new leaves,
the throughput, both latencies (the first pixel word 38 cycles after a frame's
last counter write), and the ECO's goals on the error figure, the throughput and
the latencies.

Closed for release 1.2: the quarter-count patch with its tests, the ECO on
release 1.0's routed top with its own sign-off (SIGNOFF PASS, error +145), the
project's checks on the ECO'd top, and the hand-off views of release 1.2.

.. image:: images/dsc_top_eco_1_2_cells.png
   :alt: New cells of the release 1.2 ECO

The 526 new cells (highlighted) among the top's pixel-datapath cells, drawn by
``make picture-eco`` from the ECO'd top of the run below, with 20 um around
them.

All figures come from one run: ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 46a3066 with an empty
``build/`` (44 min 26 s), followed by ``make handoff check-handoff
test-check-handoff`` on the same build (35 s), recorded in run record *Release
1.2: quarter-count rounding ECO on the released top*. The lane and release 1.0's
top gave SIGNOFF PASS with the figures of release 1.0, and the ECO'd top
SIGNOFF PASS. Flat figures time the ECO'd top with the lanes, each level with
sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - limit or goal
     - ``dsc_top`` of release 1.2
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks (``lock`` not applicable in the clone)
   * - mean pixel-count error (bench workload)
     - at most 500 thousandths either way
     - +145 (release 1.0's arithmetic: -8423, release 1.1's: -514)
   * - planted faults caught
     - all three
     - 3 of 3
   * - cells added by the ECO
     - <= 560 (the plan's 513 and room for buffers)
     - 526; none removed, resized or moved; 836 nets rerouted
   * - kept from release 1.0 (``frozen``)
     - ports, pins, pin order, outline, placement, clock tree, but for the four new registers and their two leaf buffers
     - all six kept; six clock-tree changes excepted
   * - throughput (bench)
     - >= 4.0 events per cycle
     - 4.000
   * - first pixel word after the last counter write (bench)
     - exactly 38 cycles
     - 38
   * - event latency margin (bench)
     - >= 3 cycles
     - 3
   * - die area (outline goal)
     - <= 7,850,000 um2
     - 7,833,636 um2
   * - setup slack, func, slow
     - >= 0 ns at 8.68 ns
     - +0.546 ns (flat +0.573)
   * - hold slack, func, fast
     - >= 0 ns
     - +0.130 ns (flat +0.101)
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +17.486 / +0.142 ns (flat +17.145 / +0.086)
   * - insertion delay and skew (flat)
     - <= 5.1 ns, <= 0.7 ns
     - 3.133 / 0.146 ns slow, 1.393 / 0.143 ns fast
   * - scheduled SRAM clock offsets (flat)
     - <= 1.2 ns
     - tables 1.105 to 1.107 ns slow
   * - hold buffers
     - < 10% of cell area
     - 1.74%
   * - static IR drop per rail
     - 1.5% each level, 3% summed
     - 0.036% (sum 0.062%)
   * - equivalence
     - netlist to synthesized patched RTL, and to the patched RTL
     - ``equiv`` proved; ``rtl`` passes with 177 of 6,224 points (product registers) on random runs
   * - mutants caught (all / control)
     - 85% / 70%
     - 29 of 30 / 18 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 99.5% / 99.4%
   * - scan shift, reset X check
     - every chain (chain 17 with 551 flops), no unknown control output
     - 20 chains, XPROP PASS on the patched RTL and the ECO's netlist
   * - hand-off abstract
     - release 1.0's
     - size, pins, shapes, obstructions and order equal; two pins with other antenna figures

Excerpts of that run are in ``runs/excerpts/`` (``dsc_top_eco_1_2_signoff.txt``,
``eco_1_2_stage.txt``, ``eco_1_2_checks.txt``, ``handoff_check_1_2.txt``), and
its recorded figures in ``runs/signoff.csv``.

The records of that run were committed as ccdfe2d, which changes no input of the
build. At ccdfe2d in the working repository, with ``build/`` linked to the clean
run's build, ``signoff run signoff/eco/dsc_top.toml -j 12 --release`` gave
SIGNOFF PASS with nothing open, 33 checks passing, among them ``lock`` (the
locked limits included), ``goals``, ``faults`` and ``record``
(``runs/excerpts/dsc_top_eco_1_2_release.txt``). Release 1.2 is signed off.

To rebuild release 1.2, check out its commit into a fresh clone:

.. code-block:: sh

   git checkout ccdfe2d  # release 1.2; 5bf3333 for 1.1, cf64acb for 1.0
   ln -s /path/to/an/empty/folder build
   make signoff          # both levels, the ECO and three sign-off runs, 45 minutes on 15 cores
   make handoff          # the hand-off views under build/handoff/


Release 1.1
-----------

Release 1.1 is commit 5bf3333, whose build inputs are those of commit eada31e. It
rounds half up at both shifts of the pixel datapath,
``c_b = (n_b * f + 2^13) >> 14`` and ``v_b = (c_b * W_b + 2^13) >> 14``, where
release 1.0 truncated. Release 1.2 replaces it.

* Changed: the patch ``eco/rounding.patch`` adds the rounding half to the low
  slice of each product in the RTL, rounds in the model (``+arithmetic=1.0``
  keeps the old truncation) and extends the bench: a typed-in case in the
  ``tables`` run and the error figure of the workload. ``make`` applies it to a
  copy under ``build/eco/src``. The ECO stage ``flow/top_eco/`` adds 72 cells to
  release 1.0's routed top. It has its own sign-off configuration,
  ``signoff/eco/dsc_top.toml``, with the top's locked limits, a ``[frozen]``
  table and its own goals. At 5bf3333 the specification and the ports notes
  state release 1.1.
* Unchanged: the committed RTL, constraints and layout scripts of release 1.0,
  which ``make`` still builds; the lane; the top's ports, pins and their order,
  outline, placement and clock trees (sign-off's ``frozen`` check); the
  throughput and latency.
* Not signed off: the ECO's sign-off reads SIGNOFF OPEN. Its goal on the mean
  pixel-count error, at most 0.5 count either way, is missed on the bench's
  workload at -0.514 count, against -8.423 with release 1.0's arithmetic. At a
  few counts a segment with factors just above 1.0 the first shift still rounds
  the excess down (run record *Release 1.1: rounding ECO on the released top*).
  The goal stays, and the miss is an open row in ``signoff/pending``. Every
  other check passes. The release sign-off of the ECO's configuration at
  5bf3333 (``--release``, on the build of the run below) gave SIGNOFF FAIL on
  that goal alone, with the other 32 checks passing, lock and the recorded
  figures included.

.. figure:: images/dsc_top_eco_cells.png
   :width: 640

   The 72 new cells of release 1.1 (highlighted) among the top's pixel-datapath
   cells, drawn by ``make picture-eco`` from the ECO'd top of the run below, with
   20 um around them.

All figures of release 1.1 come from one run: ``make signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit eada31e with
an empty ``build/``, followed by ``make handoff check-handoff test-check-handoff``
on the same build (run record *Release 1.1: rounding ECO on the released top*). In
that run the lane and release 1.0's top gave SIGNOFF PASS with the figures of
release 1.0 below, and the ECO'd top SIGNOFF OPEN on the error goal alone. Flat
figures time the ECO'd top with the lanes, each level with sign-off's
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - target
     - limit or goal
     - ``dsc_top`` of release 1.1
   * - sign-off verdict
     - SIGNOFF PASS
     - OPEN: 30 checks pass, ``goals`` open on the error figure
   * - mean pixel-count error (bench workload)
     - at most 500 thousandths either way
     - -514 (release 1.0's arithmetic: -8423)
   * - cells added by the ECO
     - <= 100 (the plan's 72 and room for repair)
     - 72; none removed, resized or moved; 147 nets rerouted
   * - kept from release 1.0 (``frozen``)
     - ports, pins, pin order, outline, placement, clock tree
     - all six unchanged
   * - throughput (bench)
     - >= 4.0 events per cycle
     - 4.000
   * - first pixel word after the last counter write (bench)
     - exactly 38 cycles
     - 38
   * - event latency margin (bench)
     - >= 3 cycles
     - 3
   * - die area (outline goal)
     - <= 7,850,000 um2
     - 7,833,636 um2
   * - setup slack, func, slow
     - >= 0 ns at 8.68 ns
     - +0.544 ns (flat +0.572)
   * - hold slack, func, fast
     - >= 0 ns
     - +0.130 ns (flat +0.085)
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +17.486 / +0.142 ns (flat +17.145 / +0.086)
   * - insertion delay and skew (flat)
     - <= 5.1 ns, <= 0.7 ns
     - 3.134 / 0.147 ns slow, 1.394 / 0.144 ns fast
   * - scheduled SRAM clock offsets (flat)
     - <= 1.2 ns
     - tables 1.106 to 1.109 ns slow
   * - hold buffers
     - < 10% of cell area
     - 1.77%
   * - static IR drop per rail
     - 1.5% each level, 3% summed
     - 0.036% (sum 0.062%)
   * - equivalence
     - netlist to synthesized patched RTL, and to the patched RTL
     - ``equiv`` proved; ``rtl`` passes with 158 of 6,212 points (product
       registers) on random runs
   * - mutants caught (all / control)
     - 85% / 70%
     - 29 of 30 / 18 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 99.5% / 99.4%
   * - scan shift, reset X check
     - every chain, no unknown control output
     - 20 chains, XPROP PASS on the patched RTL and the ECO's netlist
   * - hand-off abstract
     - release 1.0's
     - size, pins, shapes, obstructions and order equal; two pins with other
       antenna figures

Excerpts of that run are in ``runs/excerpts/`` (``dsc_top_eco_signoff.txt``,
``eco_checks.txt``, ``eco_stage.txt``, ``handoff_check_1_1.txt``, and the release
run's ``dsc_top_eco_release.txt``), and its recorded figures in
``runs/signoff.csv``. To rebuild release 1.1:

.. code-block:: sh

   git checkout 5bf3333
   ln -s /path/to/an/empty/folder build
   make signoff          # both levels, the ECO and three sign-off runs, 50 minutes on 15 cores
   make handoff          # the hand-off views under build/handoff/


Release 1.0
-----------

Release 1.0 is commit cf64acb. It contains the RTL (frozen at b08b510), the
testbench and model, constraints of both modes, the flow and its scripts, the
sign-off configurations, the documents and the run records. Its build is the run
below, whose inputs the release commit leaves unchanged. On that build, at
cf64acb, ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at both levels
with nothing open (lock, goals, the planted fault and the recorded figures
included) and the project's checks passed again, and ``make handoff
check-handoff test-check-handoff`` built and checked the hand-off views (run
record *Clean sign-off of both levels at one commit*).

Closed for release 1.0 (cf64acb): the specification and review table, the RTL at
full size, the testbench and model with the SRAM port-rule assertion, constraints
for both modes, both levels through GDS with scan, early SRAM clocks, the
hand-off views of both levels with the integrator's check, whole sign-off of both
levels at one commit, and the project's checks of the targets that sign-off does
not measure.

All figures in this section come from one run: ``make signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7afee38 with
an empty ``build/``, followed by ``make handoff check-handoff test-check-handoff``
on the same build (run record *Clean sign-off of both levels at one commit*).
Both levels give SIGNOFF PASS in both modes (``func``, ``shift``) at the slow,
typical and fast corners, with the outline goals of the locked limits, and the
project's checks of the remaining targets, the scan shift through all 20 chains
and the reset X check pass. Slacks are sign-off's. Flat figures time both
levels' netlists together with each level's parasitics extracted by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - target
     - limit
     - ``dsc_lane``
     - ``dsc_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
   * - die area (outline goal)
     - <= 1,356,000 / 7,850,000 um2
     - 1,354,032 um2
     - 7,833,636 um2
   * - setup slack, func, slow
     - >= 0 ns at 8.68 ns
     - +1.019 ns
     - +0.545 ns (flat +0.571)
   * - hold slack, func, fast
     - >= 0 ns
     - +0.096 ns
     - +0.130 ns (flat +0.085)
   * - setup / hold slack, shift
     - >= 0 ns at 40 ns
     - +4.142 / +0.096 ns
     - +17.486 / +0.142 ns (flat +17.145 / +0.102)
   * - setup and hold uncertainty
     - 260 ps / 50 ps
     - in SDC, sign-off ``sdc`` check passes
     - same
   * - port budgets: west in 3.5 ns, east out 3.9 ns, AHB 9 ns on hclk
     - as stated, from mean register arrival
     - partition budgets 3.8 / 4.2 ns
     - sign-off ``sdc`` check passes
   * - insertion delay from the top clock port (flat)
     - <= 5.1 ns
     - 1.728 ns inside the lane
     - 3.134 ns slow, 1.394 ns fast
   * - skew among unscheduled registers (flat)
     - <= 0.7 ns
     - 0.106 ns
     - 0.147 ns slow, 0.144 ns fast
   * - scheduled SRAM clock offsets (flat)
     - <= 1.2 ns
     - 1.065 to 1.074 ns slow
     - tables 1.105 to 1.108 ns slow
   * - hold buffers
     - < 10% of cell area
     - 0.25%
     - 1.78%
   * - partition shape and starting utilisation
     - 1.6:1, 52%
     - core 1,441.9 x 903.4 um (1.60:1), 52.0%
     -
   * - channels between partitions
     - <= 30 um
     -
     - 22.7 um (lanes 29.8 um from the west edge)
   * - static IR drop per rail
     - 1.5% each level, 3% summed
     - 0.027%
     - 0.036% (sum 0.062%)
   * - throughput (bench)
     - >= 4.0 events per cycle
     - 4.000
     - 4.000
   * - event latency margin (bench)
     - >= 0 cycles
     - 3
     - 3
   * - first pixel word after the last counter write (bench)
     - <= 48 cycles
     - 38
     - 38
   * - synthesized cells
     - 32,000 lane, 24,000 top
     - 13,490
     - 11,261
   * - mutants caught (all / control)
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 29 of 30 / 18 of 20
   * - RTL lines / branches covered
     - 90% / 90%
     - 100% / 99.3%
     - 99.5% / 99.4%

Short excerpts of the sign-off reports, the project's checks and the offset
tables of that run are in ``runs/excerpts/``, its figures in ``runs/signoff.csv``
and ``runs/runs.csv``, and each run that decided something has a record in
``runs/``. Everything that sign-off and the project's checks judge is closed for
release 1.0, and the weaknesses that stay open are listed in *Mistletoe-DSC
integration notes*, section Known weaknesses. To rebuild release 1.0:

.. code-block:: sh

   git checkout cf64acb
   ln -s /path/to/an/empty/folder build
   make signoff          # both levels to GDS and their whole sign-off, 32 minutes on 15 cores
   make handoff          # the hand-off views under build/handoff/
