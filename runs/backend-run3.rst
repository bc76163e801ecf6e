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

The markers of the second run were mostly M2 end-of-line keep-out between two signal nets, spread over the gate and admission logic, so C moves wiring off M2 at global route (table above). C's route also ran to zero, in 2 h 18 min against B's 2 h 20 min, so the adjustments changed the router's time very little:

.. list-table::
   :header-rows: 1

   * - iteration
     - B: violations, minutes
     - C: violations, minutes
   * - 1
     - 11,453, 50
     - 10,758, 46
   * - 2
     - 895, 63
     - 827, 67
   * - 3
     - 349, 20
     - 264, 20
   * - 4
     - 2, 7
     - 4, 6
   * - 5
     - 0
     - 0

Both ran beside another route or a landing check for most of their time. Aiming at a route that ends in 90 minutes needs a different cause than M2 crowding or density, and the second and third iterations, which take 80 minutes of the two hours, are where to look next.

Repair on the routed database
=============================

Extracted, B missed setup at SS by 16.9 ps at one endpoint (``u_admit.alloc_valid``, from ``cmd_data``) and hold at FF by 0.4 ps, against -1.3 and +10.3 ps on global-route parasitics.

The first form of ``flow/route_repair.tcl`` added three hold cells, resized two cells and re-routed the ten nets they touched through an incremental global route and the detailed router. The router did not keep the routed nets. Its first iteration went over the whole block again and had 615,936 violations and 23 GB at 30%, so it was stopped::

    Completing 30% with 615936 violations.
    elapsed time = 00:16:12, memory = 23127.27 (MB).

The stage now changes thresholds only, which keeps every footprint and pin, so no wire moves. ``repair_timing -sequence vt_swap`` crashed in the global router's callback (``GlobalRouter::addDirtyNet``, signal 11), which has no routes loaded in this session, so the swaps are a loop of our own over the failing paths: faster thresholds on setup paths, RVT back on LVT and SLVT cells of short paths, each kept only if the other check still holds.

Timing on extracted parasitics
==============================

Seven threshold swaps took setup at SS from -16.9 to +34.5 ps. Hold at FF stayed at -0.4 ps, because its one short path (``u_ingress.descriptor_high[90]`` to a write-data pin of ``u_desc_ram2``) has only RVT cells. The five worst setup paths at SS after the repair, from ``reports/final_worst.txt``::

    u_gate.u_grant_arb.grant_index[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1559.12 1524.61   34.50 (MET)
    u_gate.flush_wait[68]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1539.47 1503.86   35.61 (MET)
    u_gate.u_grant_arb.grant_index[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1556.72 1518.87   37.85 (MET)
    u_admit.u_admit_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1337.25 1298.98   38.27 (MET)
    drn_desc[50] (output)                 953.87  913.28   40.59 (MET)

The grant loop is the block's worst path, at +34.5 ps, so it keeps 5.5 ps less than the 40 ps that the plan sets aside for the late change. On global-route parasitics it had +65.9 ps. Its clock arrives 94 ps later at the launching eligible flops than at the capturing pointer flops.

Sign-off of run B
=================

``make signoff SIGNOFF_FLAGS=--record`` in B's working tree gave SIGNOFF FAIL, with 22 checks passed, slack failed and routing, drc, lvs, clocks and electrical open.

.. list-table::
   :header-rows: 1

   * - check
     - run 2 (one router iteration)
     - run B
   * - rtl
     - fail (merged registers)
     - pass
   * - setup at SS, hold at FF
     - +38.7 ps, +2.0 ps
     - +34.5 ps, -0.4 ps (one endpoint)
   * - clock pin slew at TT
     - 90.7 ps at 7 pins
     - 55.3 ps, none over
   * - port registers at SS
     - 64.5 ps (early)
     - 63.2 ps (late), 3 of 1,587 over
   * - slew at SS
     - 1 pin, 0.341 ns
     - 1 pin, 0.336 ns
   * - IR drop
     - 2.92%
     - 2.90% (VSS), 2.86% (VDD)
   * - power at TT
     - 68.2 mW
     - 68.3 mW
   * - router violations
     - 13,357
     - 0

The routing, drc and lvs checks failed on shapes the router never left: 16,204 M2 minimum-area markers, 2,256 M3 corner-spacing markers and 13,330 V1 enclosure errors. The router adds small patches for those rules, and the extraction in the repair stage drops them from the database it runs on. That database was the one saved, so the finished layout had none. The repair stage now chooses its swaps on the extracted copy and applies them in a second session to a fresh copy of the routed database (commit 18744a7). The GDS also lacked 9 M2 shapes of the database near the east edge.

The rerun of B's repair and sign-off with that change (working tree of commit a4465d1 on the branch of run B, whose tree main records) passed routing, drc and lvs: the router's patches were back, and so were the 9 M2 shapes. Those three checks still reported FAIL, only because the pending list of that tree named them and sign-off asks for such rows to go. B's real misses were hold at FF (-0.4 ps at one endpoint), one pin over the slew limit at SS (0.336 ns) and a port register 63.2 ps late at SS.

Sign-off of run C
=================

Run C is the base that can take the late change. Extracted, it met setup (+16.3 ps at SS in the flow's own timing, whose worst path is a clock gate's enable) and hold (+3.4 ps at FF) with no threshold swap. The five worst setup paths at SS from ``reports/final_worst.txt``::

    u_drain.u_done_buffer.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1387.89 1371.58   16.31 (MET)
    u_desc.u_desc_ram1.g_word128.u_macro/wd_in[66] (fakeram_256x128) 1555.32 1527.26   28.06 (MET)
    u_admit.u_admit_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1303.96 1269.07   34.89 (MET)
    u_desc.u_desc_ram1.g_word128.u_macro/wd_in[71] (fakeram_256x128) 1555.32 1519.37   35.94 (MET)
    u_ingress.u_wdat_buffer.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1332.55 1295.72   36.83 (MET)

The grant loop's worst path (``u_gate.eligible[27]`` to ``u_gate.eligible[120]``) has +50.5 ps, so it keeps the 40 ps that the late change needs. On global-route parasitics the ECO edit of ``runs/eco-layout.rst`` took that loop from +10.8 to +16.2 ps.

``make signoff SIGNOFF_FLAGS=--record`` in the working tree (scripts of commit 18744a7) passed every check but ``clocks``. Routing, drc, lvs, slack and electrical reported FAIL only because the pending list still named them, and the list was cut to the one open row before a last ``signoff run --record`` on the same database. That run ended ``SIGNOFF OPEN wbm (not signed off): 27 passed; open: clocks`` and renewed ``runs/signoff.csv``. The project's own checks all passed, the port-register skew at 53.4 ps.

``clocks`` misses by a little on two items:

* One port register, ``u_desc.tail_desc[53]``, is clocked 59.1 ps before the mean at SS, against 58.8 ps. The tree delays port registers that placement estimates put more than 35 ps early, and this one was not. Sign-off's port set has 1,587 registers against our 1,574.
* Nine clock pins of ``u_admit.admit_lba`` see 67.5 ps of slew at TT, against 60 ps. The long-leaf split gives flops beyond 45 um of their leaf buffer a buffer of their own, and these lie within that reach on a leaf with a heavier load.

Both need a new clock tree, which means another route of 2 h 20 min, and were left for the next run.
