# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells. A 1 GHz grade of the same RTL, `wbm_1g`, takes the base's place in the chip floorplan with the same outline, macros, pins and port order.

![wbm routed, standard cells coloured by unit, spare cells in black, macros and the reserved M7 tracks](runs/routed.png)

## Targets and results

Release 3.0 is commit da3e48b, whose flow and scripts are those of 4f998bf. It ships four configurations: the base with spare cells, the flush priority (the late change) as a functional ECO with new cells, the same change as a metal-only ECO on the base's spares, and the 1 GHz grade. Each column gives the figures of one `make signoff` from a clean clone of 4f998bf, the release run, which built and signed off all four configurations from the RTL. The commits after 4f998bf change nothing that `make signoff` reads to build, and the final databases of the three 850 MHz configurations are those of release 2.0, byte for byte. `runs/releases.rst` names the report behind each figure and keeps the release history.

| target | limit | base `wbm` (make signoff, clean clone of 4f998bf) | functional ECO `wbm_eco` (same run) | metal-only ECO `wbm_eco_metal` (same run) | 1 GHz grade `wbm_1g` (same run) |
|---|---|---|---|---|---|
| core_clk period | 1.176 ns, 1.000 ns for the grade | 1.176 ns | 1.176 ns | 1.176 ns | 1.000 ns |
| sign-off verdict | SIGNOFF PASS | PASS, 28 passed, and `lock` passed alone (see below) | PASS, 29 passed, and `lock` passed alone | PASS, 30 passed | PASS, 30 passed |
| write-data beats and completions per 1,000 cycles | 1000 each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 |
| last write response to completion, no contention | 12 cycles | 10 | 10 | 10 | 10 |
| placed cells | about 50,000 | 53,034, of which 687 spare (1.3%) | 53,086 (52 added, 1 of them a flop) | 53,034 (none added, removed, resized or moved) | 53,567, with 697 spare cells at placement (1.42%) |
| die area | 31,700 um2 | 31,639 um2 | 31,639 um2 | 31,639 um2 | 31,639 um2 (`frozen` outline) |
| setup at SS, extracted, `func` and `shift` | 0 ps | +30.6 ps and +1,306.0 ps | +29.3 ps and +1,289.8 ps | +28.9 ps and +1,288.9 ps | +7.4 ps and +1,459.1 ps |
| hold at FF, TT and SS, extracted | 0 ps | +2.7, +16.9 and +24.2 ps | +2.7, +16.9 and +24.2 ps | +2.7, +16.9 and +24.2 ps | +3.5, +9.3 and +8.6 ps |
| grant loop in one cycle, 40 ps kept | 40 ps | +74.3 ps at SS | +46.8 ps at SS through the new masks | +53.8 ps at SS through the spares | +52.8 ps at SS (after 175 threshold swaps on the loop) |
| static IR drop per rail, workload activity | 3% | 2.90% on VSS, 2.87% on VDD | 2.90% (worst rail) | 2.90% (worst rail) | 2.54% on VSS, 2.49% on VDD (1 GHz macro figures) |
| power on the bench's workload | none set | 68.6 mW at TT, 54.2 mW in the macros | 68.6 mW at TT, 54.2 mW in the macros | 68.6 mW at TT, 54.2 mW in the macros | 80.5 mW at TT, 63.6 mW in the macros |
| leakage of the cells | none set | 1.44 mW at TT | 1.44 mW at TT | 1.44 mW at TT | 1.45 mW at TT; the standard cells 30.4 uW at TT and 270.1 uW at SS (`make leakage-vt`) |
| SLVT share of the cells | at most 25% | 324 of 53,034 (0.61%) | 373 of 53,086 (0.70%) | 324 of 53,034 (0.61%) | 910 of 53,567 (1.70%), LVT 8,733 (16.30%) |
| clock pin slew at TT | 60 ps | 56.0 ps over 9,597 pins | 56.0 ps | 56.0 ps | 34.0 ps |
| registers on port paths within 5% of the mean clock arrival | 58.8 ps | 52.8 ps at SS | 52.7 ps at SS | 52.7 ps at SS | 32.9 ps at SS (50 ps allowed at 1 GHz) |
| clock skew | none set | 126.1 ps | 126.1 ps | 126.1 ps | 111.8 ps |
| clock insertion (own check) | none set | 450.3 ps mean at SS, 245.7 ps at FF | 450.3 ps mean at SS, 245.7 ps at FF | 450.3 ps mean at SS, 245.7 ps at FF | 417.9 ps mean at SS, 225.7 ps at FF |
| worst slew | Liberty and SDC | 0.278 ns at SS | 0.278 ns at SS | 0.278 ns at SS | 0.307 ns at SS |
| scan chains (own check) | shift through every chain | 8 chains, all shift | 8 chains, all shift | 8 chains, all shift | 8 chains, all shift |
| layers that differ from the base | M7 to M9 frozen | - | not judged (new cells) | V1 to V5 and M2 to M6 only | all (own build); outline, pins, pin order and ports held to the base by `frozen` |

