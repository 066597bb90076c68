Release 1.1: rounding ECO on the released top
=============================================

Release 1.1 rounds the pixel arithmetic half up at both shifts (*Mistletoe-DSC
specification*, section Changes after release 1.0). The change is an ECO on the routed
top of release 1.0. The committed RTL and scripts of release 1.0 are unchanged, so
``make`` still rebuilds its databases. The RTL, model and bench change is
``eco/rounding.patch``, which make applies to a copy under ``build/eco/src``. The ECO is
the stage ``flow/top_eco`` on release 1.0's ``build/flow/dsc_top/final.odb``, with its own
folder ``build/flow/dsc_top_eco``, and it is signed off by ``signoff/eco/dsc_top.toml``.
The lane is not changed.

Where the rounding goes
-----------------------

We read the paths of the stages that the change touches in the 1.0 build first, at the
slow corner on the flow's extraction. The scaled and weighted sums end in three-operand
adders whose low 14 sum bits are dropped. The product stages feed them, and the worst
``clk_core`` path of the top's own logic runs from ``scaled_b`` into ``weighted_b_high``.

.. list-table::
   :header-rows: 1

   * - registers
     - stage
     - setup slack, slow (ns)
   * - ``product_*_low``
     - ``n_b`` times ``f[5:0]``
     - 1.43 to 1.48
   * - ``scaled_a``, ``scaled_b``
     - sum of the count products
     - 2.26, 1.79
   * - ``weighted_*_low``
     - ``c_b`` times ``W_b[4:0]``
     - 1.28 to 1.34
   * - ``weighted_b_high``
     - ``c_b`` times ``W_b[15:11]``
     - 1.14
   * - ``value_a``, ``value_b``
     - sum of the weight products
     - 1.34, 1.60

The rounding half 2^13 goes into the low slice of each product. That slice holds at most
65535 x 63 + 8192 = 4,136,897 (below 2^22) for the counts and 524287 x 31 + 8192 =
16,261,089 (below 2^24) for the weights, for every value of its operand registers, so no
register grows and the sum stages stay as they are. In the routed top the change is an
incrementer from bit 13 upwards between the slice's old next state and its register: bit
13 inverted, and each higher bit flipped when every bit below it down to 13 is one. Bit 13
of a product settles first and the top bits last, so the carry chain runs upwards from bit
13 and the latest bit passes one XOR. That costs about 0.5 ns on the low slices, which had
1.3 to 1.5 ns, and leaves the worst path of the weight stage, into ``weighted_b_high``, as
it was. Adding the half inside the adders instead would have needed the dropped sum bit 13
back and an increment after the 19- and 21-bit sums, a longer carry chain on stages with
about the same slack.

For the netlist this is exact: the patched RTL adds the half in the same register, so
sign-off's ``equiv`` compares the ECO's netlist with the synthesized patched RTL register
by register, and ``rtl`` with the patched RTL.

The ECO stage
-------------

``flow/top_eco/patch.tcl`` reads the released database, takes out the fill cells, starts
an incremental global route, and adds 72 cells on 40 next-state nets of the four low
slices (16 each on the count slices, 20 each on the weight slices). Each new cell starts
at its register. Every other cell is locked while the detailed placer legalises the new
ones, so none moves. Only the 40 changed nets lose their wires before the incremental
global and detailed route. ``repair.tcl`` then times both modes at both corners on
extracted wires and repairs only what misses. Nothing missed, so it changed nothing.
Release 1.0's own ``finish.tcl`` fills, checks and reports the database. The three steps
take about 75 s at 4 threads.

