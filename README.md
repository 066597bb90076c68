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
macros in all. Release 1.2 rounds the pixel counts to the nearest count, with the
scaled count kept in quarter counts, as an ECO on the routed top of release 1.0.
Release 1.3 keeps that layout and hands it off with timing views of both modes,
the reset pins' bound in the views, and coupled parasitics. Release 1.4 adds a
125 MHz grade of the same block in release 1.0's outline and pins; it is open.

Release 1.3 is commit 3b552b3, whose build inputs are those of commit 3d4d664.
Its layout files equal release 1.2's (commit ccdfe2d). Its release sign-off
(`signoff run signoff/eco/dsc_top.toml --release`, at 3b552b3 on the build of
the run below) gave SIGNOFF PASS with nothing open: 33 checks passed, the lock,
goals, planted faults and recorded figures included.
The details of each release, with its commit, its runs and how to rebuild it,
are in [doc/release_history.rst](doc/release_history.rst).

![Routed top](doc/images/dsc_top_routed.png)

The routed top, 2,062 x 3,799 um (drawn by `make picture-top`): the four lane
partitions stacked against the west edge with 22.7 um channels between them, and
east of them the top region with its two turned table SRAMs at mid-height and the
AHB slave at the north end. The lane's own picture is in the specification's
floorplan section.

## Targets and results

All figures come from one run: `make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record` in a fresh clone of commit 3d4d664 with an empty
`build/`, followed by `make handoff check-handoff test-check-handoff
capacitance-report` (run record *Release 1.3: hand-off views of both modes,
reset bound and coupled parasitics*). The lane, release 1.0's top and the ECO'd
top each gave SIGNOFF PASS, and the project's checks passed on both tops. Every
sign-off figure equals release 1.2's, and the lane's release 1.0's. Flat figures
time both levels' netlists together, each with the parasitics extracted by
sign-off, on its cell Liberty (revision 0.1.3) unless the kit's 0.1.4 is named.

