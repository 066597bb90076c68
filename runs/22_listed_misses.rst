The lane utilisation as a listed miss of the checks
===================================================

The low-power revision's and the spare-cell base's lane misses the plan's utilisation
band of 52 +- 1% at 49.97%, and that miss is listed. Before commit 2cbf11a the two checks
that judge it could not tell it from a new failure, so ``make -j3 signoff`` ended with
exit 2 on every clean checkout. This record gives the run that showed it, the change and
the run after it. Excerpts are in ``runs/excerpts/listed_misses.txt``.

The run at commit 2473add
-------------------------

``make -j3 signoff THREADS=4 SIGNOFF_JOBS=5`` in a fresh clone of 2473add with an empty
``build/`` and an empty ``HOME``:

* All nine configurations gave SIGNOFF PASS (``lock`` not applicable outside the lock's
  folder).
* The floorplan targets (``checks/floorplan_targets.tcl``) gave ``TARGET
  utilisation_lane 49.97 52+-1 FAIL`` for both forms, and the floorplan check
  (``flow/check_floorplan.tcl``) gave ``FAIL utilisation at floorplan 50.0% (wanted 52 +-
  1)`` and ``floorplan check: FAIL (1)`` for both lanes. No other project check failed.
* ``make`` ended with ``make: *** [Makefile:328: signoff] Error 1`` and exit 2 after every
  check had run.

Diagnosis: the miss stood in the README, the release history, the integration notes and
the review table, but the checks held no list of it, so the only outcome they could give
was FAIL. The floorplan check also printed the figure with one decimal, 50.0%, which hid
the listed figure of 49.97%.

The change
----------

* Each form with a listed miss has a table under ``checks/misses/`` (``lp.txt``,
  ``spare.txt``): check, level, item, figure and reason, one miss a line.
* ``checks/misses.tcl`` reads the table that ``LISTED_MISSES`` names. The floorplan check
  and the floorplan targets use it: an item that fails its limit at exactly the listed
  figure prints MISS with the reason and does not fail the check. The limit is unchanged.
* Still failing: an item that fails and is not listed, one that fails at another figure,
  a listed item that meets its limit or that the check did not judge, an unparsed line,
  an item listed twice, and a table that cannot be read.
* The revision's and the base's make targets name their tables. No other form has one.
* The floorplan check prints the utilisation with two decimals.

Bad cases: five new cases of ``make test-check-floorplan`` (met, moved figure with the band
narrowed, wrong item name, unparsed line, missing table) and three of the new ``make
test-check-misses`` (met, moved aspect on the lane's outline stood on end, item listed
twice). Each is refused with its case's message. Both targets are in CI. ``make
test-check-targets`` on the 2473add run's build passed all its cases, the three new ones
among them.

The run at commit 66757ce
-------------------------

``make -j3 signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` in a fresh clone of
66757ce with an empty ``build/`` and an empty ``HOME``, 3,015 s (50 min 15 s):

* All nine configurations gave SIGNOFF PASS. ``runs/signoff.csv`` came out unchanged, so
  every recorded figure equals release 1.7's.
* Both forms' floorplan targets gave ``TARGET utilisation_lane 49.97 52+-1 MISS`` with the
  reason, and both floorplan checks gave ``MISS utilisation_lane: utilisation at
  floorplan 49.97% (wanted 52 +- 1)`` and ``floorplan check: 1 listed miss on the MISS
  lines above, nothing else failed``.
* Scan shift (4 and 20 chains), the reset X check and the spare report passed on every
  form, as before.
* ``make`` exited 0.

CI and the checks at commit 7e31788
-----------------------------------

``.ci/run`` in a fresh clone of a7aa56f with an empty ``HOME`` gave 24 passed, 1 failed
(387 s): ``test-check-misses`` refused its case ``misses_lane_figure`` for the wrong
reason, ``[ERROR ORD-0001] build/flow/dsc_lane/views/dsc_lane.lef does not exist``. The
floorplan targets read a lane's DEF with the lane's abstract among the LEFs, and CI builds
no lane views. In 7e31788 the lane level runs without that abstract and the top level keeps
it. ``.ci/run`` in a fresh clone of 7e31788 then gave 25 passed, 0 failed in 405 s (6 min
45 s). On the clean build of 66757ce, the project checks of all five top configurations
(``check-targets scan-shift xprop-top eco-checks g125-checks lp-checks spare-checks``) ran
again at 7e31788 in 148 s with exit 0, the same MISS lines and no FAIL. The nine sign-off
runs were not repeated at 7e31788, which changes no flow or sign-off input.

What stays open
---------------

* The utilisation miss itself: 49.97% against 52 +- 1%. No logic is added to reach a size.
* The release runs (``signoff run --release``) were not repeated at 66757ce. Its layouts
  and sign-off inputs are release 1.7's, and the recorded figures did not move.
