Release 1.5, part 1: the low-power revision through routing
============================================================

The low-power revision is the 115.2 MHz grade with clock gates on the register groups that
the bench's workload leaves idle, in release 1.0's outline and pins (*Mistletoe-DSC
specification*, section The low-power revision). This part measures where the power goes,
adds the gates as a patch of the revision's own, takes both levels through detailed routing
and measures sign-off's power on each; both levels then gave SIGNOFF PASS whole (section
Whole sign-off). Part 2 closes the project's own checks, the hand-off views and the release.

All figures below come from the working build at commit 16fa22a, in which the released
levels are those of the clean run of release 1.4 (commit 3956d99) and the revision was built
by ``make`` from the committed files: ``make duty-table``, ``make synth-lp layout-lp
THREADS=4`` (19 min with the power runs below, on a machine shared with other runs),
``make power-lane-lp power-top-lp``, ``make gates-lp groups-lp check-floorplan-lp
picture-lp xprop-lp scan-shift-lp`` and ``make check-lane-lp check-top-lp``. A ``make`` of
the layout targets at that commit rebuilds nothing. Excerpts are in ``runs/excerpts/``
(``lp_duty.txt``, ``lp_power.txt``, ``lp_gates.txt``, ``lp_groups.txt``,
``released_1_5.txt``, ``lp_signoff.txt``).

Where the power goes
--------------------

Release 1.3's sign-off puts the lane at 18.80 mW and the ECO'd top at 80.89 mW on the
workload run (33,332 cycles at 8.68 ns, typical corner). The workload is two frames of
10,500 cycles with an event on every cycle, and table loading, drains and settling around
them, so events arrive on 63% of the cycles.

.. list-table:: Release 1.3's sign-off power by part (mW)
   :header-rows: 1

   * - part
     - lane
     - top (own logic; lanes at 4 x 18.80 in its SRAMs and blocks)
   * - registers
     - 11.86
     - 3.30
   * - clock tree
     - 3.81
     - 1.92
   * - SRAMs and blocks
     - 1.39
     - 75.28
   * - other logic
     - 1.73
     - 0.39

A monitor bound into the lanes and the top (``tests/power/duty.sv``) counts, on the
workload run of release 1.2's RTL, the cycles on which each register group's own enable and
a gate's enable would be high, and the edges at which the group changes. ``make
duty-table`` weighs each group against release 1.3's routed netlists and
``power/instances.tsv``: the group's register power, its share of the leaf buffers (each
leaf's power split over its registers), and the saving that a gate would bring, the idle
share of both less the gate's own cost (1.7 uW, sign-off's figure for the lane's snapshot
gate, and 3 uW more at full duty). The whole table, every group of both levels, is
``runs/excerpts/lp_duty.txt``; the groups that were gated:

.. list-table:: Gated groups, release 1.3's power and the workload's duty
   :header-rows: 1

   * - level
     - group
     - registers
     - enable active
     - registers + leaves (mW)
     - expected saving (mW)
   * - lane
     - window entries
     - 1,142
     - 63.1%
     - 6.24 + 1.43
     - 2.83
   * - lane
     - drain (all but the start pulse)
     - 160
     - 3.1%
     - 0.79 + 0.20
     - 0.96
   * - lane
     - accidental live counters, one gate a segment
     - 8 x 24
     - 0.2 to 0.5%
     - 8 x 0.14
     - 1.13
   * - lane
     - FIFO slots, SRAM port registers, marker queue
     - 120, 50, 36
     - 0%
     - 0.75, 0.33, 0.22
     - 1.30
   * - lane
     - FIFO item fields
     - 113
     - 63.0%
     - 0.62 + 0.15
     - 0.28
   * - lane
     - accidental read register, counter's held state
     - 24, 22
     - 0.1%, 1.6%
     - 0.14, 0.13
     - 0.27
   * - top
     - pixel output's east register and two queue entries
     - 64, 65, 65
     - 0.8%, 0%, 0%
     - 0.39, 0.41, 0.42
     - 1.21
   * - top
     - core access: held access, read data
     - 43, 32
     - 1.7%, 0.1%
     - 0.25, 0.21
     - 0.46
   * - top
     - sequencer frame numbers; configuration counters and read register
     - 32, 40, 32
     - 0%, 0%, 0.2%
     - 0.20, 0.25, 0.21
     - 0.65

