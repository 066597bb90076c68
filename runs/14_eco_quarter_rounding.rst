Release 1.2: quarter-count rounding ECO on the released top
===========================================================

Release 1.1 missed its error goal (run record *Release 1.1: rounding ECO on the
released top*). Release 1.2 keeps two fraction bits of the scaled count,
``c2_b = (n_b * f + 2^11) >> 12`` and ``v_b = (c2_b * W_b + 2^15) >> 16``
(*Mistletoe-DSC specification*, sections Pixel datapath and Changes after release 1.0).
It replaces the 1.1 ECO and starts again from release 1.0's routed top,
``build/flow/dsc_top/final.odb``. As in 1.1, the committed RTL and scripts of release
1.0 are unchanged, ``eco/rounding.patch`` holds the RTL, model and bench change, and the
ECO has its own stage, folder and sign-off configuration.

Where the change goes
---------------------

With ``q = c2_b >> 2`` and ``r = c2_b & 3`` the weight product is
``(q * W_b + ((r * W_b) >> 2) + 2^13) >> 14`` for every input, so the registers
``scaled_a`` and ``scaled_b`` keep ``q`` and the slices of the weight product keep their
operands. The patched RTL adds 2^11 into the count product's low slice, registers bits
13:12 of each scaled sum in the new ``scaled_a_quarters`` and ``scaled_b_quarters``, and
adds the quarters' share and 2^13 into the weight product's low slice.

Release 1.0's netlist keeps none of the bits that this needs below the whole count.
Synthesis dropped bits 13:0 of both scaled sums, bits 5:0 of the count low slices and
bits 4:0 of the weight low slices. The ECO therefore rebuilds bits 13:12 of each scaled
sum from the product registers (an 8-bit add of three operands from bit 6 up), and the
carry out of bits 4:0 of the weight low slice from bits 4:0 of ``q`` and ``W_b``.

We read the stages in the 1.0 build at the slow corner first. The old next state of
each low slice ripples up its bits at about 0.2 ns a bit, with 4.8 to 1.4 ns of slack:

.. list-table::
   :header-rows: 1

   * - next state
     - arrival, lowest to highest kept bit (ns)
     - required (ns)
   * - ``product_a_low[21:6]``, ``product_b_low[21:6]``
     - 6.27 to 9.57, 6.36 to 9.61
     - 11.00 to 11.13
   * - ``weighted_a_low[23:5]``, ``weighted_b_low[23:5]``
     - 5.97 to 9.78, 5.92 to 9.78
     - 11.01 to 11.13

The added share and half come from registers and are ready by about 5 ns, so the adder
that joins them to the late slice should follow the slice's own ripple. We kept the
addition in the weight stage's low slice. The other form, the share registered and added
in the value stage, needs the low five bits of ``q * W_b[4:0]`` registered as well and a
second add in the value stage. A synthesis of that form in a scratch folder, without
port timing and not part of the build, gave 657 cells with 26 registers, against 503 cells and 4 registers for the chosen one. Neither form
adds a pipeline cycle.

The ECO stage
-------------

The added logic is ``flow/top_eco/rounding_delta.v``, written from the arithmetic with
the old next states and register outputs as its ports. ``flow/top_eco/arrivals.tcl``
reads release 1.0's routed top and writes ``delta.sdc``, with each input at the latest
arrival of the register pin behind it and each output at its required time, all divided
by 1.6 (see below). Synthesis builds the delta against these times. ``flow/top_eco/patch.tcl`` then, on
release 1.0's database:

* adds the four quarter registers, each beside a ``scaled_*`` register whose scan
  successor hangs on its output, and stitches each in behind that register;
* reads the delta's netlist cell by cell, and joins its ports to the old next-state
  nets, the register outputs and new nets into the changed registers' D pins;
* puts a buffer in front of the delta's loads on 13 register outputs that would pass the
  fanout limit of 8 (synthesis assumes such a buffer at every input);
* places each new cell at the mean of the cells that it shares nets with, and legalises
  the new cells with every released cell locked;
* destroys the wires of the 148 nets that it touched, routes them incrementally, and
  reports the changed stages before and after, and every scan chain that it lengthened.

Every leaf of the gated path clock drives 8 registers, the fanout limit. The new
registers therefore cannot hang on their neighbours' leaf nets. Each path's two new
registers get a leaf buffer of their own, of the same size as the neighbour's leaf buffer
and on the same branch net. Most reset-tie and scan-enable nets near by also drive 8
loads, so each new register gets its own tie cell, and its scan enable comes from the
nearest scan-enable net with room. ``repair.tcl`` and release 1.0's ``finish.tcl``
follow, as in 1.1. The whole ECO, from the arrival times to the GDS, takes about a
minute.

The four registers go into scan chain 17 (``scan: chain 17 (clk_core) 551 flops``), which
had 547. The ECO's scan shift takes the lengths from the stitching logs of release 1.0,
overridden by the ECO stage's own lines (``TOP_CHAIN_LOGS``), and passes all 20 chains.

