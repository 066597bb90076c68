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
macros in all. Release 1.1 rounds the pixel counts half up, as an ECO on the routed
top of release 1.0.

![Routed top](doc/images/dsc_top_routed.png)

The routed top, 2,062 x 3,799 um (drawn by `make picture-top`): the four lane
partitions stacked against the west edge with 22.7 um channels between them, and
east of them the top region with its two turned table SRAMs at mid-height and the
AHB slave at the north end. The lane's own picture is in the specification's
floorplan section.

## Release 1.1

Release 1.1 is commit 5bf3333, whose build inputs are those of commit eada31e. It
rounds half up at both shifts of the pixel datapath,
`c_b = (n_b * f + 2^13) >> 14` and `v_b = (c_b * W_b + 2^13) >> 14`, where release
1.0 truncated (the specification's section *Changes after release 1.0*).

- Changed: the patch `eco/rounding.patch` adds the rounding half to the low slice of
  each product in the RTL, rounds in the model (`+arithmetic=1.0` keeps the old
  truncation) and extends the bench: a typed-in case in the `tables` run and the
  error figure of the workload. `make` applies it to a copy under `build/eco/src`. The
  ECO stage `flow/top_eco/` adds 72 cells to release 1.0's routed top. It has its own
  sign-off configuration, `signoff/eco/dsc_top.toml`, with the top's locked limits, a
  `[frozen]` table and its own goals. The specification and the ports notes state
  release 1.1.
- Unchanged: the committed RTL, constraints and layout scripts of release 1.0, which
  `make` still builds; the lane; the top's ports, pins and their order, outline,
  placement and clock trees (sign-off's `frozen` check); the throughput and latency.
- Not signed off: the ECO's sign-off reads SIGNOFF OPEN. Its goal on the mean
  pixel-count error, at most 0.5 count either way, is missed on the bench's workload
  at -0.514 count, against -8.423 with release 1.0's arithmetic. At a few counts a
  segment with factors just above 1.0 the first shift still rounds the excess down
  (run record *Release 1.1: rounding ECO on the released top*). The goal stays, and
  the miss is an open row in `signoff/pending`. Every other check passes. The
  release sign-off of the ECO's configuration at 5bf3333 (`--release`, on the build
  of the run below) gave SIGNOFF FAIL on that goal alone, with the other 32 checks
  passing, lock and the recorded figures included.

![New cells of the ECO](doc/images/dsc_top_eco_cells.png)

The 72 new cells (highlighted) among the top's pixel-datapath cells, drawn by `make
picture-eco` from the ECO'd top of the run below, with 20 um around them.

All figures of release 1.1 come from one run: `make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record` in a fresh clone of commit eada31e with an empty `build/`,
followed by `make handoff check-handoff test-check-handoff` on the same build (run
record *Release 1.1: rounding ECO on the released top*). In that run the lane and
release 1.0's top gave SIGNOFF PASS with the figures of release 1.0 below, and the
ECO'd top SIGNOFF OPEN on the error goal alone. Flat figures time the ECO'd top with
the lanes, each level with sign-off's parasitics.

| target | limit or goal | `dsc_top` of release 1.1 |
| --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | OPEN: 30 checks pass, `goals` open on the error figure |
| mean pixel-count error (bench workload) | at most 500 thousandths either way | -514 (release 1.0's arithmetic: -8423) |
| cells added by the ECO | <= 100 (the plan's 72 and room for repair) | 72; none removed, resized or moved; 147 nets rerouted |
| kept from release 1.0 (`frozen`) | ports, pins, pin order, outline, placement, clock tree | all six unchanged |
| throughput (bench) | >= 4.0 events per cycle | 4.000 |
| first pixel word after the last counter write (bench) | exactly 38 cycles | 38 |
| event latency margin (bench) | >= 3 cycles | 3 |
| die area (outline goal) | <= 7,850,000 um2 | 7,833,636 um2 |
| setup slack, func, slow | >= 0 ns at 8.68 ns | +0.544 ns (flat +0.572) |
| hold slack, func, fast | >= 0 ns | +0.130 ns (flat +0.085) |
| setup / hold slack, shift | >= 0 ns at 40 ns | +17.486 / +0.142 ns (flat +17.145 / +0.086) |
| insertion delay and skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.134 / 0.147 ns slow, 1.394 / 0.144 ns fast |
| scheduled SRAM clock offsets (flat) | <= 1.2 ns | tables 1.106 to 1.109 ns slow |
| hold buffers | < 10% of cell area | 1.77% |
| static IR drop per rail | 1.5% each level, 3% summed | 0.036% (sum 0.062%) |
| equivalence | netlist to synthesized patched RTL, and to the patched RTL | `equiv` proved; `rtl` passes with 158 of 6,212 points (product registers) on random runs |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 18 of 20 |
| RTL lines / branches covered | 90% / 90% | 99.5% / 99.4% |
| scan shift, reset X check | every chain, no unknown control output | 20 chains, XPROP PASS on the patched RTL and the ECO's netlist |
| hand-off abstract | release 1.0's | size, pins, shapes, obstructions and order equal; two pins with other antenna figures |

Excerpts of that run are in `runs/excerpts/` (`dsc_top_eco_signoff.txt`,
`eco_checks.txt`, `eco_stage.txt`, `handoff_check_1_1.txt`, and the release run's
`dsc_top_eco_release.txt`), and its recorded figures in `runs/signoff.csv`.

To rebuild release 1.1 or release 1.0, check out its commit into a fresh clone:

    git checkout 5bf3333  # release 1.1; cf64acb for release 1.0
    ln -s /path/to/an/empty/folder build
    make signoff          # 1.1: both levels, the ECO and three sign-off runs, 50 minutes on 15 cores
    make handoff          # the hand-off views under build/handoff/

## Release 1.0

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

Release 1.0 is commit cf64acb. It contains the RTL (frozen at
b08b510), the testbench and model, constraints of both modes, the flow and its
scripts, the sign-off configurations, the documents and the run records. Its build
is the run above, whose inputs the release commit leaves unchanged. On that build,
at cf64acb, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at both levels
with nothing open (lock, goals, the planted fault and the recorded figures
included) and the project's checks passed again, and `make handoff check-handoff
test-check-handoff` built and checked the hand-off views (run record *Clean
sign-off of both levels at one commit*). To rebuild it:

    git checkout cf64acb
    ln -s /path/to/an/empty/folder build
    make signoff          # both levels to GDS and their whole sign-off, 32 minutes on 15 cores
    make handoff          # the hand-off views under build/handoff/

Everything that sign-off and the project's checks judge is closed for release 1.0.
The weaknesses listed below stay open.

## Status

- Closed: the specification and review table, the RTL at full size (frozen, see
  below), the testbench and model with the SRAM port-rule assertion, constraints for
  both modes, both levels through GDS with scan, early SRAM clocks, the hand-off
  views of both levels with the integrator's check, whole sign-off of both levels at
  one commit, and the project's checks of the targets that sign-off does not measure.
  For release 1.1: the rounding patch with its tests, the ECO on the routed top with
  its own sign-off, the project's checks on the ECO'd top, and the hand-off views of
  release 1.1.
- RTL freeze: the RTL is frozen at commit b08b510. Changes after release 1.0 come as
  patches in `eco/`, applied to a copy.
- Open, a miss: the mean pixel-count error of release 1.1 on the bench's workload is
  -0.514 count against its goal of at most 0.5 either way (`signoff/pending`). The
  release sign-off of the ECO's configuration therefore cannot pass.
- Open, and listed as weaknesses rather than misses:
  - The typed-in compare of the rounding case was seen to fail in an earlier trial in
    the `scatter` run, but not in its place in `tables`, where a faulty design stops
    the run at the compare with the model first.
  - Ten hand-made mutants of the weight products' low slices (bits 19 to 23 held at
    0) survive. They show only with more than about 4,100 hits on one counter
    without a saturated pixel, which no run reaches. Sign-off's own draw had no
    mutant in the changed logic.
  - In the ECO's `rtl` check, 158 of 6,212 compare points of the product registers
    rest on random runs. `equiv` proves the ECO's netlist against the synthesized
    patched RTL.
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
    the kit's antenna deck ran once by hand on the merged GDS of each release's top
    and found nothing; it is not part of `make signoff`.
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
| `make ci` | the test command: bench, coverage and mutants under sign-off at both levels and on the ECO's patched copy, beside synthesis, the lane's placement with its floorplan check and that check's bad cases, the early sign-off of both levels, equivalence of the placed lane, the reset X check's bad cases, the hand-off views of release 1.1 with the integrator's check and its bad cases, and the scan shift through every chain with its bad cases (9 minutes on 15 cores) |
| `make layout` | both levels of release 1.0 from synthesis to routed database, GDS and timing views |
| `make layout-eco` | the patched copy, its synthesis, and the ECO on release 1.0's routed top, to GDS |
| `make handoff` | release 1.1: databases, GDS, LEF, Liberty at three corners, netlists, parasitics, stand-alone constraints and offset tables of the lane and the ECO'd top, with a manifest, under `build/handoff/` |
| `make check-handoff` | the top's views under a chip wrapper, with no unmatched object or unconstrained endpoint, against flat timing, and the top's abstract against release 1.0's |
| `make signoff` | both levels and the ECO from a clean checkout to GDS, the whole sign-off of the lane, release 1.0's top and the ECO'd top, and the project's target, scan shift and reset X checks on both tops |

Outputs go under `build/`. The documents are in `doc/`: the specification
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the review table (`doc/design_review.rst`).
