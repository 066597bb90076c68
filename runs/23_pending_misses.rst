The lane utilisation miss in signoff/pending
============================================

The low-power revision's and the spare-cell base's lane is at 49.97% utilisation
against the plan's band of 52 +- 1%. From commit 2cbf11a the miss stood in two tables
under ``checks/misses/``, a list that the requirements do not name, and the repository
had no ``signoff/pending``. This record gives the change that moves it there and the
runs after it. Excerpts are in ``runs/excerpts/pending_misses.txt``. No layout changed.

The change
----------

* ``signoff/pending`` holds a row for each form, under a key without a colon, which
  sign-off leaves to the project: ``floorplan_lp`` and ``floorplan_spare``, each with
  level, item, figure, limit and cause (``lane utilisation_lane 49.97% against 52 +- 1%:
  ...``). The tables under ``checks/misses/`` are gone.
* ``checks/misses.tcl`` reads the rows of the key that ``PENDING_KEY`` names. The floorplan
  check and the floorplan targets read the same row, so the miss is listed once.
  ``PENDING_FILE`` names another list, for the bad cases alone.
* The rules are those of the tables: a figure that moves, a limit that is met, an item
  that is not judged or is listed twice, a row of the key that does not parse and a list
  that cannot be read each fail. A row now names its limit as well, and a limit other
  than the check's fails too.
* The bad cases of ``make test-check-floorplan`` (seven on the list, two of them new: a
  limit that is not the check's, and an item in two rows) and of ``make
  test-check-misses`` (three) read lists in the new format.

Runs
----

* ``make test-check-floorplan test-check-misses THREADS=4`` at commit 5a85d8b: all 12
  cases of the first and the 3 of the second refused with their messages (8 s).
* ``signoff lock`` at 5a85d8b in the lock's folder: ``LOCK PASS``, 0 of 6 locked files
  missing or changed, with ``signoff/pending`` present. ``signoff run --only lock`` of
  ``signoff/lp/dsc_lane.toml``, ``signoff/lp/dsc_top.toml``, ``signoff/spare/dsc_lane.toml``
  and ``signoff/spare/dsc_top.toml``: ``lock`` PASS (2 of 2) in each, and sign-off read
  the list without an error.
* ``make lp-checks THREADS=4`` and ``make spare-checks THREADS=4`` at 5a85d8b, on the
  clean build of commit 66757ce (run record 22), whose layouts and sign-off runs are
  release 1.7's: exit 0 in 32 s and 34 s. Each form's floorplan targets gave ``TARGET
  utilisation_lane 49.97 52+-1 MISS`` with the cause from its row, and its floorplan check
  ``MISS utilisation_lane: utilisation at floorplan 49.97% (wanted 52 +- 1)`` and ``floorplan
  check: 1 listed miss on the MISS lines above, nothing else failed``. All other target
  items passed (133 TARGET lines with PASS in each), the top's floorplan check, scan shift
  (4 and 20 chains) and the reset X check passed, and the base's spare report passed at
  both levels. No line said FAIL.
* Probe, not committed: the revision's row in a copy of the list with its figure moved to
  49.98%. ``make check-floorplan-lane-lp`` and ``make check-floorplan-targets
  PENDING_KEY=floorplan_lp FLOORPLAN_LEVELS=lane`` each exited 2 with ``listed as a miss
  at 49.98, but it is 49.97``.
* ``.ci/run`` in a fresh clone of commit 9cbe052 with an empty ``HOME``: 25 passed, 0
  failed in 458 s (7 min 38 s).

Not run: the nine sign-off runs and ``make signoff`` as a whole, and ``signoff run
--release``. The change moves no flow stage's input and no sign-off input but the list,
whose rows under keys without a colon sign-off skips.

What stays open
---------------

* The miss itself, 49.97% against 52 +- 1%, so the low-power revision and the
  spare-cell base are not signed off. Release 1.0's outline is kept and no logic is
  added to reach a size.
