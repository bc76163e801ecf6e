=====================================================
ECO revision: detailed routing on the routed database
=====================================================

The ECO stage (``make eco``, ``flow/eco.tcl``) edits the base's final database, whose every net is routed and whose rows are filled. The netlist edit and the incremental global route are those of the ECO layout record. This record covers what follows them: the detailed route of the edited nets, fill, extraction and timing, first on run C's final database in a copy outside the release build, then in the release run.

First method: incremental detailed route
========================================

The stage first destroyed the wires of the 110 nets with a new or moved pin, ended the incremental global route and called ``detailed_route`` on the whole database. The router's fixed schedule makes its first three iterations full sweeps (``RipUpMode ALL``) whatever the count of violations, so each iteration rerouted the whole block from its guides::

    [INFO DRT-0195] Start 0th optimization iteration.
    ...
    [INFO DRT-0199]   Number of violations = 1686.

The first iteration took 52 minutes and left 1,686 violations, 599 of them M1 spacing and 803 M2 spacing, many of them between base nets that were clean before. A second sweep of the same length was under way when the run was stopped, since three sweeps alone would take 2.6 hours, longer than a new route of the base.

Second method: untouched nets held as special wiring
====================================================

The router leaves special wiring alone. Before the detailed route, the stage therefore copies the shapes of every routed net that it does not route again into special wiring of the same net (``dbSWire`` with ``STRIPE`` boxes, vias as via boxes), detaches the net's own wire and clears its guides, since the router reads guides of a special net as those of a regular one (``DRT-0218``). After the route it removes the special wiring and attaches the net's wire again, so the database is as the base left it. Clock nets are held like the others.

Two further steps were needed:

* Nets whose M1, V1 or M2 shapes lie over a new cell block its pins. They are released too: one pin of each is reconnected, which marks the net for the incremental global router, and its wire is destroyed with the edited nets' wires. Clock nets are never released.
* With the access points of the base kept, the router stopped with signal 11 in ``dbITerm::setAccessPoint`` as it wrote back the new cells' access. The stage therefore clears every instance's pin-access index, the masters' access slots and the block's access points, and the router computes pin access again for the whole block. The held wires stay as they are.

Trial on run C's final database
===============================

