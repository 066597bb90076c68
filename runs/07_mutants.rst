Mutation check and the bench's answers
======================================

The first mutation check of the top caught 20 of 30 mutants in the draw over all
modules (85% needed), and the lane's caught 23 of 30. Coverage already passed at both
levels. The survivors showed where the bench's traffic was too regular:

* the window's compares and survivor search were reached only at a few entry indices,
  so a stuck neighbour term, interval bound or survivor distance at another index
  went unseen,
* the delayed interval never wrapped at 2^20, and its bounds were hit only with lags in
  steps of 16 ticks,
* ``DROPPED`` never saturated, ``drain_ready`` never toggled during a drain,
  ``east_valid`` was not checked in the first edge of a core reset, and the sequencer's
  discard of frames that only two lanes closed was never exercised,
* no segment total landed in a dead-time interval with a full slope, so the total's
  least significant bit did not matter.

Each got a directed case in the existing runs, with no check weakened and no change to
the design. The runs stayed under 12 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before / after
     - control logic, after
     - lines / branches covered
   * - ``dsc_top``
     - 20 / 29 of 30
     - 17 of 20
     - 99.5% / 97.8%
   * - ``dsc_lane``
     - 23 / 30 of 30
     - 20 of 20
     - 100% / 99.3%

Four top survivors remain, none visible at a port: the request synchroniser's first
stage without its reset (the bus side already clears the request as the core reset
starts), the core copy of the write data loaded every edge (the bus side holds it
while the core uses it), the dead-time table read enabled every edge (the extra reads
are never used) and ``factor_valid`` without its reset (its input is held low in reset).
Two behaviours are still never reached: a pixel count saturating at 65535, and an AHB
table access held because the datapath reads the same word in that cycle.