The expected saving is 6.76 mW on the lane and 2.32 mW on the top's own logic. Groups left
free: those loaded on every cycle with changing data (the input word, the FIFO counts, the
counter's pipeline, bank ports and write history, 63 to 66% changing), state and strobes, the
FIFO's window bounds (static, but an enable would time from the configuration ports through
the bound adders, for 0.19 mW), the drop counter (0.10 mW), and the AHB slave's registers
on ``hclk`` (0.17 mW for the whole slave, whose data registers are port registers). The
window's idle share (37%) is the single largest item, as review item L3 expected.

Gates
-----

``eco/lp/01_clock_gates.patch`` adds 16 gates to the lane and 8 to the top, each a
``dsc_clock_gate`` with ``scan_en`` as its test enable (the table in the specification).
Each enable is the registers' own load condition or a superset. Two groups also hold where
the released RTL loaded values that nothing reads: the window's entries while the window is
empty and no item enters, and the FIFO's item fields between items. The enables of the
read register, the frame numbers and the configuration read register compare the register
with its next value. Gates of registers with a reset also open in reset (see Failed on the
way). No gate drives an SRAM clock pin: the SRAM branches are built off the register tree as
released.

Every gate drives one ``sg13g2_buf_16``, the root of a subtree of the tree builder, whose
leaves keep at most 8 registers (the largest leaf has 8 loads on both levels). The lane's
window gate has 168 buffers and 143 leaves below it. The lead of each gate on the register
mean, and the gating slack of its enable, from ``make gates-lp`` on the routed levels with
the flow's extraction (func mode; after global route within 0.1 ns of these):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - lead slow / fast (ns)
     - enable setup slow / hold fast (ns)
     - enable from
   * - lane ``u_window.u_entries_gate``
     - 1,142
     - 0.906 / 0.401
     - +3.764 / +0.805
     - ``u_counter.other_state`` (through ``advance``)
   * - lane ``u_fifo.u_item_gate``
     - 113
     - 0.665 / 0.297
     - +1.532 / +0.714
     - ``cfg_lane`` port (through ``push_event``)
   * - lane ``u_fifo.u_slot_gate``, ``u_ram_port_gate``
     - 120, 50
     - 0.591, 0.482 / 0.260, 0.212
     - +1.835, +1.893 / +0.560, +0.531
     - ``cfg_lane`` port
   * - lane ``u_counter.u_held_gate``
     - 22
     - 0.473 / 0.210
     - +2.203 / +0.398
     - ``drain_ready`` port (through ``drain_done``)
   * - lane ``u_drain.u_drain_gate``
     - 160
     - 0.668 / 0.291
     - +5.101 / +0.551
     - ``rst_q``
   * - lane ``u_accidental`` live gates (8)
     - 24 each
     - 0.529 / 0.228
     - +4.421 / +0.621 worst
     - ``u_window.accidental_segment``
   * - lane ``u_accidental.u_read_gate``
     - 24
     - 0.529 / 0.228
     - +3.216 / +0.453
     - ``u_accidental.select``
   * - top ``u_pixel_output.u_east_gate``
     - 64
     - 0.662 / 0.295
     - +1.447 / +0.661
     - ``east_ready`` port
   * - top ``u_config.u_read_gate``
     - 32
     - 0.499 / 0.213
     - +1.924 / +0.498
     - ``u_core_access.address_q``
   * - top, the other six new gates
     - 32 to 65
     - 0.499 to 0.663 / 0.213 to 0.295
     - +3.666 or more / +0.409 or more
     - registers

No enable comes after SRAM read data. The tightest enables start at ports: the lane's item,
slot and SRAM port gates from ``cfg_lane`` through the word check, and the top's east gate
from ``east_ready``. Each keeps more than 1.4 ns at slow against a lead of up to 0.91 ns.

Verification of the RTL
-----------------------

The locked bench judges the revision as it is (``tb/`` and ``eco/rounding.patch``
unchanged; no pending list). ``make check-lane-lp check-top-lp``:

.. list-table::
   :header-rows: 1

   * - group
     - ``dsc_lane_lp``
     - ``dsc_top_lp``
   * - bench
     - 15 of 15 items; 4.000 events a cycle, pixel latency 38, margin 3, error 145
     - 17 of 17 items, the same figures
   * - coverage
     - lines 100%, branches 92.5%
     - lines 99.5%, branches 94.8%
   * - mutants
     - 30 of 30; control 19 of 20
     - 29 of 30; control 19 of 20

