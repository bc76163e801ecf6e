# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells.

![wbm routed, standard cells coloured by unit, spare cells in black, macros and the reserved M7 tracks](runs/routed.png)

## Release 2.0

Release 2.0 is commit 0e53430. Its flow and scripts are those of 2f9a5a7, from which the release run below was made, and the commits after 2f9a5a7 change only documents, `runs/` (the metal-only revision's recorded figures among them), `signoff/pending` and a reader of drc windows. It gives the base spare cells and ships three configurations, each with its hand-off folder (`make handoff`, `make handoff-eco`, `make handoff-eco-metal`):

* **Base (`wbm`)**, with 687 spare cells in 65 clusters (`runs/spares.rst`).
* **Functional ECO (`wbm_eco`)**, the flush priority (the late change) as new cells on the routed base.
* **Metal-only ECO (`wbm_eco_metal`)**, the same edit bound to the base's spares, with every cell, place and fill of the base kept and only M2 to M6 and the vias V1 to V5 changed (`runs/eco-metal.rst`).

**All three configurations of release 2.0 end SIGNOFF PASS**, the metal-only one in a second sign-off run in the same clone. One `make signoff` from a clean clone of 2f9a5a7, with an empty build folder and `HOME`, built all three from the RTL and ran every sign-off and own check, in 197 min (with other runs on the machine). It signed off the base and the functional ECO. For the metal-only revision every check passed except `record`, because `runs/signoff.csv` had no row for it yet. `signoff run signoff/wbm_eco_metal.toml --record` in the same clone then wrote the rows and ended `SIGNOFF PASS wbm_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and the rows are committed.

* The base with spare cells: `SIGNOFF PASS wbm: 29 passed`, every own check passing. Setup +30.6 ps and hold +2.7 ps, 324 SLVT cells of 53,034, the same figures as the earlier stage-by-stage build at 45b3bcf (`runs/signoff.csv`).
* The functional ECO: `SIGNOFF PASS wbm_eco: 30 passed`, every own check passing. Setup +29.3 ps and hold +2.7 ps, 52 instances added (1 flop), none resized, moved or removed.
* The metal-only revision: `SIGNOFF FAIL wbm_eco_metal (not signed off): 29 passed; failed: record` in the make signoff, with every other check and every own check passing, then `SIGNOFF PASS wbm_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` with `--record`. Setup +28.9 ps and hold +2.7 ps, no cell added, removed, resized or moved, `frozen` holding the base layers, clock tree, pins, outline and M7 to M9.
* The three hand-off folders were built by `make handoff`, `make handoff-eco` and `make handoff-eco-metal` in a stage-by-stage build of the same scripts (89b4941). Each holds every file that `doc/handoff.rst` lists, and the IR reports read 2.87% on VDD and 2.90% on VSS on the workload's activity.

The metal-only revision's earlier routing markers (four, on M2 between `net4319` and `net4630`) came from a patch that the router added to `net4319`. The stage's comparison of untouched nets did not see patches, so that net kept the router's wire. Since 89b4941 the stage gives every untouched net its own wire back (`runs/eco-metal.rst`, section "The markers' cause").

`signoff/pending` lists what is open.

Sources: every verdict and the base and functional ECO columns come from the sign-off reports (`build/signoff/full`, `build/signoff/eco`, `build/signoff/eco_metal`) and own checks of the clean-clone run at 2f9a5a7, with the base's grant loop, power split and threshold counts from the flow reports of the identical stage-by-stage build at 45b3bcf. The functional ECO's masks path is from that run's `eco_mask_paths.txt`, and the metal-only verdict from its `--record` run (`build/signoff/eco_metal_record`). The metal-only column's grant loop and changed layers are from the stage-by-stage build at 89b4941, whose database is identical to the clean-clone run's (same SHA-256). A dash is a figure that no run of this release has measured for that revision.

| target | limit | base `wbm` (clean clone of 2f9a5a7) | functional ECO `wbm_eco` (clean clone of 2f9a5a7) | metal-only `wbm_eco_metal` (clean clone of 2f9a5a7) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 29 passed (with `--record`, after `failed: record` in the make signoff, every other check passing) |
| write-data beats and completions per 1,000 cycles | 1000 each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 |
| last write response to completion, no contention | 12 cycles | 10 | 10 | 10 |
| placed cells | about 50,000 | 53,034, of which 687 spare cells (1.3%) | 53,086 (52 instances added, 1 of them a flop; none resized, moved or removed) | 53,034 (no cell added, removed, resized or moved) |
| die area | 31,700 um2 | 31,639 um2, outline unchanged | the same | the same (`frozen` outline) |
| setup, SS, extracted, `func` and `shift` | 0 ps | +30.6 ps in `func`, +1,306.0 ps in `shift` | +29.3 ps in `func`, +1,289.8 ps in `shift` | +28.9 ps in `func`, +1,288.9 ps in `shift` |
| hold, FF, TT and SS, extracted | 0 ps | +2.7 ps at FF, +16.9 ps at TT, +24.2 ps at SS | +2.7 ps at FF, +16.9 ps at TT, +24.2 ps at SS | +2.7 ps at FF, +16.9 ps at TT, +24.2 ps at SS |
| grant loop in one cycle, 40 ps kept | 40 ps | +74.3 ps at SS (`final_worst.txt`, after 24 threshold swaps on the loop) | +46.8 ps at SS through the new masks (`eco_mask_paths.txt`) | +53.8 ps at SS through the spares (`u_gate.eligible[180]` to `u_gate.u_grant_arb.grant_index[2]`, `eco_metal_mask_paths.txt`) |
| static IR drop per rail, workload activity | 3% | 2.90% on VSS, 2.87% on VDD | 2.90% (sign-off's worst rail) | 2.90% (sign-off's worst rail) |
| power on the bench's workload | none set | 68.6 mW at TT, 54.2 mW in the macros (typical-only views) | 68.6 mW at TT, 54.2 mW in the macros | 68.6 mW at TT, 54.2 mW in the macros |
| leakage of the cells | none set | 1.44 mW at TT (sign-off's power check) | 1.44 mW at TT | 1.44 mW at TT |
| threshold voltages of the cells | SLVT at most 25% | SLVT 324 (0.61%), LVT 7,924 (14.94%), RVT 44,786 | SLVT 373 of 53,086 (0.70%) | SLVT 324 of 53,034 (0.61%), the used spares among them |
| clock pin slew at TT | 60 ps | 56.0 ps over 9,597 pins | 56.0 ps | 56.0 ps |
| registers on port paths within 5% of the mean clock arrival | 58.8 ps | 52.8 ps at SS | 52.7 ps at SS | 52.7 ps at SS |
| clock skew | none set | sign-off's `clock_skew_ns`: 126.1 ps. `report_clock_skew` gives 310.1 ps at SS and 166.2 ps at FF, but that figure is the launch and capture arrivals on a path that ends at a clock gate's enable, not a skew between flops that exchange data | 126.1 ps (sign-off), 310.1 ps at SS and 166.2 ps at FF (`report_clock_skew`, the same path) | 126.1 ps (sign-off), 310.1 ps at SS and 166.2 ps at FF (`report_clock_skew`, the same path) |
| clock insertion at SS and FF (own check) | none set | 450.3 ps mean at SS (377.0 to 503.1 ps over the flops), 245.7 ps at FF | the same | the same |
| worst slew | Liberty and SDC | 0.278 ns at SS | 0.278 ns at SS | 0.278 ns at SS |
| scan chains (own check) | shift through every chain | 8 chains, 7 of 1,359 flops and 1 of 78, all shift | 8 chains, the ECO's flop on chain 5 (1,360 flops), all shift | 8 chains, 7 of 1,359 flops and 1 of 78, all shift (the priority flop is a spare already on chain) |
| layers that differ from the base | M7 to M9 frozen | - | not judged (new cells) | V1 to V5 and M2 to M6 only (the 192 nets whose DEF differs from the base's at 89b4941; sign-off's `frozen` holds M7 to M9 and the base layers) |

Own figures come from `make checks` (clock insertion, skew, SLVT), from the floorplan check and from the flow's reports in the same run; the rest are sign-off's. Timing and power of paths through the macros are estimates, since the macros have only typical views (derated 10% in the SDC).

## Release 1.1

Release 1.1 is commit fc7cc7f: the base and the functional ECO, without spare cells. It rebuilds from its own commit (`git checkout fc7cc7f`, then `make signoff` from an empty build folder). Its sign-off was `SIGNOFF PASS wbm: 27 passed` and `SIGNOFF PASS wbm_eco: 28 passed`, with setup +29.8 ps and +30.1 ps at SS, hold +1.8 ps at FF, IR drop 2.90% and the grant loop at +48.5 ps in the base and +45.0 ps through the masks (`runs/backend-run4.rst`, `runs/eco-routed.rst`). A later `make signoff` from a clean clone of fc7cc7f, with an empty build folder and `HOME` and the locked limits beside the checkout, ended `SIGNOFF PASS wbm: 29 passed` and `SIGNOFF PASS wbm_eco: 30 passed` in 2 h 14 min, with every figure as above. The drc check samples a fifth of the die in each run, and the other windows of both revisions were checked with further seeds (`runs/drc-windows.rst`).

## Status

The specification, interface, models, RTL, testbench, the flow to GDS with spare cells, the hand-off views and the late change both as a functional ECO and as a metal-only ECO on the routed base are in. The RTL was frozen at commit 5ee27ca and again at be5e1db, after three function-neutral changes each with its reason in `runs/` (6c67303 `runs/rtl-duplicates.rst`, 627f623 and be5e1db `runs/eco-layout.rst`). Release 2.0 changes no RTL.

The detailed route of the base reaches zero violations in about 55 minutes on 7 threads. The last repair on the routed database only swaps thresholds, since adding cells made the detailed router reroute the whole block, and it now also holds the grant loop to its 40 ps reserve. Both ECO stages route their own nets in about 20 minutes: untouched nets within 1 um of the new routes' guides stay in place as regular wiring, so that the router holds every rule against them, the rest are held as special wiring, and a guard fails the stage if any router marker names a net that it routed or a cell that it added or bound (`runs/eco-routed.rst`, `runs/eco-metal.rst`). After the route, the metal-only stage gives every untouched net its own wire back, because the router adds patches to nets that it only routes around. The functional ECO gives their own wire back only to the nets in the router's final markers, the rule under which it was signed off in release 1.1.

Open, a row in `signoff/pending`: the drc check of release 2.0 in windows beyond those of `runs/drc-windows.rst`. The base and the functional ECO were checked at seed 0 only (68 of 336 windows each), and the metal-only revision on 306 windows, including 58 of the 59 whose wiring it changes. Weaknesses that no limit covers: the spare cells are 1.3% of the cells, where the plan expected near 3% (the field is sized from the functional ECO's own edit, `runs/spares.rst`); the SLVT spares on the grant loop leak about 24 uW at SS (placed estimate); the two-port macros' M5 straps stand at 5.4 um, and their IR entry is 10.6 mV; clocking the clock gates later, which would give the paths that end at their enables more margin, was not tried; the seeds of the release 1.1 drc record were chosen by a script outside the repository that predicts the tool's draw of windows (`runs/drc-windows.rst`); the metal-only stage does not check that a patch it drops was not needed by a new route (none was, in this release), and the comment in `flow/eco_route.tcl` that explains the functional ECO's rule by the wires' encoding predates the finding on patches, which may be the cause there too.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`), the grant arbiter's functional form in `rtl/functional/`, simulation models of the macros in `rtl/models/` |
| `tb/` | the self-checking testbench and its thirteen runs (`tb/runs.list`), of which sign-off takes twelve (`design.json`) |
| `model/` | the transaction-level reference model with its log checker, and the Murphi models of the ordering rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and the records of those that decided something |
| `tests/cases/` | inputs written for the project's own checks, good and bad |

