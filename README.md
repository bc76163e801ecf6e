# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells.

![wbm routed, standard cells coloured by unit, macros and the reserved M7 tracks](runs/routed.png)

The design is **not signed off**. It has been taken to GDS once, with the detailed route stopped after its first iteration, and run through the whole sign-off (`runs/backend-run2.rst`). The table gives each target of the requirements against the latest measured figure, and `signoff/pending` lists what is still open.

| target | limit | measured | source |
|---|---|---|---|
| write-data beats per 1,000 cycles, sustained | 1000 | 1000 | `make signoff` from a clean clone of commit 46e21dd |
| completions per 1,000 cycles, in a burst | 1000 | 1000 | same run |
| last write response to completion, no contention | 12 cycles | 10 | same run |
| line and branch coverage of the bench | 90% each | 98.8% of lines, 98.2% of branches | same run |
| placed cells | about 50,000 | 50,876 after the tree and all repair | same run (`runs/backend-run2.rst`) |
| setup, SS 0.63 V 100 C, 5% OCV, extracted, `func` and `shift` | 0 ps | +38.7 ps in `func`, +1,495 ps in `shift` | same run |
| hold, FF and SS, extracted, `func` and `shift` | 0 ps | +1.2 ps at SS and +2.0 ps at FF, in both modes | same run |
| equivalence of the final netlist to the RTL | pass | the final netlist equals the synthesized one (`equiv`). The check against the RTL (`rtl`) fails because registers that synthesis merged find no partner there (a `tool:` row in `signoff/pending`). A probe's own comparison proved the failing cones equal, and 11,497 of 11,582 points in all, with 85 still open. That comparison is not yet in the repository | same run; the probe in `runs/backend-run2.rst` |
| clean routing, DRC and LVS | no violation | after one router iteration: 7,390 markers in sign-off's routing check, 215 DRC errors of classes a stock block does not have, 796 shorts in LVS | same run; a second iteration left 38 shorts (`runs/backend-run2.rst`) |
| registers on port paths within 5% of the period of the mean clock arrival | 58.8 ps | 64.5 ps at SS (one write-data skid register), 31.0 ps at FF | same run, and `make check-clock` in it |
| clock pin slew at TT | 60 ps | 90.7 ps at 7 of 9,553 clock pins | same run |
| power on the bench's workload at 850 MHz | none set | 68.2 mW at TT, of which 54.2 mW in the macros (an estimate: the macros have typical-only views) | same run |
| SLVT share | 25% of cells | 0.15% (76 of 50,876 cells) | `make check-slvt` in the same run |
| core aspect and starting utilization | 1.4:1, 50% | 1.400:1, 49.8% | floorplan report of the same run |
| static IR drop per rail | 3% | 2.92% (20.4 mV), fed over the block's M9 pins | same run |
| grant loop in one cycle | one cycle | met: setup passes at SS with extracted parasitics | same run |

## Status

The specification, interface, models, RTL, testbench and the whole flow to GDS and hand-off views are in. The RTL is frozen at commit 5ee27ca, and `rtl/` has not changed since. From here an RTL change needs a reason from a report, a review finding or a failing test. The first route to GDS stopped the detailed router after one iteration to reach sign-off within the day, so routing, DRC and LVS fail on its 13,357 open violations. A second iteration brought them down to 1,361, and a full route is the next step. The late functional change (flush priority) is not started. `signoff/pending` lists the open items with their figures. Timing and power of paths through the macros are estimates, since the macros have only typical views (derated 10% in the SDC). `wbm` is one flat level, so there is no flat-timing script across a hierarchy.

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

The project needs the tools of the machine image: `signoff` (the sign-off command, version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`, and the model tests need `pytest`, which `.ci/run` installs.

## Commands

The test command, which `.ci/run` calls on every landing:

    make ci

It runs `signoff run signoff/wbm.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with scan stitching and placed repair, the floorplan and scan check with its bad-input test, and `signoff run --early` on the placed database. Its parts took 8 minutes (function sign-off) and 20 minutes (flow through placement, run beside it) from a clean clone of commit 382d165, with two routing runs beside them.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run on the RTL under Verilator |
| `make trace` | every bench run on the restructured and the functional grant loop, comparing all outputs in every cycle |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make flow-ci` | synthesis, floorplan, power grid, global placement, scan, placement |
| `make route`, `make route-repair`, `make gds`, `make views` | clock tree and routing, the last hold and slew repair on the routed database with incremental routing, GDS, and the views |
| `make handoff` | the hand-off folder of the base revision, `build/handoff/base` (`doc/handoff.rst` lists its files) |
| `make eco-rtl`, `make eco-sim`, `make eco-trace`, `make eco-synth` | the late change (flush priority): the patches in `eco/` applied to a copy under `build/eco`, its bench runs, its trace comparison and its synthesis |
| `make eco`, `make check-eco` | the late change as an edit of the base's final database (`flow/eco.tcl`), and its budget check against the base |
| `make signoff` | the whole rebuild to GDS and the full sign-off with the project's own checks (hours). `ROUTE_ITERATIONS=0` stops the detailed route after its first iteration, as in the recorded run, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks on the final database: four-state reset run, scan shift through every chain, SLVT share, utilization, clock insertion delay, skew and port-register skew |
| `make layout-image` | the picture of the routed layout |

`build/` is a link to a folder under `/var/cache`, made by hand, so that every checkout starts from an empty build.