``6_patch.rpt`` on the flow's extraction, before and after:

.. list-table::
   :header-rows: 1

   * - registers
     - setup slack, slow (ns)
     - hold slack, fast (ns)
   * - all ``product_*``
     - 1.329 -> 0.829
     - 0.253 -> 0.253
   * - ``product_*_low``
     - 1.428 -> 0.829
     - 0.439 -> 0.447
   * - all ``scaled_*``
     - 1.791 -> 1.665
     - 0.170 -> 0.169
   * - ``scaled_*_quarters`` (new)
     - 5.090
     - 0.415
   * - all ``weighted_*``
     - 1.141 -> 0.485
     - 0.177 -> 0.177
   * - ``weighted_*_low``
     - 1.277 -> 0.485
     - 0.402 -> 0.462

The worst path into the weight stage now runs through release 1.0's multiplier of
``scaled_b`` to its top bit and then four cells of the delta. The top's worst func setup
slack stays on the core reset's path.

Clean run
---------

We cloned commit 46a3066 into a new folder, made ``build/`` a link to a new empty folder,
and ran, with an empty ``HOME`` and ``TMPDIR=/tmp``::

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
   make handoff check-handoff test-check-handoff THREADS=4

The first command took 44 min 26 s and ended with exit 0, the second 35 s.

.. list-table::
   :header-rows: 1

   * - part
     - threads or jobs
     - wall time
     - result
   * - synthesis, both layouts of release 1.0, the ECO, GDS and views
     - 4 threads
     - 2 min 30 s
     - no router marker; the ECO's DEF equals that of the working build byte for byte
   * - ``signoff run signoff/dsc_lane.toml``
     - 12 jobs
     - 11 min 46 s
     - SIGNOFF PASS, figures as in release 1.0
   * - ``signoff run signoff/dsc_top.toml``
     - 12 jobs
     - 13 min 42 s
     - SIGNOFF PASS, figures as in release 1.0
   * - ``signoff run signoff/eco/dsc_top.toml``
     - 12 jobs
     - 15 min 27 s
     - SIGNOFF PASS, 31 checks
   * - project checks of release 1.0 and of the ECO
     - 4 threads
     - 1 min 0 s
     - every TARGET item passes, SCAN PASS on 20 chains, XPROP PASS on both
   * - hand-off of release 1.2, integrator's check and its bad cases
     - 4 threads
     - 35 s
     - 38 files, no unconstrained endpoint, LEF PASS, five bad inputs refused