Copy of run C's ``build/flow/final/wbm.odb``, 7 threads, scripts of commit 4c84c9d:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - nets with wiring over the new cells, released
     - 78 at the first count, 75 after the edit
   * - nets routed by the detailed router
     - 185 (110 edited and 75 released)
   * - violations after iterations 0, 1, 2, 3
     - 346, 50, 28, 0
   * - detailed route
     - about 8 minutes
   * - antenna violations
     - 0
   * - fill cells
     - 399,752
   * - setup WNS at SS, extracted (flow's report)
     - +16.2 ps
   * - hold WNS at SS / FF, extracted (flow's report)
     - +13.1 / +3.1 ps
   * - ``make check-eco`` against run C
     - 51 gates and 1 flop added, 52 instances added, none resized, moved or removed, 11 of 11 macros in place

Release run
===========

The release run's first ECO ran with the stage of commit 4c84c9d on the first pass's base database (``make eco eco-gds``, beside the base's sign-off). It added 52 cells, released 70 nets with wiring over them and routed 180 nets, with 323, 30, 20 and 0 violations after the router's four iterations, in 3 min 18 s. ``make check-eco`` passed (51 gates, 1 flop, 52 instances changed, 11 of 11 macros in place), and so did the own checks on the ECO database. The flow's extracted timing equalled the base's, and the worst grant-loop path through the new masks had +40.1 ps at SS (``u_gate.eligible[180]`` to ``u_gate.u_grant_arb.grant_index[2]``).

Its sign-off ended ``SIGNOFF FAIL wbm_eco: 27 passed; failed: routing, slack``. ``slack`` was the base's hold miss at SS (-5.7 ps on the same scan input), mended in the base (record Back end, fourth run). ``routing`` found 17 markers, each between a net that the stage routed and a held one::

    FAIL  routing      5 of 9 items passed, 1075 s
            fail rules/Corner_Spacing/M2: 10 in .../violations.txt: net4873 and u_gate.g_flush[1].cid[5]$_DFF_P__QN_NAND2x1_ASAP7_75t_R_B_Y at 126.797 38.205 um, ...
            fail rules/Lef58EolKeepOut/M2: 3 ...
            fail rules/Lef58EolKeepOut/M4: 3 in .../violations.txt: clknet_5_31_0_core_clk_regs and u_gate.flush_wait[13]$_SDFFE_PP0P__QN at 140.376 43.296 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 ...

Everything else passed, ``frozen`` (6 of 6), ``goals`` (8 of 8), ``clocks``, ``equiv``, ``rtl`` and ``gatesim`` among them.

Cause and rule-check rounds
---------------------------

The router does not hold its corner-spacing and end-of-line rules against special wiring, so it ended at 0 violations beside held nets that those rules reach. ``drt::check_drc`` in the routing session agrees with the router, because it keeps the router's own view (5 markers in the window, all on one net). A fresh session on the written database shows 227 markers in the window of the routed nets, against 205 on the base in the same window. The 22 new ones are sign-off's 17 and 5 at one spot of one net (``net4255``, M3), which sign-off does not list.

Rule-check rounds were then tried in the stage (commits 52b733a to c79a230, since taken out). After each route the stage wrote the database, ran ``drt::check_drc`` over the window in a session of its own, kept the markers between two nets that the base does not have, and routed their nets again. Each form below ran on the release base or on a copy of the first pass's base:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - form
     - result
   * - ECO's own nets routed again, a routing blockage beside the clock net
     - the clock marker stayed, the route unchanged
   * - held partners released too, with the global router asked for their guides
     - the partners got no guides and stayed unrouted (11 nets); the stage stopped at ``design_is_routed``
   * - box in the clock net's held wiring, 0.1 um then 0.2 um beyond the marker
     - 0.1 um moved the route by one track; 0.2 um cleared the clock marker (in the run of the row above, whose partners stayed unrouted, so not a clean result)
   * - ECO's own nets routed again, held partners keeping a box clear
     - 17 markers, then 15 in the same places: the routed net's wire at its pin access does not move
   * - partners routed again on the base's saved guides
     - ``DRT-0218``, guides not connected to the design: the base's guides no longer reach the pins
   * - partners routed again on guides made from their own wire (each shape widened to whole global-routing cells, both layers of each via), clock nets behind a box
     - ``DRT-0218`` again, with ``DRT-0215`` (pin not covered by guide) on M1
   * - the same with M1 taken as M2, then with each pin's whole box on M1 and M2 added
     - ``DRT-0218`` both times

The held partners are the nets that have to move, and the router would not take them back as regular nets on any guides given to them by script; the global router, asked for new guides, gave none. The stage is back to one route with the untouched nets held (commit 23261a3), and the 17 markers stay open as ``wbm_eco:routing`` in the pending list.

One more form was tried after the release, outside the build (a copy of the stage on the release base, its result checked in a fresh session against the base's markers in the same window, not signed off). Before the first route it released every net with M1 to M4 wiring within 0.3 um of any pin of an edited net, 1,752 nets, which then routed on their own guides to 0 router violations in about 8 minutes. The check found 121 new markers between two nets in the window, against 17, spread over every place where a released net passes held ones. Releasing more nets beside held wiring makes more markers. Held wiring is the cause, so the next attempt is the first method on a quiet machine: every net regular, the router's three full sweeps (about 20 minutes each on this block when nothing else runs, by the base's route), then its repair iterations.

Release ECO
-----------

With the stage of commit 23261a3 (that of 4c84c9d) on the second pass's base, ``make signoff-eco SIGNOFF_FLAGS=--record`` ran the ECO (52 cells, 70 nets released, 180 routed, 323, 30, 20 and 0 router violations in 2 min 58 s), its GDS, the own checks and sign-off:

    SIGNOFF OPEN wbm_eco (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

The 17 routing markers are those of the first ECO, at the same places; they stand open under ``wbm_eco:routing``. Every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off unless named)
     - ECO revision
   * - setup at SS, ``func`` / ``shift``
     - +30.8 / +1,298.7 ps
   * - hold at SS / TT / FF, both modes
     - +8.6 / +5.8 / +1.8 ps
   * - grant loop through the new masks (flow, extracted, SS)
     - +40.1 ps, ``u_gate.eligible[180]`` to ``u_gate.u_grant_arb.grant_index[2]``
   * - port registers, clock pin slew at TT
     - 55.3 ps (58.8 allowed), 46.1 ps (60 allowed)
   * - ``frozen`` against the base
     - 6 of 6, no change to ports, pins, pin order, outline or clock tree beyond the priority flop
   * - goals: cells added, resized, moved, their sum
     - 52, 0, 0, 52 (154, 400, 400 and 400 allowed)
   * - ``make check-eco``
     - 51 gates (150 allowed), 1 flop (4 allowed), 52 instances changed (400 allowed), 11 of 11 macros in place
   * - ``equiv``, ``rtl``, ``gatesim``
     - pass against the ECO synthesis and the patched RTL (``rtl``: 9,519 of 9,551 register next states proved, the rest, CRC stage data, on 20,000 random cycles, as for the base)
   * - coverage, mutants
     - 98.8% of lines, 98.2% of branches; 30 of 30, 19 of 20 in control logic
   * - IR drop, power at TT
     - 2.90%, 68.4 mW
   * - own checks
     - all pass: four-state run, scan shift through all 8 chains (chain 5 one flop longer), SLVT 0.32%, insertion 446.5 ps at SS, own port set 55.3 ps

``make handoff-eco`` then wrote every file of ``build/handoff/eco``. Its timing sessions read setup +25.2 ps and hold +3.4 ps at SS in ``func``, hold +1.8 ps at FF, and its IR report 3.63% and 3.66% at OpenROAD's default activity, as for the base.

Weaknesses
==========

* The router does not judge its corner-spacing and end-of-line rules against held nets, so the stage can end at 0 router violations with markers that only sign-off's routing check finds (17 in the release run).
* The release-by-crossing rule looks at M1, V1 and M2 over the new cells only. A new pin that is blocked from above by M3 would show as a router violation or an unrouted net, and the stage stops on an unrouted net (``design_is_routed``).
* The stage does no timing repair after the route. Its timing is read from the extracted design and judged by sign-off; a miss would need a repair step within the budget, which is not written.
