Release 1.3: hand-off views of both modes, reset bound and coupled parasitics
=============================================================================

Release 1.2's hand-off left four gaps that a chip team timing the block from its views
would meet: the top's views read up to 2.8 ns too much setup slack on the reset pins, no
view modelled scan shift, the SPEF held grounded capacitance only, and sign-off and the
views used two revisions of the cell Liberty. Release 1.3 closes them without touching the
layout. All figures below come from one run: ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3d4d664 with an empty ``build/`` and an
empty ``HOME`` (41 min 49 s), then ``make handoff check-handoff test-check-handoff
capacitance-report`` on that build (2 min 11 s). Release 1.2's figures come from the clean
run of commit 46a3066 (run record *Release 1.2: quarter-count rounding ECO on the released
top*).

Sign-off and the layout
-----------------------

The records of the run were committed as 3b552b3, the release commit. There, with
``build/`` linked to the run's build, ``signoff run signoff/eco/dsc_top.toml -j 12
--release`` gave SIGNOFF PASS with nothing open, 33 checks passing, ``lock`` included
(``runs/excerpts/dsc_top_eco_1_3_release.txt``).

The lane, release 1.0's top and the ECO'd top each gave SIGNOFF PASS, with 29, 29 and 31
checks passing (``lock`` is not applicable in a clone). Every figure of the three
``report.json`` files equals the release 1.2 run's but the simulator's run time, and
``--record`` left ``runs/signoff.csv`` unchanged. The project's checks passed on both tops.

The layout files equal release 1.2's (``runs/excerpts/layout_1_3.txt``):

.. list-table::
   :header-rows: 1

   * - files
     - against release 1.2
   * - DEF and netlist of the lane, release 1.0's top and the ECO'd top
     - sha256 equal
   * - abstracts (LEF) of the lane, release 1.0's top and the ECO'd top
     - sha256 equal
   * - GDS of the three
     - KLayout's ``strmcmp`` finds no difference (exit 0), and the bytes are equal too
   * - hand-off folder: databases, DEF, GDS, LEF, netlists, offset tables
     - sha256 equal in the two manifests

``strmcmp`` was seen failing once: release 1.0's top against the ECO'd top gives exit 1.

Reset pins
----------

The func constraints bound each reset pin by ``set_max_delay 8.68 -ignore_clock_latency``
to the registers that it reaches, since the pins are asynchronous and the synchronisers
take up the release. The model writer drops the bound and writes setup arcs that credit
the capture clock's latency, 2.6 to 2.8 ns at the slow corner. ``flow/handoff_views.tcl``
now takes, for each reset pin, capture clock and edge, the block's worst register path,
and computes the arc that the bound asks for (the bound less the input delay less the
slack). It raises the written arc to that figure at zero slew. The view's session has
ideal clock and data edges, so zero slew is its own condition. The first try shifted
every table row alike and left the view 0.028 ns optimistic at slow: the rows follow the
clock's transition, which moves only the latency that the bound ignores. Each row now takes
the zero-transition row. The views log what they did, at slow::

  views: core_rst_n clk_core rise setup arc raised by 2.836 ns
  views: hresetn clk_core rise setup arc raised by 2.839 ns
  views: hresetn clk_core fall setup arc raised by 2.839 ns
  views: hresetn hclk rise setup arc raised by 2.640 ns

Each view says in the pin's group that the pin is an asynchronous reset and names the
bound. The hand-off constraints carry the bound on both pins. Under the wrapper,
``all_registers`` takes in the block's instance, so the bound applies at its reset pins
(``report_checks`` shows ``max_delay 8.68`` and the arc as library setup time).

.. list-table::
   :header-rows: 1

   * - worst setup slack (ns), view / flat
     - release 1.2
     - release 1.3
   * - ``core_rst_n``, slow
     - 3.371 / 0.586 (both pins as one group)
     - 0.487 / 0.489
   * - ``hresetn``, slow
     -
     - 0.560 / 0.562
   * - ``core_rst_n``, fast
     - 4.118 / 3.015 (both pins as one group)
     - 2.970 / 2.971
   * - ``hresetn``, fast
     -
     - 2.989 / 2.990

