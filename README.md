# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells.

![wbm routed, standard cells coloured by unit, macros and the reserved M7 tracks](runs/routed.png)

The design is **not signed off**. The last sign-off of run C (`runs/backend-run3.rst`) ended SIGNOFF OPEN: 27 checks passed, and `clocks` stayed open, because one port register is 0.3 ps outside its limit and nine clock pins are over the slew limit at TT. The table gives each target of the requirements against its measured figure, and `signoff/pending` lists what is still open.

Run C is `make signoff SIGNOFF_FLAGS=--record` in the working tree at commit 18744a7 (RTL of be5e1db), followed by `signoff run signoff/wbm.toml --record` on the same database once the pending list named only what was still open. Later commits change documents only.

| target | limit | measured | source |
|---|---|---|---|
| write-data beats per 1,000 cycles, sustained | 1000 | 1000 | run C |
| completions per 1,000 cycles, in a burst | 1000 | 1000 | run C |
| last write response to completion, no contention | 12 cycles | 10 | run C |
| line and branch coverage of the bench | 90% each | 98.8% of lines, 98.2% of branches | run C |
| bench mutants caught | 85% of all, 70% in control logic | 30 of 30, and 19 of 20 in control logic (the survivor cannot change an output, `runs/csr-mutant.rst`) | run C |
| placed cells | about 50,000 | 51,749 after the tree and all repair | run C |
| die area | 31,700 um2 | 31,639 um2 (209.628 x 150.930 um) | run C, outline fixed in `flow/settings.tcl` |
| setup, SS 0.63 V 100 C, 5% OCV, extracted, `func` and `shift` | 0 ps | +28.1 ps in `func`, +1,298 ps in `shift` | run C |
| hold, FF and SS, extracted, `func` and `shift` | 0 ps | +3.4 ps at FF and +0.9 ps at SS, in both modes | run C |
| equivalence of the final netlist to the synthesized one and to the RTL | pass | both pass (`equiv`, `rtl`) | run C |
| clean routing, DRC and LVS | no violation | the router ended at 0 violations; sign-off's routing, DRC (no class beyond a stock block's) and LVS pass | run C |
| registers on port paths within 5% of the period of the mean clock arrival | 58.8 ps | 59.1 ps at SS (`u_desc.tail_desc[53]`, early), 1 of 1,587; the project's own port set gives 53.4 ps at SS and 32.5 ps at FF | run C, and `make check-clock` in it |
| clock pin slew at TT | 60 ps | 67.5 ps at 9 of 9,553 pins (`u_admit.admit_lba[*]`) | run C |
| slew, capacitance and fanout | Liberty and SDC limits | no pin over; worst slew 0.302 ns against 0.32 ns at SS | run C |
| clock insertion delay at SS and FF (own figure) | none set | 444.6 ps mean at SS (369.1 to 500.3 ps over 9,471 flops), 241.6 ps at FF | run C, `make check-clock` |
| clock skew at SS and FF (own figure, `report_clock_skew`) | none set | 313.1 ps at SS, 168.4 ps at FF (to a clock gate's pin); the flops' arrivals spread over 131.2 ps at SS | run C, `make check-clock` |
| power on the bench's workload at 850 MHz | none set | 68.4 mW at TT, of which 54.2 mW in the macros (an estimate: the macros have typical-only views) | run C |
| SLVT share | 25% of cells | 0.22% (114 of 51,749 cells) | run C, `make check-slvt` |
| core aspect and starting utilization | 1.4:1, 50% | 1.400:1, 50.1% | floorplan report of run C |
| static IR drop per rail | 3% | 2.87% on VDD, 2.90% on VSS, fed over the block's M9 pins | run C |
| grant loop in one cycle, with 40 ps kept for the late change | 40 ps of slack | +50.5 ps at SS, extracted (`u_gate.eligible[27]` to `u_gate.eligible[120]`) | run C, `reports/final_worst.txt` |

## Status

The specification, interface, models, RTL, testbench and the whole flow to GDS and hand-off views are in. The RTL was frozen at commit 5ee27ca. Three changes have been made under the freeze, each function-neutral and each with its reason in `runs/`: duplicate registers removed so that the `rtl` check pairs every register (6c67303, `runs/rtl-duplicates.rst`), and the grant arbiter's group any terms kept as named nets (627f623) and then in a module of their own (be5e1db), so that the late change can gate them on the routed database (`runs/eco-layout.rst`). The RTL is frozen again at be5e1db.

The detailed route reaches zero violations in about 2 h 20 min (runs B and C). The last repair on the routed database only swaps thresholds, because adding cells made the detailed router reroute the whole block. Run B, on the RTL of 627f623, missed hold by 0.4 ps and a port register by 4.4 ps, and its netlist cannot take the late change, so run C is the base.

The late change (flush priority) has its specification, review, patches, bench, trace comparison and the script that edits the routed database (`eco/`, `flow/eco.tcl`). Its edit was proved equivalent to its synthesis on run C's global-routed database, with 51 gates and one flop. It has not yet been run on run C's routed database or signed off, and `make signoff` rebuilds the base only.

Timing and power of paths through the macros are estimates, since the macros have only typical views (derated 10% in the SDC). `wbm` is one flat level, so there is no flat-timing script across a hierarchy.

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

It runs `signoff run signoff/wbm.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with scan stitching and placed repair, the floorplan and scan check with its bad-input test, and `signoff run --early` on the placed database. `.ci/run` took 27 minutes from a clean clone of commit e3ae0aa with an empty `HOME`, beside a full sign-off run.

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
| `make eco`, `make check-eco` | the late change as an edit of the base's final database (`flow/eco.tcl`), and its budget check against the base; so far run only up to the incremental global route, on run C's global-routed database |
| `make signoff` | the whole rebuild to GDS and the full sign-off with the project's own checks (hours). `ROUTE_ITERATIONS=0` stops the detailed route after its first iteration, as in the recorded run, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks on the final database: four-state reset run, scan shift through every chain, SLVT share, utilization, clock insertion delay, skew and port-register skew |
| `make layout-image` | the picture of the routed layout |

`build/` is a link to a folder under `/var/cache`, made by hand, so that every checkout starts from an empty build.