The stage reports the changed stages before and after (``6_patch.rpt``), on the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - registers
     - setup slack, slow (ns)
     - hold slack, fast (ns)
   * - all ``product_*``
     - 1.329 -> 0.815
     - 0.253 -> 0.253
   * - ``product_a_low``
     - 1.484 -> 1.170
     - 0.439 -> 0.465
   * - ``product_b_low``
     - 1.428 -> 0.815
     - 0.447 -> 0.447
   * - all ``weighted_*``
     - 1.141 -> 0.818
     - 0.177 -> 0.177
   * - ``weighted_a_low``
     - 1.344 -> 0.851
     - 0.402 -> 0.445
   * - ``weighted_b_low``
     - 1.277 -> 0.818
     - 0.465 -> 0.474

The top's worst func setup slack at slow stays on the core reset's path (sign-off 0.545 ns
before, 0.544 ns after). Sign-off's ``frozen`` check compares the ECO's layout with the
released DEF and keeps ports, pins, pin order, outline, placement and clock tree. It
passes with nothing under ``except``: 72 cells added, none removed, resized or moved, and
147 nets rerouted. The router rerouted more nets than the 72 it had to, since it also
moves neighbours' wires. Two of them end at pins, ``ahb_wdata[30]`` and ``core_rst_n``, so
the top's abstract keeps release 1.0's size, pins, shapes, obstructions and order, but
those two pins carry other antenna figures.

Error figure
------------

The workload run prints ``FIGURE pixel_error_mcounts``. This is the mean error of the
unsaturated pixel counts against the exact sum of ``n_b * f * W_b / 2^28``, in thousandths
of a count.

.. list-table::
   :header-rows: 1

   * - arithmetic
     - RTL
     - ``pixel_error_mcounts``
   * - 1.0 (``+arithmetic=1.0``)
     - release 1.0
     - -8423
   * - 1.1
     - patched
     - -514

The 1.0 figure comes from the patched bench on the 1.0 RTL in a scratch clone. The 1.1
figure is the sign-off bench's. The goal of the ECO's configuration, at most 500 either
way, is missed by 14. The workload's segments hold about eight counts each, with factors
of 1.0 to 1.125. ``n_b * f`` then lies just above a whole count, and the first shift
rounds the excess down as truncation did. Seeds 1 to 8 of the workload give -334 to -1302
with 1.1 and -6876 to -8423 with 1.0. The goal stands, and the miss is an open row in
``signoff/pending``. Meeting it at these counts needs a change to the specified arithmetic,
such as keeping two more fraction bits of ``c_b`` into the weight product.

Tests
-----

The model rounds, and ``+arithmetic=1.0`` brings back the 1.0 truncation. The ``tables``
run gained a third output frame. In it, lane k puts three hits on bin k of strip 6, segment
6, with ``f`` 1.5 and ``W_b`` 1.375. The bench compares the four pixels with a typed-in 7 (5
under ``+arithmetic=1.0``) besides the model, and fails unless all four arrive. The frame
also holds five cases in which each product falls one below a half, on it or just above it.
With the 1.0 RTL and the 1.1 model, every run fails. With the 1.0 RTL and
``+arithmetic=1.0``, all twelve pass. The typed-in compare fired in an earlier trial in the
``scatter`` run (``pixel word 6: bin 0 counts 5, 7 by hand``). In its place in ``tables`` we
did not see it fail, because in a faulty design the compare with the model stops the run in
the first frame. The ECO's configuration plants a fault, the count slice without its
rounding half, which the bench must fail.

On the patched copy, coverage is 99.5% of lines and 99.4% of branches, and the mutants of
sign-off's draw are caught as in release 1.0: 29 of 30 in all and 18 of 20 in control logic.
The survivors are 5, 92 and 107, as before (run record *Mutants*). The draw had no mutant in
the changed logic. A probe with 368 hand-made mutants of the four low-slice registers, in a
scratch copy, left 76 uncaught after the boundary cases were added. 66 of them change low
bits that never carry into a result. The other 10 hold one of bits 19 to 23 of a weight
slice at 0, which shows only with more than about 4,100 hits on one counter without a
saturated pixel. No run reaches that. These are listed as a weakness, and the RTL was not
changed for them.

