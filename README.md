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

Release 1.7 holds four forms, all in release 1.0's outline and pins: the
115.2 MHz grade (`clk_core` at 8.680 ns, whose top carries release 1.2's
rounding ECO), the 125 MHz grade (8.000 ns), the low-power revision of the
115.2 MHz grade, with clock gates on its idle register groups, and the
revision's spare-cell base, laid out with clusters of spare cells for metal-only
ECOs. In release 1.7 the AHB slave sees the core reset through a synchroniser of
its pin on `hclk`, and every form's top is laid out again.

![Routed top](doc/images/dsc_top_routed.png)

*The routed top of the 115.2 MHz grade before its rounding ECO, 2,062 x 3,799 um, drawn by `make picture-top`.*

## Targets and results

Every column comes from the clean run of commit 66757ce, whose recorded figures
equal those of release 1.7's clean run (commit bd06ee6). The lanes did not
change, and their figures equal their releases'. The release
history gives the run, its excerpts and the figures of earlier releases.

| target | goal | 115.2 lane | 115.2 top | 125 lane | 125 top | LP lane | LP top | SB lane | SB top |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| power on the workload (mW) | LP, SB: 15.97 / 68.75 | 18.80 | 80.82 | 20.03 | 86.17 | 12.56 | 53.60 | 12.89 | 55.99 |
| setup slack, func, slow (ns) | >= 0 | +1.019 | +0.725 | +0.634 | +0.295 | +0.994 | +1.027 | +1.112 | +1.095 |
| hold slack, fast, both modes (ns) | >= 0 | +0.096 | +0.137 | +0.122 | +0.068 | +0.124 | +0.101 | +0.097 | +0.096 |
| insertion / skew, flat, slow (ns) | <= 5.1 / 0.7 | 1.728 / 0.106 | 3.099 / 0.213 | 1.686 / 0.073 | 3.302 / 0.320 | 1.745 / 0.087 | 3.224 / 0.399 | 1.690 / 0.078 | 3.196 / 0.415 |
| SRAM clock offsets, flat, slow (ns) | <= 1.2 | 1.065-1.074 | 1.105-1.107 | 1.051-1.073 | 1.070-1.073 | 1.061-1.088 | 0.997-1.006 | 1.055-1.080 | 1.038-1.044 |
| hold buffers (% of cell area) | < 10 | 0.25 | 2.00 | 0.25 | 2.20 | 0.36 | 2.71 | 0.50 | 3.87 |
| static IR drop a rail (%) | <= 1.5 | 0.027 | 0.035 | 0.029 | 0.045 | 0.023 | 0.041 | 0.026 | 0.037 |
| lane utilisation (%) | 52 +- 1 | 52.01 | | 52.09 | | 49.97, a listed miss | | 49.97, a listed miss (50.40 with spares) | |
| spare clusters, reach (um) | about 200 | | | | | | | 26, 180.1 | 51, 188.4 |
| bench: events a cycle, latency, margin, error | 4.0, <= 48, >= 0, +-500 | 4.000, 38, 3 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 | 4.000, 38, 3, +145 |
| mutants caught (all / control) | 85% / 70% | 30 / 20 | 29 / 18 | 30 / 20 | 29 / 18 | 30 / 18 | 29 / 19 | 30 / 18 | 29 / 19 |
| lines / branches covered (%) | 90 / 90 | 100 / 99.3 | 99.5 / 99.4 | 100 / 99.3 | 99.5 / 99.4 | 100 / 99.3 | 99.5 / 99.4 | 100 / 99.3 | 99.5 / 99.4 |
| scan shift, reset X check | every chain, no unknown output | 4 chains | 20 chains, pass | 4 chains | 20 chains, pass | 4 chains | 20 chains, pass | 4 chains | 20 chains, pass |
| hand-off against flat timing (ns) | within 0.015 | | 0.006 | | 0.011 | | 0.009 | | 0.010 |

## Status

