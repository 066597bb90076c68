Clean sign-off of both levels at one commit
===========================================

Chip integration rebuilds the block from a clean checkout, so closure is judged that
way. We cloned commit 7afee38 into a new folder, made ``build/`` a link to a new empty
folder, and ran, with an empty ``HOME`` and ``TMPDIR=/tmp``::

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
   make handoff check-handoff test-check-handoff THREADS=4

The first command took 31 min 39 s and ended with exit 0, the second 37 s.

.. list-table::
   :header-rows: 1

   * - part
     - threads or jobs
     - wall time
     - result
   * - synthesis and both layouts to GDS and views
     - 4 threads
     - 2 min 30 s
     - both levels routed with no router marker
   * - ``signoff run signoff/dsc_lane.toml``
     - 12 jobs
     - 12 min 40 s
     - SIGNOFF PASS, 29 checks, the planted R1 fault caught
   * - ``signoff run signoff/dsc_top.toml``
     - 12 jobs
     - 16 min 1 s
     - SIGNOFF PASS, 29 checks, the lane's run read by ``levels``
   * - ``check-targets``, ``scan-shift``, ``xprop-top``
     - 4 threads
     - 28 s
     - every TARGET item passes, SCAN PASS on 4 and 20 chains, XPROP PASS
   * - hand-off views, integrator's check and its bad cases
     - 4 threads
     - 37 s
     - 38 files, every object found, no unconstrained endpoint, three bad inputs refused

Both levels met the outline goals of the locked limits (``dsc_lane`` 1,354,032 um²
against 1,356,000, ``dsc_top`` 7,833,636 um² against 7,850,000). ``lock`` was not
applicable in the clone, which has no locked copy beside it. ``--record`` wrote the
figures of both levels into ``runs/signoff.csv``, which was committed afterwards. The
lane's figures equal those of its earlier passing run. The top's moved by up to 1%,
because its layout was rebuilt on the lanes' new timing views.

Nothing failed, so no failure had to be burnt down in this run. The two runs that led
up to it changed the result:

* The lanes' views were written from the nominal extraction at every corner, while
  sign-off scales the capacitance by 1.12 and 0.88. Port paths through a lane read up to
  0.11 ns apart between the top's view and flat timing. The views now read their
  corner's scaled parasitics, and the difference is at most 6 ps (run record
  *Integrator's check of the hand-off views*). The top's layout, rebuilt on them, passed
  a whole sign-off of both levels at commit cdb0396 before the bench changes of the
  next commit.
* The bench gained the SRAM port-rule assertion and two behaviours (run records *SRAM
  read-meets-write assertion (R1)* and *Mutants*), which move no layout figure.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier runs (483bf49 lane, a2be3e3 top)
     - this run (7afee38)
   * - top setup slack, func, slow (ns)
     - 0.542
     - 0.545
   * - top hold slack, func, fast (ns)
     - 0.130
     - 0.130
   * - flat setup / hold slack, func (ns)
     - 0.553 / 0.110
     - 0.571 / 0.085
   * - table clock offsets at slow, flat (ns)
     - 1.084 to 1.091
     - 1.105 to 1.108
   * - top hold buffers (% of cell area)
     - 1.84
     - 1.78
   * - top mutants, control
     - 17 of 20
     - 18 of 20
   * - top branches covered
     - 97.8%
     - 99.4%
   * - lane sign-off checks that ran
     - 28 (no fault listed)
     - 29 (``faults`` passes)

The excerpts in ``runs/excerpts/`` come from this run: the check lines of both
sign-off runs, the project's target checks, scan shift and reset X check, the three
offset tables, and the integrator's comparison. The flat hold slack fell by 25 ps and
the table offsets grew by 20 ps with the rebuilt top, both well inside their limits.

Not run here: the kit's DRC with density rules, as before. ``lock`` is judged by the
release runs below.

Sign-off's antenna check reads the routed wires, and the kit's antenna deck counts a
driver that only a higher metal joins as a diode. We therefore also ran, once and by
hand, a copy of the kit's antenna deck (``antenna.drc``) changed so that a driver
joined only on a higher metal no longer counts as a diode, on the top's merged GDS of this run (``build/flow/dsc_top/final.gds``, the
lanes and SRAMs included), in KLayout in batch mode. It took 11 min 26 s on one core
and wrote a report with every antenna rule and no marker. It is not part of ``make
signoff``, and a bad layout was not tried on it.

Release runs
------------

The documents of this run were committed as cf64acb, which changes no input of the
build. In the working repository at cf64acb, with ``build/`` linked to the clean run's
build, we ran::

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
   make handoff check-handoff test-check-handoff THREADS=4

Make found every stage up to date, so the first command ran the two release sign-off
runs and the project's checks on the clean run's layouts, in 15 min 50 s. Both levels
gave SIGNOFF PASS with nothing open. ``lock`` compared the locked limits, ``record``
found all 18 figures of each level within 2% of ``runs/signoff.csv``, and the lane's
``faults`` planted the R1 fault and saw the bench fail.

::

   SIGNOFF PASS dsc_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks gave the same TARGET lines as the clean run. The hand-off views were
built again under the release commit's name (38 files, 25 s with the check), and the
integrator's check and its three bad inputs passed. Release 1.0 is named by this commit.
