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
macros in all.

Four forms are released, all in release 1.0's outline and pins: the 115.2 MHz
grade (`clk_core` at 8.680 ns, release 1.3, whose top carries release 1.2's
rounding ECO), the 125 MHz grade (8.000 ns, release 1.4), the low-power
revision of the 115.2 MHz grade, with clock gates on its idle register groups
(release 1.5), and the revision's spare-cell base, laid out again with clusters
of spare cells for metal-only ECOs (release 1.6).

![Routed top](doc/images/dsc_top_routed.png)

*The routed top of the 115.2 MHz grade, 2,062 x 3,799 um, drawn by `make picture-top`.*

## Targets and results

Each column comes from its release's clean run: release 1.3 (115.2 MHz, the ECO'd
top), release 1.4 (125 MHz, commit 3956d99), release 1.5 (low power, LP, commit
8c05270) and release 1.6 (spare-cell base, SB, commit a56b4ec, repeated at c178e48). The release
history gives each run, its excerpts and the rows that left this table.

| target | goal | 115.2 lane | 115.2 top | 125 lane | 125 top | LP lane | LP top | SB lane | SB top |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| power on the workload (mW) | LP, SB: 15.97 / 68.75 | 18.80 | 80.89 | 20.03 | 86.30 | 12.56 | 53.61 | 12.89 | 55.99 |
| setup slack, func, slow (ns) | >= 0 | +1.019 | +0.546 | +0.634 | +0.475 | +0.994 | +0.919 | +1.112 | +1.236 |
| hold slack, fast, both modes (ns) | >= 0 | +0.096 | +0.130 | +0.122 | +0.078 | +0.124 | +0.055 | +0.097 | +0.088 |
| insertion / skew, flat, slow (ns) | <= 5.1 / 0.7 | 1.728 / 0.106 | 3.133 / 0.146 | 1.686 / 0.073 | 3.135 / 0.380 | 1.745 / 0.087 | 3.289 / 0.333 | 1.690 / 0.078 | 2.979 / 0.410 |
| SRAM clock offsets, flat, slow (ns) | <= 1.2 | 1.065-1.074 | 1.105-1.107 | 1.051-1.073 | 0.996-1.002 | 1.061-1.088 | 0.977-1.053 | 1.055-1.080 | 1.005-1.008 |
| hold buffers (% of cell area) | < 10 | 0.25 | 1.74 | 0.25 | 2.15 | 0.36 | 2.58 | 0.50 | 3.01 |
| static IR drop a rail (%) | <= 1.5 | 0.027 | 0.036 | 0.029 | 0.039 | 0.023 | 0.036 | 0.026 | 0.033 |
| lane utilisation (%) | 52 +- 1 | 52.01 | | 52.09 | | 49.97, a miss | | 49.97, a miss (50.4 with spares) | |
| spare clusters, reach (um) | about 200 | | | | | | | 26, 180.1 | 51, 194.0 |
| bench: events a cycle, latency, margin, error | 4.0, <= 48, >= 0, +-500 | 4.000, 38, 3 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 |
| mutants caught (all / control) | 85% / 70% | 30 / 20 | 29 / 18 | 30 / 20 | 29 / 18 | 30 / 18 | 29 / 19 | 30 / 18 | 29 / 19 |
| lines / branches covered (%) | 90 / 90 | 100 / 99.3 | 99.5 / 99.4 | 100 / 99.3 | 99.5 / 99.4 | 100 / 99.3 | 99.5 / 99.4 | 100 / 99.3 | 99.5 / 99.4 |
| scan shift, reset X check | every chain, no unknown output | 4 chains | 20 chains, pass | 4 chains | 20 chains, pass | 4 chains | 20 chains, pass | 4 chains | 20 chains, pass |
| hand-off against flat timing (ns) | within 0.015 | | 0.008 | | 0.009 | | 0.010 | | 0.008 |

## Status

Release 1.6 is commit c178e48, and all four forms build from it. In its
clean run, `make -j3 signoff` gave SIGNOFF PASS for all nine configurations (the
115.2 MHz lane, release 1.0's top, the ECO'd top and both levels of the 125 MHz
grade, the low-power revision and the spare-cell base), each passing `record`
on the figures recorded in the clean run of commit a56b4ec, and on that build
`signoff run --release` gave SIGNOFF PASS with nothing open for both base
configurations. The base's hand-off passes the integrator's check port by port,
and a logic-neutral trial of its metal-only stage at each level passed the
sign-off checks that a metal change can move, with its SRAM offsets equal to the
base's. The one listed miss of the revision and the base is the lane's utilisation
of 49.97% against the plan's band of 52 +- 1%, on which `make signoff` ends after
every check has run. The top's spare cells are 5.5% of its cells, half a point
over the plan. The other weaknesses that stay open are in
[*Mistletoe-DSC integration notes*](doc/integration.rst), section Known weaknesses,
and each release's commit, runs and rebuild steps in
[*Mistletoe-DSC release history*](doc/release_history.rst).

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for the
pictures, the integrator's check and the GDS merge, Verilator, and the sign-off
command `signoff`, which judges every level. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step each one runs,
are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a
folder elsewhere.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants under sign-off for every configuration, the mutants of the 125 MHz top and the base left to `make signoff` while their RTL and bench equal the ECO'd top's and the revision's, beside synthesis, the early sign-off, equivalence, the hand-off check of release 1.3 and the scan shift and reset X checks with their bad cases (22 steps, 18 min 33 s in a clean clone of de67ebc) |
| `make layout`, `layout-eco`, `layout-125`, `layout-lp`, `layout-spare` | release 1.0's levels, release 1.2's ECO on its top, the 125 MHz grade, the low-power revision and the spare-cell base, each to GDS |
| `make signoff` | all nine configurations from a clean checkout to GDS, their whole sign-off (three side by side under `make -j3`), and the project's target, floorplan, scan shift and reset X checks on every top, with the spare report of the base |
| `make handoff` | the hand-off views of releases 1.3 to 1.6 under `build/handoff/`, `handoff_125/`, `handoff_lp/` and `handoff_spare/`, each with a manifest |
| `make check-handoff` | each release's top views of both modes under a chip wrapper, against flat timing port by port within 0.015 ns, and its abstract against release 1.0's |
| `make duty-table`, `full-rate` | the revision's register groups' enable duty, and its power at an event on every cycle, an estimate |
| `make spares`, `layout-trial`, `signoff-trial` | the base's spare clusters, and the metal-only stage's trial on each level with its sign-off |

Outputs go under `build/`. The specification, the ports and registers, the
integration notes, the review table and the release history are in `doc/`.
