=====================================================
ECO revision: detailed routing on the routed database
=====================================================

The ECO stage (``make eco``, ``flow/eco.tcl``) edits the base's final database, whose every net is routed and whose rows are filled. The netlist edit and the incremental global route are those of the ECO layout record. This record covers what follows them: the detailed route of the edited nets, fill, extraction and timing, first on run C's final database in a copy outside the release build, then in the release run of release 1.0, and last the route that keeps the untouched nets beside the new routes as regular wiring (release 1.1).

First method: incremental detailed route
========================================

The stage first destroyed the wires of the 110 nets with a new or moved pin, ended the incremental global route and called ``detailed_route`` on the whole database. The router's fixed schedule makes its first three iterations full sweeps (``RipUpMode ALL``) whatever the count of violations, so each iteration rerouted the whole block from its guides::

    [INFO DRT-0195] Start 0th optimization iteration.
    ...
    [INFO DRT-0199]   Number of violations = 1686.

The first iteration took 52 minutes and left 1,686 violations, 599 of them M1 spacing and 803 M2 spacing, many of them between base nets that were clean before. A second sweep of the same length was under way when the run was stopped, since three sweeps alone would take 2.6 hours, longer than a new route of the base.

The all-regular trial of release 1.1 (below) corrects part of this reading. On a database with routed regular nets the router's first three sweeps run in its incremental mode, which routes only the nets without wires. The 1,686 violations were mostly its own reading of the unchanged base (the same M1 and M2 spacing counts, 611 and 803, came back in that trial), not new routing. A sweep still visits every region, which is what took 52 minutes on a loaded machine and 20 on a quiet one.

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

Release 1.0 ECO
---------------

