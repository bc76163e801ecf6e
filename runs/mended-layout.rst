==============================================
The mended RTL laid out: base, ECOs and grade
==============================================

The landing and reset-flag mends (run record "Landing rate with responses back to back, and the reset flag") change the RTL of every configuration, so each was laid out again from synthesis, in the main checkout at 7 threads, with at most one detailed or ECO route at a time.

Base
====

The first full run (RTL of dead615, flow of d373f0c) routed to zero violations in about 50 minutes, with global route at +0.9 ps after its repair. Its final database missed setup at SS::

    u_desc.u_b_buffer.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1413.61 1419.13   -5.52 (VIOLATED)
    u_admit.alloc_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)       1561.43 1562.83   -1.39 (VIOLATED)

The routed repair had read that clock-gate enable behind ``axi_bvalid`` at +9.2 ps with both corners loaded and at +1.0 ps with the slow corner alone, and its swaps use the first view. Its session with the slow corner alone now also makes setup swaps, with 10 ps to spare. The next final database read +35.1 ps, but sign-off failed ``clocks``::

    fail port_skew/func/SS/core_clk: 0.079826 ns (at most 0.0588), u_desc.u_b_buffer.out_valid$_SDFFE_PN0P_/CLK
         at 0.5576, mean 0.4778; 3 of 1589 port registers over
    fail slew/func/TT: 61.393 ps (at most 60), u_desc.land_valid$_SDFF_PN0_/CLK; 1 of 9593 pins over

All three late registers and the slow pin hang below one branch of the tree in the descriptor unit (``clkbuf_3_4_0_core_clk_regs``, ``clkbuf_5_18_0_core_clk_regs``), whose buffers drive 30 fF each at about 50 ps of slew. The base's tree repair moves early port registers only, and the window was met in release 3.0 by 6 ps, so this placement fell outside it. The routed repair now gives LVT to the leaf buffer and its driver of each flop later than the window less 10 ps and of each clock pin over 72 ps at SS, and undoes a swap that takes hold at SS below zero. Eight buffers took LVT.

.. list-table:: Base, final database, sign-off figures
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - port registers at SS (ps)
     - clock pin slew at TT (ps)
   * - first run
     - -5.5
     - +2.7
     - not reached
     - not reached
   * - setup swaps at SS alone
     - +35.1
     - +0.6
     - 79.8
     - 61.4
   * - clock buffer swaps
     - +35.1
     - +4.5
     - 44.6
     - 58.1

The last run ended ``SIGNOFF PASS wbm: 28 passed`` with ``--record``, and every own check passed. The base's final database, DEF and netlist had the same SHA-256 after the hold guard on the clock swaps was added (bb7b146), since no swap was undone on the base.

1 GHz grade
===========

The grade's first routed repair stopped with ``STA-0341 incomplete command at end of file``, because it read ``flow/route_repair.tcl`` while that file was being rewritten. Run again with the clock buffer swaps, it missed hold at SS on one scan path by 1.6 ps (``u_desc.append_valid`` to ``u_desc.landing_slot[3]/SI``), since a clock buffer swap had moved the launch earlier. With the hold guard it swapped six clock buffers and read +17.7 ps of setup at SS and +1.4 ps of hold at FF. Sign-off then passed 28 checks and failed ``gatesim``::

    fail final/test=core_reset,seed=9,period_ns=1.000: fails from seed1, seed2, seed3, ones: BENCH FAIL core cycle 5594,
         15803217: bench: no core reset was asserted between clock edges with these high: wdat_ready

The bench requires each of the eight reset-gated outputs to be high at least once at a reset assertion between clock edges, and on the grade's netlist ``wdat_ready`` never was. This is the bench's own coverage, not a check of the design, and the same run passed on the RTL at 1.000 ns. The bench now waits, before two of its resets, until the outputs that each must cover are high (8567b88). On the same database the grade then ended ``SIGNOFF PASS wbm_1g: 29 passed`` with ``--record``, the first attempt of that run failing only on the stale pending row, and every own check passed. The base's ``bench`` and ``gatesim`` passed again with that bench (24 of 24 gate-level items).

Functional ECO
==============

The flush priority's stage added its 52 cells and routed 188 nets again on the new base, and the detailed router stopped in its third iteration at 158 violations::

    [ERROR DRT-1231] Pin u_gate.g_flush\[13\].seq\[0\]$_DFF_P_/SE does not have access point

The stage had cleared the pin access of 166 masters before the route.

Metal-only ECO
==============

The metal-only stage bound the edit's 52 cells to spares, routed 184 nets again, and stopped the same way, in the third iteration at 150 violations::

    [ERROR DRT-1231] Pin u_gate.g_flush\[13\].seq\[0\]$_DFF_P_/SE does not have access point

The flop is an RVT ``SDFHx1`` that neither stage touched, with RVT neighbours, so none of the routed repair's threshold or clock buffer swaps lies beside it. Both stages hold most untouched nets as special wiring during their route (42,248 and 42,742 nets), which may leave the pin without an access point, but that was not checked. Neither flush-priority revision has a layout of the mended RTL.

Compact outline
===============

The compact outline was placed and globally routed on the mended RTL with the new slew margin of its global route's repair. After the repair setup at SS read -10.2 ps on one grant-loop path, from ``u_gate.u_grant_arb.entry_mask[11]`` to ``u_gate.eligible[77]``, whose last 130 ps is a hold buffer (``HB4xp67``). The detailed route ran beside the base's repair and sign-off and the grade's sign-off, and after 77 minutes it was at its third iteration with 746 violations, against 65 to 72 minutes for a whole route in the earlier runs. It was stopped so that the ECO routes could take the route lock.

Not run
=======

No drc coverage beyond sign-off's own windows, no hand-off folders and no release run from a clean clone were made of these layouts.