The clock insertion, SLVT share and scan shift are the project's own checks (`make checks`), the grant loop is the flow's own timing report, and the rest are sign-off's. Timing and power of paths through the macros are estimates, since the macros have only typical views (derated 10% in the SDC). The skew is sign-off's figure. OpenROAD's `report_clock_skew` gives 310.1 ps at SS and 166.2 ps at FF, but on a path that ends at a clock gate's enable, not between flops that exchange data. A dash is a figure that no run has measured for that configuration. The grade's LVT count and cell leakage by threshold come from `make leakage-vt` on the same database at 22b55ab, and the IR drop by rail from the hand-off folders (`runs/releases.rst`, section "Release 3.0").

## Status

Release 3.0 is signed off: all four configurations ended `SIGNOFF PASS` in one `make signoff` from a clean clone of 4f998bf, with an empty build folder and `HOME`, in 5 h 1 min, and every own check passed. The clone had no locked limits beside it at the start, so `lock` had nothing to compare in the base's and the functional ECO's sign-offs. `signoff run --only lock` of both then passed in the same clone. The final databases equal release 2.0's for the three 850 MHz configurations and the grade's sign-off build at 22b55ab (`runs/releases.rst`, section "Release 3.0").

DRC covers every window of all four configurations (`make drc-cover`, `runs/drc-windows.rst`). The grade's 336 windows are each checked by one of its own 33 runs, and every run passed.

The four hand-off folders build: `make handoff`, `make handoff-eco` and `make handoff-eco-metal` on release 2.0's databases at 89b4941, and `make handoff-1g` at eeed98a, now that our split of the IR drop crosses the flat stretches of a rail between terminals held at one voltage. A trial binding of the flush priority on the grade's spare cells misses setup at SS by 87.4 ps on the grant loop through the spare masks, so the change cannot be made on the grade as a metal-only edit (`runs/grade-1g.rst`).

Release 2.0 rebuilds from its commit (`git checkout 0e53430`, then `make signoff` from an empty build folder).

Open, in `signoff/pending`: nothing.

Weaknesses that no limit covers:

* The spare cells are 1.3% of the cells, where the planning estimate was near 3%, because the field is sized from the functional ECO's own edit (`runs/spares.rst`).
* The flush priority bound to the 1 GHz grade's spares misses setup by 87.4 ps at SS: the spare chain takes 261 ps of the loop. A functional ECO of the grade was not tried.
* The SLVT spares on the grant loop leak about 24 uW at SS (placed estimate).
* In the 850 MHz configurations the M5 straps over the two-port macros stand 5.4 um apart, and the drop at their entry is 10.6 mV. The 1 GHz grade has them at 4.18 um.
* Clocking the clock gates later, which would give the paths that end at their enables more margin, was not tried.
* The drc seeds of every configuration were chosen by a script outside the repository that predicts the check's draw of windows. The coverage rests on the finished runs, and the seed lists are committed.
* The metal-only stage does not check that a router patch it drops was not needed by a new route (none was in release 2.0). The functional ECO keeps router patches on 109 untouched nets, none near a new route, and gives their own wire back only to the nets in the router's markers (`runs/eco-routed.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`), the grant arbiter's functional form in `rtl/functional/`, simulation models of the macros in `rtl/models/` |
| `tb/` | the self-checking testbench and its thirteen runs (`tb/runs.list`), twelve of which sign-off takes (`design.json`) |
| `model/` | the transaction-level reference model with its log checker, and the Murphi models of the ordering rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, the release history (`runs/releases.rst`) and the records of the runs that decided something |
| `tests/cases/` | inputs written for the project's own checks, good and bad |