Mutants of gate enables were drawn four times on the lane. Two were caught (the drain's
enable stuck at 0, the slot enable inverted), and two were proved equivalent by sign-off, as
a gate stuck open is (segment 3's live enable and the read register's enable stuck at 1).
On the top four were drawn: two caught (the configuration counters' enable and the east
register's enable losing a term) and two proved equivalent (a live gate's enable stuck at
1, and the reset term of one inverted, which leaves that gate open outside reset). The
survivors are not in gate enables: lane 96 (``u_fifo.ram_write`` stuck at 1, which writes
stale data at the write pointer, a word that no read reaches before an event overwrites it
while the FIFO holds fewer than 512 words, which flow control keeps), top 7 and 109 (the
request synchroniser's first stage and ``u_pixel_path.factor_valid`` never reset). They are
listed as weaknesses; the locked bench cannot take a new test.

The reset X check passes on the revision's RTL and routed netlists (``make xprop-lp``), and
the scan shift passes through the lane's 4 and the top's 20 chains of the routed netlists
with every gate open by ``scan_en`` (``make scan-shift-lp``).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - area (um2)
     - worst slack before repair (ns)
   * - lane, release 1.3
     - 13,493
     - 677,356
     - -0.701
   * - lane, revision
     - 13,668
     - 679,279
     - -1.092
   * - top, release 1.3 (ECO)
     - 11,661
     - 479,788
     - -0.671
   * - top, revision
     - 11,734
     - 480,958
     - -0.713

The worst path before repair is the same in both: ``cfg_delay`` to the FIFO's delayed-bound
registers. The lane's floorplan from release 1.0's DEF holds 227,426 um2 of cells at 52.2%
utilisation, inside 52 +- 1% (``make check-floorplan-lp``: PASS, with the chains' order
rules).

Timing at each stage
--------------------

.. list-table:: Flow timing (slow setup / fast hold / slow hold, ns; hold cells as a share of
   standard-cell area)
   :header-rows: 1

   * - level
     - placement
     - clock tree
     - global route
     - detailed route
     - ``final``
   * - lane
     - +0.385
     - +0.759 / +0.101 / +0.332
     - +0.553 / +0.102 / +0.276
     - +0.640 / +0.076 / +0.240
     - the same, 0.25%
   * - top
     - +0.550
     - +0.805 / +0.100 / +0.245
     - +0.707 / +0.100 / +0.294
     - +0.810 / +0.056 / +0.015
     - +1.005 / +0.135 / +0.361, 2.52%

The worst path of each group in both modes at slow and fast, after placement, global route
and routing, is in ``runs/excerpts/lp_groups.txt``. At global route every group of the lane
is non-negative in both modes at both corners (worst hold +0.090 ns, shift mode at fast).
The top's functional mode is non-negative too; in shift mode at fast, hold misses by up to
0.198 ns on bus-to-core crossings and by 0.078 ns on output ports, as release 1.0's and the
125 MHz grade's did before their shift-mode repair, which runs in ``7_eco`` after routing.
After it every group of both levels is non-negative; the thinnest is the core reset's
removal at its synchroniser in shift mode at fast, +0.039 ns on the flow's extraction.

A preview of sign-off's ``slack``, ``clocks`` and ``electrical`` on the routed levels (not a
sign-off: ``--only``, run with the layouts above) passes on both: lane setup +0.771 ns and
hold +0.119 ns, top setup +1.019 ns and hold +0.091 ns (the core reset's removal in shift
mode at fast), every leaf and gate within the fanout limit of 8, port skew 0.039 ns on the
lane and 0.078 ns (``clk_core``), 0.263 ns (``hclk``) and 0.360 ns (``clk_scan``) on the top.

Clock trees
-----------

.. list-table:: Insertion delay at the registers, flow extraction (ns)
   :header-rows: 1

   * - level
     - slow mean / spread
     - fast mean / spread
   * - lane, release 1.3
     - 1.669 / 0.079
     - 0.718 / 0.045
   * - lane, revision
     - 1.670 / 0.099
     - 0.751 / 0.047
   * - top, release 1.3 (ECO)
     - 2.891 / 0.103
     - 1.241 / 0.049
   * - top, revision
     - 3.085 / 0.376
     - 1.388 / 0.179

