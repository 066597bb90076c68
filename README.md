# Mistletoe-DSC

Mistletoe-DSC is the depth-segment combiner of a photon-counting CT module
processor. It takes four lanes of 40-bit detector event words from the readout
aggregator, merges Compton-scatter partners in a window of pending events, counts
the surviving events per pixel segment and energy bin in two-port SRAM banks that
swap each frame, estimates accidental coincidences with a delayed compare, and at
the end of each frame sends dead-time corrected, weighted 64-bit pixel words east.
An AHB-Lite slave loads the dead-time and weight tables and reads the accidental
counts. The block is built in IHP SG13G2 as two hardened levels, the lane
partition `dsc_lane`, placed four times, and the top `dsc_top`, with 14 SRAM
macros in all. It comes in two grades: 115.2 MHz (`clk_core` at 8.680 ns,
releases 1.0 to 1.3) and 125 MHz (8.000 ns, release 1.4, in release 1.0's
outline and pins). A low-power revision of the 115.2 MHz grade, with clock gates
on its idle register groups, is under way as release 1.5. Release 1.2 rounds the pixel counts to the nearest count, with
the scaled count kept in quarter counts, as an ECO on the routed top of release
1.0, and release 1.3 hands that layout off with timing views of both modes, the
reset pins' bound in the views, and coupled parasitics.

![Routed top](doc/images/dsc_top_routed.png)

*The routed top of the 115.2 MHz grade, 2,062 x 3,799 um, drawn by `make picture-top`.*

## Targets and results

The 115.2 MHz figures are release 1.3's, with the ECO'd top of releases 1.2 and
1.3 as the top. The full table, the run it comes from and its excerpts are
in [*Mistletoe-DSC release history*](doc/release_history.rst), section Release 1.3.
The 125 MHz figures come from the clean run of release 1.4 (commit 3956d99), in run
record *Release 1.4, part 2: the 125 MHz grade routed, signed off and handed off*.

