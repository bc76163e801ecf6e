# Bowerbird-WBM

Bowerbird-WBM (block `wbm`) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It admits host write commands, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, tracks the write responses, and returns each completion once the data is safe: a plain write once all its data has landed, a FUA write once every slot is programmed in NAND, a flush once every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors with a CRC-32C. The block is one flat ASAP7 level at 850 MHz with 192 entries and 11 SRAM macros, planned at about 50,000 placed cells. A 1 GHz grade of the same RTL, `wbm_1g`, takes the base's place in the chip floorplan with the same outline, macros, pins and port order.

![wbm routed, standard cells coloured by unit, spare cells in black, macros and the reserved M7 tracks](runs/routed.png)

## Targets and results

Release 3.0 is commit da3e48b, whose flow and scripts are those of 4f998bf. It ships four configurations: the base with spare cells, the flush priority (the late change) as a functional ECO with new cells, the same change as a metal-only ECO on the base's spares, and the 1 GHz grade. Every column gives the figures of the release run, one `make signoff` from a clean clone of 4f998bf that built and signed off all four configurations from the RTL. The commits after 4f998bf change nothing that `make signoff` reads to build. [runs/releases.rst](runs/releases.rst) names the report behind each figure. The last column is the compact outline `wbm_compact`, the fifth configuration planned for release 4.0. It is not signed off, and its figures come from its second full run in a worktree on this machine, not from a release run ([runs/compact.rst](runs/compact.rst)).

| target | limit | base `wbm` (make signoff, clean clone of 4f998bf) | functional ECO `wbm_eco` (same run) | metal-only ECO `wbm_eco_metal` (same run) | 1 GHz grade `wbm_1g` (same run) | compact outline `wbm_compact` (second full run, scripts of 66e528e, not signed off) |
|---|---|---|---|---|---|---|
| core_clk period | 1.176 ns, 1.000 ns for the grade | 1.176 ns | 1.176 ns | 1.176 ns | 1.000 ns | 1.176 ns |
| sign-off verdict | SIGNOFF PASS | PASS, 28 passed, and `lock` passed alone (see below) | PASS, 29 passed, and `lock` passed alone | PASS, 30 passed | PASS, 30 passed | FAIL, 28 passed; failed `electrical` (slew on one net) and `record` |
| write-data beats and completions per 1,000 cycles | 1000 each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 |
| last write response to completion, no contention | 12 cycles | 10 | 10 | 10 | 10 | 10 |
| placed cells | about 50,000 | 53,034, of which 687 spare (1.3%) | 53,086 (52 added, 1 of them a flop) | 53,034 (none added, removed, resized or moved) | 53,567, with 697 spare cells at placement (1.42%) | 52,134, of which 677 spare (1.30%) |
| die area | 31,700 um2 | 31,639 um2 | 31,639 um2 | 31,639 um2 | 31,639 um2 (`frozen` outline) | 24,490 um2 (limit 24,500 um2) |
| setup at SS, extracted, `func` and `shift` | 0 ps | +30.6 ps and +1,306.0 ps | +29.3 ps and +1,289.8 ps | +28.9 ps and +1,288.9 ps | +7.4 ps and +1,459.1 ps | +8.6 ps and +1,441.4 ps |
| hold at FF, TT and SS, extracted | 0 ps | +2.7, +16.9 and +24.2 ps | +2.7, +16.9 and +24.2 ps | +2.7, +16.9 and +24.2 ps | +3.5, +9.3 and +8.6 ps | +7.6, +14.2 and +24.5 ps |
| grant loop in one cycle, 40 ps kept | 40 ps | +74.3 ps at SS | +46.8 ps at SS through the new masks | +53.8 ps at SS through the spares | +52.8 ps at SS (after 175 threshold swaps on the loop) | +51.4 ps at SS |
| static IR drop per rail, workload activity | 3% | 2.90% on VSS, 2.87% on VDD | 2.90% (worst rail) | 2.90% (worst rail) | 2.54% on VSS, 2.49% on VDD (1 GHz macro figures) | 2.47% on VSS, 2.38% on VDD |
| power on the bench's workload | none set | 68.6 mW at TT, 54.2 mW in the macros | 68.6 mW at TT, 54.2 mW in the macros | 68.6 mW at TT, 54.2 mW in the macros | 80.5 mW at TT, 63.6 mW in the macros | 68.5 mW at TT, 54.2 mW in the macros |
| leakage of the cells | none set | 1.44 mW at TT | 1.44 mW at TT | 1.44 mW at TT | 1.45 mW at TT; the standard cells 30.4 uW at TT and 270.1 uW at SS (`make leakage-vt`) | 1.44 mW at TT |
| SLVT share of the cells | at most 25% | 324 of 53,034 (0.61%) | 373 of 53,086 (0.70%) | 324 of 53,034 (0.61%) | 910 of 53,567 (1.70%), LVT 8,733 (16.30%) | 440 of 52,134 (0.84%) |
| clock pin slew at TT | 60 ps | 56.0 ps over 9,597 pins | 56.0 ps | 56.0 ps | 34.0 ps | 41.6 ps |
| registers on port paths within 5% of the mean clock arrival | 58.8 ps | 52.8 ps at SS | 52.7 ps at SS | 52.7 ps at SS | 32.9 ps at SS (50 ps allowed at 1 GHz) | 38.8 ps at SS |
| clock skew | none set | 126.1 ps | 126.1 ps | 126.1 ps | 111.8 ps | 149.8 ps |
| clock insertion (own check) | none set | 450.3 ps mean at SS, 245.7 ps at FF | 450.3 ps mean at SS, 245.7 ps at FF | 450.3 ps mean at SS, 245.7 ps at FF | 417.9 ps mean at SS, 225.7 ps at FF | 431.1 ps mean at SS, 231.8 ps at FF |
| worst slew | Liberty and SDC | 0.278 ns at SS | 0.278 ns at SS | 0.278 ns at SS | 0.307 ns at SS | 0.338 ns at FF on one net, over the limit (32 pins at FF, 7 at TT) |
| scan chains (own check) | shift through every chain | 8 chains, all shift | 8 chains, all shift | 8 chains, all shift | 8 chains, all shift | 8 chains, all shift |
| layers that differ from the base | M7 to M9 frozen | - | not judged (new cells) | V1 to V5 and M2 to M6 only | all (own build); outline, pins, pin order and ports held to the base by `frozen` | all (own build and outline); ports held to the base by `frozen` |