| target | limit or goal | `dsc_lane` | `dsc_top` (releases 1.2 and 1.3) |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS (the ECO's configuration, 31 checks) |
| mean pixel-count error (bench workload) | at most 500 thousandths either way | | +145 (release 1.1: -514, release 1.0: -8423) |
| planted faults of the change | the bench fails on each | | 3 of 3 |
| cells added by the ECO | <= 560 | | 526; none removed, resized or moved |
| kept from release 1.0 (`frozen`) | ports, pins, pin order, outline, placement, clock tree, but for the new registers and their leaf buffers | | all kept; 6 clock-tree changes excepted |
| die area (outline goal) | <= 1,356,000 / 7,850,000 um2 | 1,354,032 um2 | 7,833,636 um2 |
| setup slack, func, slow | >= 0 ns at 8.68 ns | +1.019 ns | +0.546 ns (flat +0.573) |
| hold slack, func, fast | >= 0 ns | +0.096 ns | +0.130 ns (flat +0.101) |
| flat timing on cell revision 0.1.4, func | >= 0 ns | | setup +0.306 ns slow, hold +0.078 ns fast |
| setup / hold slack, shift | >= 0 ns at 40 ns | +4.142 / +0.096 ns | +17.486 / +0.142 ns (flat +17.145 / +0.086) |
| setup and hold uncertainty | 260 ps / 50 ps | in SDC, sign-off `sdc` check passes | same |
| port budgets: west in 3.5 ns, east out 3.9 ns, AHB 9 ns on hclk | as stated, from mean register arrival | partition budgets 3.8 / 4.2 ns | sign-off `sdc` check passes |
| insertion delay from the top clock port (flat) | <= 5.1 ns | 1.728 ns inside the lane | 3.133 ns slow, 1.393 ns fast |
| skew among unscheduled registers (flat) | <= 0.7 ns | 0.106 ns | 0.146 ns slow, 0.143 ns fast |
| scheduled SRAM clock offsets (flat) | <= 1.2 ns | 1.065 to 1.074 ns slow | tables 1.105 to 1.107 ns slow |
| hold buffers | < 10% of cell area | 0.25% | 1.74% |
| partition shape and starting utilisation | 1.6:1, 52% | core 1,441.9 x 903.4 um (1.60:1), 52.0% | |
| channels between partitions | <= 30 um | | 22.7 um |
| static IR drop per rail | 1.5% each level, 3% summed | 0.027% | 0.036% (sum 0.062%) |
| throughput (bench) | >= 4.0 events per cycle | 4.000 | 4.000 |
| event latency margin (bench) | >= 0 cycles, >= 3 for the ECO | 3 | 3 |
| first pixel word after the last counter write (bench) | <= 48 cycles, exactly 38 for the ECO | 38 | 38 |
| synthesized cells | 32,000 lane, 24,000 top | 13,490 | 11,655 (patched top) |
| equivalence | netlist to synthesized RTL, and to RTL | proved | `equiv` proved; `rtl` passes with 177 of 6,224 points on random runs |
| mutants caught (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | 29 of 30 / 18 of 20 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.3% | 99.5% / 99.4% |
| scan shift, reset X check | every chain, no unknown control output | pass | 20 chains (chain 17 now 551 flops), XPROP PASS |
| hand-off abstract | release 1.0's | | size, pins, shapes, obstructions and order equal; two pins with other antenna figures |
| hand-off views against flat timing (1.3) | func and shift, within 0.015 ns a port group | | largest 0.010 ns; reset pins 0.002 ns (1.2: 2.785 ns) |
| hand-off parasitics (1.3) | coupled, totals against sign-off's | | coupling kept; per net +4.09% lane, +1.48% top |

Excerpts of that run are in `runs/excerpts/` (`signoff_1_3.txt`,
`layout_1_3.txt`, `handoff_check_1_3.txt` and `flat_timing_1_3.txt`, with the
ECO's stage and checks in the release 1.2 files), and its recorded figures in
`runs/signoff.csv`.

## Status

- Closed for release 1.0 (cf64acb): the specification and review table, the RTL
  at full size, the testbench and model with the SRAM port-rule assertion,
  constraints for both modes, both levels through GDS with scan, early SRAM
  clocks, the hand-off views of both levels with the integrator's check, whole
  sign-off of both levels at one commit, and the project's checks of the targets
  that sign-off does not measure.
- Release 1.1 (5bf3333) was not signed off. Its error figure on the bench's
  workload was -514 thousandths against the goal of 500 either way, and release
  1.2 replaces its rounding.
- Closed for release 1.2: the quarter-count patch with its tests, the ECO on
  release 1.0's routed top with its own sign-off (SIGNOFF PASS, error +145), the
  project's checks on the ECO'd top, and the hand-off views of release 1.2.
- Closed for release 1.3: hand-off views of both modes, the reset pins' bound in
  the top's views, coupled hand-off parasitics, one cell revision in each
  comparison of the integrator's check, which now fails beyond 0.015 ns, and
  flat timing of both tops on the kit's cell revision 0.1.4 in `make signoff`.
- Open, release 1.4: the 125 MHz grade (`clk_core` at 8.000 ns) has reached
  global route on both levels, with release 1.0's die, pins and macro places and
  no setup or functional hold miss there (worst setup +0.497 ns lane, +0.174 ns
  top, at slow). Figures are from a fresh clone of commit 689fc03 (run record
  *Release 1.4, part 1: the 125 MHz grade through global route*). The bench
  judges any period, and checks the table holds at the SRAM too. Still to come:
  detailed routing, the top's shift-mode hold on the bus-to-core crossings
  (48 endpoints at fast after global route), the grade's sign-off, hand-off
  views and release.
- RTL freeze: the RTL is frozen at commit b08b510. Changes after release 1.0 come as
  patches in `eco/`, applied to a copy.
- Open, and listed as weaknesses rather than misses:
  - The ECO's two new leaf buffers of the path clock and the four new registers
    are under `[frozen]` `except`. Every leaf of that clock already drove 8
    registers, the fanout limit, so the new registers could not join their
    neighbours' leaves.
  - In the ECO's `rtl` check, 177 of 6,224 compare points of the product
    registers rest on random runs. `equiv` proves the ECO's netlist against the
    synthesized patched RTL.
  - Sign-off's own draw of mutants holds none in the changed logic. A hand probe of
    380 mutants of it, outside sign-off, left 66, each of which changes only bits
    that the sum stages never carry from.
  - Three top mutants survive. None is visible in the functional mode, and each
    shows only as a change that the interface leaves free (run record *Mutation
    check and the bench's answers*).
  - The core reset's path into its synchroniser keeps 0.546 ns under its 8.68 ns
    bound in sign-off, and 0.489 ns in flat timing on the hand-off parasitics.
  - The integrator's check compares the worst slack of each port group. One port,
    `scan_in[17]`, differs from flat timing by up to 0.021 ns, its hold in the
    view 0.018 ns optimistic. `scan_en` is held constant in both modes, so its
    switching between shift and capture is timed nowhere.
  - The hand-off extraction gives 4.09% (lane) and 1.48% (top) more capacitance a
    net than sign-off's own extraction of the same layout, and twice as much of it
    as coupling. No crosstalk analysis was run.
  - The SRAM timing views are the kit's, with slow, typical and fast corners; the
    kit's DRC ran without the density rules, and the lanes and SRAMs are black boxes
    in the top's DRC and LVS (the lane by its own passing run). A stricter copy of
    the kit's antenna deck ran once by hand on the merged GDS of the tops of
    releases 1.0, 1.1 and 1.2 and found nothing (release 1.3's GDS equals 1.2's).
    It is not part of `make signoff`.
  - Equivalence of the lane's netlists runs with the checker's control rule off.
    One attempt to keep it on failed on the lane's registered reset
    ([tools/README.rst](tools/README.rst)).
  - Sign-off times on the flow platform's cell Liberty (revision 0.1.3), and the
    flow, the views and the flat check beside it on the kit's (0.1.4). The lane's
    views that the top's layout and sign-off read keep the flow's grounded
    parasitics and its via resistances, a tenth of the technology's.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for the
pictures, the integrator's check and the GDS merge, Verilator, and the sign-off
command `signoff`, which judges every level. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step each one runs,
are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a
folder elsewhere.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants under sign-off at both levels and on the ECO's patched copy, the lock and design checks of the 125 MHz grade's two configurations, beside synthesis, the lane's placement with its floorplan check and that check's bad cases, the early sign-off of both levels, equivalence of the placed lane, the reset X check's bad cases, the hand-off views of release 1.3 with the integrator's check and its bad cases, and the scan shift through every chain with its bad cases (8 minutes on 15 cores) |
| `make layout` | both levels of release 1.0 from synthesis to routed database, GDS and timing views |
| `make layout-eco` | release 1.2: the patched copy and its synthesis, the added logic synthesized on its own against the routed top's port timing, and the ECO on release 1.0's routed top, to GDS |
| `make handoff` | release 1.3: databases, GDS, LEF, Liberty of both modes at three corners, netlists, coupled parasitics, stand-alone constraints and offset tables of the lane and the ECO'd top, with a manifest, under `build/handoff/` |
| `make check-handoff` | the top's views of both modes under a chip wrapper, with no unmatched object or unconstrained endpoint, against flat timing within 0.015 ns, and the top's abstract against release 1.0's |
| `make capacitance-report` | the hand-off parasitics' capacitance totals beside sign-off's extraction, after `make signoff` |
| `make synth-125 route-lane-125 route-top-125` | release 1.4's 125 MHz grade: both levels synthesized at 8.000 ns and laid out through global route in release 1.0's outline (`make groups-125`, `early-lane-125`, `early-top-125`, `picture-125`, `xprop-125` and `scan-shift-125` report on it) |
| `make signoff` | both levels and the ECO from a clean checkout to GDS, the whole sign-off of the lane, release 1.0's top and the ECO'd top, and the project's target, scan shift and reset X checks on both tops |

Outputs go under `build/`. The documents are in `doc/`: the specification
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the integration
notes (`doc/integration.rst`), the review table (`doc/design_review.rst`) and the
release history (`doc/release_history.rst`).
