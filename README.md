# Mistletoe-DSC

Mistletoe-DSC is the depth-segment combiner of a photon-counting CT module
processor. It takes four lanes of 40-bit detector event words from the readout
aggregator, merges Compton-scatter partners in a window of pending events, counts
the surviving events per pixel segment and energy bin in two-port SRAM banks that
swap each frame, estimates accidental coincidences with a delayed compare, and at
the end of each frame sends dead-time corrected, weighted 64-bit pixel words east.
An AHB-Lite slave loads the dead-time and weight tables and reads the accidental
counts. The block is built in IHP SG13G2 at 115.2 MHz as two hardened levels: the
lane partition `dsc_lane`, placed four times, and the top `dsc_top`, with 14 SRAM
macros in all.

![Routed top](doc/images/dsc_top_routed.png)

The routed top, 2,062 x 3,799 um (drawn by `make picture-top`): the four lane
partitions stacked against the west edge with 22.7 um channels between them, and
east of them the top region with its two turned table SRAMs at mid-height and the
AHB slave at the north end. The lane's own picture is in the specification's
floorplan section.

## Targets and results

All figures in this section come from one run: `make signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` in a fresh clone of commit 7afee38 with an
empty `build/`, followed by `make handoff check-handoff test-check-handoff` on the
same build (run record *Clean sign-off of both levels at one commit*). Both levels
give SIGNOFF PASS in both modes (`func`, `shift`) at the slow, typical and fast
corners, with the outline goals of the locked limits, and the project's checks of
the remaining targets, the scan shift through all 20 chains and the reset X check
pass. Slacks are sign-off's. Flat figures time both levels' netlists together with
each level's parasitics extracted by sign-off.

