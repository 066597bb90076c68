Release 1.6: the spare-cell base, its metal-only stage and its release
======================================================================

Release 1.5 could take a change of function only by adding cells, since its layouts have no
spare cells. The spare-cell base lays the low-power revision out again at both levels from
its synthesized netlists, with clusters of spare cells designed in (*Mistletoe-DSC
specification*, section The spare-cell base), proves a scripted metal-only stage on it with a
logic-neutral trial at each level, and releases it as 1.6.

The layout figures and the trials come from the working build at commit a56b4ec, whose base
layouts equal the clean run's byte for byte (DEF and netlist of both levels). The sign-off
figures come from the clean run: ``make -j3 signoff THREADS=4
SIGNOFF_JOBS=5 SPARE_SIGNOFF_FLAGS=--record`` in a fresh clone of commit a56b4ec with an
empty ``build/`` and an empty ``HOME`` (1 h 47 min), which builds all nine configurations,
signs each off whole, three side by side, and runs the project's checks on every top. A second
clean run of commit c178e48 gave the same figures, and the release runs and the hand-off ran on
its build. Excerpts are in ``runs/excerpts/``
(``spare_stage.txt``, ``spare_report.txt``, ``spare_groups.txt``, ``spare_power.txt``,
``spare_trials.txt``, ``signoff_1_6.txt``, ``targets_spare.txt``, ``spare_1_6_release.txt``,
``handoff_check_1_6.txt``).

The spare stage
---------------

``flow/spare/spares.tcl`` reads the level's placed logic from ``logic/4_place.odb``, which the
revision's own floorplan, scan and placement scripts write, and writes the grade's
``4_place``. It lays a grid over the core (in the top, east of the partitions), creates one
cluster of 18 cells in each square of the plan, legalises the new cells with every other cell
locked, ties their inputs, hangs each spare gate on the root net of its clock and stitches
each spare flop into a chain of that clock after the nearest flop. The clock tree stage then
builds the spare gates into the free tree as it builds the revision's own gates.

.. code-block:: text

   spares: region 10.1 to 1452.0 um east, 11.3 to 914.8 um north; grid 8 x 5 at 180.2 x 180.7 um; 26 squares hold logic, 26 squares take a cluster (logic)
   spares: region 1501.8 to 2052.0 um east, 11.3 to 3787.6 um north; grid 3 x 19 at 183.4 x 198.7 um; 43 squares hold logic, 51 squares take a cluster (rows)
   scan: chain 19 (hclk) 90 flops, from u_core_reset_bus_sync.stage1$_DFF_PP0_ to u_ahb_slave.data_q\[11\]$_DFFE_PP_

What failed on the way, in the order it came:

* The first chain walk stopped in chain 0 after 7 flops. Repair had put inverter pairs and
  buffers into scan links, so the walk follows buffers, inverters and delay cells.
* The first base failed sign-off's ``frozen`` on its netlist reader: ``Cannot add cell
  \spare_c00_tiehi_0 because a signal with the same name was already created``. Tie cells and
  their nets had one name. The nets are now ``spare_cNN_low_k`` and ``spare_cNN_high_k``.
* The second lane failed ``parasitics``: sign-off's extraction of the DEF gave the tie net
  ``spare_c10_low_0`` in two pieces, where the flow's extraction of the same layout gave one.
  Ties are now joined after legalisation, each to the pins nearest to it, which shortens every
  tie net. An OpenROAD extraction of both levels' DEFs then found no net in pieces, and both
  levels passed ``parasitics``. The cause in the extraction was not found.
* The first grid spanned the bounding box of the logic. A new lane view moved the top's
  outermost cells by 27 um, every grid line with them, and the count from 39 to 43. The grid
  now spans the core, so its lines follow the floorplan alone.
* With clusters in the top's squares that held logic at placement, the spare report found
  four hold cells of ``u_lane0``'s inputs, at the column's north-west corner, 266 to 276 um
  from a cluster: hold repair put them in a square that was empty at placement. The top now
  takes a cluster in every square whose centre lies on rows, 51 in all.
* The spare report first wanted each spare flop's clock pin on its gate's output. The tree
  builder put one ``sg13g2_buf_16`` under the lane's ``spare_c14_gate``, whose flop legalised
  40 um away, so the report follows clock buffers from the flop to its gate.

The count of each level was fixed in ``flow/spare/plan.tcl`` before the layout that was
signed off, and the stage stops on another count. Both moves of the top's count came from
the grid's definition, not from a figure of the layout.

The spare report
----------------

