SRAM read-meets-write assertion (R1)
====================================

A counter bank is read on port A at the edge where port B may write the same word. R1's
fix drops that read (``collide`` in ``dsc_counter``) and lets the write history supply
the word. The kit's behavioural model returns the old word on such a read, so the
bench's counts stay right with or without the fix. We therefore check the rule itself
at the macro. ``tb/dsc_sram_check.sv`` is bound to the module
``RM_IHPSG13_2P_512x32_c2_bm_bist``, which places it in all 14 macros in the RTL and in
the netlists, where the wrapper is flattened away.

The check decodes the pins as the kit's model does. A port writes with MEN and WEN
high, and reads with MEN and REN high and WEN low, while its BIST_EN is low. The check
fails when one port reads the word that the other writes at the same rising edge, in
either direction. It is armed after two edges in a row with both ports disabled, which
the design's reset brings about. Until then the enables can be unknown or arbitrary.

Runs on the design
------------------

All runs were made on 45db674 with this record's bench, the twelve runs of
``design.json`` each.

.. list-table::
   :header-rows: 1

   * - design
     - simulator, start
     - command
     - result
   * - RTL, top
     - Verilator, zeros
     - ``signoff run signoff/dsc_top.toml -j 4 --only design,bench,coverage,mutants``
     - 12 of 12 pass, 8.1 s
   * - RTL, lane level
     - Verilator, zeros
     - ``signoff run signoff/dsc_lane.toml -j 4 --only design,bench,coverage,mutants``
     - 12 of 12 pass, 8.2 s
   * - RTL
     - four-state simulator, X
     - ``tools/sim.mk``'s ``sim_run`` with ``tests/scan/cells.f``
     - 12 of 12 pass, 19 s
   * - synthesized top with the synthesized lane
     - four-state simulator, X, no specify
     - ``gate_sim_run`` with ``tests/scan/cells.f``
     - 12 of 12 pass, 71 s
   * - synthesized top with the synthesized lane
     - Verilator, random starts (seeds 7 and 11) and all ones
     - bench built as sign-off builds it, cells written from the kit's typical Liberty
     - 12 of 12 pass from each start, 48 s a start

The netlists came from ``make synth THREADS=4``. The assertion never fired. In
``counter_hits`` the bench also times table accesses so that port B would meet port A
reads of the tables, which the core's hold keeps apart. Armed from time 0 instead, the
check failed in ``counter_hits`` on the netlists from all ones before the reset had
acted (``port A reads word 511 at the edge where port B writes it``), since the enable
and address registers all start at 1. With the arming rule, all 14 checks armed at the
third ``clk_core`` edge in that run.

Sign-off's design check counts a ``bind`` among the bench files as the bench reaching
inside the design (``bench/inside``), so with the check listed in ``design.json`` the
design check fails. The same file given as part of the macro's model passes it:

::

   [[macro]]
   name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
   model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            "tb/dsc_sram_check.sv"]

Both levels' configurations carry that entry, and the file is not among the bench files.
With it, ``--only design,bench`` passed at the top, and the fault below failed the bench
in the same 11 runs. The lane's configuration also lists the fault below, so that every
whole sign-off run plants it and sees the bench fail.

Fault run
---------

``tests/faults/r1_read_meets_write.patch`` sets ``collide`` to 0, so the counter reads
a word at the edge where it writes it. In a copy of the repository we applied it with
``git apply`` and ran ``signoff run signoff/dsc_top.toml -j 4 --only bench``. The bench
failed in 11 of the 12 runs, all on the assertion. Only ``bank_swap`` passed.

::

   FAIL  bench        6 of 17 items passed, 71 s
   [82621000] %Error: dsc_sram_check.sv:42: Assertion failed in dsc_tb.dut.u_lane0.u_counter.u_bank0.u_macro.u_read_write_check.a_read_meets_write: port A reads word 52 at the edge where port B writes it
   [341068000] %Error: dsc_sram_check.sv:42: Assertion failed in dsc_tb.dut.u_lane0.u_counter.u_bank0.u_macro.u_read_write_check.a_read_meets_write: port A reads word 80 at the edge where port B writes it

The first line is from ``counter_hits`` and the second from ``tables``. In the four-state
simulator, which does not stop at the first failure, ``counter_hits`` on the faulted
copy reported 33,270 assertion failures and still printed BENCH PASS. The counts and
pixel words were right, so only the assertion shows the fault.
