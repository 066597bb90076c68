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

Saturated pixels, held table accesses and the SRAM port rule
-------------------------------------------------------------

Both behaviours are now reached in ``counter_hits``. Its third frame puts 4,130 hits on
one counter of each lane (bin k in lane k, strip 9, segment 5) and 4,096 on the same bin
of strip 25, with weights of 4.0 on both strips and a factor of 4.0 from point 1 of
segment 5. The first pixel count of each lane saturates at 65535 and the second stops at
0xFEFF. The bench checks these values in the model, and the scoreboard checks the
outputs against the model as for every frame.

While that frame drains, the bench starts AHB accesses at the ``hclk`` edges where port A
reads the accessed word at the edge the access would reach port B. It takes the read
schedule from the pixel words already seen east and the specification's pixel path
relations. It starts an access only where one held cycle, or in every other round a
second one, would move the ``hclk`` edge that ends it. Controls take the word that port A
read two edges earlier. Each access must end at the edge that exactly one held cycle
gives. Read data must match the model, and the weight words that lane 3 read are written
with new values and read back. Seed 1 gave 38 accesses: 26 held (dead-time 7 reads and 7
writes, weight 6 reads and 6 writes) and 12 controls, none held.

The assertion ``tb/dsc_sram_check.sv``, bound to every SRAM macro, fails when a read
meets a write of the same word at one edge (``runs/10_r1_assertion.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before / after
     - control logic, before / after
     - branches covered, before / after
   * - ``dsc_top``
     - 29 / 29 of 30
     - 17 / 18 of 20
     - 97.8% / 99.4%
   * - ``dsc_lane``
     - 30 / 30 of 30
     - 20 / 20 of 20
     - 99.3% / 99.3%

The figures after come from ``signoff run signoff/dsc_top.toml -j 4 --only
bench,coverage,mutants`` and the lane's equivalent, on 45db674 with these bench changes.
The lane's figures before are those of the table above. Lines covered stayed at 99.5%
and 100%. The twelve runs took 8.1 s together in Verilator at the top.

The dead-time read enabled every edge (survivor 100) is now caught. Its port A read meets
the table writes of ``tables``, and the assertion fails. Three survivors remain.

* Survivor 5, the request synchroniser's first stage without its reset, changes nothing
  in functional mode. The synchronised core reset clears the bus request
  asynchronously at the same instant as the stage and lasts at least two ``clk_core``
  edges, so the stage samples a low request before the release. In ``test_mode`` the
  bus request is not cleared by the core reset. A core reset pulse during a pending
  access then lets the core see the request one ``clk_scan`` cycle sooner. Only the
  number of wait states changes, and the interface leaves it free.
* Survivor 92, the core copy of the write data loaded every edge, shows at no port in
  functional mode. The proof is given below. In ``test_mode`` the slave takes
  ``hresetn`` straight from its pin. A write to CTRL or WINDOW cut by an ``hresetn``
  pulse after its request was synchronised can then change the held data at the core's
  capture edge, and the copy loaded every edge writes the next write's data instead.
* Survivor 107, ``factor_valid`` without its reset, differs only between a core reset's
  assertion and the next ``clk_core`` edge. A weight-table access waiting in its launch
  state at that edge, with the address of the weight word that the factor stage holds,
  is then held and dropped by the reset instead of launched. The access ends in ERROR
  either way, and the interface allows the word to read old or new after a core reset
  during its write.

Survivor 92 in functional mode: the copy is used only at the edges after its capture
edge s. It sets the WINDOW check at s+1, CTRL or WINDOW at s+2, and a table write at s+2,
or at s+3 after a hold. The copy loaded every edge therefore takes the bus side's held data
as sampled at s+1 or s+2, and it differs only if that data changes within two
``clk_core`` periods after s. The bus side loads new data only one ``hclk`` edge after a
write's address phase. Without ``hresetn`` the next address phase waits for the
acknowledge, which rises at the edge of use. With ``hresetn``, the request was still
high at the core's first synchroniser edge s-2, so ``hresetn`` fell after it. The next
address phase is sampled at the third ``hclk`` edge after ``hresetn`` rises and the data
load at the fourth, at least 60 ns after s-2. The last use, s+3, is 43.4 ns after s-2.
