# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells.

![wbm after placement](runs/placed.png)

The design is **not signed off**. The table gives each target of the requirements against the latest measured figure, and `signoff/pending` lists what is still open.

| target | limit | measured | source |
|---|---|---|---|
| write-data beats per 1,000 cycles, sustained | 1000 | 1000 | `make ci` from a clean clone of commit 8f67d8f |
| completions per 1,000 cycles, in a burst | 1000 | 1000 | same run |
| last write response to completion, no contention | 12 cycles | 10 | same run |
| placed cells, trial placement with repair | about 50,000 | 46,268 before the clock tree, 57,307 after it | flow run 4 (scripts of commit cce885f) and back end run 1 (`runs/sizing.rst`) |
| placed timing, SS 0.63 V 100 C, ideal clock | WNS no worse than -59 ps before the tree | +69.5 ps | flow run 4, commit cce885f (`runs/index.rst`) |
| setup and hold, every mode and corner, extracted parasitics | 0 ps | not yet run. At global route with estimated parasitics (func): setup -37.2 ps at SS, hold +14.5 ps at FF | back end run 1, on an older synthesis (`runs/backend-run1.rst`) |
| equivalence and gate-level simulation | pass | pass on the placed netlist | `runs/placed-logic.rst` |
| SLVT share | 25% of cells | 0.17% (97 of 57,307 cells) | `make check-slvt` on the clock-tree database of back end run 1 (`runs/backend-run1.rst`) |
| core aspect and starting utilization | 1.4:1, 50% | 1.400:1, 49.8% | floorplan report of flow run 4 (commit cce885f) |
| static IR drop per rail | 3% | not yet run | |
| grant loop in one cycle, with room for the ECO's mask | one cycle, about 40 ps spare | +124 ps on `grant_index` at placement | flow run 4 (commit cce885f) |

## Status

The specification, interface, models, RTL, testbench and the flow through placement are in, and every landing check passes. The clock tree and global route were run on an earlier placement, and the first detailed route was stopped after 83 minutes with 23,661 violations on M2 and M3 (`runs/backend-run1.rst`). So there is no GDS, no hand-off view and no full sign-off run yet. The late functional change (flush priority) is not started, and the RTL is not frozen. `signoff/pending` lists the open items with their figures. `wbm` is one flat level, so there is no flat-timing script across a hierarchy.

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

It runs `signoff run signoff/wbm.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with scan stitching and placed repair, the floorplan and scan check with its bad-input test, and `signoff run --early` on the placed database. It took 24 minutes from a clean clone of commit 8f67d8f.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run on the RTL under Verilator |
| `make trace` | every bench run on the restructured and the functional grant loop, comparing all outputs in every cycle |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make flow-ci` | synthesis, floorplan, power grid, global placement, scan, placement |
| `make route`, `make gds`, `make views` | clock tree, routing, GDS and the hand-off views |
| `make signoff` | the whole rebuild to GDS and the full sign-off with the project's own checks (hours) |

`build/` is a link to a folder under `/var/cache`, made by hand, so that every checkout starts from an empty build.
