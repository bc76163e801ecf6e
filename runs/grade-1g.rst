===========================
1 GHz grade: trial and plan
===========================

The grade ``wbm_1g`` runs ``core_clk`` at 1.000 ns on the frozen RTL and the base's outline, macros and pins. Against the base's 1.176 ns every register-to-register path loses 176 ps, and the port budgets shrink with the period (451, 502, 400 and 545 ps). Before fixing the grade's flow we placed and clocked it with the base's scripts, read the paths by kind, and tried three ways of building its clock tree.

Trial with the base's scripts
=============================

The trial is ``make GRADE=1g global-route`` at commit 1f79503, whose grade settings change only the period. Synthesis gave the same netlist area as the base's (6,318.4 um2), since the mapping does not follow the period. Timing is at SS with placement parasitics up to the tree's repair and global-route parasitics after it, as the flow reports it.

.. list-table:: Worst setup slack at SS by kind of path, trial (``flow/path_kinds.tcl``)
   :header-rows: 1

   * - kind of path
     - after the tree, before repair
     - paths below 0
     - after the tree's repair
   * - clock-gate enables
     - -284.8 ps
     - 16
     - +6.7 ps
   * - register to register
     - -72.9 ps
     - 75
     - +0.1 ps
   * - macro inputs
     - -42.3 ps
     - 9
     - -1.4 ps
   * - ports
     - -131.5 ps
     - 15
     - -1.0 ps
   * - grant loop
     - -59.7 ps
     - 107
     - +0.7 ps

.. list-table:: Trial against the base at the same stages, setup WNS at SS
   :header-rows: 1

   * - stage
     - base (850 MHz)
     - trial (1 GHz)
   * - placement, after repair
     - +26.1 ps
     - +17.1 ps
   * - after the tree
     - -175.3 ps
     - -284.8 ps
   * - after the tree's repair
     - +1.6 ps
     - -1.4 ps
   * - global route, after repair
     - +1.0 ps
     - +0.4 ps
   * - SLVT cells at global route
     - 305
     - 811 (1.4%)

The repair after the tree took every kind of path to within 1.4 ps of met. Sizing, buffering and the swap to faster thresholds that repair makes by itself were enough, and SLVT stayed at 1.4% of the cells. The gate enables needed the largest gain (285 ps), because the gates' clock pins hang near the root of the tree while the flops that launch their enables sit at its leaves. The grant loop needed 60 ps. The global route had no overflow (M2 51%, M3 41%, M4 30%, M5 9%, M6 17% used). The base's routed and extracted slack came out 29.6 ps better than its global-route figure, so timing alone did not call for more than the base's scripts.

The clock tree did. Our port-skew check put the port registers 64.1 ps from the mean arrival at SS, against 50 ps allowed at 1 GHz and 45 ps that we hold the tree to before routing. The worst, ``u_desc.u_b_buffer.skid_valid``, sits on the ungated branch. After the global route's repair one hold path at SS still failed by 13.8 ps, from ``drn_done_valid`` to ``u_drain.u_done_buffer.in_ready``, a port register 118 ps after the register from which the port budgets count.

.. list-table:: Clock of the trial, after the tree's repair (own check, placement estimate)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion, mean (least to most)
     - 499.0 ps (388.3 to 563.2)
     - 266.9 ps
   * - port registers from the mean
     - 64.1 ps
     - 34.2 ps
   * - ``report_clock_skew``
     - 355.2 ps
     - 185.1 ps

The own check's estimate
========================

The first reading of the trial's tree with our clock check gave a mean insertion of 327 ps at SS, where the flow's own report gave 499 ps. The check read the SDC before flagging the tree as built, and the SDC's port budgets then count from ideal arrivals. We compared both estimates on the base's repaired tree with its routed, extracted arrivals, register by register.

.. list-table:: Base, 9,515 flops: placement estimates after the tree against the extracted final arrivals at SS
   :header-rows: 1

   * - estimate
     - mean
     - correlation of each flop's distance from the mean
     - RMS error of that distance
   * - check, SDC read before the tree is flagged
     - 306.8 ps
     - 0.80
     - 18.0 ps
   * - check with the tree flagged, as the flow loads it
     - 482.2 ps
     - 0.97
     - 5.5 ps
   * - extracted, final database
     - 450.3 ps
     - 1
     - 0