Skew stays within the 0.7 ns budget, and insertion far under 5.1 ns. The top's spread
grows from 0.10 to 0.38 ns. This record first put the growth on the gated branches, which
was wrong: the three reset synchronisers of ``clk_core`` set it, on the early branch that the
grade's global-route stage gives them (run record *Release 1.5, part 2: the low-power revision
signed off, handed off and released*, section Top clock spread). The first whole sign-off run of the top (below) gives the mean arrivals at the
top's clock ports at slow, typical and fast: ``clk_core`` 3.146, 1.998 and 1.351 ns, 0.077,
0.056 and 0.058 ns later than release 1.3's; ``hclk`` 3.143, 1.983 and 1.344 ns, 0.253,
0.158 and 0.102 ns later; ``clk_scan`` 3.239, 2.050 and 1.380 ns, 0.113, 0.081 and 0.075 ns
later. The grade's layout scripts have the ``hclk`` tree wait for the ``clk_core`` register
mean, which release 1.3's did not (there ``hclk`` arrives 0.18 ns ahead at slow).

SRAM offsets at slow, flow extraction: lane 1.067, 1.042 and 1.048 ns (target 1.05 +-
0.02; the route stage's trim took two rounds from 0.997, 0.995 and 0.999 ns and left one
pad), top 0.919 and 0.917 ns (target 0.95 +- 0.04, after release 1.0's trim in ``7_eco``
from 0.819 ns). Each is under the 1.2 ns cap; sign-off's figure comes with part 2.

Routing
-------

The router left no marker on either level at any stage, and no antenna violation. On the
lane's global routes 5 gcell edges, then 2 after the repairs, used part of the room that the
layer adjustments keep for the detailed router. On the top 283, then 55 did (release 1.0: 21
and 20; the 125 MHz grade: 20 and 14), among them the gated subtrees' clock nets by the
pixel path. The detailed router closed them with no marker, so placement and the
adjustments were left as they are; part 2 should read the congestion map before it changes
anything there.

Power
-----

.. list-table:: Sign-off's power on the workload, typical corner (mW)
   :header-rows: 1

   * - part
     - lane, release 1.3
     - lane, revision
     - top own, release 1.3
     - top own, revision
   * - registers
     - 11.86
     - 7.04
     - 3.30
     - 1.52
   * - clock tree
     - 3.81
     - 2.86
     - 1.92
     - 1.38
   * - SRAMs
     - 1.39
     - 1.34
     - 0.10
     - 0.10
   * - other logic
     - 1.73
     - 1.79
     - 0.39
     - 0.37
   * - total
     - 18.80
     - **13.03** (goal 15.97)
     - 80.89 with four lanes
     - **55.49** with four lanes (goal 68.75)

The lane saves 5.77 mW (31%), against 6.76 mW expected: the window's registers still draw
4.51 of their 6.28 mW, because their power falls mostly on the busy cycles, when the data
toggles. The accidental unit falls from 1.03 to 0.04 mW, the drain from 0.80 to 0.04 mW and
the FIFO from 2.07 to 0.91 mW. The top's own logic falls from 5.71 to 3.37 mW, the pixel
output from 0.99 to 0.05 mW. Static IR drop is 0.042% on the lane and 0.047% on the top.
The lane's run took LVS along, since the top counts a lane at its own run's figure only from
a report that has read its GDS.

Released configurations
-----------------------

The revision changes no released input. Each released configuration was signed off whole
on the working build at commit a02a40d, one run at a time beside the revision's runs, and
each gave SIGNOFF PASS with ``record`` passing against its recorded figures
(``runs/excerpts/released_1_5.txt``):

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - setup / hold (ns)
     - power (mW)
     - run time
   * - ``dsc_lane``
     - 31
     - +1.019 / +0.096
     - 18.80
     - 14 min 54 s
   * - ``dsc_top``
     - 31
     - +0.545 / +0.130
     - 80.83
     - 18 min 26 s
   * - ``dsc_top_eco``
     - 33
     - +0.546 / +0.130
     - 80.89
     - 22 min 27 s
   * - ``dsc_lane_125``
     - 32
     - +0.634 / +0.122
     - 20.03
     - 25 min 21 s
   * - ``dsc_top_125``
     - 33
     - +0.475 / +0.078
     - 86.30
     - 28 min 55 s

