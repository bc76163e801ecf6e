=======================================
Compact outline: full runs and sign-off
=======================================

After the trial at global route (run record Compact outline: trial at global route) the compact outline took the trial's fixes: placement density 0.74, late port registers moved up a level, and the general spare clusters on a 14.9 um by 16.2 um grid. Each run below is ``make GRADE=compact finish`` and ``make signoff-compact`` on the same machine, at 7 threads.

First full run
==============

The first run built the outline from the base's netlist to its final database (scripts of 039d3a6). Its detailed route started once the base's own route had ended and took 65 min 19 s, with a peak of 19.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13268.     (first iteration)
   [INFO DRT-0199]   Number of violations = 1168.
   [INFO DRT-0199]   Number of violations = 686.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The base's route on the same machine took 50 min (10,784 violations after the first iteration). The placer took the density of 0.74 (``Placement target density: 0.7400``), and the spare cells came to 677 in 43 general clusters and 21 clusters of the flush priority's field. The base has 687, with one field cluster more, because the field follows the placed cells of the 52 sites.

Sign-off ended with 26 checks passed and three failed:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst wire1146/A 0.3243 ns (at most 0.32), hold8684/Y 0.3235 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.082962 ns (at most 0.0588), u_ingress.u_aw_buffer.entry0[13]$_DFF_P_/CLK at 0.3487, mean 0.4317; 12 of 1586 port registers over
   error run: runs/signoff.csv has no row for wbm_compact: run once with --record, and commit it