| target | limit | `dsc_lane` | `dsc_top` |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| die area (outline goal) | <= 1,356,000 / 7,850,000 um2 | 1,354,032 um2 | 7,833,636 um2 |
| setup slack, func, slow | >= 0 ns at 8.68 ns | +1.019 ns | +0.545 ns (flat +0.571) |
| hold slack, func, fast | >= 0 ns | +0.096 ns | +0.130 ns (flat +0.085) |
| setup / hold slack, shift | >= 0 ns at 40 ns | +4.142 / +0.096 ns | +17.486 / +0.142 ns (flat +17.145 / +0.102) |
| setup and hold uncertainty | 260 ps / 50 ps | in SDC, sign-off `sdc` check passes | same |
| port budgets: west in 3.5 ns, east out 3.9 ns, AHB 9 ns on hclk | as stated, from mean register arrival | partition budgets 3.8 / 4.2 ns | sign-off `sdc` check passes |
| insertion delay from the top clock port (flat) | <= 5.1 ns | 1.728 ns inside the lane | 3.134 ns slow, 1.394 ns fast |
| skew among unscheduled registers (flat) | <= 0.7 ns | 0.106 ns | 0.147 ns slow, 0.144 ns fast |
| scheduled SRAM clock offsets (flat) | <= 1.2 ns | 1.065 to 1.074 ns slow | tables 1.105 to 1.108 ns slow |
| hold buffers | < 10% of cell area | 0.25% | 1.78% |
| partition shape and starting utilisation | 1.6:1, 52% | core 1,441.9 x 903.4 um (1.60:1), 52.0% | |
| channels between partitions | <= 30 um | | 22.7 um (lanes 29.8 um from the west edge) |
| static IR drop per rail | 1.5% each level, 3% summed | 0.027% | 0.036% (sum 0.062%) |
| throughput (bench) | >= 4.0 events per cycle | 4.000 | 4.000 |
| event latency margin (bench) | >= 0 cycles | 3 | 3 |
| first pixel word after the last counter write (bench) | <= 48 cycles | 38 | 38 |
| synthesized cells | 32,000 lane, 24,000 top | 13,490 | 11,261 |
| mutants caught (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | 29 of 30 / 18 of 20 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.3% | 99.5% / 99.4% |

Short excerpts of the sign-off reports, the project's checks and the offset tables
of that run are in `runs/excerpts/`, its figures in `runs/signoff.csv` and
`runs/runs.csv`, and each run that decided something has a record in `runs/`.

## Release 1.0

Release 1.0 is commit cf64acb, tagged `v1.0`. It contains the RTL (frozen at
b08b510), the testbench and model, constraints of both modes, the flow and its
scripts, the sign-off configurations, the documents and the run records. Its build
is the run above, whose inputs the release commit leaves unchanged. On that build,
at cf64acb, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at both levels
with nothing open (lock, goals, the planted fault and the recorded figures
included) and the project's checks passed again, and `make handoff check-handoff
test-check-handoff` built and checked the hand-off views (run record *Clean
sign-off of both levels at one commit*). To rebuild it:

    git checkout v1.0
    ln -s /path/to/an/empty/folder build
    make signoff          # both levels to GDS and their whole sign-off, 32 minutes on 15 cores
    make handoff          # the hand-off views under build/handoff/

Everything that sign-off and the project's checks judge is closed. The
weaknesses listed below stay open.

## Status

- Closed: the specification and review table, the RTL at full size (frozen, see
  below), the testbench and model with the SRAM port-rule assertion, constraints for
  both modes, both levels through GDS with scan, early SRAM clocks, the hand-off
  views of both levels with the integrator's check, whole sign-off of both levels at
  one commit, and the project's checks of the targets that sign-off does not measure.
- RTL freeze: the RTL is frozen at commit b08b510. A later RTL change needs a reason
  from a sign-off report, a review finding or a failing test.
- Open, and listed as weaknesses rather than misses:
  - Three top mutants survive. None is visible in the functional mode, and each
    shows only as a change that the interface leaves free (run record *Mutation check and the bench's answers*).
  - The core reset's path into its synchroniser keeps 0.59 ns under its 8.68 ns
    bound.
  - The top's timing views read up to 2.8 ns too much setup slack on the reset
    pins, because the model writer leaves out the reset bound. The integration notes
    say so, and reset timing is signed off on the block.
  - The SRAM timing views are the kit's, with slow, typical and fast corners; the
    kit's DRC ran without the density rules, and the lanes and SRAMs are black boxes
    in the top's DRC and LVS (the lane by its own passing run). A stricter copy of
    the kit's antenna deck ran once on the top's merged GDS of the clean run and
    found nothing; it is not part of `make signoff`.
  - Equivalence of the lane's netlists runs with the checker's control rule off.
    One attempt to keep it on failed on the lane's registered reset
    ([tools/README.rst](tools/README.rst)).
  - The flow and the views use the kit's cell Liberty (revision 0.1.4), sign-off
    and the flat checks the flow platform's copy (revision 0.1.3).

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for the
pictures, the integrator's check and the GDS merge, Verilator, and the sign-off
command `signoff`, which judges every level. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step each one runs,
are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a
folder elsewhere.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants under sign-off at both levels beside synthesis, the lane's placement with its floorplan check and that check's bad cases, the early sign-off of both levels, equivalence of the placed lane, the reset X check's bad cases, the hand-off views with the integrator's check and its bad cases, and the scan shift through every chain with its bad cases (6.6 minutes on 15 cores) |
| `make layout` | both levels from synthesis to routed database, GDS and timing views |
| `make handoff` | databases, GDS, LEF, Liberty at three corners, netlists, parasitics, stand-alone constraints and offset tables of both levels, with a manifest, under `build/handoff/` |
| `make check-handoff` | the top's views under a chip wrapper, with no unmatched object or unconstrained endpoint, against flat timing |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of the lane and then the top, and the project's target, scan shift and reset X checks |

Outputs go under `build/`. The documents are in `doc/`: the specification
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the review table (`doc/design_review.rst`).
