Release 1.5, part 2: the low-power revision signed off, handed off and released
===============================================================================

Part 1 gated the 115.2 MHz grade and took both levels of the low-power revision through
routing in release 1.0's outline and pins (run record *Release 1.5, part 1: the low-power
revision through routing*). This part takes out the branches that the gates had left dead,
lays both levels out again, puts the revision into ``make signoff`` with the project's own
checks, builds and checks its hand-off views, and releases it as 1.5.

All figures below come from one run, unless a section names another: ``make -j3 signoff
THREADS=4 SIGNOFF_JOBS=12 LP_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8c05270
with an empty ``build/`` (3 h 10 min 33 s, on a machine that also ran one CI and the working
build's reports in its first hour), which builds all seven configurations from synthesis,
signs each off whole and runs the project's checks on every top. The revision's two runs
renewed its rows of ``runs/signoff.csv``, since this part changed both of its layouts; the
rows were committed as 7cfcdfb, which changes no input of the build, and the release runs
ran at that commit on the same build. The working build at commit 8c05270 laid the revision
out to the same files (DEF, GDS, netlists and the lane's views equal byte for byte), and
the flow reports, gate and group tables and clock groups below come from it. Excerpts are
in ``runs/excerpts/`` (``signoff_1_5.txt``, ``targets_lp.txt``, ``offsets_lp.txt``,
``lp_1_5_release.txt``, ``handoff_check_1_5.txt``, ``lp_gates.txt``, ``lp_groups.txt``,
``lp_clock_groups.txt``, ``lp_duty.txt``, ``lp_power_1_5.txt``).

Branches the gates left dead
----------------------------

Part 1's bench covered 92.5% of the revision's lane branches and 94.8% of its top's,
against 99.3% and 99.4% for the released RTL on the same bench. Sign-off's coverage report
named 11 uncovered branches in the lane and 17 in the top (the lane's 11 among them). Two
are the released levels' own: the saturation of an accidental counter at 2^24 - 1, which no
bench run reaches, and the AHB slave's default case. The other 15 were the patch's:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - branch not taken
     - why
     - now
   * - window entries: the hold of ``if (advance)`` in five blocks
     - the gate opens only in reset or for ``advance`` with an item or an entry
     - the registers load on every edge of the gated clock
   * - FIFO item fields: the hold of ``if (advance)``
     - every term of the gate's enable includes ``advance``
     - the same
   * - accidental live counters: the hold after the hit test
     - the gate opens only in reset, at the frame close or for a hit on the segment
     - the same
   * - top ``u_core_access`` held access: the hold of the request test
     - the gate's enable is that test
     - the same
   * - top ``u_pixel_output``: the east register's hold and the queue entries' holds
     - the gates' enables are those conditions
     - the same
   * - counter bank states: the waits in CLOSING, WAITING and DRAINING
     - the gate opened on any of six events, but each state waits for one, and the
       others cannot come in it: the lane refuses input while it clears, and a drain
       starts only in WAITING
     - the states are on the free clock again; only the clear counter keeps a gate

With ``scan_en`` low, which is how sign-off's ``equiv`` compares the netlists and how the
bench runs, none of these branches could run, so they were dead code. With ``scan_en``
high the chains shift and the registers' own logic is not used. The patch now writes each
gated register without the branch that repeats its gate's enable. Synthesis then needs no
hold multiplexer in front of those registers, and the lane's synthesized netlist falls from
13,668 to 10,207 cells, its cell area by 12.5% (28,464 um2).

On the rewritten patch the locked bench covers (whole sign-off of the clean run):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants caught (all / control)
     - survivors
   * - lane, part 1
     - 100%
     - 92.5% (136 of 147)
     - 30 of 30 / 19 of 20
     - ``u_fifo.ram_write`` stuck at 1
   * - lane, release 1.5
     - 100%
     - 99.3% (134 of 135)
     - 30 of 30 / 18 of 20
     - ``u_fifo.ram_write`` stuck at 1; ``count_after_pop == 3'd3`` stuck at 1 in the drain
   * - top, part 1
     - 99.5%
     - 94.8% (312 of 329)
     - 29 of 30 / 19 of 20
     - a request synchroniser's first stage and ``factor_valid`` never reset
   * - top, release 1.5
     - 99.5%
     - 99.4% (306 of 308)
     - 29 of 30 / 19 of 20
     - the same two, the first still numbered 7

Only the released levels' two uncovered branches remain, the counter's saturation and the
AHB slave's default case. The mutants drawn change with the RTL, so the survivors are
partly new. The drain mutant loads the drain's fourth slot on every fetch, where the RTL
loads it only when three words are held; that slot then holds no word and is overwritten
before it is read, so the mutant is likely equivalent, but sign-off did not prove it. The
locked bench takes no new test, and the survivors are listed as weaknesses.

Lane utilisation
----------------

The floorplan reads release 1.0's outline, so the utilisation is an outcome of the
synthesized area. Without the hold multiplexers the lane holds 198,962 um2 of cells, which
with its three macros fill 50.0% of the core (49.97% by the floorplan check), under the
plan's band of 52 +- 1%. The floorplan stage
of the later grades stopped on any value outside the band. It now stops only above it,
which is the edge that bounds the area, and prints the miss below it, which the floorplan
check reports as a FAIL. The miss is listed, not mended: adding logic to reach a size is
out of scope, and a lower density only eases placement and routing. The top is not held
to a band.

Top clock spread
----------------

Part 1 gave the revised top a register clock spread of 0.376 ns at slow and 0.179 ns at
fast (release 1.3: 0.103 and 0.049 ns), and put it on the gated branches. That was wrong.
``make clock-groups-lp`` reads every register's clock arrival on the routed top at the
flow's extraction and groups the registers by the gate above them
(``runs/excerpts/lp_clock_groups.txt``). On part 1's layout, read the same way, and on the
layout of this part (ns, offset from the register mean in brackets):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - part 1, slow
     - part 1, fast
     - release 1.5, slow
     - release 1.5, fast
   * - the pixel path's gate (released)
     - 1,155
     - 3.092 (+0.008)
     - 1.393 (+0.005)
     - 3.174 (+0.003)
     - 1.431 (-0.002)
   * - the other nine gates, each
     - 19 to 65
     - -0.029 to +0.011
     - -0.023 to +0.005
     - -0.010 to +0.025
     - +0.003 to +0.019
   * - free registers
     - 94
     - 3.031 (-0.053)
     - 1.362 (-0.026)
     - 3.135 (-0.037)
     - 1.422 (-0.011)
   * - ``clk_core`` reset synchronisers (``u_core_reset_sync.stage1``, ``stage2``,
       ``u_core_access.u_bus_reset_sync.stage1``)
     - 3
     - 2.754 (-0.331)
     - 1.232 (-0.157)
     - 2.890 (-0.281)
     - 1.309 (-0.124)
   * - spread, all registers
     - 1,644
     - 0.376
     - 0.179
     - 0.319
     - 0.145
   * - spread without the synchronisers
     - 1,641
     - 0.132
     - 0.075
     - 0.098
     - 0.050

The gates add 0.20 to 0.23 ns at slow, and the tree builder hangs them 0.50 to 0.93 ns
ahead of the mean to make up for it, so every gated group sits within 0.03 ns of the mean.
The spread is set by the three reset synchronisers, which the grade's global-route stage
moves to an early branch of their own, aimed at the mean less 0.25 ns, for the shift-mode
removal check. The 125 MHz grade has the same branch and spread (0.380 and 0.217 ns), and
release 1.3's top has none. Without the synchronisers the revised top's spread is now
0.098 ns at slow and 0.050 ns at fast, release 1.3's figures. The cause is not the tree's,
so the revision's top clock tree script is left as it is.

Build stamps
------------

The 125 MHz grade's floorplans read the synthesized netlists and release 1.0's DEFs by
date, and the thread count is part of synthesis's stamp, so ``make layout-125 THREADS=8``
synthesized every level again and laid out the released levels again with it. Every
grade's floorplan and the ECO's patch stage now read those files through content stamps,
as the revision's stages did, and each file is built before its stamp is taken.

Synthesis at eight threads gives netlists equal byte for byte to those at four (lane,
revision's lane and revision's top compared), so a new thread count now redoes synthesis
alone, in seconds, and no layout stage. On the working build, in a fresh clone of commit
21a13e1, ``make THREADS=4 layout views-lane layout-lp`` did nothing, ``make THREADS=8`` of
the same targets synthesized the four levels again and ran no layout stage, and ``make
THREADS=4`` after it synthesized them back and did nothing else; every database kept its
date. After the clean run, a fresh clone of its commit 8c05270 on its build ran ``make
THREADS=4 layout views-lane layout-eco layout-125 views-lane-125 layout-lp`` in 2.5 s and
rebuilt nothing: no file under ``build/flow`` or ``build/synth`` changed.

Layout again
------------

Both levels were laid out again from synthesis with the rewritten patch, in the same
stages and scripts as part 1. The flow's figures (slow setup and fast hold, ns, on the
flow's estimate after global route and its extraction when routed):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - global route
     - routed
     - hold cells
     - router markers
   * - lane, part 1
     - 13,668
     - +0.553 / +0.102
     - +0.640 / +0.076
     - 0.25%
     - 0
   * - lane, release 1.5
     - 10,207
     - +0.903 / +0.101
     - +0.888 / +0.094
     - 0.36%
     - 0
   * - top, part 1
     - 11,734
     - +0.707 / +0.100
     - +1.005 / +0.135
     - 2.52%
     - 0
   * - top, release 1.5
     - 11,330
     - +0.767 / +0.101
     - +0.909 / +0.138
     - 2.58%
     - 0

The top's global route puts 265 and then, after repair, 40 gcell edges into the reserve
of the router's capacity adjustment, all with free tracks (part 1: 283 and 55). The
thinnest hold path of the top is still the core reset's removal at its synchroniser in
shift mode at fast, +0.024 ns on the flow's extraction after the repair round in
``7_eco`` (part 1: +0.039 ns). On the flow's extraction the lane's SRAM offsets are 1.048
to 1.063 ns against the flow's target of 1.05 ns, and the top's 0.985 ns at the dead-time
table and 0.907 ns at the weight table against 0.95 ns (``runs/excerpts/offsets_lp.txt``).

Every gate still drives a buffer root with leaves of at most 8 registers. From ``make
gates-lp`` on the routed levels (``runs/excerpts/lp_gates.txt``), the gates lead the
register mean by 0.38 to 0.93 ns at slow, and the tightest enables keep +1.573 ns of setup
at slow (the lane's item gate, from ``cfg_lane``) and +0.360 ns of hold at fast (the top's
released configuration gate). No enable comes after SRAM read data, and no gate drives an
SRAM clock pin. The counter's gate is now ``u_counter.u_clear_gate`` over the clear
counter's 10 registers.

Power
-----

Sign-off's power of the routed levels on the workload, with the power by part from
``tests/power/power_parts.py`` (mW, typical corner, ``runs/excerpts/lp_power_1_5.txt``):

.. list-table::
   :header-rows: 1

   * - part
     - lane, release 1.3
     - lane, part 1
     - lane, release 1.5
     - top's own, part 1
     - top's own, release 1.5
   * - registers
     - 11.86
     - 7.04
     - 7.15
     - 1.52
     - 1.52
   * - clock tree
     - 3.81
     - 2.86
     - 2.68
     - 1.38
     - 1.39
   * - SRAMs
     - 1.39
     - 1.34
     - 1.34
     - 0.10
     - 0.11
   * - other logic
     - 1.73
     - 1.79
     - 1.39
     - 0.37
     - 0.35
   * - level
     - 18.80
     - 13.03
     - **12.56** (goal 15.97)
     - 55.49 with four lanes
     - **53.61** with four lanes (goal 68.75)

The hold multiplexers that went with the dead branches take 0.40 mW out of the lane's
other logic, and the lane's smaller tree 0.18 mW out of its clock. Register power rises
by 0.11 mW, about 0.05 mW of it the counter's bank states, back on the free clock. The duty table now carries
each gate's reset term and splits the counter's group into the gated clear counter and the
free bank states (``runs/excerpts/lp_duty.txt``); the expected saving of the lane's new
gates is 6.69 mW (part 1: 6.76 mW).

``make full-rate FULL_RATE_FROM=build``, on the clean run's reports, estimates each level's power at an event on every cycle, with the
window's and the FIFO item fields' gates open on every cycle and every other gate at its
measured duty: 16.05 mW for the lane, 0.08 mW over its goal, and 67.56 mW for the top,
1.19 mW under its own. The integration notes (section Power) give the derivation and what
it leaves out.

Clean run
---------

All seven configurations gave SIGNOFF PASS (``runs/excerpts/signoff_1_5.txt``):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - run ended
   * - ``dsc_lane`` (115.2 MHz)
     - PASS, 31 checks
     - 15:31
   * - ``dsc_top`` (release 1.0)
     - PASS, 31 checks
     - 16:01
   * - ``dsc_top_eco`` (release 1.3)
     - PASS, 33 checks
     - 16:31
   * - ``dsc_lane_125``
     - PASS, 32 checks
     - 16:52
   * - ``dsc_top_125``
     - PASS, 33 checks
     - 17:21
   * - ``dsc_lane_lp``
     - PASS, 31 checks, figures recorded
     - 17:43
   * - ``dsc_top_lp``
     - PASS, 32 checks, figures recorded
     - 18:09

The five released configurations passed ``record`` against the figures recorded for
releases 1.3 and 1.4. In the revision's runs ``record`` wrote the figures
instead of comparing them. The revision's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsc_lane_lp``
     - ``dsc_top_lp``
   * - setup slack, func, slow
     - +0.994 ns
     - +0.919 ns
   * - hold slack, func, fast
     - +0.124 ns
     - +0.145 ns
   * - setup / hold slack, shift
     - +4.755 / +0.124 ns
     - +17.101 / +0.055 ns (the core reset's removal at fast)
   * - power on the workload
     - 12.563 mW (goal 15.97)
     - 53.612 mW (goal 68.75)
   * - static IR drop, VDD / VSS
     - 0.017% / 0.023%
     - 0.024% / 0.036%
   * - equivalence
     - ``equiv`` and ``rtl`` proved
     - ``equiv`` proved; ``rtl`` with 1,474 of 1,732 registers proved and no difference
       in 64 random runs of 20,000 cycles
   * - mean clock arrival, ``clk_core``, slow / typ / fast
     - 1.745 / 1.123 / 0.761 ns
     - 3.244 / 2.059 / 1.389 ns

``make signoff`` then ran the project's checks. Those of release 1.0's top, the ECO and the
125 MHz grade passed as before. Those of the revision passed but for one line, and ``make
signoff`` ended with that miss (exit 2) once every check had run.

Project checks
--------------

``make lp-checks`` runs the released levels' target checks on the revision's layouts with
sign-off's parasitics, then its floorplan check, the scan shift and the reset X check
(``runs/excerpts/targets_lp.txt`` and ``offsets_lp.txt``):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - revision
   * - insertion delay from the top clock port, flat
     - 5.1 ns
     - 3.289 ns slow, 1.429 ns fast
   * - skew among unscheduled registers, gated and free, flat
     - 0.7 ns
     - 0.333 ns slow, 0.161 ns fast (the synchronisers' early branch included)
   * - SRAM clock offsets, flat, with path and slack before and after
     - 1.2 ns
     - lanes 1.061 to 1.088 ns, tables 0.977 and 1.053 ns at slow; setup slack +1.095
       ns or more and hold +0.179 ns or more with the offsets
   * - hold buffers
     - 10% of cell area
     - lane 0.36%, top 2.58%
   * - static IR drop
     - 1.5% a level, 3% summed
     - VDD 0.017% + 0.024% = 0.041%, VSS 0.023% + 0.036% = 0.058%
   * - flat timing, platform cells 0.1.3
     - >= 0
     - setup +0.920 ns (func slow), hold +0.054 ns (shift fast)
   * - flat timing, kit cells 0.1.4
     - >= 0
     - setup +0.897 ns (func slow), hold +0.008 ns (shift fast, the core reset's removal)
   * - floorplan: lane utilisation
     - 52 +- 1%
     - **49.97%, FAIL** (section Lane utilisation)
   * - floorplan: channels, aspect, macros, pins
     - channels <= 30 um
     - channels 11.3 to 29.8 um; aspect 1.579; macros, keep-outs and pin sides as
       planned; every scan flop in a chain
   * - scan shift
     - every chain, every gate opened by ``scan_en``
     - lane 4 chains, top 20 chains, SCAN PASS on the routed netlists
   * - reset X check
     - no unknown control output after reset
     - XPROP PASS on the RTL and on the routed netlists

The pins, pin order, outline and ports equal release 1.0's by sign-off's ``frozen`` check
on both levels, and the top's abstract equals release 1.0's by the integrator's check
(section Hand-off). On the flow's extraction the offsets sit at their flow targets within
0.013 ns in the lane, and at 0.985 and 0.906 ns in the top, the weight table 0.044 ns
under 0.95 ns after the table trim, which holds each to 0.04 ns on the estimates.

Release runs
------------

The rows recorded in the clean run were committed as 7cfcdfb, which changes no input of
the build. At 7cfcdfb in the clean clone, on its build, ``signoff run
signoff/lp/dsc_lane.toml -j 7 --release`` and ``signoff run signoff/lp/dsc_top.toml -j 7
--release`` ran side by side, each with an ``--out`` folder of its own, so that the top's
``levels`` check read the lane's verdict of the clean run (16 min 4 s and 20 min 54 s,
``runs/excerpts/lp_1_5_release.txt``)::

   SIGNOFF PASS dsc_lane_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dsc_top_lp: 33 passed; not applicable: rebuilt

Nothing was open, and ``lock``, ``goals`` (2 and 11 items, the ``power_mw`` goals among
them), ``faults`` (1 and 3 planted faults caught) and ``record`` (19 figures each) passed.
As in release 1.4, sign-off did not run the kit's extra DRC rules in the release runs, as it
does not for a release of over 10,000 cells; they ran and passed in the clean run.
Release 1.5 is signed off.

Hand-off
--------

``make handoff`` builds the revision's views under ``build/handoff_lp/`` as a third grade
beside releases 1.3 and 1.4: the routed databases, DEF, GDS, LEF, netlists, Liberty of
both modes at three corners, coupled parasitics with the technology's via resistances,
stand-alone constraint copies of both modes and the offset tables with the slack before
and after each offset, 44 files, with notes that name the revision and a manifest. The
integrator's check (``make check-handoff-lp``) passed on them (``runs/excerpts/
handoff_check_1_5.txt``):

* every endpoint constrained in all six view sessions (682 timed paths in func, 684 in
  shift), and no constraint that matches nothing,
* every slack of the 369 ports of the view within 0.015 ns of flat timing on both levels'
  netlists and hand-off parasitics, the largest difference -0.010 ns (``scan_out[1]``
  hold in shift mode at slow),
* the reset pins at their bound in the functional views, each within 0.001 ns of flat
  timing,
* the top's abstract equal to release 1.0's in size, pins, shapes, obstructions and pin
  order; 246 pins have other antenna figures, since every net was routed again.

``make test-check-handoff-lp`` saw all nine bad cases refused with their messages.
These ran in the clean clone at 7cfcdfb on the clean run's build (1 min 32 s), after a
first run on the working build had given the same figures.

CI time
-------

CI ran 15 to 21 minutes in six clean runs of part 1, over its aim of 20 minutes in two.
The tops' mutants are its longest steps. The 125 MHz grade's top names the ECO'd top's RTL,
bench files, model and bench runs byte for byte, at another period, so its mutants repeat
the ECO's on the same code. CI now checks that identity at every landing
(``designs/same_design.py``, whose bad inputs ``make test-same-design`` runs) and then runs
that top's bench and coverage without its mutants; without the match it runs them too.
``make signoff`` still runs every configuration's mutants. The grade's lane is tested
through the ECO'd top and its model, which release 1.0's lane is not, so its description
does not match the released lane's and its mutants stay in CI. The grade's top step now
takes 167 to 204 s at 4 jobs, against about 15 minutes with its mutants.

In a clean clone with an empty ``HOME``, ``.ci/run`` at commit 7cfcdfb gave 20 passed and 0
failed in 13 min 6 s, on a machine that ran nothing else, within the aim of 20 minutes. The
longest steps are now the mutants of release 1.0's top, the ECO'd top and the revision's top
and lane, at 12.6 to 13.0 minutes each. An earlier run at commit 5689224, which shared the
machine with the clean run, took 20 min 50 s, so the aim holds only on a
machine that CI has to itself.

Failed on the way
-----------------

* The first layout of the rewritten patch stopped in the lane's floorplan stage, which
  allowed no utilisation outside 52 +- 1%. The stage now stops only above the band.
* The top's clock spread was put on the gated branches in part 1. The clock groups show
  that the reset synchronisers' early branch sets it (section Top clock spread).
* ``make signoff`` ends with exit 2 on the lane's utilisation, once all seven sign-off
  runs and every project check have run. It is the one listed miss of the release.
* The clean run took 3 h 11 min, against 80 min for release 1.4's five configurations.
  The kit's extra DRC rules of each level run single-threaded and took most of each
  sign-off run, and a CI run and the working build's reports shared the machine in its
  first hour.

What stays open
---------------

* The lane's utilisation of 49.97% against the plan's band of 52 +- 1%, a listed miss.
* At an event on every cycle the lane's power is estimated 0.08 mW over its goal; the
  goals hold on the workload.
* Surviving mutants: lane ``u_fifo.ram_write`` stuck at 1 and the drain's fourth slot
  (likely equivalent); top a request synchroniser's first stage and
  ``u_pixel_path.factor_valid`` never reset. The locked bench takes no new test.
* Branches the bench does not reach: the accidental counter's saturation and the AHB
  slave's default case, as in the released levels.
* The core reset's removal in shift mode at fast keeps +0.055 ns in sign-off and +0.008
  ns in flat timing on the kit's cell revision 0.1.4.
* The weight table's offset lands 0.044 ns under the top's flow target on the flow's
  extraction.
* The top's global route puts 40 gcell edges into the router's reserve, all with free
  tracks.
* The duty table measures release 1.2's RTL, weighed against release 1.3's layouts; it
  is not run on the revision.
