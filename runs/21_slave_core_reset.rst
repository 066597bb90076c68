Release 1.7: the AHB slave's view of the core reset
===================================================

Release 1.6 and every release before it let the AHB slave's state machine take the
core reset as data without synchronising its assertion. We mended the RTL, narrowed the
constraints and the crossing entry that covered the path, added a directed test, laid
every form's top out again and signed off all nine configurations. The lanes did not
change.

The layout and sign-off figures come from the clean run ``make -j3 signoff THREADS=4
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` in a fresh clone of commit bd06ee6 with an empty
``build/`` and an empty ``HOME`` (51 min 49 s). The crossing runs and the first sign-off
come from the working build. Excerpts are in ``runs/excerpts/`` (``ahb_reset_1_7.txt``,
``signoff_1_7.txt``, ``release_1_7.txt``).

The cause
---------

``dsc_top`` passed ``core_reset_bus_n``, the output of the bus-side reset synchroniser,
to the slave as ``core_reset_n``. That synchroniser is cleared by the core synchroniser's
output, so its output falls at an arbitrary point of the ``hclk`` cycle. The slave used
it in two ways:

* as ``core_ready``, an input of the next-state logic of ``state``, ``readyout_q`` and
  ``resp_q``;
* through ``handshake_rst_n``, as the asynchronous clear of the acknowledge synchroniser,
  whose output feeds the same next-state logic.

A fall inside the flops' setup window can leave them disagreeing. A read could then end
OKAY with the previous read's data, and a write OKAY although the core side never made
it. The SDC bounded and cut hold on every path from ``u_core_reset_sync.stage2`` to
``hclk``, and the crossing entry took ``u_core_reset_sync.stage2`` to any ``hclk``
register, with a reason that holds for the release edge alone.

The mend
--------

The slave's state machine now reads ``core_rst_n`` through ``dsc_reset_status_sync``, a
new wrapper: a flop cleared by the pin, so that a pulse of any length is caught, and a
two-flop synchroniser behind it, with no reset. The request flop keeps its asynchronous
clear, now from ``core_reset_n | test_mode`` alone, so no request stands while the core
side is in reset, and the acknowledge synchroniser is cleared by the bus reset alone.

We took the pin rather than the core synchroniser's output. The locked testbench
requires an access sampled at the fourth ``hclk`` edge after ``core_rst_n`` rises to be
served. The old path released the slave after two ``clk_core`` edges and two ``hclk``
edges, which at 8.68 ns and 20 ns leaves no room for another flop at that edge. From the
pin, the capture flop and two synchroniser stages release at the third ``hclk`` edge. The
ordering that the old path gave, the core registers released before the slave serves,
now follows from the latencies: the core side leaves reset two ``clk_core`` edges after
the pin (17.4 ns), the slave three ``hclk`` edges after it (at least 40 ns), and a request
then needs two ``clk_core`` edges to cross.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - case
     - release 1.6
     - release 1.7
   * - access sampled at ``hclk`` edge 3 after ``core_rst_n`` rises
     - served or refused
     - refused
   * - first edge that always serves
     - 4
     - 4 (5 if the rise falls within a recovery time of an edge)
   * - ``hclk`` side sees the core reset assert
     - at once, asynchronously
     - at the third edge after the fall
   * - access whose core side completed before the reset
     - ERROR, or a split capture
     - OKAY with its data, or ERROR from the third edge

The interface document states both changes once, in Requests that meet.

Constraints and the crossing check
----------------------------------

The bound and the hold exception of ``u_core_reset_sync.stage2*`` now end at
``u_core_reset_bus_sync.stage*/RESET_B`` in both grades, and the crossing entry has
``to = ["u_core_reset_bus_sync.stage*"]``. The pin's path into the new capture flop is
covered by the existing port bounds.

We expected sign-off's crossing check to report the state machine's flops on release
1.6's RTL with the narrowed entry. It does not. Run on release 1.6's top, laid out by its
own flow, it passed all 9 items, and its table lists no ``u_ahb_slave`` register behind
the core reset (excerpt ``ahb_reset_1_7.txt``). The check follows a reset to the
registers whose clear pin it reaches and not through their outputs, and 'signoff help
logic' names reset-domain crossings among what it does not judge. So no sign-off check
fails before the mend, and a pending row would have nothing under it. The project's own
test stands in.

The directed test
-----------------

``make ahb-reset`` runs ``tests/ahb_reset/ahb_reset_tb.sv`` on the RTL at the top's
ports, written from the interface document. It drops ``core_rst_n`` at 800 points from
two ``hclk`` cycles before an address phase to eight after it, 40 phases a cycle, over
alternating table reads and writes, and releases it each time::

  disturbed reads: 200 OKAY with their word, 200 ERROR
  disturbed writes: 193 OKAY and read back, 207 ERROR, of which 25 took effect
  refused in reset: 800, sampled up to hclk edge 6 after the fall
  after release: ERROR at edges 1 to 3: 400 400 400, served at edges 4 and 5: 400 400
  ERROR responses: 2407, all of two cycles
  core_ready changed 1601 times and acknowledge_sync 2679 times, all at rising slave clock edges
  AHB RESET PASS

``make test-ahb-reset`` puts release 1.6's terms back into copies of the slave, one at a
time, and the test fails on each: ``core_ready`` from the asynchronously cleared term
changed at 21,170.050 ns, 50 ps after a clock edge, and the acknowledge synchroniser
cleared by the core reset changed at 251,690.050 ns. The first copy also served a write
sampled at the third edge after the release. Both targets run in CI and take about 3 s.

Layout
------

Every form's top was synthesized and laid out again by its committed flow, the
115.2 MHz grade's with the rounding ECO on the new top. On that top the ECO stage left
``u_pixel_path.weight_word[17]`` with 9 loads, because the register's output already
drove 8 and the buffer in front of the delta's loads became a ninth. Sign-off's
``electrical`` check failed on it in every mode and corner, the only failure of the
first sign-off. The ECO now also moves the net's scan input behind that buffer where the
buffer alone would leave the net over the limit, and the repeated sign-off passed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - top, release 1.6 / 1.7
     - 115.2 MHz
     - 125 MHz
     - low power
     - spare base
   * - setup slack, func, slow (ns)
     - +0.546 / +0.725
     - +0.475 / +0.295
     - +0.919 / +1.027
     - +1.236 / +1.095
   * - hold slack, both modes, fast (ns)
     - +0.130 / +0.137
     - +0.078 / +0.068
     - +0.055 / +0.101
     - +0.088 / +0.096
   * - power on the workload (mW)
     - 80.89 / 80.82
     - 86.30 / 86.17
     - 53.61 / 53.60
     - 55.99 / 55.99
   * - insertion / skew, flat, slow (ns)
     - 3.133 / 0.146, 3.099 / 0.213
     - 3.135 / 0.380, 3.302 / 0.320
     - 3.289 / 0.333, 3.224 / 0.399
     - 2.979 / 0.410, 3.196 / 0.415
   * - table offsets, flat, slow (ns)
     - 1.105-1.107 / 1.105-1.107
     - 0.996-1.002 / 1.070-1.073
     - 0.977-1.053 / 0.997-1.006
     - 1.005-1.008 / 1.038-1.044
   * - hold buffers (% of cell area)
     - 1.74 / 2.00
     - 2.15 / 2.20
     - 2.58 / 2.71
     - 3.01 / 3.87
   * - hand-off against flat timing (ns)
     - 0.008 / 0.006
     - 0.009 / 0.011
     - 0.010 / 0.009
     - 0.008 / 0.010

The worst setup path of every top is a reset pin into its synchroniser, under the
8.68 ns (8.0 ns) bound. The worst hold is the core reset's removal in shift mode at
fast. The base's spare report passes with 51 clusters and a reach of 188.4 um, and the
routed pictures in ``doc/images`` are those of this build.

Sign-off and the project's checks
---------------------------------

In the clean run all nine configurations gave SIGNOFF PASS, and their figures were
recorded. ``lock`` was not applicable there, since the clone lay outside the folder that
holds the lock. The project's checks passed on every top, with the known utilisation miss
of the revision's and the base's lane (49.97%): target, floorplan, scan shift through all
20 chains and the reset X check on the RTL and the netlist. ``make`` ended with exit 2 on
that miss after every check had run. The top mutants that survive are those of release
1.6: ``u_core_access.u_request_sync.stage1`` and ``u_pixel_path.factor_valid`` never
reset in every top, and in the 115.2 MHz and 125 MHz tops the request condition of
``u_core_access.data_q`` stuck at 1. The testbench is locked and takes no new test.

The release runs
----------------

At commit e85ed7a, which adds the records and pictures to bd06ee6's inputs, we ran
``signoff run signoff/{eco,g125,lp,spare}/dsc_top.toml --release`` on the clean run's
build from a clone beside the lock, four side by side at 4 jobs each, each with its own
``--out`` (17 min 8 s to 17 min 28 s). All four gave SIGNOFF PASS with nothing open and
33 checks passing, ``lock``, ``goals``, ``faults`` and ``record`` (19 of 19) among them.
The lanes are unchanged and were not run with ``--release`` again.

On the same build, ``make handoff check-handoff`` wrote the four hand-off folders, 44
files each, naming release 1.7 and commit e85ed7a, and passed every form's integrator's
check (105 s). All 369 ports of each top's views lie within 0.015 ns of flat timing in
both modes at slow and fast, the largest differences being -0.006 ns (115.2 MHz,
``ahb_addr[10]``, shift, fast), -0.011 ns (125 MHz, ``west_ready[0]``, func, slow),
-0.009 ns (low power, ``scan_out[13]``, shift, slow) and -0.010 ns (spare base,
``ahb_rdata[2]``, func, slow). Every abstract keeps the size, pins, shapes, obstructions
and pin order of the ECO's base top, which has release 1.0's floorplan, and differs in
antenna figures only. ``make test-check-handoff`` then saw the nine bad cases fail as
they should in each form, 36 in all (53 s, ``runs/excerpts/handoff_check_1_7.txt``).

CI time
-------

``.ci/run`` in a fresh clone of e85ed7a with an empty ``HOME`` gave 24 passed, 0 failed in
429 s (7 min 9 s), with the two new steps ``ahb-reset`` and ``test-ahb-reset``.

What went unchecked
-------------------

* No sign-off check fails on release 1.6's slave, so the mend rests on the directed test,
  which a zero-delay simulation limits: it cannot show two flops capturing one change
  differently, nor the setup and recovery cases at the edges after a fall or a rise.
* The test watches ``core_ready`` and ``acknowledge_sync`` by name, uses 64 table words,
  sweeps no register access and asserts ``hresetn`` at power-up only.
* The base's new top has had no metal-only trial. ``eco/metal/trial_top.tcl`` names nets
  of release 1.6's layout and runs at commit c178e48.
* The wait-state figures that the interface document gave were not measured again, and
  the column was dropped.