Release 1.7 is commit e85ed7a, and all four forms build from it. The 115.2 MHz
and 125 MHz grades are signed off. The low-power revision and the spare-cell base
are not signed off: their lane's utilisation is 49.97%, against the plan's band
of 52 +- 1%, and this miss stands in `signoff/pending`, a row for each form
(`floorplan_lp`, `floorplan_spare`) with its figure and cause. The floorplan
check and the floorplan targets report it as MISS at that figure; an item that
fails and is not listed, a listed figure that moves and a listed item that meets
its limit still fail. Release 1.0's outline is kept and no logic is added to
reach a size. In the clean run of commit 66757ce, `make -j3 signoff` gave SIGNOFF
PASS for all nine configurations (the 115.2 MHz lane, its top without the
rounding change, the ECO'd top and both levels of the 125 MHz grade, the
low-power revision and the spare-cell base) and exited 0 in 50 min 15 s, with
that miss shown as MISS. With the miss read from `signoff/pending` (commit
5a85d8b), the revision's and the base's project checks on that build exit 0 with
the same MISS lines (run record 23). On the clean build of release 1.7's inputs (commit bd06ee6),
`signoff run --release` gave SIGNOFF PASS with nothing open for the four
released tops; it was not repeated at 66757ce, whose layouts are the same. Every form's hand-off passes the
integrator's check port by port. The project's test `make ahb-reset` drives
accesses against core resets at 800 phases and checks that the slave's
cross-domain terms change at `hclk` edges alone, and it fails on copies of the
slave with release 1.6's terms put back. Sign-off's crossing check does not judge reset-domain crossings, so it
passes release 1.6's slave too, and this test stands in for it. In the base's top, spare cells are 5.5% of all cells, half a point over the plan.
The base's new top has had no metal-only trial. The top's trial change,
`eco/metal/trial_top.tcl`, names nets of release 1.6's layout and runs at commit
c178e48 (`make layout-top-trial signoff-top-trial`). The other weaknesses that
stay open are in [*Mistletoe-DSC integration notes*](doc/integration.rst),
section Known weaknesses, and each release's commit, runs and rebuild steps in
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
| `make ci` | the test command: bench, coverage and mutants under sign-off for every configuration, the mutants of the 125 MHz top and the base left to `make signoff` while their RTL and bench equal the ECO'd top's and the revision's, beside synthesis, the early sign-off, equivalence, the AHB core-reset test, the hand-off check of the 115.2 MHz grade and the scan shift and reset X checks, each with its bad cases, and the bad lists of listed misses (25 steps, 7 min 38 s in a clean clone of 9cbe052) |
| `make layout`, `layout-eco`, `layout-125`, `layout-lp`, `layout-spare` | the 115.2 MHz lane and its top without the rounding change, the rounding ECO on that top, the 125 MHz grade, the low-power revision and the spare-cell base, each to GDS |
| `make signoff` | all nine configurations from a clean checkout to GDS, their whole sign-off (three side by side under `make -j3`), and the project's target, floorplan, scan shift and reset X checks on every top, with the spare report of the base; it exits 0 only when every check passes or gives a MISS listed in `signoff/pending` |
| `make handoff` | the hand-off views of release 1.7's four forms under `build/handoff/`, `handoff_125/`, `handoff_lp/` and `handoff_spare/`, each with a manifest |
| `make check-handoff` | each form's top views of both modes under a chip wrapper, against flat timing port by port within 0.015 ns, and its abstract against release 1.0's |
| `make duty-table`, `full-rate` | the revision's register groups' enable duty, and its power at an event on every cycle, an estimate |
| `make spares`, `layout-trial`, `signoff-trial` | the base's spare clusters, and the metal-only stage's trial on the lane with its sign-off |
| `make ahb-reset`, `test-ahb-reset` | AHB accesses against core resets on the RTL, and the same bench on two copies of the slave with an asynchronous term put back, which it must fail |

Outputs go under `build/`. The specification, the ports and registers, the
integration notes, the review table and the release history are in `doc/`.
