First whole sign-off of the lane
================================

The first whole run of the lane's sign-off took 31 minutes on four cores and passed 26
checks. Three failed:

* ``structure``: six unread inputs, ``west_data[37:32]``. These are the reserved bits of
  the lane word, which the specification has the lane ignore, so they are now listed as
  allowed with that reason.
* ``record``: ``runs/signoff.csv`` had no row for the lane. The next whole run records
  its figures.
* ``mutants``: 23 of 30 caught in the draw over all modules (85% needed). The survivors
  sat in the window's neighbour and interval compares, the delayed interval's wrap at
  2^20 and the survivor search, which the bench's traffic reached too rarely. The bench
  was given directed cases for each (see the mutant record).

Equivalence, the RTL comparison, crossings, gate-level simulation from random starts,
coverage, DRC and LVS all passed. Figures of the run: setup slack 1.019 ns, hold slack
0.096 ns, 13,490 synthesized cells, 285,100 um2 of cells, power 18.8 mW on the workload.
