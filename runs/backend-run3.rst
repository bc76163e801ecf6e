===================================
Back end, third run
===================================

Three flows ran from scratch, each with 7 threads: A on the RTL without duplicate registers (6c67303) and the scripts of 92267b0, B on the RTL with the arbiter's any terms kept as nets (627f623) and the scripts of 3089ce5, and C on the RTL with the any terms in a module of their own (be5e1db) and the global-route adjustments of 92e11d5. A was stopped in its first router iteration so that B, which had the ECO's nets, had the memory for its route. C was taken to global route to judge the new adjustments.

Placement density
=================

The second run placed at a target density of 0.60 without padding, and after the tree and repair the 10 um squares of the north-west held 66 to 74% cells. Placement now aims at 0.50 in the placer's routability mode, with a free site on each side of every cell in every legalization. The outline is fixed in the settings at the frozen netlist's 205.308 x 146.610 um core. The placed cells now peak at 49% in a 10 um square, and the logic spreads into the empty south-east corner.

.. list-table::
   :header-rows: 1

   * - point
     - run 2
     - run 3 (A)
   * - densest 10 um square after placement
     - 66 to 74% (after the tree)
     - 49%
   * - setup WNS after placement
     - +69.5 ps
     - +30.6 ps
   * - hold buffers after the tree
     - 2,425
     - 2,366

Clock tree
==========

Seven flops of ``u_admit.admit_flush_entry`` sat 88 um from their leaf buffer, at the end of a 130 um gated leaf, and saw 90.7 ps of clock slew at TT (60 allowed). ``flow/cts.tcl`` now gives flops more than 45 um from their leaf buffer a buffer of their own, fed from the net above the leaf so that they keep the leaf's depth. A split 34 leaves and B 27.

A port register of the write-data skid buffer was 64.5 ps ahead of the mean clock arrival at SS (58.8 allowed). ``flow/cts_repair.tcl`` now finds the flops within eight levels of a functional port and gives those more than 35 ps ahead of the mean a clock buffer of their own, about 20 ps. A delayed 169 registers on 22 leaves in its trial on the second run's placement. In B no port register was that far ahead.

Global route
============

.. list-table:: Layer usage after the global route, with repair
   :header-rows: 1

   * - layer
     - B: M2 0.50, M3 0.35, above 0.20
     - C: M2 0.65, M3 0.50, above 0.15
   * - M2
     - 45.6%
     - 50.5% (demand 127,362, was 176,920)
   * - M3
     - 36.6%
     - 40.2%
   * - M4
     - 26.7%
     - 29.4%
   * - M5
     - 5.7%
     - 8.9%
   * - M6
     - 13.9%
     - 16.9%
   * - overflow
     - 0
     - 0
   * - wire length
     - 497,216 um
     - 499,836 um
   * - setup WNS after repair (SS)
     - -1.3 ps
     - +1.2 ps

Detailed route
==============

B's route ran to zero violations in 2 h 20 min. The first iteration took 50 minutes and left 11,453 violations, against 13,357 in 51 minutes in the second run, so the lower density alone did not cure the router. The second iteration brought them to 895 (63 minutes), the third to 349 (20 minutes), the fourth to 2 and the fifth to none.

::

    [INFO DRT-0199]   Number of violations = 11453.
    [INFO DRT-0199]   Number of violations = 895.
    [INFO DRT-0199]   Number of violations = 349.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The make that ran it reported ``Terminated`` after the database was written. The database reads back whole (52,006 of 52,210 nets wired, the rest being supply and unconnected nets), and its stamp matched, so the later stages took it as it was. We did not find what sent the signal.

The markers of the second run were mostly M2 end-of-line keep-out between two signal nets, spread over the gate and admission logic, so C moves wiring off M2 at global route (table above). C's first iteration left 10,758 violations in about the same time, so the adjustments change the first iteration little. C was still routing when this record was written.

Repair on the routed database
=============================

Extracted, B missed setup at SS by 16.9 ps at one endpoint (``u_admit.alloc_valid``, from ``cmd_data``) and hold at FF by 0.4 ps, against -1.3 and +10.3 ps on global-route parasitics.

The first form of ``flow/route_repair.tcl`` added three hold cells, resized two cells and re-routed the ten nets they touched through an incremental global route and the detailed router. The router did not keep the routed nets. Its first iteration went over the whole block again and had 615,936 violations and 23 GB at 30%, so it was stopped::

    Completing 30% with 615936 violations.
    elapsed time = 00:16:12, memory = 23127.27 (MB).

The stage now changes thresholds only, which keeps every footprint and pin, so no wire moves. ``repair_timing -sequence vt_swap`` crashed in the global router's callback (``GlobalRouter::addDirtyNet``, signal 11), which has no routes loaded in this session, so the swaps are a loop of our own over the failing paths: faster thresholds on setup paths, RVT back on LVT and SLVT cells of short paths, each kept only if the other check still holds.