## Tools

The project needs the tools of the machine image: `signoff` (the sign-off command, version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`. The model tests need `pytest`, which `.ci/run` installs, and the hand-off's IR split needs NumPy, which the image's `python3` has.

## Commands

The test command, which `.ci/run` calls on every landing:

    make ci

It runs `signoff run signoff/wbm.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with spare cells, scan stitching and placed repair, the floorplan, scan and spare-cell check with its bad-input tests, `signoff run --early` on the placed database, the 1 GHz grade's synthesis and `signoff run signoff/wbm_1g.toml --early` on its netlist, and the self-tests of the trace comparison, the ECO route guard, the drc coverage map and the IR split's walk. On commit 1bd74ae, `.ci/run` from a clean clone with an empty `HOME` passed in 13 min 10 s.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run on the RTL under Verilator |
| `make trace` | every bench run on the restructured and the functional grant loop, comparing all outputs in every cycle |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make flow-ci` | synthesis, floorplan, power grid, global placement, spare cells, scan, placement |
| `make route`, `make route-repair`, `make gds`, `make views` | clock tree and routing, the last repair on the routed database (threshold swaps only, with hold at SS judged again at the slow corner alone), GDS, and the views |
| `make handoff` | the base's hand-off folder `build/handoff/base` (`doc/handoff.rst` lists its files), with the IR drop on the workload's activity from the bench's run on the final netlist |
| `make eco-rtl`, `make eco-sim`, `make eco-trace`, `make eco-synth` | the late change (flush priority): the patches in `eco/` applied to a copy under `build/eco`, its bench runs, its trace comparison and its synthesis |
| `make eco`, `make check-eco`, `make eco-gds` | the late change as an edit of the base's final database (`flow/eco.tcl`), its budget check against the base, and its GDS |
| `make eco-checks`, `make signoff-eco` | the own checks on the ECO database and patched RTL, and those followed by `signoff run signoff/wbm_eco.toml` |
| `make eco-views`, `make handoff-eco` | the functional ECO's views, and its hand-off folder `build/handoff/eco` |
| `make eco-metal`, `make eco-metal-gds`, `make eco-metal-checks`, `make signoff-eco-metal` | the metal-only revision (`flow/eco_metal.tcl`, each new cell bound to the nearest free spare of its cell within 15 um and only M2 to M6 routed again), its GDS, its own checks, and those followed by `signoff run signoff/wbm_eco_metal.toml` |
| `make eco-metal-views`, `make handoff-eco-metal` | the metal-only revision's views, and its hand-off folder `build/handoff/eco_metal` |
| `make signoff` | the whole rebuild to GDS and the base's sign-off with the project's own checks (beside the functional ECO's route, into `build/signoff/base.log`), then both ECO revisions built on the base's final database and signed off alike, then the 1 GHz grade (`make signoff-1g`), so that no two detailed routes run at once. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `ROUTE_ITERATIONS=0` stops the detailed route after its first iteration |
| `make GRADE=1g TARGET` | any flow target for the 1 GHz grade, built in `build/flow_1g` from `flow/settings_1g.tcl` |
| `make signoff-1g`, `make handoff-1g` | the grade's build, own checks and `signoff run signoff/wbm_1g.toml`, and its hand-off folder `build/handoff/1g` with the workload at 1.000 ns |
| `make drc-cover` | after `make signoff`, the drc check of each configuration at every seed of `signoff/drc_seeds`, one run at a time, and the coverage map of each (`build/drc/CONFIG/coverage.txt`), about 8 minutes a seed |
| `make leakage-vt` | cells and leakage by threshold at TT and SS (`GRADE=1g` for the grade) |
| `make checks` | the own checks on the final database: four-state reset run, scan shift through every chain, SLVT share, utilization, clock insertion delay, skew and port-register skew |
| `make layout-image` | the picture of the routed layout |

`build/` is a link to a folder under `/var/cache`, made by hand, so that every checkout starts from an empty build.
