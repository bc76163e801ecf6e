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

Records:

* ``handoff-base.rst``: the first hand-off of the base revision, with its timing by mode and corner, the IR report and two scan-input hold misses at FF.
* ``backend-run2.rst``: scan chains ordered by clock leaf, hold repair with delay cells, the first route to GDS and the full sign-off.
* ``backend-run1.rst``: the first clock tree and global route, the detailed route that did not finish, and the checks on the global-routed database.
* ``sizing.rst``: cell counts by unit and the choice of ``N_ENTRIES``.
* ``placed-logic.rst``: size, structure, crossings, equivalence and gate-level simulation on the placed database.
* ``landing-checks.rst``: the landing checks from a clean clone.
* ``free-fifo-mask.rst``: a fault that only the Yosys-read RTL showed, found by the mutants check.
* ``core-reset-starved-chunk.rst``: a ``test=core_reset`` timeout caused by the bench's data source, and its wait limit.
