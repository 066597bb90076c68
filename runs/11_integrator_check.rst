Integrator's check of the hand-off views
========================================

``make handoff`` builds both levels' views under ``build/handoff/``, and
``make check-handoff`` reads the top as a chip integrator would. In a fresh OpenROAD
session it reads the technology LEF, ``dsc_top.lef``, the kit's cell Liberty (for the
ports' driving cell), ``dsc_top_CORNER.lib`` and the port copy of the constraints,
against ``tests/integration/dsc_chip.v``, a wrapper that places ``dsc_top`` under ports
of the same names. A session fails on an unconstrained endpoint (``check_setup
-unconstrained_endpoints``) and on any warning of an object that the constraints name
but the session cannot find. The same constraints then time both levels flat, from the
hand-off netlists and parasitics, for the comparison below.

First build
-----------

The first build was made from commit 45db674 with the hand-off scripts added and not
yet committed. From an empty build folder, ``make handoff THREADS=4`` took 2 min 4 s
(synthesis, both layouts, views, parasitics and constraint copies), ``make
check-handoff`` 8 s and ``make test-check-handoff`` 4 s. The view sessions at slow,
typical and fast found every object and left no endpoint unconstrained. Paths that stay
in the top agreed with flat timing within 10 ps, but paths through a lane did not:

.. list-table::
   :header-rows: 1

   * - ports, func
     - slow setup, view / flat
     - slow hold, view / flat
     - fast hold, view / flat
   * - ``west_*`` in
     - 3.080 / 3.069
     - 0.540 / 0.512
     - 0.143 / 0.155
   * - ``west_ready``
     - 3.066 / 2.993
     - 0.691 / 0.758
     - 0.271 / 0.245
   * - ``scan_out``
     - 1.860 / 1.747
     - 0.708 / 0.712
     - 0.198 / 0.197

Inside the top's view the lanes are timed by their own views, which were written from
the nominal extraction at every corner, while sign-off and the flat sessions scale the
lane's capacitance by 1.12 at slow and 0.88 at fast. The lane's views now read their
corner's scaled parasitics, and the top was rebuilt on them.

Clean run
---------

On the clean sign-off run of commit 7afee38 (run record *Clean sign-off of both levels
at one commit*), ``make handoff check-handoff test-check-handoff`` took 37 s. Again every
object was found and no endpoint was left unconstrained (682 timed endpoint paths at
each corner). The worst port slack in the functional mode, in ns, view against flat:

.. list-table::
   :header-rows: 1

   * - ports
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``west_*`` in
     - 3.042 / 3.041
     - 0.500 / 0.501
     - 4.247 / 4.246
     - 0.123 / 0.123
   * - ``west_ready``
     - 2.909 / 2.913
     - 0.953 / 0.953
     - 4.067 / 4.070
     - 0.363 / 0.363
   * - ``east_ready``
     - 1.753 / 1.756
     - 0.499 / 0.496
     - 3.401 / 3.403
     - 0.167 / 0.166
   * - ``east_*`` out
     - 2.681 / 2.682
     - 0.317 / 0.317
     - 3.848 / 3.849
     - 0.057 / 0.057
   * - ``ahb_*`` in
     - 5.483 / 5.482
     - 0.433 / 0.437
     - 8.707 / 8.708
     - 0.106 / 0.109
   * - ``ahb_*`` out
     - 5.294 / 5.297
     - 0.698 / 0.697
     - 6.235 / 6.236
     - 0.205 / 0.205
   * - ``scan_in``
     - 2.096 / 2.096
     - 0.554 / 0.555
     - 3.707 / 3.707
     - 0.120 / 0.120
   * - ``scan_out``
     - 1.915 / 1.921
     - 0.325 / 0.324
     - 3.538 / 3.538
     - 0.078 / 0.077
   * - ``core_rst_n``, ``hresetn``
     - 3.373 / 0.586
     - 0.698 / 0.697
     - 4.118 / 3.015
     - 0.205 / 0.205

Every port group now agrees within 6 ps, the resets' setup aside. Their bound
(``set_max_delay 8.68 -ignore_clock_latency ... -to [all_registers]``) has a ``-to``,
which the model writer leaves out, so the Liberty holds ordinary recovery and setup
arcs with the internal clock latency folded in, and the wrapper's
``-ignore_clock_latency`` cannot take that latency out again. The view reads 2.79 ns
too much setup slack at slow and 1.10 ns at fast. Restating the bound without ``-to``
in the view session did not change the arcs. The reset pins' slack must be taken from
the block's own timing (0.586 ns at slow). The hand-off README and the integration
notes say so.

The flat sessions read the kit's cell Liberty (revision 0.1.4), as the flow and the views
do. Sign-off and ``checks/session.tcl`` read the flow platform's copy (revision 0.1.3),
whose pins have one capacitance where the kit's have a range. Read through it, the same
flat timing gave up to 0.145 ns more slack on the top's own port paths in the first
build (AHB inputs at slow, 5.558 against 5.411 ns).

The copies of the constraints were also compared with the source on the routed top, with
the lanes by their views. Input budgets agree within 1 ps. Output budgets read 0.05 to
0.31 ns less slack in the copies (``east_*`` hold at fast 0.057 against 0.162 ns),
because in the source an output delay counts from a reference pin and earns clock
reconvergence credit along the tree that the launching register shares with that pin,
which no fixed figure can carry. The copies are therefore pessimistic on outputs. The
whole comparison is in ``runs/excerpts/handoff_check.txt``.

Bad inputs
----------

``make test-check-handoff`` spoils the top's constraint copies with each sed script under
``tests/integration/cases`` and expects the view sessions to stop with the script's message.
All three were refused, in both builds:

::

   ok   missing_output_budget: Error: view.tcl, 38 view: unconstrained endpoints in func at the slow corner
   ok   misspelled_budget_port: [WARNING STA-0366] port 'east_redy' not found.
   ok   misspelled_mode_port: [WARNING STA-0366] port 'scan_enable' not found.

The misspelled case analysis port leaves no endpoint unconstrained, so only the filter on
unmatched objects stops it.

Not covered
-----------

* No timing view of the shift mode was written, for either level, so the wrapper reads the
  shift copies without timing them.
* The hand-off parasitics are the router's extraction. On the lane it has 4% more
  capacitance in all than sign-off's (``signoff run signoff/dsc_lane.toml -j 4 --only
  parasitics``, nets of both files summed, first build), and no couplings.
* Sign-off was not run on the hand-off files.
