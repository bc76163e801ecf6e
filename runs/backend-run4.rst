=====================================================
Back end, fourth run: the clock tree and the release
=====================================================

Run C of the third run missed sign-off's ``clocks`` check by a little on two items (record Back end, third run, section Sign-off of run C). Run D rebuilt the clock tree and the route on C's placement with the fixes below. The release run then rebuilt everything from an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``, base and ECO revision. Every run used 7 threads.

Clock tree fixes
================

Clock pin slew at TT
--------------------

Nine flops of ``u_admit.admit_lba`` saw 67.5 ps of clock slew at TT (60 allowed). Their leaf, ``u_admit.admit_clk``, had far flops at x = 5 um and at x = 182 um, and the split of the third run gave all of them one buffer at their centroid, x = 84 um, so both groups hung on long wires. ``flow/cts.tcl`` now groups a leaf's far flops before it buffers them: the far flop farthest from the leaf buffer seeds a group, which takes every far flop within 40 um of the seed, and each group gets a ``BUFx8`` at its own centroid, fed from the net above the leaf as before.

Port registers
--------------

``u_desc.tail_desc[53]`` was clocked 59.1 ps before the mean at SS (58.8 allowed). It is the first flop of a scan chain, which sign-off counts as a port register because in ``func`` its scan input is timed from the ``scan_in`` port. ``flow/cts_repair.tcl`` took only flops within eight levels of a functional port. It now takes the port registers as sign-off counts them: the fanout of every input other than the clocks, ``scan_en`` and ``test_mode`` (which case analysis holds), and the fanin of every output, at any depth. Those more than 30 ps ahead of the mean at SS (35 before) get a clock buffer of their own.

Run D
=====