``make spares`` reports every cluster of the routed levels and fails on a layout that breaks
the plan. ``make test-spares`` removes cluster ``spare_c05`` from a copy of the lane, and
leaves ``spare_c03_nand2_1_1/B`` on no net in another, and the report refuses both:

.. code-block:: text

   ok   cluster_removed: FAIL 25 clusters in the layout against 26 in the plan
   ok   input_floating: FAIL spare_c03_nand2_1_1/B is on no net

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - lane
     - top
   * - clusters (plan)
     - 26 (26)
     - 51 (51)
   * - spare cells, share of the level's cells
     - 468, 3.5% of 13,518
     - 918, 5.5% of 16,560
   * - spare area, share of the core
     - 6,133 um2, 0.47%
     - 12,029 um2, 0.16%
   * - farthest logic cell from a cluster
     - 180.1 um (limit 200)
     - 194.0 um (limit 200)
   * - ties: loads a tie, low and high
     - 8, 8, 5 and 2
     - 8, 8, 5 and 2
   * - clock of the spare gates
     - 26 on ``clk_core``
     - 49 on ``clk_core``, 2 on ``hclk``
   * - chains with spare flops
     - all four, 610 to 614 flops
     - 16 to 19, 552 to 571 flops, and 90 on ``hclk``

The top's share lies half a point over the plan's 2 to 5%, since every square on rows takes a
cluster. Eight of the top's spare flops join chain 18 or 16 by a link of 400 um to 1.19 mm,
because the clusters at the column's north and south ends have no register near them. The
links are shift-mode paths with 40 ns of period, and cost only wire.

Layout
------

.. list-table:: Flow figures of the routed levels, release 1.5 against the base
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - 1.5 lane
     - base lane
     - 1.5 top
     - base top
   * - cells without fill
     - 12,985
     - 13,518
     - 15,240
     - 16,560
   * - lane utilisation at floorplan, logic / with spares
     - 50.0%
     - 50.0% / 50.4%
     -
     -
   * - setup slack, func, slow (flow)
     - +0.888
     - +0.924
     - +0.909
     - +1.025
   * - hold slack, func, fast (flow)
     - +0.094
     - +0.062
     - +0.138
     - +0.136
   * - SRAM offsets at slow (flow target)
     - 1.048 to 1.063 (1.05)
     - 1.038 (1.05)
     - 0.985, 0.906 (0.95)
     - 0.943, 0.945 (0.95)
   * - gcell edges into the router's reserve at global route
     -
     -
     - 40
     - 75
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The weight table's offset now lies 0.005 ns under its flow target, within the trim's
0.04 ns, where release 1.5's lay 0.044 ns under. The top's global route ends with 75 gcell
edges over the adjusted capacity, all with free tracks, against release 1.5's 40: the 918
spare cells and their ties, scan links and clock branches add wire to the column. Detailed
routing closed them with no marker. The path groups of both levels at the final stage are in
``spare_groups.txt``.

Sign-off and the project's checks
---------------------------------

.. list-table:: Sign-off (whole runs of the clean run) and the project's checks on sign-off's extraction
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - 1.5 lane
     - base lane
     - 1.5 top
     - base top
   * - verdict, checks passed
     - PASS, 31
     - PASS, 31
     - PASS, 32
     - PASS, 32
   * - setup slack, func, slow (ns)
     - +0.994
     - +1.112
     - +0.919
     - +1.236
   * - hold slack, fast, both modes (ns)
     - +0.124
     - +0.097
     - +0.055
     - +0.088
   * - core reset removal, shift, fast: sign-off / flat on kit 0.1.4 (ns)
     -
     -
     - +0.055 / +0.008
     - +0.088 / +0.067
   * - mean clock arrival at slow / port skew (ns)
     - 1.745 / 0.087
     - 1.690 / 0.078
     - 3.244 / 0.062
     - 2.882 / 0.056
   * - insertion / skew, flat, slow (ns)
     -
     -
     - 3.289 / 0.333
     - 2.979 / 0.410
   * - SRAM offsets, flat, slow (ns)
     - 1.061 to 1.088
     - 1.055 to 1.080
     - 0.977 to 1.053
     - 1.005 to 1.008
   * - hold buffers (% of cell area)
     - 0.36
     - 0.50
     - 2.58
     - 3.01
   * - static IR drop, VDD / VSS (%)
     - 0.017 / 0.023
     - 0.017 / 0.026
     - 0.024 / 0.036
     - 0.025 / 0.033
   * - cell area (um2)
     - 258,895
     - 264,966
     - 232,907
     - 251,552
   * - mutants caught, all / control
     - 30 / 18
     - 30 / 18
     - 29 / 19
     - 29 / 19