``scripts/check_clock.tcl`` now sets the flag before reading the SDC. On the base's final database, with its SPEF, it gives the same figures as before (450.3 ps mean insertion, 52.8 ps for the port registers).

Clock tree of the grade
=======================

All three trees below start from the trial's placement, with the late port registers moved up a level and the early ones delayed by a buffer, both at 30 ps from the mean. They differ in how the clock gates are placed. Each gate moves to the centroid of its flops, and its flops are split into groups, each taking every flop within the reach of the farthest one left, with a clone of the gate for each group after the first.

.. list-table:: Trees on the trial's placement, SS unless marked
   :header-rows: 1

   * - tree
     - clones
     - port registers moved up
     - WNS after the tree
     - WNS after repair
     - hold WNS after repair
     - port registers from the mean
     - insertion, mean (least to most)
   * - trial, base's scripts
     - 0
     - 0
     - -284.8 ps
     - -1.4 ps
     - -32.1 ps
     - 64.1 ps
     - 499.0 ps (388.3 to 563.2)
   * - groups of 25 um
     - 154
     - 52
     - -611.3 ps
     - -19.9 ps
     - -3.0 ps
     - 32.7 ps
     - 479.8 ps (424.7 to 560.6)
   * - groups of 60 um
     - 52
     - 4
     - -416.0 ps
     - -3.5 ps
     - +22.3 ps (FF +14.7 ps)
     - 28.3 ps (FF 18.1 ps)
     - 455.6 ps (385.0 to 534.9), FF 243.3 ps
   * - groups of 60 um, only gates whose flops spread over 60 um
     - 14
     - 33
     - -434.4 ps
     - -1.2 ps
     - -10.9 ps
     - 48.7 ps
     - 552.0 ps (470.7 to 644.2)

On the placed trial six gates had flops more than 60 um from their centroid, the admission gate (``u_admit.u_admit_gate``) the farthest at 177 um, and 50 gates stood more than 20 um from the centroid of their flops, the admission gate 173 um from it. Gates beside their flops gave a shallower tree, 43 ps less mean insertion at SS and 24 ps less at FF with groups of 60 um, and brought the port registers inside the window. The enables did not gain. Before repair they lost more (-367.7 ps against -284.8 ps), because a clone adds its enable's load at a new place and every gate still takes its clock near the root, and after repair all three trees end within a few ps of met. Small groups (25 um, 154 clones) cost 18 ps of setup after repair. Cloning only the six widest gates left the tree deeper than the trial's and the port registers 48.7 ps out.

The grade's plan is therefore the groups of 60 um. ``flow/settings_1g.tcl`` sets ``gate_clone_reach`` to 60 um and the port registers' thresholds from the 45 ps window, and the grade's global route waits for the own port-skew check at 45 ps on the repaired tree. Thresholds are left to repair, which used SLVT for 1.4% of the cells in the trial. The grid follows the derived split in the specification (section 1 GHz grade, Power grid). The delay buffers on the ungated branch (four in the trial, between the west-edge pin and the branch root) are still placed by the tree builder, and we did not try to take them out.

First full run
==============

The first full run of the plan (commit 5db8f2b, ``make GRADE=1g views gds final-timing``, then ``make signoff-1g``) gave the same tree as the trial of groups of 60 um, since the placement was the same. The own check put the port registers 28.3 ps from the mean before the route. The global route had no overflow, with M5 at 8.6% used against 9.2% in the trial, so the grid's extra straps over the two-port macros cost no routing there. The detailed route ended with no violation after five iterations.

.. list-table:: First full run, setup and hold WNS
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
   * - after the tree's repair
     - -3.5 ps
     - +22.3 ps
     - +14.7 ps
   * - global route, after repair
     - +0.4 ps
     - +25.0 ps
     - +3.9 ps
   * - routed and extracted, before the threshold swaps
     - -2.8 ps
     - +14.8 ps
     - +3.0 ps
   * - final, extracted, one corner a session
     - +13.9 ps
     - +14.8 ps
     - +3.0 ps

Unlike the base, which gained about 30 ps from the global route's estimate to the extracted layout, the grade lost 3 ps there, and the last repair's threshold swaps gave it back (4 cells for setup and 164 on the grant loop, which keeps its 40 ps reserve at +44.7 ps). The own checks passed, with 927 SLVT cells of 53,540 (1.73%), a mean insertion of 417.3 ps at SS and 224.6 ps at FF, and the port registers 26.6 ps from the mean at SS.