``lock`` was not applicable in the clone, which has no locked copy beside it. ``--record``
wrote the ECO's figures to ``runs/signoff.csv``. The ECO's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
   * - sign-off setup / hold slack, func
     - +0.546 / +0.130 ns (the core reset's path, as in 1.0)
   * - flat setup / hold slack, func and shift
     - +0.573 / +0.101 ns, +17.145 / +0.086 ns
   * - ``frozen``
     - 526 cells added, none removed, resized or moved, 836 nets rerouted; six
       clock-tree changes excepted
   * - ``faults``
     - 3 of 3: the count half dropped and the share dropped first caught by the
       workload run, 2047 for 2048 by ``counter_hits``
   * - ``rtl``
     - 177 of 6,224 points on random runs (260 in an earlier run of the same
       layout, since the proof's share depends on its time)
   * - insertion delay and skew, flat
     - 3.133 / 0.146 ns slow, 1.393 / 0.143 ns fast
   * - hold buffers
     - 1.74% of the standard-cell area

The router rerouted 836 nets against the 148 that the ECO touched, since it moves
neighbours' wires too. Two of them end at pins, ``ahb_wdata[30]`` and ``core_rst_n``,
as in release 1.1, so the abstract keeps release 1.0's size, pins, shapes, obstructions
and order, but those two pins carry other antenna figures. The stricter copy of the kit's
antenna deck (run record *Clean sign-off of both levels at one commit*) ran once by hand on
the ECO'd top's merged GDS of this run, in 11 min 28 s, and found no marker. Excerpts are in
``runs/excerpts/dsc_top_eco_1_2_signoff.txt``, ``eco_1_2_stage.txt``, ``eco_1_2_checks.txt``
and ``handoff_check_1_2.txt``.

Release run
-----------

The records of the clean run were committed as ccdfe2d, which changes no input of the
build. In the working repository at ccdfe2d, with ``build/`` linked to the clean run's
build, we ran::

   signoff run signoff/eco/dsc_top.toml -j 12 --release --out build/signoff/release/dsc_top_eco

It took 9 min 24 s and gave SIGNOFF PASS with nothing open: 33 checks passed, ``lock``
(the locked limits included), ``goals``, ``faults`` and ``record`` among them
(``runs/excerpts/dsc_top_eco_1_2_release.txt``). Release 1.2 is commit ccdfe2d.

Error figure and tests
----------------------

``FIGURE pixel_error_mcounts`` of the workload run, in thousandths of a count. The 1.0 and
1.1 figures come from the 1.2 bench with ``+arithmetic=1.0`` on the 1.0 RTL and
``+arithmetic=1.1`` on the 1.1-patched RTL, in scratch copies and the simulator; the 1.2
figure of seed 1 is also sign-off's.

.. list-table::
   :header-rows: 1

   * - RTL and arithmetic
     - workload seed 1
     - seeds 1 to 8
   * - 1.0
     - -8423
     - -8423 -6876 -7572 -8234 -8053 -7562 -6943 -8257
   * - 1.1
     - -514
     - -514 -1302 -387 -493 -420 -334 -1191 -628
   * - 1.2
     - 145
     - 145 -194 -73 0 -169 -130 -114 -140

The goal, at most 500 either way on the workload's own seed, is met, and every seed lies
within 200.

The model takes ``+arithmetic=1.0``, ``1.1`` and ``1.2`` (the default). The rounding frame
is now the first frame of ``tables``, so that the typed-in compares come before any
model compare of a later frame:

* strip 6, segment 6: ``n_b`` 3, F 0x6000, W 0x5800, typed in as 5, 7 or 6 by
  arithmetic;
* strip 3, segment 7: ``n_b`` 1, F 0x4800, W 0x5800, exactly 1.547, typed in as 2 for
  1.2 and 1 otherwise;
* boundary cases on strips 10 to 25 with ``n_b * f`` mod 4096 at 2047, 2048 and 2049, and
  ``c2_b * W_b`` mod 65536 at 32767, 32768 and 32769.

In the interval-63 frame of ``tables``, lanes 2 and 3, idle there, put 65,600 hits on one
bin each of a segment that their traffic left empty. The counter holds at 65535, the
factor there is 7.999 and the weight 0x041F and 0x02BF, so bits 19 to 23 of the weight low
slice are set while the pixels stay near 33,770 and 22,510. The twelve runs take 9.1 s
(9.3 s in 1.1).

The typed-in compare was seen to fail in its place. With the count half removed from
a scratch copy of the RTL, the first failure of ``tables`` is::

   BENCH FAIL edge 40473: pixel word 3 of output frame 0: bin 0 counts 1, 2 by hand

The ECO's configuration plants three faults, and the bench fails on each (sign-off
``faults``, 3 of 3): the count half dropped (all twelve runs fail), 2047 for 2048 (only
``counter_hits`` and ``tables`` fail, since it differs only where ``n_b * f`` ends exactly
on the half), and the quarters' share dropped from both weight slices. In the scratch
copies, each fault's first failure in ``tables`` was the typed-in line above, except the
share dropped from path b alone, which the model compare of strip 10 catches first. The
1.1 faults were removed, since they edit text that 1.2 no longer has.

On the patched copy, coverage is 99.5% of lines (794 of 798) and 99.4% of branches, and
sign-off's draw of mutants is caught as before: 29 of 30 in all and 18 of 20 in control
logic, with the survivors 5, 92 and 107 of release 1.0. The draw again held no mutant of
the changed logic, so we probed it by hand in a scratch copy: each bit of 2048 and 8192
inverted, and each bit of ``product_*_low``, ``weighted_*_low`` and ``scaled_*_quarters``
stuck at 0, stuck at 1 and inverted, 380 mutants. With the 1.1 cases 88 survived, and
with the new cases 66. The 22 caught by the new cases include the ten of 1.1 that hold a
bit from 19 to 23 of a weight low slice at 0, caught by the held counter. The 66 left are
equivalent: bits 5:0 of the count low slice and bits 4:0 of the weight low slice, which
the sum stages read alone in their bit positions, so a change never reaches a kept bit.

Equivalence
-----------

Sign-off's ``equiv`` proves the ECO's netlist equal to the synthesized patched RTL.
``rtl`` passes against the patched RTL with 260 of 6,224 compare points, of the product
registers, resting on random runs.

What failed on the way
----------------------

* The delta synthesized at the routed top's own times missed by 1.103 ns once routed: from
  a quarter register through the share's adder and the low slice's ripple to
  ``weighted_a_low[23]``, 12.22 ns against the 10.92 ns that synthesis had estimated, 18%
  more. Dividing every time in ``delta.sdc`` by 1.3 left 0.133 ns, by 1.45 and 1.6 about
  0.30 ns, and 1.6 gave the fewest cells. It is the committed scale.
* The first sign-off of that layout failed ``electrical`` on 17 register outputs over the
  fanout limit (``weight_word[16]`` with 12) and ``parasitics`` on 23 nets. The buffers in
  front of the delta's loads mended the first, and setup rose to 0.485 ns. The second came
  from the new registers' names, whose bare brackets the DEF reads as a bus index; they are
  now escaped as synthesis writes them.
* Hanging the registers on their neighbours' leaves broke the clock leaves' fanout limit
  (9 of 8), and the reset-tie and scan-enable nets near by were full too. Hence the leaf
  buffers, ties and the nearest scan enable with room. The plan had the registers on their
  neighbours' own leaf nets and only the registers under ``[frozen]`` ``except``. The two
  leaf buffers are now under ``except`` as well, with that reason.