The skew of 0.410 ns in the flat top counts the spare flops with the other registers
and stays within 0.7 ns. The core reset's removal at its synchroniser in shift mode at fast
is still the top's worst hold item. Its path is ``core_rst_n`` to
``u_core_reset_sync.stage1``, whose branch the grade's global-route stage clocks early on
purpose, and the base's tree leaves it 0.033 ns more than release 1.5's in sign-off and
0.059 ns more in flat timing on the kit's cell revision 0.1.4. ``make spare-checks`` passed
every check but the lane's utilisation, the listed miss (``targets_spare.txt``): the floorplan
check reports 50.0% for the logic and 50.4% with the spares. The scan shift passed through
all 20 chains with the spare flops, and the reset X check passed on the RTL and the base's
netlists.

Power
-----

The spares draw 0.24 mW in the lane (0.135 mW in the 26 flops, 0.109 mW in the 26
gates) and 0.45 mW in the top's own logic, and their clock branches add 0.11 mW to the
lane's clock tree and 0.54 mW to the top's, which now reaches the north and south ends of the
column. Sign-off's power on the workload (``spare_power.txt``):

.. list-table:: Power by part (mW), release 1.5 against the base
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - 1.5 lane
     - base lane
     - 1.5 top
     - base top
   * - registers
     - 7.15
     - 7.28
     - 1.52
     - 1.77
   * - clock tree
     - 2.68
     - 2.90
     - 1.39
     - 2.13
   * - SRAMs and blocks
     - 1.34
     - 1.34
     - 50.35
     - 51.67
   * - other logic
     - 1.39
     - 1.38
     - 0.35
     - 0.41
   * - total (goal)
     - 12.56 (15.97)
     - 12.89 (15.97)
     - 53.61 (68.75)
     - 55.99 (68.75)

The top's blocks hold its four lanes at the lane's own figure.

The metal-only stage and its trials
-----------------------------------

``flow/metal/eco.tcl`` applies a change file of ``rewire PIN NET`` lines to a copy of the
routed base. It times the touched nets, takes their wires off inside an incremental global
route, routes them with every clock net held as special wiring and puts the clock wires back
as they were, mends an antenna violation with the nearest free spare diode, and then compares
the result with the base's final DEF: every cell's master, place, orientation and status,
fill included, the pins, the supplies and each clock net's connections and wiring. ``make
test-metal`` shows the stage refusing two changes that touch a clock net, and the comparison
refusing a moved cell, a swapped master, a clock wire moved by one database unit and a cut
DEF, and the offset comparison an offset changed in its last digit.

Each trial cuts a pair of the cluster's spare inverters into a data net with slack to spare:
``_07954_`` in the lane's FIFO logic, by ``spare_c14``, and ``_03298_`` in the top's pixel
path, by ``spare_c07``. The stage took 6 s on the lane and 10 s on the top (10 s and 60 s with
the GDS merge), rerouted four nets at each level and held 469 and 451 clock nets. No touched
net broke the antenna rule. The spare diode was tried on a scratch copy with a forced
violation, where the nearest free diode was joined and the net routed clean, and not in a
trial.