Sign-off ended ``SIGNOFF FAIL wbm_1g: 26 passed; failed: power, ir, clocks``. The power and IR checks did not run, because the configuration named the workload ``test=workload`` where the grade's design file calls the run ``test=workload,period_ns=1.000``. With that name, ``--only power,ir`` on the same database gave 80.54 mW on the workload and a worst drop of 2.49% on ``VDD`` and 2.54% on ``VSS``, both at ``u_cpl.u_cpl_fifo_ram1``, as the specification's estimate gave (section 1 GHz grade, Power grid). The clocks check failed on clock slew at TT::

    fail slew/func/TT: 92.427 ps (at most 60), u_desc.u_b_buffer.skid_valid$_SDFFE_PP0P_/CLK; 3 of 9597 pins over

The three pins (``skid_valid``, ``in_ready`` and ``out_valid`` of ``u_desc.u_b_buffer``) belong to late port registers that the tree's repair had joined straight to the net above their leaf, ``clknet_5_18_0_core_clk_regs``, whose buffers stand far from them. The repair now gives the late registers of a leaf a ``BUFx12`` of their own at their centroid, fed from the net above the leaf buffer, and takes its input further up while they are still late, as the macros' buffers do. Fed only from the net above, the new buffer left ``out_valid`` 55.7 ps from the mean before the route, and the run stopped at the own check. Fed one level further up for each of its two buffers, the repaired tree kept the port registers 28.9 ps from the mean, with no register clock pin over 50 ps at TT on the placement estimate and setup at -0.9 ps after the repair.

The 850 MHz configurations
==========================