With the stage of commit 23261a3 (that of 4c84c9d) on the second pass's base, ``make signoff-eco SIGNOFF_FLAGS=--record`` ran the ECO (52 cells, 70 nets released, 180 routed, 323, 30, 20 and 0 router violations in 2 min 58 s), its GDS, the own checks and sign-off:

    SIGNOFF OPEN wbm_eco (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

The 17 routing markers are those of the first ECO, at the same places; they stood open under ``wbm_eco:routing`` until release 1.1 closed them. Every other check passed.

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

Regular wiring beside the new routes
====================================

The router has an incremental mode of its own. When a database holds routed regular nets, its first three iterations route only the nets without wires, and it rips up no net that has no guides. An untouched net whose guides are removed therefore stays where it is, while the router still holds every rule against it. We tried this after release 1.0, on the release base in ``build``, with 7 threads. The release 1.1 run of the base shared the machine during the first trials.

**Every net regular** (commit 999cb60). All 52,711 untouched nets kept their wires and lost their guides. Iteration 0 took 20 minutes and 22 GB and ended at 2,063 router violations, 1,424 of them metal spacing on M1 and M2 between or inside untouched nets, which is the router's reading of the base and which sign-off does not count. Iteration 1 left 1,426. In iteration 2 the router stopped::

    [ERROR DRT-1231] Pin u_land.write_seq\[308\]$_DFFE_PP_/D does not have access point

The pin belongs to an untouched net far from the change. As far as we can read the router's source, it checks the access points of every pin that a regular net's wiring reaches in the region it works on, so with every net regular any untouched pin can stop it. We did not pursue the all-regular route further.

**Regular beside the new routes, held elsewhere** (commit a1420aa). Only untouched nets with wiring within reach of the guides of the rerouted nets stay regular, without guides, and the rest are held as special wiring as before. Three findings shaped the stage. Each line below is one run of the stage followed by sign-off's routing check alone on its database:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - stage
     - router violations at the end
     - sign-off routing markers
     - cause
   * - reach 0.3 um (6,969 regular nets), router to iteration 20
     - 307 (126 from iteration 3 to 16, then 317 at 17)
     - 299, on M2 to M5 and their vias
     - from iteration 17 the router rips up nets beside markers whether they have guides or not: 948 of the base's nets had new wires, against the 128 that the stage reroutes
   * - the same, router to iteration 10
     - 126
     - 9 at 2 places
     - both nets of each marker untouched, with their shapes unchanged; the router had written them back in another encoding, which the check reads differently
   * - the same, each regular net given its own wire back
     - 126
     - 1
     - corner spacing on M4 between ``net5176`` (rerouted) and ``net5172`` (untouched)
   * - reach 1.0 um (8,325 regular nets)
     - 140
     - 1, the same
     - the same marker
   * - the same, own wires given back only to the 41 nets in the router's final markers
     - 140
     - 0
     - the other kept nets keep the router's encoding

The router's 126 and 140 violations at the end all lie between or inside untouched nets (mostly metal spacing on M1 and M2), so none of them involves a net that it routed. Its route took 20 minutes in all (iteration 0 about 5 minutes, each repair iteration about a minute), and ``make check-eco`` passed on every run: 51 gates, 1 flop, 52 instances changed, no cell resized or moved, 11 of 11 macros in place. The stage's own shape comparison after the route found none of the 8,325 regular nets moved.

The marker left at 1.0 um was at first not explained. ``net5172`` crosses an M4 guide of ``net5176``, so it was kept as regular wiring in both runs, and the router held its rules against it. Yet the router's report at the end of the route does not list the marker, so no repair iteration moved ``net5176``. Sign-off's check finds it in all three of its tilings, on the written database. We had first taken ``net5172`` for a held net and tried a second route in the same session with every held net within 0.5 um of the rerouted wires made regular. That probe kept the same 8,325 nets, which is what showed the mistake, and it was stopped before its second route. One comparison points at the cause. The runs at 0.3 um with and without the own wires given back routed ``net5176`` identically, and ``net5172`` has the same shapes in both. Without the own wires, sign-off found no marker at this place (its 9 lay at the two other places). With them, it finds this one. So sign-off's reading of an unchanged net depends on the encoding of its wire, in both directions: the router's encoding made markers at two places that the base's encoding clears, and the base's encoding of ``net5172`` makes one that the router's clears. The two markers that the router's encoding made were also in the router's own final report, while the one that the base's encoding made was not. The stage now gives their own wires back only to the nets named in the router's final markers (41 of the 8,325) and leaves the router's wires on the rest (commit f197832). Sign-off's routing check on that database found no marker. This rule rests on one case each way, so a later ECO could still meet a marker that depends on the encoding. The stage would then need a rule check of its own after the route, which it does not have. A later reading of the metal-only stage found a simpler cause there. The router adds patches to untouched nets, and the stage's shape comparison, which reads ``dbWirePathItr``, does not see patches (run record "Metal-only ECO: the flush priority on the spares", section "The markers' cause"). So the "same shapes" above may have differed by a patch. Section "Router patches on untouched nets" below reads this on the databases of release 2.0.

Release 1.1 ECO
---------------

In the release clone, with the base of the release run's ``make signoff`` at commit 999cb60, ``make signoff-eco SIGNOFF_FLAGS=--record`` first ran at commit fa5db81. It ran the ECO stage (52 cells, 70 nets released, 180 routed, 8,325 kept as regular wiring, router violations 790, 152, 145 and 140 from iteration 3 to 10, every regular net given its own wire back), its GDS, the own checks and sign-off, in 44 minutes::

    OPEN  routing      5 of 6 items passed, 845 s
            fail rules/Corner_Spacing/M4: 1 in .../violations.txt: net5172 and net5176 at 95.120 55.140 um
    SIGNOFF OPEN wbm_eco (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

After the change of commit f197832 (own wires back only for the 41 nets in the router's final markers), ``make signoff-eco SIGNOFF_FLAGS=--record`` ran again in the same clone, in 42 min 34 s. The stage's route was the same, and sign-off ended::

    PASS  routing      6 of 6 items passed, 413 s
    SIGNOFF PASS wbm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed as well. The timing, power and IR figures equal those at fa5db81, since the shapes are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off unless named)
     - release 1.0
     - release 1.1
   * - routing markers
     - 17
     - 1 at fa5db81, 0 at f197832
   * - setup at SS, ``func`` / ``shift``
     - +30.8 / +1,298.7 ps
     - +30.1 / +1,296.8 ps
   * - hold at SS / TT / FF, both modes
     - +8.6 / +5.8 / +1.8 ps
     - +7.9 / +5.8 / +1.8 ps
   * - grant loop through the new masks (flow, extracted, SS)
     - +40.1 ps
     - +45.0 ps, the same path
   * - port registers at SS, clock pin slew at TT
     - 55.3 ps, 46.1 ps
     - 55.3 ps, 46.1 ps
   * - ``frozen``, goals, ``make check-eco``
     - pass (52 cells changed)
     - pass (52 cells changed)
   * - IR drop, power at TT
     - 2.90%, 68.4 mW
     - 2.90%, 68.4 mW
   * - own checks
     - all pass
     - all pass (SLVT 0.32%, insertion 446.5 ps at SS)

``make handoff-eco`` then wrote every file of ``build/handoff/eco``, in 7 min 39 s after the first run and 6 min 51 s after the second. Its timing sessions read setup +25.2 ps and hold +3.4 ps at SS in ``func``, hold +1.8 ps at FF, and its IR report 3.63% and 3.66% at OpenROAD's default activity, the figures of release 1.0. Its trace comparison matched in every bench run.

Router patches on untouched nets
================================

The rule above rested on the reading that the router writes an unchanged net back in an encoding of its own. The metal-only revision later showed that the router adds patches (the ``RECT`` shapes of a wire) to nets that it only routes around, and that the stage's comparison of path shapes does not see them (run record "Metal-only ECO: the flush priority on the spares", section "The markers' cause"). We therefore read the functional ECO of the release 2.0 run (``make signoff`` from a clean clone of 2f9a5a7) for the same thing. Its stage had reported::

    ECO: 69 nets with wiring over the new cells
    ECO: 179 nets routed again
    ECO: 9831 routed nets beside the new routes kept as regular routing, 43408 held as special wiring
    Route guard: 123 markers read from build/eco/flow/reports/eco_route_drc.rpt, 123 between untouched objects
    ECO: of 9831 nets beside the new routes, 0 moved, 42 in the router's markers and 0 others given their own wires back

A throwaway Python script read the NETS section of the ECO's DEF and of its base's, turned each net's routing into wire segments, vias and patches, and compared them net by net. It sorted the nets as the stage treats them, and found the released nets again from the base's M1, V1 and M2 wiring over the new cells (69, as in the log). On the metal-only DEF of 38fbdf6 the same script finds the 85 patched nets of that record, and on the metal-only DEF of release 2.0 it finds none.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - nets
     - count
     - routing against the base
   * - new
     - 52
     - routed by the stage
   * - with changed pins or on a new cell
     - 58
     - every one differs
   * - released over the new cells
     - 69
     - 67 differ, 1 is the same and 1 has the same shapes in another order
   * - in the router's final markers
     - 45
     - every one the same, since each got its own wire back
   * - every other net
     - 53,383
     - 53,268 the same, 6 with the same shapes in another order and 109 with patches added

The 109 untouched nets carry 122 patches that the base does not have, one to three a net, with 16 on M2, 81 on M3, 24 on M4 and 1 on M5. None of these nets lost a patch, and none has a wire segment or via that differs from the base's, which is why the stage counted no net as moved. The patches are small pieces at line ends and vias, most often 18 by 9 nm on M3 and 33 by 24 nm on M4, and each adds metal beyond the base's wire. Two examples from the ECO's DEF, whose nets have all their other ``RECT`` lines in the base as well::

    net3212                NEW M3 ( 35397 69237 ) RECT ( -9 14 9 23 )
    clknet_3_4_0_core_clk  NEW M4 ( 112257 84780 ) RECT ( -53 -12 -20 12 )

The odb holds the same patches. Its wires of these nets have 123 more patch records than the base's, because one patch (on ``flush_active[15]``) is written twice.

No patch lies within 0.3 um of a new route. The nearest wire of a rerouted net is 1.36 um from a patch on the same layer and 1.16 um on any layer, and 100 of the 122 patches have no rerouted wire on their layer within 2 um. 43 of the 109 nets also gained patches in the metal-only run of 38fbdf6, with 46 identical patches, although the two stages reroute different sets of nets. So the patches answer no new route. They appear to be the router's own reading of the base around the nets that it keeps regular.

The "encoding" of the sections above is therefore these patches. On this database the router's wire of an untouched net either equals the base's or adds patches to it. The router's final report of this run marks ``net4319`` against ``net4630`` where the metal-only route had patched ``net4319``::

    violation type: Lef58SpacingEndOfLine
            srcs: net:net4319 net:net4630
            bbox = (73.5080, 65.9880) - (73.5340, 66.0060) on Layer M2

The box ends at x = 73.534 um, the edge of that patch. The rule gave ``net4319`` its own wire back, so the written database has no patch there. The markers of release 1.1 (those at two places with the router's wires, and the corner-spacing marker at ``net5172`` with the base's) fit a patch added in the first case and a patch taken away in the second. Those databases are gone, and we did not check this.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - untouched nets with added patches
     - metal-only, 38fbdf6
     - functional ECO, release 2.0
   * - nets
     - 85
     - 109
   * - layers
     - M2 to M5
     - M2 to M5
   * - within 0.3 um of a new route
     - none
     - none
   * - what the stage did with them
     - kept, then own wires back from 89b4941
     - kept
   * - sign-off's routing check
     - 4 markers from one patch
     - pass

The functional ECO keeps its rule in this release, and its sign-off stands. Sign-off read the odb of this run (SHA-256 ``b04dd72a``), whose patch records we counted above, so the 122 patches were in it. Its routing check reads every routed net over the whole die, these patches included, and it is the check that found the metal-only patch. The release run ended::

    PASS  routing      6 of 6 items passed, 519 s
    PASS  drc          3 of 3 items passed, 846 s
    SIGNOFF PASS wbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``drc`` deck ran on 68 of the die's 336 windows, which hold 36 of the 122 patches on 33 of the nets. The other 86 patches have been through the routing check only. We did not check which rule of the router made each patch, nor the ``drc`` deck on the other windows. We also did not route the ECO with own wires given back to the 109 nets, since the rule stays. The rule's second half still rests on the single marker of release 1.1, and this database shows no patch near a new route that would confirm it.

Weaknesses
==========

* The router does not judge its corner-spacing and end-of-line rules against held nets (17 markers in release 1.0, when every untouched net was held). Nets within 1 um of the new routes' guides are now kept regular for that reason, but a route that strays further from its guides in a repair iteration could still end beside a held net unseen.
* The router adds patches to untouched nets that it keeps as regular wiring (109 nets in release 2.0, none near a new route), and the stage's shape comparison does not see them. The stage gives own wires back only to the nets in the router's final markers, so a patch that breaks a rule without a marker of the router's own would stay, as one did in the metal-only revision. Sign-off's routing check is the judge.
* The router reads about 140 markers inside the untouched nets that it cannot mend, so its end state is never 0 violations and its own count does not judge the route. The stage's result is judged by sign-off's routing check.
* The route is capped at iteration 10. Beyond 16 the router rips up untouched nets without guides, and the stage would then keep their new wires, since a net whose shapes changed never gets its own wire back.
* The release-by-crossing rule looks at M1, V1 and M2 over the new cells only. A new pin that is blocked from above by M3 would show as a router violation or an unrouted net, and the stage stops on an unrouted net (``design_is_routed``).
* The stage does no timing repair after the route. Its timing is read from the extracted design and judged by sign-off; a miss would need a repair step within the budget, which is not written.