Clean run
---------

We cloned commit eada31e into a new folder, made ``build/`` a link to a new empty folder,
and ran, with an empty ``HOME`` and ``TMPDIR=/tmp``::

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
   make handoff check-handoff test-check-handoff THREADS=4

The first command took 50 min 3 s and ended with exit 0, the second 40 s.

.. list-table::
   :header-rows: 1

   * - part
     - threads or jobs
     - wall time
     - result
   * - synthesis, both layouts of release 1.0, the ECO, GDS and views
     - 4 threads
     - 3 min 45 s
     - no router marker; the ECO's DEF equals that of the working build
   * - ``signoff run signoff/dsc_lane.toml``
     - 12 jobs
     - 13 min 10 s
     - SIGNOFF PASS, figures as in release 1.0
   * - ``signoff run signoff/dsc_top.toml``
     - 12 jobs
     - 15 min 13 s
     - SIGNOFF PASS, figures as in release 1.0
   * - ``signoff run signoff/eco/dsc_top.toml``
     - 12 jobs
     - 16 min 54 s
     - SIGNOFF OPEN, 30 checks pass, ``goals`` open on the error figure
   * - project checks of release 1.0 and of the ECO
     - 4 threads
     - 1 min 1 s
     - every TARGET item passes, SCAN PASS on 20 chains, XPROP PASS on both
   * - hand-off of release 1.1, integrator's check and its bad cases
     - 4 threads
     - 40 s
     - 38 files, no unconstrained endpoint, LEF PASS, five bad inputs refused

``lock`` was not applicable in the clone, which has no locked copy beside it. ``--record``
added the ECO's figures to ``runs/signoff.csv``. Excerpts are in
``runs/excerpts/dsc_top_eco_signoff.txt``, ``eco_checks.txt``, ``eco_stage.txt`` and
``handoff_check_1_1.txt``. The stricter copy of the kit's antenna deck (run record *Clean
sign-off of both levels at one commit*) ran once by hand on the ECO'd top's merged GDS of
this run. It took 13 min 38 s on one core and found no marker.

Release run
-----------

The records of the clean run were committed as 5bf3333, which changes no input of the
build. In the working repository at 5bf3333, with ``build/`` linked to the clean run's
build, we ran::

   signoff run signoff/eco/dsc_top.toml -j 12 --release --out build/signoff/release/dsc_top_eco

It gave SIGNOFF FAIL with 32 checks passing, ``lock`` (the locked limits item
included), ``faults`` and ``record`` among them. ``goals`` failed on the error figure
alone, since a release run counts an open row as a failure
(``runs/excerpts/dsc_top_eco_release.txt``). Release 1.1 is therefore not signed off.

After the release run, the ECO's configuration gained a second planted fault, a
rounding half one short (8191) in the count slice, which differs from the design only
where a count product ends exactly on a half. We hoped that it would reach the typed-in
compare in ``tables``, whose count product is such a half. It did not: ``signoff run
signoff/eco/dsc_top.toml --only faults`` showed both faults caught, this one first by the
model compare of ``counter_hits`` and in ``tables`` by the compare of its first frame, which
also holds exact halves. The typed-in compare therefore stays unseen in its place.

What failed on the way
----------------------

* The first patch named each new cell and its output net alike. The router's Verilog writer
  kept both names, and sign-off's netlist reader refused the netlist. The nets are now named
  ``round_*_sum_N`` and ``round_*_chain_N``.
* ``frozen`` with the released ``.odb`` as start failed, because sign-off's OpenROAD cannot
  read the router's newer database. The start is the released DEF.
* A first run of the project's checks on the ECO passed the routed lane netlist to the reset
  X check as ``LANE_SYNTH`` on make's command line. This also became the lane layout's input,
  and make started to rebuild the lane from it. We stopped it and restored the build, and the
  X check now takes its netlists in variables of its own.
* The error goal, above.
