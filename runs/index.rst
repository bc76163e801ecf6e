=============
Runs of wbm
=============

Every run is at ``N_ENTRIES = 192`` and 850 MHz. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and 35 ps of setup uncertainty, and hold at the fast corner (FF). Before the clock tree the clocks are ideal and parasitics are estimated from placement. Cells exclude taps, fill and the 11 macros, and area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - flow run 3, from scratch
     - 5ee27ca
     - placement with repair
     - -0.3
     - -0.3
     - not timed
     - not routed
     - not routed
     - 46,357
     - 7,040
   * - flow run 4, scripts of commit cce885f
     - 5ee27ca
     - placement with repair
     - +69.5
     - 0
     - not timed
     - not routed
     - not routed
     - 46,268
     - 7,040
   * - back end run 1, on the placement of 17:10
     - working copy of 16:56
     - clock tree with repair
     - +9.0
     - 0
     - +10.5
     - not routed
     - not routed
     - 57,307
     - 8,129
   * - back end run 1, on the placement of 17:10
     - working copy of 16:56
     - global route, before its repair
     - -66.0
     - -989.6
     - -11.0
     - 0
     - not routed
     - not counted
     - not counted
   * - back end run 1, on the placement of 17:10
     - working copy of 16:56
     - global route after repair
     - -37.2
     - -37.2
     - +14.5
     - 0
     - not routed
     - not counted
     - not counted
   * - back end run 1, on the placement of 17:10
     - working copy of 16:56
     - detailed route, first of its iterations (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 23,661
     - 59,553
     - 8,333
   * - back end run 2, first try (scripts before commit 2174ba3)
     - 5ee27ca
     - clock tree; its repair crashed (signal 11 in ``repair_design``) after the scan reorder in the same session
     - -19.0
     - -19.0
     - -71.5
     - not routed
     - not routed
     - not counted
     - not counted
   * - back end run 2, commit 45a6b08
     - 5ee27ca
     - clock tree with repair
     - -0.1
     - -0.1
     - +14.4
     - not routed
     - not routed
     - 50,800
     - 7,738
   * - back end run 2, commit 45a6b08
     - 5ee27ca
     - global route after repair
     - +1.1
     - 0
     - +15.0
     - 0
     - not routed
     - 50,876
     - 7,746
   * - back end run 2, ``make signoff ROUTE_ITERATIONS=0`` from a clean clone of commit 46e21dd
     - 5ee27ca
     - detailed route, first iteration; extracted
     - +38.7
     - 0
     - +1.2 (at SS; +2.0 at FF)
     - 0
     - 13,357 (7,390 in sign-off's check)
     - 50,876
     - 7,746
   * - back end run 2, ``make signoff ROUTE_ITERATIONS=1`` in the working tree
     - 5ee27ca
     - detailed route, two iterations; extracted
     - +46.5
     - 0
     - -1.7 (SS, one scan input path)
     - 0
     - 1,361 (916 in sign-off's check)
     - 50,876
     - 7,746
   * - back end run 3 A, commit 92267b0
     - 6c67303
     - clock tree with repair
     - +3.1
     - 0
     - +14.7
     - not routed
     - not routed
     - 51,356
     - 7,797
   * - back end run 3 A, commit 92267b0
     - 6c67303
     - global route after repair
     - +0.9
     - 0
     - +13.9
     - 0
     - not routed
     - 51,459
     - 7,808
   * - back end run 3 A, commit 92267b0
     - 6c67303
     - detailed route, stopped at 80% of its first iteration to free memory for B
     - not timed
     - not timed
     - not timed
     - 0
     - 5,836 at 80%
     - 51,459
     - 7,808
   * - back end run 3 B, commit 627f623 with the scripts of 3089ce5
     - 627f623
     - clock tree with repair
     - -1.3
     - -1.3
     - +14.7
     - not routed
     - not routed
     - 50,922
     - 7,751
   * - back end run 3 B, commit 627f623 with the scripts of 3089ce5
     - 627f623
     - global route after repair
     - -1.3
     - -1.3
     - +10.3
     - 0
     - not routed
     - 51,094
     - 7,769
   * - back end run 3 B, commit 627f623 with the scripts of 3089ce5
     - 627f623
     - detailed route to the end (five iterations, 2 h 20 min); extracted
     - -16.9
     - -16.9
     - -0.4
     - 0
     - 0 in the router
     - 51,094
     - 7,769
   * - back end run 3 B, first routed repair (scripts of 3089ce5, failed)
     - 627f623
     - three hold cells and ten nets re-routed; the detailed router rerouted the whole block and was stopped at 30% of its first iteration
     - -16.9
     - -16.9
     - -0.4
     - 0
     - 615,936 at 30%, 23 GB
     - 51,097
     - not counted
   * - back end run 3 B, second routed repair (scripts of 874714f, failed)
     - 627f623
     - repair_timing -sequence vt_swap crashed (signal 11 in GlobalRouter::addDirtyNet), with and without the guides cleared
     - -16.9
     - -16.9
     - -0.4
     - 0
     - 0 in the router
     - 51,094
     - 7,769
   * - back end run 3 B, repair and sign-off with the scripts of 2732d84
     - 627f623
     - threshold swaps on the routed database; extracted; full sign-off
     - +34.5
     - 0
     - -0.4 (one endpoint)
     - 0
     - 16,204 M2 minimum-area markers and 13,330 V1 enclosure errors, patches lost to extraction
     - 51,094
     - 7,769
   * - back end run 3 C, commit 92e11d5
     - be5e1db
     - clock tree with repair
     - +3.6
     - 0
     - +10.5
     - not routed
     - not routed
     - 51,715
     - 7,824
   * - back end run 3 C, commit 92e11d5
     - be5e1db
     - global route after repair (M2 0.65, M3 0.50)
     - +1.2
     - 0
     - +15.0
     - 0
     - not routed
     - 51,749
     - 7,827
   * - back end run 3 C, commit 92e11d5
     - be5e1db
     - detailed route to the end (five iterations, 2 h 18 min)
     - +1.2 (global-route parasitics)
     - 0
     - +15.0
     - 0
     - 0 in the router
     - 51,749
     - 7,827
   * - back end run 3 B, second repair and sign-off (tree a4465d1)
     - 627f623
     - threshold swaps applied to a fresh routed database; extracted; full sign-off
     - +34.5
     - 0
     - -0.4 (one endpoint)
     - 0
     - 0; routing, DRC and LVS pass
     - 51,094
     - 7,769
   * - back end run 3 C, scripts of 18744a7
     - be5e1db
     - routed repair (no swap needed); extracted; full sign-off
     - +28.1 (sign-off)
     - 0
     - +3.4
     - 0
     - 0; routing, DRC and LVS pass
     - 51,749
     - 7,827

   * - back end run 4 D, scripts of 8824532 (tree fixes), placement of C
     - be5e1db
     - tree, route to zero (2 h 21 min, machine shared), routed repair (no swap), extracted; no sign-off
     - +25.2 (flow, extracted)
     - 0
     - +1.8 (flow, FF)
     - 0
     - 0 in the router
     - 51,928
     - 7,846
   * - release run, first pass, commit 4c84c9d, empty build folder
     - be5e1db
     - everything from RTL; route to zero in 59 min; full sign-off of base and ECO
     - +29.8 (sign-off)
     - 0
     - -5.4 at SS (one scan input)
     - 0
     - 0; routing, DRC and LVS pass (base)
     - 51,928
     - 7,846
   * - release run, second pass, commit 4896446 (hold at SS alone)
     - be5e1db
     - routed repair (one swap) onward; full sign-off, SIGNOFF PASS wbm
     - +29.8 (sign-off)
     - 0
     - +1.8 at FF, +8.6 at SS
     - 0
     - 0; routing, DRC and LVS pass
     - 51,928
     - 7,846
   * - ECO rule-check rounds, commits 52b733a to c79a230 (failed, taken out in 23261a3)
     - be5e1db with the patches of ``eco/``
     - ECO stage on the release base with re-check and re-route rounds; stopped by DRT-0218 or left 15 markers; no sign-off
     - not timed
     - not timed
     - not timed
     - 0
     - 15 to 17 new markers in the stage's own check
     - no database written
     - no database written
   * - release run, ECO revision, commit 23261a3, on the second pass's base
     - be5e1db with the patches of ``eco/``
     - ECO on the routed base, extracted; full sign-off, SIGNOFF OPEN wbm_eco (routing)
     - +30.8 (sign-off)
     - 0
     - +1.8 at FF, +8.6 at SS
     - 0
     - 0 in the router; 17 markers in sign-off's routing check; DRC and LVS pass
     - 51,980
     - 7,852

   * - ECO route with every net regular, commit 999cb60 (failed)
     - be5e1db with the patches of ``eco/``
     - ECO stage on the release base; stopped with DRT-1231 in the router's iteration 2; no database written
     - not timed
     - not timed
     - not timed
     - 0
     - 2,063, then 1,426 in the router (mostly its reading of the base)
     - no database written
     - no database written
   * - ECO route with the nets beside the new routes regular, trials before a1420aa and f197832
     - be5e1db with the patches of ``eco/``
     - ECO stage on the release base, five forms; sign-off's routing check alone
     - not timed
     - not timed
     - not timed
     - 0
     - 299, then 9, then 1, then 0 markers in sign-off's routing check
     - 51,980
     - not counted
   * - release run 1.1, base, clean clone of commit 999cb60, empty build folder
     - be5e1db
     - everything from RTL; full sign-off, SIGNOFF PASS wbm
     - +29.8 (sign-off)
     - 0
     - +1.8 at FF, +8.6 at SS
     - 0
     - 0; routing, DRC and LVS pass
     - 51,928
     - 7,846
   * - release run 1.1, ECO revision, commit fa5db81, on that base
     - be5e1db with the patches of ``eco/``
     - ECO on the routed base, extracted; full sign-off, SIGNOFF OPEN wbm_eco (routing)
     - +30.1 (sign-off)
     - 0
     - +1.8 at FF, +7.9 at SS
     - 0
     - 1 marker in sign-off's routing check; DRC and LVS pass
     - 51,980
     - 7,852
   * - release run 1.1, ECO revision, commit f197832, on that base
     - be5e1db with the patches of ``eco/``
     - ECO on the routed base, extracted; full sign-off, SIGNOFF PASS wbm_eco
     - +30.1 (sign-off)
     - 0
     - +1.8 at FF, +7.9 at SS
     - 0
     - 0; routing, DRC and LVS pass
     - 51,980
     - 7,852
   * - hand-off of release 1.1, base, IR on the workload
     - be5e1db
     - hand-off folder from the final database; IR 2.87% on ``VDD``, 2.90% on ``VSS``
     - +25.2 (hand-off timing)
     - 0
     - +1.8 at FF, +3.4 at SS (hand-off timing)
     - not routed again
     - not checked
     - 51,928
     - 7,846
   * - hand-off of release 1.1, ECO revision, IR on the workload
     - be5e1db with the patches of ``eco/``
     - hand-off folder from the final database; IR 2.87% on ``VDD``, 2.90% on ``VSS``
     - +25.2 (hand-off timing)
     - 0
     - +1.8 at FF, +3.4 at SS (hand-off timing)
     - not routed again
     - not checked
     - 51,980
     - 7,852
   * - release 1.1 DRC over every window, base and ECO revision, scripts of fc7cc7f
     - be5e1db, and with the patches of ``eco/``
     - sign-off's drc check alone on the release databases, seed 0 and 19 chosen seeds
     - not timed
     - not timed
     - not timed
     - not measured
     - 0 markers outside the stock rules in every window checked; base 336 of 336 windows, ECO revision 316 of 336 (the 20 left lie over macros, with shapes equal to the base's)
     - 51,928 and 51,980
     - 7,846 and 7,852
   * - release 2.0 base with spare cells, scripts of 45b3bcf, built stage by stage
     - be5e1db (unchanged at 45b3bcf)
     - sign-off (``signoff run signoff/wbm.toml --record``): SIGNOFF PASS, 28 passed; grant loop +74.3 ps at SS; die 31,639 um2
     - +30.6 (sign-off, func)
     - 0
     - +2.7 at FF, +24.2 at SS (sign-off)
     - 0
     - 0 markers (sign-off's routing and drc checks, seed 0)
     - 53,034
     - not recorded
   * - release 2.0 metal-only revision on that base, scripts of 1f85ce6
     - be5e1db with the patches of ``eco/``
     - sign-off (``make signoff-eco-metal``): every check read passed except routing; the run's last line was not read before the machine stopped
     - +28.9 (flow, SS alone)
     - not recorded
     - +2.7 at FF, +24.2 at SS (flow)
     - 0
     - routing FAIL: 3 Lef58EolKeepOut and 1 Lef58SpacingEndOfLine marker on M2 between two untouched nets at (73.52, 66.0) um
     - 53,034 (no cell added or removed)
     - not recorded
   * - release 2.0, one make signoff from a clean clone of 38fbdf6, empty build folder and HOME (155 min)
     - be5e1db (unchanged at 38fbdf6), with the patches of ``eco/`` for the two ECO revisions
     - base: SIGNOFF PASS wbm, 28 passed; functional ECO: SIGNOFF PASS wbm_eco, 29 passed, 52 cells added; metal-only: SIGNOFF FAIL wbm_eco_metal, 28 passed, failed routing
     - +30.6 base, +29.3 functional ECO (sign-off)
     - 0
     - +2.7 at FF, both (sign-off)
     - 0
     - base and functional ECO 0; metal-only the same 4 M2 markers between net4319 and net4630
     - 53,034 base, 53,086 functional ECO
     - 7,970.1 base, 7,976.1 functional ECO (sign-off cell area)
   * - release 2.0 metal-only stage of 38fbdf6 again, on a stage-by-stage base of a65f057, to read the markers
     - be5e1db with the patches of ``eco/``
     - sign-off's routing check alone: the same 4 M2 markers between net4319 and net4630; DEF comparison with the base: a router patch on net4319, 85 untouched nets with added patches
     - +28.9 (flow, SS alone)
     - 0
     - +2.7 at FF, +24.2 at SS (flow)
     - 0
     - routing FAIL, 3 Lef58EolKeepOut and 1 Lef58SpacingEndOfLine on M2
     - 53,034 (no cell added or removed)
     - not recorded
   * - release 2.0 metal-only stage with every untouched net on its own wire, scripts of 89b4941, on a stage-by-stage base of a65f057
     - be5e1db with the patches of ``eco/``
     - sign-off's routing check alone (``--only routing``): no marker; the only failure was the stale pending row
     - +28.9 (flow, SS alone)
     - 0
     - +2.7 at FF, +24.2 at SS (flow)
     - 0
     - 0 markers (routing); drc at further seeds in ``drc-windows.rst``
     - 53,034 (no cell added or removed)
     - not recorded
   * - hand-off of release 2.0, all three revisions, scripts of 89b4941 stage by stage
     - be5e1db, with the patches of ``eco/`` for the two ECO revisions
     - ``make handoff``, ``handoff-eco`` and ``handoff-eco-metal``: every listed file written; IR 2.87% on ``VDD``, 2.90% on ``VSS`` in each
     - +30.6 base, +29.3 functional ECO, +28.9 metal-only (hand-off timing, ``func`` at SS)
     - 0
     - +2.7 at FF in ``func``, +9.4 in ``shift``, in each (hand-off timing)
     - not routed again
     - not checked
     - 53,034, 53,086 and 53,034
     - not recorded
   * - release 2.0, make signoff from a clean clone of 89b4941
     - be5e1db
     - stopped during the base's detailed route: ``signoff/pending`` still held the metal-only routing row, which the fixed stage leaves with nothing under it
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - release 2.0, one make signoff from a clean clone of 2f9a5a7, empty build folder and HOME (197 min)
     - be5e1db (unchanged at 2f9a5a7), with the patches of ``eco/`` for the two ECO revisions
     - base: SIGNOFF PASS wbm, 29 passed; functional ECO: SIGNOFF PASS wbm_eco, 30 passed, 52 cells added; metal-only: SIGNOFF FAIL wbm_eco_metal, 29 passed, failed record (no recorded row), then SIGNOFF PASS wbm_eco_metal with ``--record`` in the same clone
     - +30.6 base, +29.3 functional ECO, +28.9 metal-only (sign-off)
     - 0
     - +2.7 at FF, all three (sign-off)
     - 0
     - 0 markers in every revision (sign-off's routing check, and drc at seed 0)
     - 53,034 base and metal-only, 53,086 functional ECO
     - 7,970.1 base, 7,976.1 functional ECO, 7,970.1 metal-only (sign-off cell area)
   * - release 2.0 drc of the metal-only revision, seed 0 of the release run and 13 further seeds, one at a time at 6 cores
     - be5e1db with the patches of ``eco/``
     - ``signoff run signoff/wbm_eco_metal.toml --only drc --seed S``: every run PASS (``drc-windows.rst``)
     - not timed
     - not timed
     - not timed
     - not timed
     - 0 markers outside the stock rules on 306 of 336 windows, 58 of the 59 whose wiring the revision changes
     - 53,034
     - not recorded
   * - release 2.0, one make signoff from a clean clone of 8582d63, empty build folder and HOME, locked limits beside the checkout (2 h 42 min)
     - be5e1db (unchanged at 8582d63), with the patches of ``eco/`` for the two ECO revisions
     - base: SIGNOFF PASS wbm, 29 passed; functional ECO: SIGNOFF PASS wbm_eco, 30 passed; metal-only: SIGNOFF PASS wbm_eco_metal, 30 passed; ``record`` passed in each and all 34 own checks passed (``releases.rst``)
     - +30.6 base, +29.3 functional ECO, +28.9 metal-only (sign-off, equal to the run at 2f9a5a7)
     - 0
     - +2.7 at FF, all three (sign-off)
     - 0
     - routing, DRC and LVS pass in every revision
     - 53,034 base and metal-only, 53,086 functional ECO
     - not recorded
   * - release 2.0 drc over every window, ``make drc-cover`` seeds on the release run's files (8582d63 checkout), one run at a time at 7 cores
     - be5e1db with the patches of ``eco/``
     - every run PASS; base 336 of 336 windows by 23 runs, functional ECO 210 by 6 runs and 126 unchanged (XOR), metal-only 307 by 16 runs and 29 unchanged (``drc-windows.rst``)
     - not timed
     - not timed
     - not timed
     - not timed
     - 0 markers outside the stock rules in every window of the three configurations
     - 53,034 base and metal-only, 53,086 functional ECO
     - not recorded
   * - 1 GHz grade trial, scripts of 1f79503 (the base's with the grade's period and budgets), to global route
     - be5e1db
     - global route with repair (``grade-1g.rst``)
     - +0.4 (global route), -1.4 after the tree's repair
     - 0
     - -13.8 at SS (a port path)
     - 0
     - not routed
     - not recorded; 811 SLVT at global route
     - not recorded
   * - 1 GHz grade clock trees on the trial's placement: gates grouped by 25 um, 60 um and only the widest gates, late port registers moved up
     - be5e1db
     - tree and its repair (``grade-1g.rst``)
     - -19.9, -3.5 and -1.2 after the tree's repair
     - not recorded
     - -3.0, +22.3 and -10.9 at SS
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - 1 GHz grade, first full run, scripts of 5db8f2b, ``make GRADE=1g views gds final-timing`` and ``make signoff-1g``
     - be5e1db
     - SIGNOFF FAIL wbm_1g, 26 passed; failed clocks (clock slew 92.4 ps at TT on three port registers), power and IR (workload named wrongly); power and IR then passed alone, 80.54 mW and 2.54% (``grade-1g.rst``)
     - +13.9 (sign-off)
     - 0
     - +3.0 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass
     - 53,540, 927 SLVT (1.73%)
     - 8,043.6 (sign-off cell area)
   * - 1 GHz grade, second full run, scripts of 22b55ab, ``make GRADE=1g views gds final-timing`` from the tree's repair and ``make signoff-1g SIGNOFF_FLAGS=--record``
     - be5e1db
     - SIGNOFF PASS wbm_1g, 29 passed, rows recorded; every own check passed (``grade-1g.rst``)
     - +7.4 (sign-off)
     - 0
     - +3.5 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.54%
     - 53,567, 910 SLVT (1.70%)
     - 8,046.8 (sign-off cell area)
   * - 1 GHz grade, trial binding of the flush priority on its spares, scripts of 4f998bf, ``make GRADE=1g eco-metal`` on the final database of 22b55ab
     - be5e1db with eco/rtl.patch
     - metal-only edit routed and timed, not signed off (``grade-1g.rst``)
     - -87.4 (flow, through the spare masks)
     - -7,390.0
     - +3.5 at FF (flow)
     - 0
     - 226 router markers, all between untouched objects
     - 53,567 (52 spares used)
     - as the grade
   * - 1 GHz grade hand-off folder, ``make handoff-1g`` at eeed98a on the final database of 22b55ab
     - be5e1db
     - every file of the folder written; at 4f998bf the IR split had stopped on a flat stretch of an M1 rail (``grade-1g.rst``)
     - as sign-off
     - as sign-off
     - as sign-off
     - 0
     - IR 2.49% VDD, 2.54% VSS; trace MATCH in 13 runs
     - as the grade
     - as the grade
   * - 1 GHz grade drc seeds, ``make drc-cover-wbm_1g`` on the final database of 22b55ab, 32 seeds beside sign-off's seed 0
     - be5e1db
     - 26 seeds left 10 windows, 4 more left 3, 2 more reached them: 336 of 336 windows (``drc-windows.rst``)
     - not timed
     - not timed
     - not timed
     - 0
     - every run passed, 0 violations
     - as the grade
     - as the grade
   * - release 3.0 run: ``make signoff`` from a clean clone of 4f998bf, empty build folder and ``HOME``, all four configurations (5 h 1 min)
     - be5e1db
     - SIGNOFF PASS wbm (28 passed), wbm_eco (29), wbm_eco_metal (30) and wbm_1g (30); every own check passed; final databases equal release 2.0's and the grade's of 22b55ab (``releases.rst``)
     - +30.6, +29.3, +28.9 and +7.4 (sign-off)
     - 0
     - +2.7 at FF for the three at 850 MHz, +3.5 for the grade (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass in all four
     - 53,034, 53,086, 53,034 and 53,567
     - as release 2.0 and the grade
   * - 850 MHz base with the scripts of 22b55ab, floorplan to global route in a scratch folder
     - be5e1db
     - every stage's database equal to release 2.0's (SHA-256, ``grade-1g.rst``)
     - as release 2.0
     - as release 2.0
     - as release 2.0
     - 0
     - not routed
     - as release 2.0
     - as release 2.0
   * - 850 MHz base with the scripts of 53af777 (release 3.0), ``make finish`` on a new machine
     - be5e1db
     - final database equal to release 3.0's (SHA-256 4ee3c4ae, ``compact.rst``)
     - as release 3.0
     - as release 3.0
     - as release 3.0
     - 0
     - as release 3.0
     - 53,034
     - as release 3.0
   * - clock tree scripts with the shared procs (``flow/clock_edit.tcl``), base and 1 GHz grade from their placed databases
     - be5e1db
     - ``7_cts_tree.odb`` and ``7_cts.odb`` equal to those of the release 3.0 scripts in both (SHA-256, ``compact.rst``)
     - as before
     - as before
     - as before
     - not routed
     - not routed
     - as before
     - as before
   * - compact outline trial, settings of the trial table, ``make GRADE=compact global-route``
     - be5e1db
     - global route with repair (``compact-trial.rst``)
     - -0.5 (global route)
     - -0.5
     - +14.7 at FF
     - 0
     - not routed
     - 52,021
     - not recorded
   * - compact outline, first full run, scripts of 039d3a6, ``make GRADE=compact finish`` and ``make signoff-compact``
     - be5e1db
     - SIGNOFF FAIL wbm_compact, 26 passed; failed electrical (two pins 4.3 ps over the slew limit), clocks (port registers 83.0 ps early) and record (``compact.rst``)
     - +11.3 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.47%
     - 52,127
     - 7,872.0 (sign-off cell area)
   * - compact outline clock tree with the scripts of 72094e8 (shared procs) from the first full run's placement
     - be5e1db
     - ``7_cts_tree.odb`` and ``7_cts.odb`` equal to the first full run's (SHA-256)
     - as the first full run
     - as the first full run
     - as the first full run
     - not routed
     - not routed
     - as the first full run
     - as the first full run
   * - compact outline, second full run, scripts of 66e528e, ``make GRADE=compact finish`` and ``make signoff-compact``
     - be5e1db
     - SIGNOFF FAIL wbm_compact, 28 passed; failed electrical (32 pins of one net at FF, 0.338 ns, and 7 at TT) and record; every own check passed, port registers 38.6 ps (``compact.rst``)
     - +8.6 (sign-off)
     - 0
     - +7.6 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.47%
     - 52,134
     - 7,872.7 (sign-off cell area)
   * - base and 1 GHz grade with the scripts of ec92eb5, to global route and to the clock tree
     - be5e1db
     - base ``2_floorplan`` to ``8_grt`` and the grade's ``6_place``, ``7_cts_tree`` and ``7_cts`` equal to those of the release 3.0 scripts (SHA-256)
     - as release 3.0
     - as release 3.0
     - as release 3.0
     - 0
     - not routed
     - as release 3.0
     - as release 3.0
   * - base on the mended RTL, first full run, flow of d373f0c (``mended-layout.rst``)
     - dead615
     - final database, setup missed at SS
     - -5.5 (slow corner alone)
     - -6.9
     - +2.7 at FF
     - 0
     - 0 router violations
     - 52,552
     - not read
   * - base on the mended RTL, setup swaps at SS alone, flow of 72e2fe7
     - dead615
     - SIGNOFF FAIL wbm, 27 passed; failed clocks (port registers 79.8 ps at SS, clock pin slew 61.4 ps at TT) and record
     - +35.1
     - 0
     - +0.6 at FF
     - 0
     - 0 router violations
     - 52,552
     - not read
   * - base on the mended RTL, clock buffer swaps, flow of beecdea and bb7b146 (same database)
     - dead615
     - SIGNOFF PASS wbm, 28 passed, recorded
     - +35.1 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.91%
     - 52,552
     - 7,918.8 (sign-off cell area)
   * - 1 GHz grade on the mended RTL, flow of bb7b146 (``mended-layout.rst``)
     - dead615
     - SIGNOFF FAIL wbm_1g, 28 passed; failed gatesim (the bench's own reset coverage at 1.000 ns). With the bench of 8567b88 on the same database: SIGNOFF PASS wbm_1g, 29 passed, recorded
     - +17.7 (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.55%
     - 53,591
     - 8,051.1 (sign-off cell area)
   * - functional ECO on the new base, flow of bb7b146
     - dead615 with eco/
     - stopped in the ECO route, DRT-1231 (no access point for a flop's SE pin)
     - not timed
     - not timed
     - not timed
     - not routed
     - 158 router violations at the stop
     - 52 cells added
     - not read
   * - probes of the functional ECO stage up to its detailed route on the mended base, in sessions of their own (``mended-layout.rst``, section The stopped routes' cause)
     - dead615 with eco/
     - the stopped pin's net ``net7049`` kept without guides, its wire meeting the pin 1 um from the recomputed preferred access point; a check of every kept pin against its preferred point flagged 9,444 of 9,995 kept nets, so it was dropped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 52 cells added
     - not read
   * - functional ECO, net7049 routed again by a second detailed route in the same session (uncommitted form of the fix)
     - dead615 with eco/
     - both routes ran; the stage stopped at its route guard: 23 of 293 router markers on the new routes, 293 from iteration 3 to 10
     - not timed
     - not timed
     - not timed
     - 0
     - 293 router markers, 23 on the stage's nets or cells
     - 52 cells added
     - not read
   * - functional ECO on the new base, ECO stage of c281828 (``mended-layout.rst``)
     - dead615 with eco/
     - SIGNOFF PASS wbm_eco, 29 passed, recorded
     - +4.2 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.91%; 144 router markers, all between untouched objects
     - 52,604 (52 added)
     - 7,924.9 (sign-off cell area)
   * - metal-only ECO on the new base, ECO stage of c281828 (``mended-layout.rst``)
     - dead615 with eco/
     - SIGNOFF OPEN wbm_eco_metal, 28 passed, open: slack, recorded
     - -39.9 (sign-off), grant loop through the spare masks
     - -563.6 (flow)
     - +4.5 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.91%; 149 router markers, all between untouched objects
     - 52,552 (52 spares bound)
     - 7,918.8 (sign-off cell area)
   * - compact outline on the mended RTL, flow of d373f0c, to global route and part of the detailed route
     - dead615
     - global route with repair; detailed route stopped at its third iteration (746 violations, 77 min)
     - -10.2
     - -10.2
     - +15.0 at FF
     - 0
     - not finished
     - not read
     - not read
   * - compact outline on the mended RTL, second detailed route from the same global route
     - dead615
     - stopped by hand after 25 minutes, at iteration 1 (8,051 violations after iteration 0), so that the ECO routes could take the route lock
     - not timed
     - not timed
     - not timed
     - 0
     - not finished
     - not read
     - not read
   * - compact outline on the mended RTL, flow of bb7b146, ``make GRADE=compact finish`` and ``make signoff-compact`` (``mended-layout.rst``)
     - dead615
     - SIGNOFF FAIL wbm_compact, 28 passed, on two stale pending rows; on the same database without them SIGNOFF PASS wbm_compact, 29 passed, recorded
     - +12.1 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.46%; route 75 min, 0 violations after iteration 4
     - 52,466
     - 7,896.5 (sign-off cell area)
   * - base drc seeds on the mended base, ``make drc-cover-wbm`` on database 39e3e23a, 22 committed seeds beside sign-off's seed 0
     - dead615
     - every seed passed with no marker; ``CHECK own_drc_cover FAIL 334 of 336 windows covered``, windows (10,15) and (19,8) left
     - as the base
     - as the base
     - as the base
     - 0
     - 0 markers in 334 windows
     - 52,552
     - as the base
   * - sign-off's crossing check with signoff 1.6d on the release RTL's placed database (a configuration copied outside the tree, ``--only crossings``)
     - release 3.0
     - crossings passed 6 of 6; ``crossings.tsv`` lists only the reset flag's two flops, so the check still cannot see the 34 flops behind the flag
     - not timed
     - not timed
     - not timed
     - not routed
     - not read
     - not read
     - not read
   * - landing checks, ``.ci/run`` from clean clones of main with an empty HOME
     - dead615
     - passed on 97eac7b in 1,109 s, on 70077b5 in 880 s, on 3300f76 in 872 s, on b14e496 in 817 s and on 73784c3 in 880 s
     - not timed
     - not timed
     - not timed
     - 0
     - not read
     - not read
     - not read
   * - metal-only bindings judged at global route, copies of ``flow/eco_metal.tcl`` cut after the incremental global route, ``estimate_parasitics -global_routing`` (``metal-loop.rst``)
     - dead615
     - global route; worst path through the spare masks +131.0 old binding, +164.1 loop binding, +174.8 and +177.0 with the long wires at twice and three times the width, +159.8 with ``BUFx8`` wire buffers (estimates, read only as differences)
     - not extracted
     - not extracted
     - not extracted
     - not read
     - not routed
     - 52,552
     - not read
   * - metal-only stage, loop binding alone, ``make eco-metal``
     - dead615
     - routed (149 markers), then stopped by a Tcl error at the end, because its script was edited while it ran; no figure
     - not reached
     - not reached
     - not reached
     - 0
     - not read
     - 52,552
     - not read
   * - metal-only stage, loop binding and the long wires at three times the width
     - dead615
     - routed; the guard stopped it, 13 of 162 markers on the two wide wires where they meet the masks
     - not reached
     - not reached
     - not reached
     - 0
     - 13 markers on the stage's nets
     - 52,552
     - not read
   * - metal-only ECO on the mended base, stage of 2185105, ``make signoff-eco-metal SIGNOFF_FLAGS=--record`` (``metal-loop.rst``)
     - dead615 with the patches of ``eco/``
     - SIGNOFF PASS wbm_eco_metal, 29 passed, recorded; every own check passed; the first start stopped at the GDS rule, which streamed its stamp (fixed in 2141d51)
     - +24.4 (sign-off); +44.9 through the spare masks (flow)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; 149 router markers, all between untouched objects; route 26 min
     - 52,552 (54 spares bound)
     - 7,918.8 (sign-off cell area)
   * - metal-only stage again after a change of comments and line breaks only, ``make eco-metal``
     - dead615 with the patches of ``eco/``
     - the same final database and DEF as the signed-off run by SHA-256 (``dbfa0b0c``, ``16b99107``)
     - +24.4 (flow)
     - 0
     - +15.2 at SS (flow)
     - 0
     - 149 router markers, all between untouched objects
     - 52,552 (54 spares bound)
     - as the signed-off run
   * - base drc windows left, 67 seeds started with ``--only drc`` and stopped once their windows were cut, then ``make drc-cover-wbm`` with the two seeds found
     - dead615
     - seeds 55446 and 372206 passed (386 s each); ``CHECK own_drc_cover PASS 336 of 336 windows``
     - as the base
     - as the base
     - as the base
     - 0
     - 0 markers in every window
     - 52,552
     - as the base
   * - metal-only drc windows, 55 seeds started with ``--only drc`` and stopped once their windows were cut, then ``make drc-cover-wbm_eco_metal`` with the 8 seeds taken from them
     - dead615 with the patches of ``eco/``
     - every seed passed (400 to 425 s at 5 to 7 cores); ``CHECK own_drc_cover PASS 336 of 336 windows covered (237 by runs, 99 unchanged from the base)``
     - as the metal-only revision
     - as the metal-only revision
     - as the metal-only revision
     - 0
     - 0 markers in every window
     - 52,552
     - as the metal-only revision
   * - functional ECO drc windows, 42 seeds started with ``--only drc`` and stopped once their windows were cut, then ``make drc-cover-wbm_eco`` with the 7 seeds taken from them
     - dead615 with the patches of ``eco/``
     - every seed passed (334 to 401 s at 7 cores); ``CHECK own_drc_cover PASS 336 of 336 windows covered (222 by runs, 114 unchanged from the base)``; 75 of the 110 windows that differ from the base lay outside sign-off's draw
     - as the functional ECO
     - as the functional ECO
     - as the functional ECO
     - 0
     - 0 markers in every window
     - 52,604
     - as the functional ECO
   * - sign-off's crossing check with signoff 1.6d on the mended base, ``--only crossings``
     - dead615
     - crossings passed 6 of 6; its help still lists reset-domain crossings as not judged, so ``own_reset_flag`` stays
     - not timed
     - not timed
     - not timed
     - 0
     - not read
     - not read
     - not read
   * - base on the RTL of 0a45519 (landing ahead of admission's clears), flow of 7ae9ce9, ``make signoff-base SIGNOFF_FLAGS=--record`` (``admission-clear.rst``)
     - 0a45519
     - SIGNOFF PASS wbm, 28 passed, recorded; own_fourstate failed to compile the new assertion and passed after its fix (c9b6c48)
     - +42.9 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.91%; route 56 min
     - 52,771
     - 7,956.8 (sign-off cell area)
   * - 1 GHz grade on the RTL of 0a45519, flow of 7ae9ce9, ``make signoff-1g SIGNOFF_FLAGS=--record``
     - 0a45519
     - SIGNOFF PASS wbm_1g, 29 passed, recorded
     - +16.1 (sign-off)
     - 0
     - +1.5 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.55%; route 52 min
     - 54,621
     - 8,163.7 (sign-off cell area)
   * - functional ECO stage on that base, first start beside the compact outline's detailed route
     - 0a45519 with the patches of ``eco/``
     - stopped in the router's fifth iteration with less than 2.5 GB of memory free (74 markers)
     - not reached
     - not reached
     - not reached
     - 0
     - not read
     - not counted
     - not read
   * - functional ECO on that base, stage of 7ae9ce9, ``make signoff-eco SIGNOFF_FLAGS=--record``
     - 0a45519 with the patches of ``eco/``
     - SIGNOFF PASS wbm_eco, 29 passed, recorded; 51 gates and 1 flop added
     - +32.9 (sign-off); +62.9 through the new masks (flow)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; 74 router markers, all between untouched objects; route 26 min
     - 52,823
     - 7,962.8 (sign-off cell area)
   * - metal-only ECO on that base, stage of 7ae9ce9, ``make signoff-eco-metal SIGNOFF_FLAGS=--record``
     - 0a45519 with the patches of ``eco/``
     - SIGNOFF PASS wbm_eco_metal, 29 passed, recorded; 54 spares bound
     - +36.9 (sign-off); +59.3 through the spare masks (flow)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; 65 router markers, all between untouched objects; route 24 min
     - 52,771 (54 spares bound)
     - 7,956.8 (sign-off cell area)
   * - compact outline on the RTL of 0a45519, flow of 7ae9ce9, ``make signoff-compact``
     - 0a45519
     - SIGNOFF FAIL wbm_compact, 28 passed; failed electrical, 27 pins over the slew limit at SS, all on ``net3403``; with the miss in ``signoff/pending``, SIGNOFF OPEN wbm_compact, 29 passed, open electrical
     - +10.6 (sign-off)
     - 0
     - +9.2 at FF (sign-off)
     - 0
     - routing, drc at seed 0 and LVS pass; IR 2.46%; route 68 min
     - 52,953
     - 7,970.0 (sign-off cell area)
   * - compact outline, global route's repair 25% under the slew limit, from the floorplan
     - 0a45519
     - stopped after the global route: the repair left ``net3403`` as it was (96 pins, ``BUFx10`` in LVT)
     - -6.8 after the global route's repair (estimate)
     - -32.2
     - +12.0 at FF (estimate)
     - 0
     - not routed
     - not counted
     - not read

Flow timing by corner
=====================

Up to release 1.1 the finish and ECO stages timed their final database with the slow and fast corners loaded in one session, and the "flow" figures in the table above come from such sessions. The port budgets count from the register nearest the mean clock arrival of the corners loaded, and that register was chosen before the parasitics were read, so the port paths differed from sign-off's. From commit ef80e3b on, ``flow/final_timing.tcl`` times each corner in a session of its own and reads the parasitics before the constraints, as sign-off does. Its reports are ``final_timing_slow.txt`` and ``final_timing_fast.txt`` (``eco_timing_*`` for the ECO revision), with the skew, path and electrical reports of the same corner beside them.

We ran the new script by hand on copies of release 1.1's final databases and parasitics (build folder ``release11/base`` and ``release11/eco``), and did not rerun a stage. The fast corner's setup figure changes too, because its port budgets now count from a register of the fast corner alone.

.. list-table::
   :header-rows: 1

   * - revision
     - source
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - base
     - flow, both corners in one session (release 1.1 run)
     - +25.2
     - +8.6
     - +247.1
     - +1.8
   * - base
     - flow, one corner a session (ef80e3b)
     - +29.8
     - +8.6
     - +240.1
     - +1.8
   * - base
     - sign-off, release 1.1
     - +29.8
     - +8.6
     - +240.1
     - +1.8
   * - ECO revision
     - flow, both corners in one session (release 1.1 run)
     - +25.2
     - +8.6
     - +247.1
     - +1.8
   * - ECO revision
     - flow, one corner a session (ef80e3b)
     - +30.1
     - +7.9
     - +240.3
     - +1.8
   * - ECO revision
     - sign-off, release 1.1
     - +30.1
     - +7.9
     - +240.3
     - +1.8

The grant loop's own worst path is unchanged at +48.5 ps in the base (``final_worst.txt``), and the worst path through the late change's masks at +45.0 ps (``eco_mask_paths.txt``).

Release 1.1
===========

Release 1.1 is built from commit f197832 (``backend-run4.rst`` for the base, ``eco-routed.rst`` for the ECO revision). The base revision ``wbm`` is signed off (``SIGNOFF PASS wbm: 27 passed``), rebuilt from the RTL by one ``make signoff`` in a clean clone. The ECO revision ``wbm_eco`` is signed off too (``SIGNOFF PASS wbm_eco: 28 passed``), by ``make signoff-eco`` on that base.

Release 1.0
===========

Release 1.0 is built from commit 23261a3 by the release run (``backend-run4.rst``, ``eco-routed.rst``). The base revision ``wbm`` is signed off (``SIGNOFF PASS wbm: 28 passed``). The ECO revision ``wbm_eco`` is not (``SIGNOFF OPEN wbm_eco: 28 passed; open: routing``, 17 routing markers).

Records:

* ``admission-clear.rst``: the landing that waited behind admission's clears, its mend, the bench and model cases, and the five configurations laid out again on the mended RTL.
* ``landing-rate.rst``: the landing rate with responses back to back and the register port's reset flag, both faults of the release RTL, with figures before and after their mends.
* ``mended-layout.rst``: the mended RTL laid out again, the routed repair's new setup and clock buffer swaps, and what each configuration reached.
* ``metal-loop.rst``: the metal-only revision's binding along the grant loop on the mended base, the variants judged at global route, and its run and sign-off.
* ``compact-trial.rst``: the compact outline placed, clocked and globally routed with the base's scripts, read against the base at the same stage, and the fixes taken from it.
* ``compact.rst``: the compact outline's full runs and sign-off, the base rebuilt on a new machine, and the proof that the clock tree scripts' shared procs change no database.
* ``grade-1g.rst``: the 1 GHz grade's trial with the base's scripts, the clock trees tried on its placement, the plan taken from them, and the grade's full runs and sign-off.
* ``releases.rst``: the releases, how each rebuilds from its commit, the runs that signed off release 2.0 and the source of every figure in the README's table.
* ``handoff-ir.rst``: the hand-off's IR report on the bench's workload, computed as sign-off computes it, for both revisions of release 1.1, and the split of the worst drop over the mesh, the straps and the parts below M5.
* ``backend-run4.rst``: the clock-tree fixes of run D, the route time, the release 1.0 run of the base with its hold fix and sign-off, and the release 1.1 run from a clean clone.
* ``eco-routed.rst``: the late change's detailed route on the routed base, the rule-check rounds that were tried and taken out, the route that keeps the nets beside the new routes in place, and its sign-offs in releases 1.0 and 1.1.
* ``backend-run3.rst``: placement density, the clock fixes, the global-route layers, the route to zero router violations, the repair on the routed database and the sign-offs of runs B and C.
* ``rtl-duplicates.rst``: duplicate registers removed from the RTL, so that the ``rtl`` check pairs every register.
* ``grant-mutant.rst``: the bench case that catches the grant arbiter's surviving mutant.
* ``csr-mutant.rst``: the register crossing's surviving mutant, which cannot change an output.
* ``eco-function.rst``: the late change's bench, trace comparison and function sign-off, before and after its review.
* ``eco-layout.rst``: the late change as an edit of the global-routed base, its budget and equivalence.
* ``handoff-base.rst``: the first hand-off of the base revision, with its timing by mode and corner, the IR report and two scan-input hold misses at FF.
* ``backend-run2.rst``: scan chains ordered by clock leaf, hold repair with delay cells, the first route to GDS and the full sign-off.
* ``backend-run1.rst``: the first clock tree and global route, the detailed route that did not finish, and the checks on the global-routed database.
* ``sizing.rst``: cell counts by unit and the choice of ``N_ENTRIES``.
* ``placed-logic.rst``: size, structure, crossings, equivalence and gate-level simulation on the placed database.
* ``landing-checks.rst``: the landing checks from a clean clone, and the failed and passing runs of 21 December.
* ``free-fifo-mask.rst``: a fault that only the Yosys-read RTL showed, found by the mutants check.
* ``core-reset-starved-chunk.rst``: a ``test=core_reset`` timeout caused by the bench's data source, and its wait limit.