.. list-table:: Slack through the cut net, flow extraction (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - lane
     - 5.519 to 5.400
     - 7.215 to 7.162
     - 1.821 to 1.914
     - 0.688 to 0.730
   * - top
     - 5.741 to 5.677
     - 7.309 to 7.278
     - 1.062 to 1.119
     - 0.406 to 0.432

``signoff run signoff/spare/trial_lane.toml`` and ``trial_top.toml`` with ``--only
frozen,equiv,rtl,timing,antenna,routing,drc,lvs``, each in its own folder, passed every check
asked for at both levels (``spare_trials.txt``). ``frozen`` found no cell added, removed,
resized or moved, and no change of base layers, clock tree, logic, pins or outline, with four
nets rerouted. ``make offsets-trial`` ran the project's offset check on sign-off's extraction
of each trial and of the base, and found the offsets and the flow's offset tables equal line
for line (lane 1.055 to 1.080 ns at slow, top 1.005 and 1.008 ns flat). The trials are
records: they are not part of ``make signoff`` and are not released.

The clean runs, the release runs and the hand-off
-------------------------------------------------

The first clean run, ``make -j3 signoff THREADS=4 SIGNOFF_JOBS=5
SPARE_SIGNOFF_FLAGS=--record`` in a fresh clone of commit a56b4ec with an empty ``build/`` and
an empty ``HOME``, took 6,425 s (1 h 47 min). All nine configurations gave SIGNOFF PASS, the
seven released ones with ``record`` passing on their recorded figures, and the base's two with
31 and 32 checks, ``record`` not applicable, since their figures were being recorded
(``signoff_1_6.txt``). They were committed as d71d3c0. The project's checks ran on every top
and all passed but the lane's utilisation, on which ``make`` exited with 2 after every check
had run.

The build of that run was not kept through a restart of the machine, so the release runs
and the hand-off were made on a second clean run: ``make -j3 signoff THREADS=4
SIGNOFF_JOBS=5`` in a fresh clone of commit c178e48 with an empty ``build/`` and an empty
``HOME``. Commit c178e48 changes no layout or sign-off input after a56b4ec: d71d3c0 adds the
recorded rows, 2ae2f40 a unit of the power-by-part script, and c178e48 the pictures and
excerpts. The run took 6,873 s (1 h 55 min) and ended with exit 2 on the same miss. All
nine configurations gave SIGNOFF PASS, each with ``record`` passing (18 or 19 items), the base's
lane with 32 checks and its top with 33. The base's figures in both sign-off reports equal the
first run's to the six digits recorded, all but the bench's simulation time, and every line
of ``targets_spare.txt`` and ``spare_report.txt`` recurs in its log.

At commit c178e48 on the second run's build, ``signoff run signoff/spare/dsc_lane.toml
--release -j 7`` and ``signoff run signoff/spare/dsc_top.toml --release -j 8`` ran side by
side, each with its own ``--out``, in 20 min 20 s and 22 min 39 s. Both gave SIGNOFF PASS
with nothing open: the lane with 32 checks and the top with 33, among them ``lock``,
``goals`` (2 and 11 items), ``faults`` and ``record`` (19 of 19), with ``rebuilt`` not
applicable at both and ``levels`` at the lane (``spare_1_6_release.txt``). The kit's extra DRC
rules are not run in a release of over 10,000 cells; they ran and passed in both clean runs.
The mutants that survive are the revision's, which the locked bench does not catch: two
control mutants of the lane (the FIFO's ``ram_write`` stuck at 1 and the drain's slot count),
and at the top one of the full set (the request synchroniser's first stage never reset) and one
control mutant (``u_pixel_path.factor_valid`` never reset).

``make -j2 handoff check-handoff test-check-handoff-spare THREADS=4`` on the same build built
the hand-off views of releases 1.3 to 1.6 and ran all four integrator's checks in 6 min 20 s,
and all passed. Under ``-j2`` the checks' tables came out mixed in the log, so ``make
check-handoff-spare test-check-handoff-spare`` was run again alone (1 min 29 s) for the
excerpt (``handoff_check_1_6.txt``). ``build/handoff_spare`` holds 44 files built from commit
c178e48. Every slack of the top's 369 ports in its views is within 0.015 ns of flat timing of
both levels' netlists and hand-off parasitics in both modes at slow and fast, the largest
difference -0.008 ns (``scan_out[14]``, setup in shift mode at slow), with the reset pins
``core_rst_n`` and ``hresetn`` within 0.001 ns. The abstract equals release 1.0's in size,
pins, shapes, obstructions and pin order; 316 pins have other antenna figures, since their
wires were routed again. The nine bad cases of ``test-check-handoff-spare`` each failed as
they should.


CI time
-------

CI gained two steps, the base's bench and coverage at each level without mutants
(``check-lane-spare-ci``, ``check-top-spare-ci``), which run while ``designs/same_design.py``
finds the base's RTL, bench, model and runs equal to the revision's byte for byte, beside the
test of that match. In a fresh clone of commit de67ebc with an empty ``build/`` and an empty
``HOME``, on a machine with no other run, ``.ci/run`` gave 22 passed, 0 failed in 1,113 s
(18 min 33 s), within the aim of 20 minutes (release 1.5: 20 passed in 13 min 6 s). The
base's steps took 379 s (lane) and 317 s (top) beside the others; the longest step is the
revision's top with its mutants, 948 s.

What went unchecked
-------------------

* The spare diode was joined to a net only on a scratch copy, since no trial net broke the
  antenna rule.
* No trial used a spare flop or gate. Their clock branches and chains are checked by sign-off
  and the scan shift, not by a change that uses them.
* The cause of the split extraction of ``spare_c10_low_0`` in the second lane was not found.
  The shorter tie nets removed that net, and sign-off's ``parasitics`` now passes at both
  levels.