The clock insertion, SLVT share and scan shift are the project's own checks (`make checks`), the grant loop is the flow's own timing report, and the rest are sign-off's. The grade's LVT count and cell leakage by threshold come from `make leakage-vt` on the same database at 22b55ab, and the IR drop by rail from the hand-off folders. Timing and power of paths through the macros are estimates, because the macros have only typical views (derated 10% in the SDC). OpenROAD's `report_clock_skew` gives 310.1 ps at SS and 166.2 ps at FF, but on a path that ends at a clock gate's enable, not between flops that exchange data, so the table gives sign-off's skew. A dash is a figure that no run has measured for that configuration.

## Status

Release 3.0 (commit da3e48b) is signed off. All four configurations ended `SIGNOFF PASS` in the release run from a clean clone of 4f998bf, and every own check passed. The clone had no locked limits beside it, so `signoff run --only lock` of the base and the functional ECO was run afterwards in the same clone, and both passed. The final databases equal release 2.0's for the three 850 MHz configurations and the grade's sign-off build at 22b55ab.

DRC covers every window of all four configurations (`make drc-cover`, [runs/drc-windows.rst](runs/drc-windows.rst)). The four hand-off folders build.

Release 4.0 is in progress and has no release run yet. The compact outline `wbm_compact` builds (`make GRADE=compact`, [doc/flow.rst](doc/flow.rst)) and passes every check but one: 32 pins of one net are over the slew limit at FF (0.338 ns against 0.32 ns) and 7 at TT, which `signoff/pending` lists with the missing `record` row. Its own checks all pass, with the port registers within 38.6 ps of the mean arrival. DRC has checked 244 of its 266 windows with no marker, by sign-off's run and 17 of its 25 committed seeds. The released configurations' scripts changed for the compact outline and for the clock tree's shared procs, and the base's databases up to global route, the grade's up to the clock tree and the compact outline's tree equal those of the earlier scripts by SHA-256 ([runs/compact.rst](runs/compact.rst)). Detailed and ECO routes now take one lock for the machine.

## Tools

The project needs the tools of the machine image: `signoff` (the sign-off command, version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`. The model tests need `pytest`, which `.ci/run` installs, and the hand-off's IR split needs NumPy, which the image's `python3` has.

## Build and test

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the function sign-off, the reference model's tests, the base's and the compact outline's flows through placement with their floorplan and scan checks, the early sign-off of both placed databases and of the 1 GHz grade's netlist, and the self-tests of the project's scripts. Other common commands:

    make sim                # bench runs on the RTL
    make trace              # restructured against functional grant loop
    make GRADE=1g place     # a flow stage of the 1 GHz grade
    make signoff            # all five configurations from RTL to sign-off (hours)
    make handoff            # the base's hand-off folder

[doc/flow.rst](doc/flow.rst) describes the configurations, every make target and the layout of the repository.

## Weaknesses

No limit covers these:

* The spare cells are 1.3% of the cells, against a planning estimate near 3%, because the field is sized from the functional ECO's own edit ([runs/spares.rst](runs/spares.rst)).
* Bound to the 1 GHz grade's spares, the flush priority misses setup at SS by 87.4 ps, because the spare chain takes 261 ps of the loop. A functional ECO of the grade was not tried.
* The SLVT spares on the grant loop leak about 24 uW at SS (placed estimate).
* At 850 MHz the M5 straps over the two-port macros stand 5.4 um apart, and the drop at their entry is 10.6 mV. The 1 GHz grade has them at 4.18 um.
* Clocking the clock gates later, to give the paths that end at their enables more margin, was not tried.
* The compact outline has 677 spare cells against the base's 687, since the flush priority's field follows the placed cells of its 52 sites (21 clusters there, 22 in the base).
* The drc seeds of every configuration were chosen by a script outside the repository that predicts each seed's windows. The coverage rests on the finished runs, and the seed lists are committed.
* The metal-only stage does not check that a router patch it drops was not needed by a new route (none was in release 2.0). The functional ECO keeps router patches on 109 untouched nets, none near a new route, and gives their own wire back only to the nets in the router's markers ([runs/eco-routed.rst](runs/eco-routed.rst)).

## Further reading

* [doc/flow.rst](doc/flow.rst): configurations, stamps, make targets and the repository layout
* [doc/integration.rst](doc/integration.rst): what the top must provide, the ECO revisions, the 1 GHz grade and the compact outline
* [doc/spec.rst](doc/spec.rst) and [doc/interface.rst](doc/interface.rst): the specification and the ports
* [runs/releases.rst](runs/releases.rst): every release, how it rebuilds from its commit and the source of each figure
* [runs/index.rst](runs/index.rst): the table of runs and their records