## Tools

The project needs the tools of the machine image: `signoff` (the sign-off command, version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`, the model tests need `pytest`, which `.ci/run` installs, and the hand-off's IR split needs NumPy, which the image's `python3` has.

## Commands

The test command, which `.ci/run` calls on every landing:

    make ci

It runs `signoff run signoff/wbm.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with spare cells, scan stitching and placed repair, the floorplan, scan and spare-cell check with its bad-input tests, `signoff run --early` on the placed database, the trace comparison's self-test and the ECO route guard's self-test. On commit 0e53430, `.ci/run` from a clean clone with an empty `HOME` passed in 11 min 31 s.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run on the RTL under Verilator |
| `make trace` | every bench run on the restructured and the functional grant loop, comparing all outputs in every cycle |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make flow-ci` | synthesis, floorplan, power grid, global placement, spare cells, scan, placement |
| `make route`, `make route-repair`, `make gds`, `make views` | clock tree and routing, the last repair on the routed database (threshold swaps only, with hold at SS judged again with the slow corner alone), GDS, and the views |
| `make handoff` | the hand-off folder of the base revision, `build/handoff/base` (`doc/handoff.rst` lists its files), with the IR drop on the workload's activity from the bench's run on the final netlist |
| `make eco-rtl`, `make eco-sim`, `make eco-trace`, `make eco-synth` | the late change (flush priority): the patches in `eco/` applied to a copy under `build/eco`, its bench runs, its trace comparison and its synthesis |
| `make eco`, `make check-eco`, `make eco-gds` | the late change as an edit of the base's final database (`flow/eco.tcl`: netlist edit, incremental global route, detailed route of the touched nets with the nets beside them kept in place and the rest held, fill, extraction), its budget check against the base, and its GDS |
| `make eco-checks`, `make signoff-eco` | the project's own checks on the ECO database and patched RTL, and those followed by `signoff run signoff/wbm_eco.toml` |
| `make eco-views`, `make handoff-eco` | the ECO revision's views, and its hand-off folder `build/handoff/eco` |
| `make eco-metal`, `make eco-metal-gds`, `make eco-metal-checks`, `make signoff-eco-metal` | the metal-only revision (`flow/eco_metal.tcl`: the same edit without placing its cells, each cell bound to the nearest free spare of its own cell within 15 um, rewired in place of the ties, the changed nets and the nets over used spares routed again on M2 to M6), its GDS, its own checks, and those followed by `signoff run signoff/wbm_eco_metal.toml` |
| `make eco-metal-views`, `make handoff-eco-metal` | the metal-only revision's views, and its hand-off folder `build/handoff/eco_metal` |
| `make signoff` | the whole rebuild to GDS, the base's sign-off with the project's own checks (beside the functional ECO's route, into `build/signoff/base.log`), then both ECO revisions built on the base's final database and signed off alike. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `ROUTE_ITERATIONS=0` stops the detailed route after its first iteration |
| `make checks` | the project's own checks on the final database: four-state reset run, scan shift through every chain, SLVT share, utilization, clock insertion delay, skew and port-register skew |
| `make layout-image` | the picture of the routed layout |

`build/` is a link to a folder under `/var/cache`, made by hand, so that every checkout starts from an empty build.
