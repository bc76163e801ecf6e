# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells.

![wbm routed, standard cells coloured by unit, macros and the reserved M7 tracks](runs/routed.png)

## Release 1.1

Release 1.1 is built from commit f197832; later commits change only documents and `runs/`. It ships two revisions, each with its hand-off folder (`make handoff`, `make handoff-eco`):

* **Base: signed off.** `signoff run signoff/wbm.toml` ended `SIGNOFF PASS wbm: 27 passed` (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), and every own check of `make signoff` passed.
* **ECO revision (flush priority, the late change): signed off.** `signoff run signoff/wbm_eco.toml` ended `SIGNOFF PASS wbm_eco: 28 passed` (not applicable: lock, antenna, rebuilt, levels, faults, record), among them routing, frozen, goals, and equiv and rtl against the patched RTL, and every own check passed (`runs/eco-routed.rst`).

The release run started from a clean clone of commit 999cb60 with an empty build folder and an empty `HOME`. `make signoff SIGNOFF_FLAGS=--record` rebuilt the base from the RTL and signed it off 1 h 45 min after the start, a pause of about 15 minutes of its router included. Its ECO stage was then stopped by hand, since that commit's route had already stopped with DRT-1231 in a trial. The clone was then moved to commit fa5db81 and later to f197832, which change only `flow/eco.tcl`, `signoff/pending` and documents, and `make signoff-eco SIGNOFF_FLAGS=--record` rebuilt and signed off the ECO revision on that base each time, in 44 and 43 minutes. At fa5db81 one routing marker was left; f197832 closed it. `make handoff-eco` followed each run. `make signoff` has therefore not yet run in one piece at commit f197832, though its base scripts are those of 999cb60. The lock check was not applicable because the clone lay outside the project's folder. Release 1.0 (commit 23261a3) had the same base figures and 17 routing markers in the ECO revision.