The check now compares each reset pin. Its old reset group took the worst path from the
pins, which for ``hresetn`` was the combinational arc to ``ahb_readyout`` that the output
group already times, so both reset groups now count only paths that end at registers.
Release 1.2's views are among the bad inputs and are refused
(``FAIL view against flat beyond 0.015 ns: func slow core_rst setup: view 3.277, flat 0.489,
+2.788 ns``).

Shift-mode views
----------------

Each level has views of the shift mode at slow, typical and fast, each from a session of
its own with the shift constraints. The lane takes ``clk_scan`` on its ``clk_core`` pin,
and the top's shift views time the lanes by the lanes' shift views. The scan ports, the
data ports and both reset pins have arcs on ``clk_scan``. ``scan_en`` and ``test_mode``
have none, since the shift constraints hold both at 1. The wrapper is now timed in shift
mode as well, with no unmatched object and 684 timed endpoint paths at each corner:

.. list-table::
   :header-rows: 1

   * - shift group
     - slow setup, view / flat
     - slow hold
     - fast setup
     - fast hold
   * - data_in
     - 24.221 / 24.219
     - 0.465 / 0.471
     - 27.606 / 27.608
     - 0.098 / 0.102
   * - data_out
     - 17.001 / 17.004
     - 0.314 / 0.310
     - 18.637 / 18.639
     - 0.042 / 0.040
   * - scan_in
     - 27.303 / 27.299
     - 0.527 / 0.531
     - 28.905 / 28.902
     - 0.086 / 0.090
   * - scan_out
     - 27.099 / 27.109
     - 0.441 / 0.436
     - 28.736 / 28.739
     - 0.108 / 0.106
   * - core_rst
     - 19.385 / 19.382
     - 0.468 / 0.472
     - 25.819 / 25.816
     - 0.169 / 0.171
   * - hresetn
     - 27.338 / 27.336
     - 0.511 / 0.514
     - 28.784 / 28.783
     - 0.188 / 0.190

Two shift bad inputs were added: shift views without the scan ports' arcs are refused by
the view sessions (``unconstrained endpoints in shift``), and views without the
``scan_in`` arcs alone by the comparison (``timed in one of view and flat only``).

Coupled parasitics
------------------

``flow/handoff_spef.tcl`` extracts each level with the kit's rules and keeps the coupling
capacitors. The flow's own extraction hands the couplings to the timer without listing
them, so its SPEF is grounded. The routed databases carry the via resistances of the
platform's RC settings, a tenth of the technology LEF's from Via1 up, while sign-off
extracts with the LEF's. The hand-off extraction sets the LEF's values back, and its total
resistance lies within 0.4% of sign-off's. Slow and fast are derived as before, and
sign-off's own slow and fast files differ from its typical one only in their capacitance
unit, 1.12 and 0.88 pF.

.. list-table::
   :header-rows: 1

   * - pF at typical
     - ground
     - coupling, each once
     - per net
   * - lane, release 1.2 (grounded)
     - 119.970
     - 0
     - 119.970
   * - lane, release 1.3
     - 67.553
     - 26.208
     - 119.970
   * - lane, sign-off
     - 87.968
     - 13.646
     - 115.259
   * - ECO'd top, release 1.2 (grounded)
     - 172.773
     - 0
     - 172.773
   * - ECO'd top, release 1.3
     - 82.534
     - 45.119
     - 172.773
   * - ECO'd top, sign-off
     - 126.459
     - 21.897
     - 170.253