Run D reused run C's synthesis, floorplan and placement (their inputs had not changed) and rebuilt the tree, the global and detailed route, the routed repair and the final stage.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - run C
     - run D
   * - far groups split from their leaves
     - 34 (one buffer a leaf)
     - 30 (``admit_clk``'s far flops in two groups)
   * - port registers found
     - 1,574 (within 8 levels)
     - 1,782
   * - of them delayed, on leaves
     - not recorded
     - 218 on 32 leaves
   * - detailed route: violations after iterations 0 to 4
     - see third run
     - 10,997; 820; 230; 2; 0
   * - detailed route: minutes of iterations 0 to 4
     - 2 h 18 min in all
     - 49; 69; 17; 6; under 1 (2 h 21 min in all, 21.9 GB at the peak)
   * - threshold swaps on the routed database
     - none
     - none
   * - setup WNS at SS, extracted (flow's report)
     - +16.3 ps
     - +25.2 ps
   * - hold WNS at SS / FF, extracted (flow's report)
     - not recorded / +3.4 ps
     - +8.6 / +1.8 ps
   * - grant loop, worst setup slack at SS
     - +50.5 ps
     - +48.5 ps (``eligible[22]`` to ``eligible[157]``)

Run D's worst setup paths at SS were the enable of ``u_drain``'s done-buffer clock gate (+25.2 ps), the admission clock gate's enable (+29.8 ps) and ``wd_in[66]`` of ``u_desc_ram1`` (+34.0 ps). The machine that held run D was replaced before its sign-off ran, so its figures come from the flow's own reports only, and the release run below rebuilt it from an empty build folder.

Route time
==========

The aim was a detailed route that ends at zero in about 90 minutes. B lowered the placement density (2 h 20 min), C moved wiring off M2 and M3 at global route (2 h 18 min), and D, with the clock tree changed, took 2 h 21 min. All three shared the machine with another route, a landing check or ECO trials for most of their time. The release run's route, on the same placement and tree as D, ran with nothing else on the machine (the landing checks had ended 7 minutes before it started) and took 59 minutes, with the same violation counts after every iteration. The router's time here follows the load on the machine, not the design. The router's fixed schedule still makes its first three iterations sweep every region (``RipUpMode ALL``), which is 56 of the 59 minutes.

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree of commit 4c84c9d with ``build/`` pointing at a new, empty folder. It rebuilt everything from the RTL: synthesis took 2 minutes, placement with scan ended after 15 minutes, the tree after 21, the global route after 24, and the detailed route took 59 min 07 s (peak 22.4 GB):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 10,997
     - 820
     - 230
     - 2
     - 0
   * - minutes
     - 20.5
     - 28.1
     - 7.9
     - 2.6
     - 0.0

Every flow figure equalled run D's: the same tree (30 far groups, 218 port registers delayed on 32 leaves), no overflow at global route (M2 50.8%, M3 40.5%), no threshold swap, and on extracted parasitics setup +25.2 ps at SS and hold +8.6 ps at SS and +1.8 ps at FF in the flow's own report. The flow repeats exactly at 7 threads.

First sign-off
--------------

The base's sign-off ended ``SIGNOFF FAIL wbm: 26 passed; failed: slack, clocks``::

    FAIL  slack        46 of 48 items passed, 236 s
            fail hold/func/SS: -0.005379 ns (at least 0), scan_in[2] to u_gate.fua_left[15]$_DFF_P_/SI; 1 of 20376 endpoints miss, by 0.005379 ns in all
            fail hold/shift/SS: -0.005379 ns (at least 0), scan_in[2] to u_gate.fua_left[15]$_DFF_P_/SI; 1 of 20376 endpoints miss, by 0.005379 ns in all
    FAIL  clocks       16 of 17 items passed, 730 s
            fail pending/*: nothing fails under the pending row wbm:clocks: remove the row

``clocks`` itself passed: the port registers lie within 55.3 ps of the mean at SS (58.8 allowed), and the clock pins see at most 46.1 ps of slew at TT (60 allowed). Its pending row went.

The hold miss is a cause in the flow, not in the tree. The SDC's port budgets count from the register that stands nearest the mean clock arrival (``at_mean_arrival``), taken over every corner loaded. The routed repair times both corners in one session, so there the scan inputs were timed against another register than in sign-off, which times one corner a session. The same path read:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - hold from ``scan_in[2]`` (ps)
   * - routed repair, SS and FF loaded
     - (not reported)
     - +8.6 or more (the worst hold at SS)
   * - OpenROAD, SS alone
     - ``u_gate.eligible[132]``, 409.3 ps
     - -10.9
   * - sign-off, SS
     - ``u_ingress.stage3_data[23]``, 414.8 ps
     - -5.4

The path is the input buffer ``input5466`` (``BUFx2``, LVT) with 23.6 fF of wire to the first flop of chain 2, clocked 81 ps after the reference. ``flow/route_repair.tcl`` gained a session between the choice and the application of the swaps that loads SS alone, reads the same SPEF, and takes short-path cells back to RVT while setup at SS holds. Swaps to RVT only slow paths, so hold at FF cannot lose. It swapped that one buffer, and hold at SS with SS alone went from -10.9 to +3.4 ps (commit 4896446).

Second pass and sign-off
------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran again in the same folder at commit 4896446. The stamps rebuilt the routed repair and every stage after it, and nothing before. The base's sign-off ended::

    SIGNOFF PASS wbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off unless named)
     - base, second pass
   * - setup at SS, ``func`` / ``shift``
     - +29.8 / +1,300.7 ps
   * - hold at SS / TT / FF, both modes
     - +8.6 / +5.8 / +1.8 ps
   * - port registers from the mean at SS
     - 55.3 ps (``u_desc.u_b_buffer.in_ready``), 0 of 1,587 over 58.8
   * - clock pin slew at TT
     - 46.1 ps, 0 of 9,553 over 60
   * - worst slew and capacitance at SS
     - 0.300 ns (0.32 allowed), 14.05 fF (23.04 allowed)
   * - IR drop, power at TT
     - 2.90%, 68.4 mW (54.2 mW in the macros)
   * - cells, cell area, wire length
     - 51,928, 7,845.7 um2, 402,793 um
   * - DRC, routing, LVS
     - pass (21,648 markers in 19 rules that stock blocks break too, not judged)
   * - own checks (``make checks``)
     - all pass: insertion 446.4 ps mean at SS (363.2 to 501.7) and 242.8 ps at FF, ``report_clock_skew`` 322.8 ps at SS and 174.2 ps at FF, own port set 55.3 ps at SS, SLVT 0.22%, scan shift through all 8 chains

The five worst setup paths at SS in the flow's extracted report (``reports/final_worst.txt``)::

    u_drain.u_done_buffer.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1389.43 1364.24   25.19 (MET)
    u_admit.u_admit_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1302.49 1272.73   29.76 (MET)
    u_desc.u_desc_ram1.g_word128.u_macro/wd_in[66] (fakeram_256x128) 1559.03 1524.99   34.04 (MET)
    u_desc.u_desc_ram2.g_word128.u_macro/wd_in[65] (fakeram_256x128) 1561.78 1524.58   37.21 (MET)
    u_land.data_nsid[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1514.22 1475.01   39.21 (MET)

The grant loop's worst path, ``u_gate.eligible[22]`` to ``u_gate.eligible[157]``, has +48.5 ps at SS, so it keeps the 40 ps that the late change needs (design review, DR-7). ``make handoff`` first stopped at once (``No rule to make target 'wbm.v'``): the last session had named the views folder ``HANDOFF_VIEWS``, which was already the list of view files. With the list renamed (commit 52b733a) it wrote every file of ``build/handoff/base``; its own timing sessions read, at SS, setup +25.2 ps and hold +3.4 ps in ``func``, and at FF hold +1.8 ps. Its IR report, at OpenROAD's default activity, reads 3.63% on ``VDD`` and 3.66% on ``VSS``, above sign-off's 2.90% on the bench's workload, as the hand-off notes explain.

The ECO revision built on this database is in the record ECO revision: detailed routing on the routed database.

Release 1.1: one make signoff from a clean clone
================================================

For release 1.1 we cloned commit 999cb60 into a fresh folder, linked its ``build`` to an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty ``HOME``. The base scripts of 999cb60 are those of the release 1.0 second pass. The run rebuilt everything from the RTL and ended the base's part with every own check passing and::

    SIGNOFF PASS wbm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone lay outside the project's folder. Every base figure equalled the second pass's (setup +29.8 ps at SS, hold +1.8 ps at FF, port registers 55.3 ps, clock pin slew 46.1 ps, IR 2.90%, 68.4 mW, 51,928 cells), which again shows that the flow repeats exactly at 7 threads. The base's verdict came 1 h 45 min after the start. Its detailed route took 60 minutes of wall time, of which about 15 were a pause (estimated from the router's CPU time in iteration 0, 1 h 51 min over 31 min 41 s, against 6.8 threads busy in iteration 1): we stopped the router's process while a trial ECO route used 22 GB beside it, since the two together would have come close to the machine's 48 GB. The ECO stage of 999cb60 was then stopped by hand, because that route had already stopped with DRT-1231 in the trial. The ECO revision of release 1.1 was signed off on this base at commit f197832 (record ECO revision: detailed routing on the routed database).

Not run
=======

The flow's own final report still times both corners in one session, so its hold at SS (+8.6 ps) is not sign-off's view; sign-off's figure is the one quoted. ``make signoff`` has not yet run in one piece with a passing ECO stage, since the ECO revision's sign-off came from ``make signoff-eco`` in the same folder after a change to ``flow/eco.tcl``.