Everything else passed, among it setup at SS (+11.3 ps, the admission gate's enable), hold at FF (+7.0 ps), IR drop (2.38% on ``VDD`` and 2.47% on ``VSS``, both at the completion FIFO macros), drc at seed 0 (54 of the 266 windows), lvs, the frozen ports and the bench. ``lock`` was not applicable, since the worktree had no locked limits beside it.

The slew misses are one net. A hold delay cell (``HB4xp67``) on the path from ``cmd_data[1]`` stands at x = 40.5 um and drives 41 um of wire to the buffer that the repair put at the far end. The last repair on the routed database reported the two pins but only swaps thresholds for timing. It now also gives the driver of a pin over its slew limit the next faster threshold, and keeps the swap only while hold at both corners stays as it was. The base and the grade have no pin over the limit (worst 0.278 and 0.307 ns), so the step changes nothing there.

The port-register misses are the AW buffer's two entries, whose flops hang on gated branches close to the clock pin on the west edge. The tree's repair gave each such leaf a clock buffer of its own (about 20 ps), but the placement estimate still put ``entry0[13]`` 74.3 ps and the others about 57 ps before the mean, and extraction made it 83.0 ps. The repair now gives registers that are still more than 30 ps early another buffer in series, and measures again, up to ``port_early_rounds`` buffers (4 on the compact outline, 1 in the base and the grade, so that those stay as they were).

.. list-table:: AW buffer entries against the mean clock arrival at SS, first full run
   :header-rows: 1

   * - register
     - tree stage, placement estimate
     - final, extracted
   * - ``u_ingress.u_aw_buffer.entry0[13]``
     - -74.3 ps
     - -83.0 ps
   * - ``u_ingress.u_aw_buffer.entry0[0]``
     - -57.2 ps
     - -63.2 ps
   * - ``u_ingress.u_aw_buffer.entry0[9]``
     - -57.0 ps
     - -62.6 ps

The base on a new machine
=========================

The checkout was new on this machine, so the base was first built again with the release 3.0 scripts (53af777), by ``make finish`` from the RTL with an empty build folder. Its final database has the SHA-256 of release 3.0 (``4ee3c4ae``), and that file serves as the start of the compact outline's frozen port check. Its detailed route took 50 min while the compact trial ran beside its earlier stages.

Shared procs of the clock tree scripts
======================================

The steps that ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` both took are procs in ``flow/clock_edit.tcl`` (f8a7e21): the buffer that drives a net, the centroid of pins, the grouping of sinks by reach, a new clock buffer fed from the net above, and the climb while a sink is late. The tree's two databases were compared before and after, with the same placed database and 7 threads. The 1 GHz grade takes every changed path (52 gate clones, 11 macro buffers, 20 groups of far flops, 2 raised buffers climbing 2 levels, and the early port buffers).

.. list-table:: SHA-256 of the tree's databases, equal before and after
   :header-rows: 1

   * - configuration
     - ``7_cts_tree.odb``
     - ``7_cts.odb``
   * - base
     - ``fd08632e20076290``
     - ``fbb756348306eeba``
   * - 1 GHz grade
     - ``9bf7d4e810154aba``
     - ``1a8ec801581bc492``
   * - compact outline (first full run against 72094e8)
     - ``248828782e6b12d6``
     - ``dda55e3ab5f5bb23``

Later stages are deterministic at a fixed thread count, so the final databases follow. The base's prefixes are also those recorded for release 2.0 in the grade's run record.

Second full run
===============

The second run took the fixes of the first, rebuilt from synthesis (the base's settings had changed) and routed again. With the base's settings file changed, every stage's stamp changed too, so floorplan to placement were built again and gave the same databases. Its detailed route took 72 min (02:59 to 04:11, beside a CI rehearsal and a check build) with a peak of 19.6 GB, and ended with no violation.

Its first attempt stopped in the tree's repair (``Error: cts_repair.tcl, 160 invalid command name "NULL"``). A leaf whose other registers had taken a buffer in the first round got a second early register in the next, and the new buffer's name ``LEAF_port_buffer`` was taken, so the database refused the instance. Buffers of later rounds are now named ``_portN``. The run then went on from the tree.

The tree's repair gave the AW buffer's entries a second buffer and ``entry0[13]`` a third:

.. code-block:: text

   Clock: 11 port registers on clknet_1_0__leaf_u_ingress.u_aw_buffer.entry0_clk_port delayed by a buffer
   Clock: 16 port registers on clknet_1_1__leaf_u_ingress.u_aw_buffer.entry0_clk_far_port delayed by a buffer
   Clock: 1 port registers on clknet_1_0__leaf_u_ingress.u_aw_buffer.entry0_clk_far_port_port1 delayed by a buffer

.. list-table:: First and second full runs
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - port registers from the mean arrival at SS (own check, extracted)
     - 83.0 ps
     - 38.6 ps
   * - the same at FF
     - 43.9 ps
     - 27.3 ps
   * - setup WNS at SS, flow's final timing
     - +11.3 ps
     - +8.6 ps
   * - hold WNS at FF, flow's final timing
     - +7.0 ps
     - +7.6 ps
   * - pins over the slew limit of 0.32 ns, SS, TT and FF (sign-off)
     - 2, 0, 0
     - 0, 7, 32
   * - SLVT share (own check)
     - 0.75%
     - 0.84%

The slew misses moved. After routing, 17 pins were over the limit at SS and 32 at FF, all on one net, ``net4290``, which a placement buffer (``place4291``, ``BUFx10`` in SLVT) drives to the landing tracker's sequence logic (``u_land.namespace_seq[29]`` and ``u_land.flush_load_seq``). The repair's new step swapped one driver on the way, which cleared SS, but the FF pins (0.338 ns) and 7 pins at TT (0.321 ns) remain: the net's own driver is already the strongest threshold, so no swap lowers their excess. The net needs splitting, which adds a cell and therefore a route. The same logic stays within the limit in the base (0.278 ns at SS), and the first compact run had it at 0.311 ns at FF.

The miss stands in ``signoff/pending``. The fix for the next run is a repair of the net at the global route stage, where cells can still be added, with a slew margin on the compact outline, or an ECO buffer on the routed database with a route of its own.

DRC windows
===========

The compact die has 266 windows of 19 by 14, and sign-off's drc draws 54 of them per seed. Sign-off's own run (seed 0) and 17 of the 25 committed seeds (``signoff/drc_seeds/wbm_compact.txt``) finished on the second run's database before this record, and each passed with no marker. Together they cover 244 of the 266 windows (``scripts/drc_cover.py``, ``CHECK own_drc_cover FAIL 244 of 266 windows covered``). The other 8 seeds were still running, so 22 windows are not yet checked, and the coverage stands in ``signoff/pending``.

.. figure:: routed_compact.png

   The compact outline after its second full run (``make GRADE=compact layout-image``), cells coloured by unit.