Whole sign-off
--------------

Each revision configuration was first run whole once on the working build (``signoff run
signoff/lp/dsc_lane.toml``, then the top's), before any figure of the revision was
recorded. The lane passed 31 checks and failed only ``record``, since ``runs/signoff.csv``
had no row of ``dsc_lane_lp``. The top passed 31 checks and failed ``record`` for the same
reason and ``levels``, which reads the lane's report and so inherits the lane's failure.

At commit 77a415a, a build made from empty by ``make -j3 THREADS=4 layout-lp power-lane-lp
power-top-lp`` (13 min 9 s; it laid out release 1.0's levels first, whose DEFs the
revision's floorplans read) gave the same layouts: the routed pictures are identical to the
committed ones byte for byte, and the flow's slack and sign-off's power (13.031 and 55.491
mW) are the figures above. On that build ``signoff run signoff/lp/dsc_lane.toml -j 10
--record``, then the top's with ``-j 12 --record``, gave SIGNOFF PASS for both and wrote
the revision's rows of ``runs/signoff.csv`` (``runs/excerpts/lp_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - setup / hold (ns)
     - power (mW)
     - run time
   * - ``dsc_lane_lp``
     - 31 (not applicable: rebuilt, levels, record)
     - +0.771 / +0.119
     - 13.03
     - 24 min 38 s
   * - ``dsc_top_lp``
     - 32 (not applicable: rebuilt, record)
     - +1.019 / +0.091
     - 55.49
     - 31 min 49 s

``record`` was not applicable because these runs made the record; from now on it compares
each run with these rows. The top's hold figure is the core reset's removal in shift mode at
fast. The clock arrivals above are the same in both of the top's runs. This is the revision's
sign-off on the working build; part 2 still has the project's own checks, the hand-off and
the release run.

Failed on the way
-----------------

- The first patch gated the registers with a reset without opening the gate in reset. The
  simulator of the project passed every run, but sign-off's bench, which starts two-state
  with random values, failed all 12 runs: where the reset is low from the first instant,
  its falling edge never comes, and a gated clock gave the registers no edge to clear on,
  so the counter's clear after reset never ran (``west_ready rose 5 edges after the reset
  release, inside the bank clear``). The gates of registers with a reset now open in reset,
  as the released configuration gate does.
- A first power run of the top, on that patch, failed for the same reason.
- Two ``make`` runs in one build raced on a synthesis stamp, and one stopped; it was run
  again alone.

What part 2 must close
----------------------

- The project's checks on the revision (offsets on sign-off's parasitics, targets, flat
  timing), the revision in ``make signoff``, the hand-off views in ``build/handoff_lp``
  and the release run.
- The core reset's removal in shift mode at fast: +0.039 ns on the flow's extraction,
  +0.091 ns in sign-off's preview.
- The top's 55 gcell edges into the router's reserve, and its clock spread of 0.38 ns.
- Survivors lane 96 and top 7 and 109 (above); the coverage misses are listed by sign-off.
- The duty table's enable column gives the gate enables without the reset term that the
  patch adds; the reset adds only the reset cycles.
- The thread count is part of synthesis's stamp, so ``THREADS`` other than 4 redoes
  synthesis. The revision's floorplans follow the netlists and release 1.0's DEFs by
  content, but the 125 MHz grade's follow dates, so ``make layout-125 THREADS=8`` would lay
  out the released levels again too.
- CI's time is at its aim of 20 minutes and over it in two runs of five. In clean clones
  with an empty ``HOME`` it took 15 min 43 s (commit 8affcf4), 18 min 53 s (30035ef) and
  20 min 46 s (9ab68e8) with every sign-off group at 3 jobs, and 19 min 13 s (4e0f7c5) and
  20 min 57 s (ca6e218) with the tops at 4 jobs and the lanes at 2; the last four used 209
  to 219 minutes of CPU, so the jobs' split changes little. Under full load the machine gave
  about 12 cores' worth of work (15 busy processes each ran at 81% of the speed of one
  alone), which puts the run at about 18 minutes at best. The tops' mutants are the longest steps,
  at 15 to 20 minutes each.
