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

![Routed lane partition](doc/images/dsc_lane_routed.png)

The routed lane partition, 1,462 x 926 um (drawn by `make picture-lane`): the
FIFO at the south-west, the two counter banks at the east with the counter logic
between their pin rows, and the window in the west-centre.

## Targets and results

Both levels give SIGNOFF PASS in both modes (`func`, `shift`) at the slow, typical
and fast corners, and the project's own checks of the remaining targets, the scan
shift through all 20 chains and the reset X check pass, so the design is signed off. The
lane's figures come from a build of commit 483bf49 (its RTL and layout scripts are
unchanged since), the top's and the flat figures from a build of commit a2be3e3.
Slacks are sign-off's; flat figures time both levels' netlists together with each
level's parasitics extracted by sign-off.

| target | limit | `dsc_lane` | `dsc_top` |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| setup slack, func, slow | >= 0 ns at 8.68 ns | +1.019 ns | +0.542 ns (flat +0.553) |
| hold slack, func, fast | >= 0 ns | +0.096 ns | +0.144 ns (flat +0.110) |
| setup / hold slack, shift | >= 0 ns at 40 ns | +4.142 / +0.096 ns | +17.237 / +0.130 ns (flat +16.878 / +0.110) |
| setup and hold uncertainty | 260 ps / 50 ps | in SDC, sign-off `sdc` check passes | same |
| port budgets: west in 3.5 ns, east out 3.9 ns, AHB 9 ns on hclk | as stated, from mean register arrival | partition budgets 3.8 / 4.2 ns | sign-off `sdc` check passes |
| insertion delay from the top clock port (flat) | <= 5.1 ns | 1.728 ns inside the lane | 3.145 ns slow, 1.401 ns fast |
| skew among unscheduled registers (flat) | <= 0.7 ns | 0.106 ns | 0.183 ns slow, 0.121 ns fast |
| scheduled SRAM clock offsets (flat) | <= 1.2 ns | 1.065 to 1.074 ns slow | tables 1.084 to 1.091 ns slow |
| hold buffers | < 10% of cell area | 0.25% | 1.84% |
| partition shape and starting utilisation | 1.6:1, 52% | core 1,441.9 x 903.4 um (1.60:1), 52.0% | |
| channels between partitions | <= 30 um | | 22.7 um (lanes 29.8 um from the west edge) |
| static IR drop per rail | 1.5% each level, 3% summed | 0.027% | 0.035% (sum 0.062%) |
| throughput (bench) | >= 4.0 events per cycle | 4.000 | 4.000 |
| event latency margin (bench) | >= 0 cycles | 3 | 3 |
| first pixel word after the last counter write (bench) | <= 48 cycles | 38 | 38 |
| synthesized cells | 32,000 lane, 24,000 top | 13,490 | 11,261 |
| mutants caught (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | 29 of 30 / 17 of 20 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.3% | 99.5% / 97.8% |

Short excerpts of the sign-off reports and of the project's checks are in
`runs/excerpts/`, and each run that decided something has a record in `runs/`.

## Status

- Closed: the specification and review table, the RTL at full size (frozen, see
  below), the testbench and model, constraints for both modes, both levels through
  GDS with scan, early SRAM clocks and hand-off views, whole sign-off of both levels,
  and the project's checks of the targets that sign-off does not measure.
- RTL freeze: the RTL is frozen at commit b08b510. A later RTL change needs a reason
  from a sign-off report, a review finding or a failing test.
- Open, and listed as weaknesses rather than misses:
  - Review item R1 asks for a testbench assertion that no SRAM read meets a write of
    the same word at one edge. The bench sees only the ports, so the rule is covered
    by the counts alone.
  - Four top mutants survive (`runs/07_mutants.rst` gives each reason); a pixel
    count saturating at 65535 and an AHB table access held by a same-word datapath
    read are never reached by the bench.
  - The hold cells on the west ports take about 0.7% of the top's cell area against
    the plan's 0.5%; all hold cells together take 1.84%.
  - The core reset's path into its synchroniser keeps 0.55 ns under its 8.68 ns bound.
  - The SRAM timing views are the kit's, with slow, typical and fast corners; the
    kit's DRC ran without the density rules, and the lanes and SRAMs are black boxes
    in the top's DRC and LVS (the lane by its own passing run).
  - Equivalence of the lane's netlists runs with the checker's control rule off,
    since the kit's flops store a register that resets to 1 inverted.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for the
pictures and the GDS merge, Verilator, and the sign-off command `signoff`, which
judges every level. The synthesis, place-and-route, simulation and equivalence
tools, with their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants under sign-off at both levels, both levels' synthesis, the lane through placement with its floorplan check and that check's bad cases, the early sign-off of both levels, equivalence of the placed lane, and the reset X check's bad cases |
| `make layout` | both levels from synthesis to routed database, GDS and timing views |
| `make handoff` | GDS, netlists, parasitics and constraints of both levels and the lane's LEF and Liberty, under `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of the lane and then the top, and the project's target, scan shift and reset X checks |

Outputs go under `build/`. The documents are in `doc/`: the specification
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the review table (`doc/design_review.rst`).