Our extraction gives each net 0.13 to 0.5 fF more than sign-off's whatever its size (23%
on nets under 1 fF, 0.7% over 50 fF), 4.09% in all on the lane and 1.48% on the top. It
grounds each net pair below the 0.1 fF threshold, where sign-off keeps such pairs (80,679
of its 105,686 lane pairs sum to less), so it holds about twice as much coupling. Other
thresholds, ``-pairs``, other coupling models and context depths, and older extraction
engines were tried on the lane, and none gave sign-off's split.

Coupling by itself moved no slack. With the couplings listed but the flow's via
resistances kept, a scratch run of the integrator's check gave every port slack of
release 1.2's grounded files to the picosecond, because the timer, without crosstalk
analysis, counts a coupling capacitor as ground at both ends and the per-net totals are
equal. The technology's via resistances moved the port slacks by 0 to -0.105 ns (flat,
``core_rst_n`` setup at slow 0.594 to 0.489 ns, ``east_out`` hold at fast 0.053 to 0.035
ns), and the budgets' reference in the hand-off constraints by +0.094 ns: the top's mean
``clk_core`` arrival reads 3.078 ns at slow where release 1.2's copies read 2.984. Sign-off's
own figure is 3.069 ns, so the copies now lie within 0.018 ns of sign-off at every corner,
where they were up to 0.094 ns early.

One cell revision
-----------------

Each view names in its second line the cell revision it was written on (``Cell library
sg13g2_stdcell revision 0.1.4``), which the view script reads from the Liberty's own
header, and the hand-off notes list it. The integrator's flat sessions read the kit's
Liberty, the revision of the views, so each comparison stands on one revision. Before, the
check printed the differences and failed on none. It now fails on any group whose view and flat slack
differ by more than 0.015 ns, or which one of them does not time. On the coupled files
the largest group difference is 0.010 ns (``scan_out`` setup in shift at slow, the view
pessimistic) and the largest optimistic one 0.005 ns. A first tolerance of 0.010 ns
failed on that group by rounding. The differences come from the pins, whose wire up to the
first cell the view lumps into the pin's capacitance. The tolerance of 0.015 ns keeps half
as much again, a tenth of the 0.15 ns that separated the two revisions.

``make signoff`` now also times both tops flat on the kit's revision, beside the platform's
(``runs/excerpts/flat_timing_1_3.txt``). Nothing is negative, so ``signoff/pending`` has no
row:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - sign-off, 0.1.3
     - flat, 0.1.3
     - flat, 0.1.4
   * - ECO'd top, func setup, slow
     - 0.546
     - 0.573
     - 0.306
   * - ECO'd top, func hold, fast
     - 0.130
     - 0.101
     - 0.078
   * - ECO'd top, shift setup / hold, slow
     - 17.486 / 0.437
     - 17.145 / 0.414
     - 17.051 / 0.385
   * - ECO'd top, shift hold, fast
     - 0.142
     - 0.086
     - 0.079
   * - release 1.0's top, func setup, slow
     - 0.545
     - 0.571
     - 0.530
   * - release 1.0's top, func hold, fast
     - 0.130
     - 0.085
     - 0.060

The largest move is the ECO's weight stage: ``u_pixel_path.weighted_b_low[23]`` falls from
0.65 to 0.31 ns on 0.1.4. Every cell of the library differs between the two revisions.

Failed or not checked
---------------------

* The first reset arcs and the first tolerance failed as described above.
* ``make handoff`` lost release 1.0's top abstract from its prerequisites in the first
  candidate, so ``check-handoff`` failed in CI on a missing reference. The clean run was
  restarted at the fixed commit.
* The check compares the worst slack of each group. A probe of single ports, outside the
  check, found ``scan_in[17]`` 0.021 ns off flat in setup and 0.018 ns in hold, the hold
  optimistic, from its long pin wire.
* ``scan_en`` switching between shift and capture is timed nowhere, since both modes hold it
  constant.
* No crosstalk analysis was run, and the hand-off extraction differs from sign-off's by the
  figures above.
* The lane's views that the top's layout and sign-off read keep the flow's grounded
  parasitics and via resistances, since they are layout inputs of release 1.0.