Sources: the base column is that `make signoff` (sign-off report `build/signoff/full`, its own checks and the flow's reports of that build); the ECO column is the `make signoff-eco` at commit f197832 (`build/signoff/eco`, its own checks and `build/eco/flow/reports`).

| target | limit | base | ECO revision |
|---|---|---|---|
| write-data beats per 1,000 cycles, sustained | 1000 | 1000 | 1000 |
| completions per 1,000 cycles, in a burst | 1000 | 1000 | 1000 |
| last write response to completion, no contention | 12 cycles | 10 | 10 |
| line and branch coverage of the bench | 90% each | 98.8% of lines, 98.2% of branches | 98.8% of lines, 98.2% of branches |
| bench mutants caught | 85% of all, 70% in control logic | 30 of 30, and 19 of 20 in control logic (the survivor cannot change an output, `runs/csr-mutant.rst`) | 30 of 30, and 19 of 20 in control logic |
| placed cells | about 50,000 | 51,928 after the tree and all repair | 51,980 |
| die area | 31,700 um2 | 31,639 um2 (209.628 x 150.930 um, outline fixed in `flow/settings.tcl`) | the same |
| setup, SS 0.63 V 100 C, 5% OCV, extracted, `func` and `shift` | 0 ps | +29.8 ps in `func`, +1,300.7 ps in `shift` | +30.1 ps in `func`, +1,296.8 ps in `shift` |
| hold, FF, TT and SS, extracted, `func` and `shift` | 0 ps | +1.8 ps at FF, +5.8 ps at TT, +8.6 ps at SS, the same in both modes | +1.8 ps at FF, +5.8 ps at TT, +7.9 ps at SS, the same in both modes |
| equivalence of the final netlist to the synthesized one and to the RTL | pass | both pass (`equiv`, `rtl`) | both pass, against the patched RTL and its synthesis |
| clean routing, DRC and LVS | no violation | the router ended at 0 violations; sign-off's routing, DRC (no class beyond a stock block's) and LVS pass | sign-off's routing, DRC and LVS pass (the router's own count ends at 140, all between or inside untouched nets, which it reads differently from sign-off) |
| registers on port paths within 5% of the period of the mean clock arrival | 58.8 ps | 55.3 ps at SS (`u_desc.u_b_buffer.in_ready`), 0 of 1,587 over | 55.3 ps at SS, 0 of 1,587 over |
| clock pin slew at TT | 60 ps | 46.1 ps, 0 of 9,553 pins over | 46.1 ps, none over |
| slew, capacitance and fanout | Liberty and SDC limits | no pin over; worst slew 0.300 ns against 0.32 ns at SS | no pin over; worst slew 0.300 ns at SS |
| clock insertion delay at SS and FF (own figure) | none set | 446.4 ps mean at SS (363.2 to 501.7 ps over 9,471 flops), 242.8 ps at FF | 446.5 ps mean at SS over 9,472 flops, 242.8 ps at FF |
| clock skew at SS and FF (own figure, `report_clock_skew`) | none set | 322.8 ps at SS, 174.2 ps at FF (to a clock gate's pin); the flops' arrivals spread over 138.5 ps at SS (363.2 to 501.7 ps, own insertion check) | 322.8 ps at SS, 174.2 ps at FF; 138.5 ps spread at SS (own insertion check) |
| power on the bench's workload at 850 MHz | none set | 68.4 mW at TT, of which 54.2 mW in the macros (an estimate: the macros have typical-only views) | 68.4 mW at TT, 54.2 mW in the macros |
| SLVT share | 25% of cells | 0.22% (115 of 51,928 cells) | 0.32% (164 of 51,980 cells) |
| core aspect and starting utilization | 1.4:1, 50% | 1.400:1, 50.1% (floorplan report) | the same |
| static IR drop per rail | 3% | 2.90%, fed over the block's M9 pins | 2.90% |
| grant loop in one cycle, with 40 ps kept for the late change | 40 ps of slack | +48.5 ps at SS, extracted (`u_gate.eligible[22]` to `u_gate.eligible[157]`, `reports/final_worst.txt`) | +45.0 ps at SS, extracted, through the new masks (`u_gate.eligible[180]` to `u_gate.u_grant_arb.grant_index[2]`, `reports/eco_mask_paths.txt`) |
| ECO budget: gates, flops, instances added, resized or moved | 150, 4, 400 | - | 51 gates, 1 flop, 52 instances added, none resized or moved (`make check-eco`, and sign-off's goals); clock tree, pins and outline unchanged (`frozen`) |

Own figures come from `make checks` (clock insertion, skew, SLVT) and from the flow's reports in the same run; the rest are sign-off's. Timing and power of paths through the macros are estimates, since the macros have only typical views (derated 10% in the SDC).

## Status

The specification, interface, models, RTL, testbench, the flow to GDS, the hand-off views and the late change as an ECO on the routed base are in. The RTL was frozen at commit 5ee27ca. Three changes have been made under the freeze, each function-neutral and each with its reason in `runs/`: duplicate registers removed so that the `rtl` check pairs every register (6c67303, `runs/rtl-duplicates.rst`), and the grant arbiter's group any terms kept as named nets (627f623) and then in a module of their own (be5e1db), so that the late change can gate them on the routed database (`runs/eco-layout.rst`). The RTL is frozen again at be5e1db.

On this machine with nothing else running, the detailed route reaches zero violations in 59 minutes; runs B, C and D took 2 h 20 min while other runs shared the machine (`runs/backend-run4.rst`). The last repair on the routed database only swaps thresholds, because adding cells made the detailed router reroute the whole block. The ECO stage routes its own nets in about 20 minutes. Untouched nets within 1 um of the new routes' guides stay in place as regular wiring, so that the router holds every rule against them, and the rest are held as special wiring. Sign-off's routing check reads the same shapes differently in the router's encoding and in the base's, so only the nets in the router's own final markers get their base wires back (`runs/eco-routed.rst`).

`signoff/pending` is empty: both revisions are signed off.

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

It runs `signoff run signoff/wbm.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with scan stitching and placed repair, the floorplan and scan check with its bad-input test, and `signoff run --early` on the placed database. `.ci/run` passed from a clean clone of commit f197832 with an empty `HOME` in 13 minutes (`runs/landing-checks.rst`).

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run on the RTL under Verilator |
| `make trace` | every bench run on the restructured and the functional grant loop, comparing all outputs in every cycle |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make flow-ci` | synthesis, floorplan, power grid, global placement, scan, placement |
| `make route`, `make route-repair`, `make gds`, `make views` | clock tree and routing, the last repair on the routed database (threshold swaps only, with hold at SS judged again with the slow corner alone), GDS, and the views |
| `make handoff` | the hand-off folder of the base revision, `build/handoff/base` (`doc/handoff.rst` lists its files), with the IR drop on the workload's activity from the bench's run on the final netlist |
| `make eco-rtl`, `make eco-sim`, `make eco-trace`, `make eco-synth` | the late change (flush priority): the patches in `eco/` applied to a copy under `build/eco`, its bench runs, its trace comparison and its synthesis |
| `make eco`, `make check-eco`, `make eco-gds` | the late change as an edit of the base's final database (`flow/eco.tcl`: netlist edit, incremental global route, detailed route of the touched nets with the nets beside them kept in place and the rest held, fill, extraction), its budget check against the base, and its GDS |
| `make eco-checks`, `make signoff-eco` | the project's own checks on the ECO database and patched RTL, and those followed by `signoff run signoff/wbm_eco.toml` |
| `make eco-views`, `make handoff-eco` | the ECO revision's views, and its hand-off folder `build/handoff/eco` |
| `make signoff` | the whole rebuild to GDS, the base's sign-off with the project's own checks, then the ECO revision built on the base's final database and signed off alike (in the release 1.1 run 1 h 45 min to the base's verdict from an empty build folder, a pause of about 15 minutes included, and 44 minutes for the ECO revision). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `ROUTE_ITERATIONS=0` stops the detailed route after its first iteration |
| `make checks` | the project's own checks on the final database: four-state reset run, scan shift through every chain, SLVT share, utilization, clock insertion delay, skew and port-register skew |
| `make layout-image` | the picture of the routed layout |

`build/` is a link to a folder under `/var/cache`, made by hand, so that every checkout starts from an empty build.