| target | goal | 115.2 MHz lane | 115.2 MHz top | 125 MHz lane | 125 MHz top |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| die area (um2) | <= 1,356,000 / 7,850,000 | 1,354,032 | 7,833,636 | 1,354,032 | 7,833,636 |
| setup slack, func, slow | >= 0 ns at the period | +1.019 ns | +0.546 ns | +0.634 ns | +0.475 ns |
| hold slack, func, fast | >= 0 ns | +0.096 ns | +0.130 ns | +0.122 ns | +0.148 ns |
| setup / hold slack, shift | >= 0 ns at 40 ns | +4.142 / +0.096 ns | +17.486 / +0.142 ns | +3.445 / +0.122 ns | +17.169 / +0.078 ns |
| insertion delay / skew (flat, slow) | <= 5.1 / 0.7 ns | 1.728 / 0.106 ns | 3.133 / 0.146 ns | 1.686 / 0.073 ns | 3.135 / 0.380 ns |
| SRAM clock offsets (flat, slow) | <= 1.2 ns | 1.065 to 1.074 ns | 1.105 to 1.107 ns | 1.051 to 1.073 ns | 0.996 to 1.002 ns |
| hold buffers | < 10% of cell area | 0.25% | 1.74% | 0.25% | 2.15% |
| static IR drop per rail | 1.5% a level | 0.027% | 0.036% | 0.029% | 0.039% |
| throughput (bench) | >= 4.0 events a cycle | 4.000 | 4.000 | 4.000 | 4.000 |
| event latency margin (bench) | >= 0 cycles | 3 | 3 | 3 | 3 |
| first pixel word after the last counter write | <= 48 cycles | 38 | 38 | 38 | 38 |
| mean pixel-count error (bench) | at most 500 thousandths either way | | +145 | +145 | +145 |
| equivalence | netlist to RTL | proved | `equiv` proved; `rtl` with 177 of 6,224 points on random runs | proved | `equiv` proved; `rtl` with 167 of 1,732 registers on random runs |
| mutants caught (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | 29 of 30 / 18 of 20 | 30 of 30 / 20 of 20 | 29 of 30 / 18 of 20 |
| RTL lines / branches covered | 90% / 90% | 100% / 99.3% | 99.5% / 99.4% | 100% / 99.3% | 99.5% / 99.4% |
| scan shift, reset X check | every chain, no unknown control output | pass | 20 chains, XPROP PASS | pass | 20 chains, XPROP PASS |
| hand-off views against flat timing | within 0.015 ns | | 0.010 ns a port group (1.3), 0.008 ns a port (1.4's views) | | 0.009 ns a port |

## Status

Release 1.4 is commit b18d442, and both grades build from it. The 125 MHz
grade's lane and top each gave SIGNOFF PASS in the clean run of commit 3956d99
and in their release runs (`signoff run --release`) at b18d442 on that build,
with nothing open, and the grade's hand-off passes the integrator's check port
by port. In the same run the 115.2 MHz grade's lane, release 1.0's top and the
ECO'd top gave SIGNOFF PASS with release 1.3's figures; its layout is release
1.3's (commit 3b552b3), and its hand-off views gain the pin-wire corrections of
release 1.4. Each release's commit, runs and
rebuild steps are in [*Mistletoe-DSC release history*](doc/release_history.rst).
The weaknesses that stay open are listed in [*Mistletoe-DSC integration
notes*](doc/integration.rst), section Known weaknesses.

The low-power revision (release 1.5) is open. Both levels are routed with no
router marker, and sign-off's power on the workload is 13.03 mW for the lane
(goal 15.97, release 1.3: 18.80) and 55.49 mW for the top with four revised lanes
(goal 68.75, release 1.3: 80.89). Both revision configurations gave SIGNOFF PASS
on a build made from empty at commit 77a415a, which recorded their figures; the
project's own checks on them, the hand-off and the release remain. The figures
are in run record *Release 1.5, part 1: the low-power revision through routing*.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for the
pictures, the integrator's check and the GDS merge, Verilator, and the sign-off
command `signoff`, which judges every level. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step each one runs,
are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a
folder elsewhere.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants under sign-off at both levels, on the ECO's patched copy and on the two configurations of the 125 MHz grade and of the low-power revision, beside synthesis, the lane's placement with its floorplan check and that check's bad cases, the early sign-off of both levels, equivalence of the placed lane, the reset X check's bad cases, the hand-off views of release 1.3 with the integrator's check and its bad cases, and the scan shift through every chain with its bad cases (16 to 21 minutes on 15 cores in a clean clone, 21 minutes at commit ca6e218; over its aim of 20 in two runs of five) |
| `make layout` | both levels of release 1.0 to routed database, GDS and timing views |
| `make layout-eco` | release 1.2's ECO on release 1.0's routed top, from the patched copy to GDS |
| `make layout-125` | both levels of the 125 MHz grade to GDS |
| `make synth-125 route-lane-125 route-top-125` | the 125 MHz grade synthesized and laid out through global route (`make groups-125`, `early-lane-125`, `early-top-125`, `picture-125`, `xprop-125` and `scan-shift-125` report on it) |
| `make layout-lp power-lane-lp power-top-lp` | both levels of the low-power revision to GDS, and sign-off's power of each (`make duty-table`, `gates-lp`, `groups-lp`, `xprop-lp` and `scan-shift-lp` report on it) |
| `make signoff` | the lane, release 1.0's top, the ECO'd top and both levels of the 125 MHz grade from a clean checkout to GDS, their whole sign-off, and the project's target, scan shift and reset X checks on every top |
| `make handoff` | the hand-off views of release 1.3 under `build/handoff/` and of the 125 MHz grade under `build/handoff_125/`, each with a manifest |
| `make check-handoff` | each grade's top views of both modes under a chip wrapper, against flat timing port by port within 0.015 ns, and its abstract against release 1.0's |
| `make capacitance-report` | the hand-off capacitance totals beside sign-off's extraction, after `make signoff` |

Outputs go under `build/`. The specification, the ports and registers, the
integration notes, the review table and the release history are in `doc/`.