The grade changes files that the base's stages also read: the functional SDC (the period from ``WBM_PERIOD_PS`` and the budgets typed in per grade), ``flow/common.tcl`` (which sets that variable from the settings), ``flow/settings.tcl`` (new settings whose base values keep the base's behaviour), ``flow/pdn.tcl``, ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` (new steps that the base's settings leave out). Each stage's stamp hashes these files, so the base rebuilds from its floorplan. We ran the base's stages from floorplan to global route with the scripts of 22b55ab into a scratch folder, from the base's netlist, and compared each database with the release 2.0 build's. Every one is the same file.

.. list-table:: Base stages with the grade's scripts against release 2.0 (SHA-256, first 16 digits)
   :header-rows: 1

   * - stage
     - release 2.0 build
     - scripts of 22b55ab
   * - ``2_floorplan.odb``
     - 46fe7e14ad5296d5
     - 46fe7e14ad5296d5
   * - ``3_pdn.odb``
     - 9eefe4cf9d13bd3a
     - 9eefe4cf9d13bd3a
   * - ``4_global_place.odb``
     - a316b3d698ba23b0
     - a316b3d698ba23b0
   * - ``4_spares.odb``
     - 06406813b24366a5
     - 06406813b24366a5
   * - ``5_scan.odb``
     - 405311d72c0dd7d5
     - 405311d72c0dd7d5
   * - ``6_place.odb``
     - 5b0788316394097a
     - 5b0788316394097a
   * - ``7_cts_tree.odb``
     - fd08632e20076290
     - fd08632e20076290
   * - ``7_cts.odb``
     - fbb756348306eeba
     - fbb756348306eeba
   * - ``8_grt.odb``
     - 5f7853f7c35a7741
     - 5f7853f7c35a7741

The detailed route and the later stages were not run again here. Their scripts are unchanged, apart from the SDC and ``flow/common.tcl`` that every stage reads, and the release run's own build compares the final databases of all three configurations with release 2.0's (base ``4ee3c4ae``, functional ECO ``b04dd72a``, metal-only ``edef1ef5``). The release run of release 3.0 gave all three the same SHA-256 (``runs/releases.rst``, section "Release 3.0").

Second full run and sign-off
============================

The second run (scripts of 22b55ab, ``make GRADE=1g views gds final-timing`` on the same placement, then ``make signoff-1g SIGNOFF_FLAGS=--record``) rebuilt the grade from its tree's repair. The two buffers of the late port registers took their input two levels further up, and the own check put the port registers 28.9 ps from the mean before the route. The global route had no overflow (M5 8.5% used), and the detailed route ended with no violation after five iterations.

.. list-table:: Second full run, setup and hold WNS
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
   * - after the tree's repair
     - -0.9 ps
     - +22.3 ps
     - +14.7 ps
   * - global route, after repair
     - +0.2 ps
     - +19.1 ps
     - +2.9 ps
   * - routed and extracted, before the threshold swaps
     - +1.9 ps
     - +16.1 ps
     - +3.5 ps
   * - final, extracted, one corner a session
     - +7.4 ps
     - +8.6 ps
     - +3.5 ps

The last repair swapped 6 cells to faster thresholds for setup and 175 on the grant loop, which ends at +52.8 ps (``u_gate.eligible[55]`` to ``u_gate.u_grant_arb.grant_index[1]``), and 3 back to RVT for hold at SS. Of the 2,456 hold cells, 2,453 are RVT, one LVT and two SLVT, the last three swapped by setup repair on paths that they share. Sign-off ended::

    PASS  clocks       16 of 16 items passed, 588 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  drc          3 of 3 items passed, 785 s
    SIGNOFF PASS wbm_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The grade at sign-off (sign-off's figures unless marked)
   :header-rows: 1

   * - figure
     - first run (5db8f2b)
     - second run (22b55ab)
   * - setup at SS, ``func``
     - +13.9 ps
     - +7.4 ps
   * - hold at FF
     - +3.0 ps
     - +3.5 ps
   * - clock pin slew at TT (60 ps allowed)
     - 92.4 ps, 3 pins over
     - 34.0 ps
   * - port registers from the mean at SS (50 ps allowed)
     - 36.1 ps
     - 32.9 ps
   * - clock insertion at SS and FF (own check)
     - 417.3 and 224.6 ps
     - 417.9 and 225.7 ps
   * - IR drop, worst rail
     - 2.54% (``--only power,ir``)
     - 2.54%
   * - power on the workload
     - 80.54 mW
     - 80.55 mW
   * - SLVT cells (own check)
     - 927 of 53,540 (1.73%)
     - 910 of 53,567 (1.70%)
   * - grant loop at SS (flow report)
     - +44.7 ps
     - +52.8 ps

The worst setup path at SS runs to the output ``axi_wdata[74]``, and the worst register path (+12.2 ps) from ``u_drain.fua_done_tag[6]`` to ``u_gate.eligible[106]``. On the near-critical register paths of the global route (``flow/path_kinds.tcl``, first run) the capture clock arrived 99.5 ps before to 80.4 ps after the launch clock. The grade keeps the base's spare cells, 697 at placement by the floorplan check (1.42% of the placed cells, against about 3% in the plan). Its sign-off's drc ran at seed 0 (68 windows), and the further seeds are recorded in ``runs/drc-windows.rst``. The trial binding of the flush priority on its spares is in the last section below.

The grade's hand-off folder did not build. ``make handoff-1g`` wrote the views and the timing reports, and the IR report stopped in our split of the drop (``flow/ir_split.py``) after the analysis had given the same worst drop as sign-off (17.45 mV, 2.49% on ``VDD`` at ``u_cpl.u_cpl_fifo_ram1``)::

    ir_split: the walk stopped at Node_M1_108459_19170, which has no neighbour nearer the supply

The split walks from the worst terminal to the supply pins by steepest descent, and on the grade's grid it meets an M1 node with no neighbour nearer the supply.

Hand-off folder
===============

The node lies on the M1 rail of one cell, between two of its terminals, where the standard cell with the worst ``VDD`` drop sits (``u_ingress.descriptor_high[52]``, an ``INVx1`` at (108.5, 19.2) um). The analysis gives the terminal voltages rounded to 1 uV, and both terminals are held at 9.105 mV of drop. The rail node between them solves to the same drop, 2.6e-12 to 1.1e-10 V below each of its five neighbours, which is the solver's residue. Commit eeed98a lets the walk cross such a flat stretch by the lowest way out, found lowest drop first, provided the rise on the way stays within 1 uV, the rounding of the terminal voltages, and it prints how many stretches it crossed. Where the old walk reached the pins, the new one takes the same steps. On the release 2.0 grids of all three 850 MHz configurations it printed the same split for both rails as the walk of 4f998bf, line for line. ``make ir-split-selftest`` (in CI) gives the walk a flat stretch rising 0.5 uV, which it crosses with steps adding to the whole drop, and a way out rising 2 uV, which it refuses. With the rise left unmeasured the second case fails, so the test sees the check.

``make handoff-1g`` at eeed98a then wrote the grade's hand-off folder whole, on the final database of 22b55ab (``wbm.odb`` sha256 ``a7b249c3``). Its IR report gives the drop of sign-off, 2.49% on ``VDD`` and 2.54% on ``VSS``, both at ``u_cpl.u_cpl_fifo_ram1``, and its trace comparison matches in all 13 runs. The split of the worst drops (``build/handoff/1g/ir_drop.txt``)::

    VDD worst drop: 17.45 mV (2.49%) at (125.680, 16.080) um, on u_cpl.u_cpl_fifo_ram1.g_depth64.u_macro
      M8 and M9 mesh, M8 to M9 vias                                 4.60        0.658
      M5 and M6 straps, vias from M5 to M8                          3.75        0.536
      M1 and M2 rails, macro pins (M4), vias from M1 to M5          9.09        1.299
    VDD worst drop at a standard cell: 9.10 mV (1.30%) at (108.513, 19.170) um, on u_ingress.descriptor_high\[52\]_INVx1_ASAP7_75t_R_Y
      M8 and M9 mesh, M8 to M9 vias                                 1.17        0.166
      M5 and M6 straps, vias from M5 to M8                          7.94        1.134
      M1 and M2 rails, macro pins (M4), vias from M1 to M5          0.00        0.000
      the walk crossed 3 flat stretches between terminals held at one voltage, rising by at most 0.003724 uV on the way
    VSS worst drop: 17.80 mV (2.54%) at (125.680, 16.080) um, on u_cpl.u_cpl_fifo_ram1.g_depth64.u_macro
      M8 and M9 mesh, M8 to M9 vias                                 6.00        0.857
      M5 and M6 straps, vias from M5 to M8                          4.18        0.597
      M1 and M2 rails, macro pins (M4), vias from M1 to M5          7.62        1.088

The worst standard cell on ``VDD`` takes 7.51 of its 9.10 mV on M5.

Trial binding of the flush priority on the grade's spares
=========================================================

The flush priority, the late change of release 2.0, was bound to the grade's spare cells with the metal-only stage of the 850 MHz configurations, unchanged, on the grade's final database of 22b55ab: ``make GRADE=1g eco-metal METAL_DIR=build/eco_metal_1g ECO_BASE=build/flow_1g/final/wbm.odb`` at 4f998bf. It used 52 spares and changed the pins of 131 nets, as at 850 MHz. The router left 226 markers, all between objects that the stage did not touch (136 in the 850 MHz revision, which signed off), and gave 9,522 of the 9,596 nets beside the new routes their own wires back. The trial was not signed off.

.. list-table:: Trial binding, the flow's timing on the extracted parasitics
   :header-rows: 1

   * - figure
     - grade
     - grade with the change on its spares
     - 850 MHz metal-only revision, for comparison
   * - setup at SS
     - +7.4 ps
     - -87.4 ps (TNS -7,390.0 ps)
     - +28.9 ps
   * - hold at SS and FF
     - +8.6 and +3.5 ps
     - +10.5 and +3.5 ps
     - +24.2 and +2.7 ps
   * - setup at FF
     - +197.8 ps
     - +197.7 ps
     - +254.3 ps
   * - grant loop at SS
     - +52.8 ps
     - -87.4 ps through the spare masks
     - +53.8 ps through the spare masks

The worst path through the spare masks runs from ``u_gate.eligible[184]`` to ``u_gate.flush_wait[61]`` (-87.37 ps), and the next ones end at ``u_gate.write_active[169]`` (-86.00 ps) and ``u_gate.u_grant_arb.grant_index[3]`` (-82.56 ps), all five reported paths through the masks violated (``build/eco_metal_1g/flow/reports/eco_metal_mask_paths.txt``). The spares on the path, an ``AOI21x1``, ``OR4x1``, ``NOR2x1``, ``BUFx6f``, ``BUFx8`` driving 22 loads and ``AND3x2``, all SLVT, take 261.3 ps from the eligible flop's output to the mask's output. The same chain takes 249.6 ps in the 850 MHz revision, where the period leaves 53.8 ps over. At 1.000 ns that margin is gone: the chain costs the loop about 140 ps against the grade's own +52.8 ps. So the flush priority cannot be made on the grade as a metal-only edit of these spares. A functional ECO of the grade, with new cells sized and placed on the loop, was not tried.
