================================================
Metal-only ECO: the flush priority on the spares
================================================

The metal-only revision (``wbm_eco_metal``) makes the functional ECO's edit on the spare cells of the release 2.0 base, so that only wiring changes (specification, section Metal-only revision). ``make signoff-eco-metal`` built it on the base's final database in ``/var/cache/wbm-build`` at commit 1f85ce6, with 7 threads, while the base's sign-off ran beside it. The stage took 33 minutes, 31 of them in the detailed route.

Binding
=======

``flow/eco_netlist.tcl`` ran without placing its cells, and each of its 52 cells took the nearest free spare of its own cell in the order in which the edit made them (``reports/eco_metal_spares.txt``). Every spare came from the field. The flop is the priority cluster's, 0.8 um from the edit's site. The farthest is the ``AND2`` of the flop's next state, 14.8 um away, because the edit puts that gate at the mean of the synchronised reset's cells and the field puts its spare beside the flop.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - used
     - from
   * - ``AND3x2_ASAP7_75t_SL``
     - 22
     - loop clusters over the any-term cells
   * - ``AOI21x1_ASAP7_75t_SL``
     - 16
     - loop clusters over the flush entries
   * - ``OR4x1_ASAP7_75t_SL``
     - 4
     - loop clusters
   * - ``BUFx6f_ASAP7_75t_SL``, ``BUFx8_ASAP7_75t_SL``
     - 3, 2
     - loop clusters
   * - ``NOR2x1_ASAP7_75t_SL``
     - 2
     - loop clusters
   * - ``SDFHx1_ASAP7_75t_R``, ``AND2x2_ASAP7_75t_R``, ``NAND2x1_ASAP7_75t_R``
     - 1 each
     - the priority cluster

Route
=====

129 nets changed their pins: the edit's new nets, the flush entries' flop outputs and the any-term nets it reads or drives, the reset net, the used spare flop's output and the tie nets of the used spares. 61 untouched nets had M1, V1 or M2 wiring over a used spare and gave way too, so 190 nets were routed again on M2 to M6. 8,552 nets beside the new routes stayed as regular wiring and 44,673 were held as special wiring, as in the functional ECO.

::

    ECO metal: 52 spares used, 129 nets with changed pins
    ECO metal: 61 untouched nets with wiring over the used spares
    ECO metal: 190 nets routed again
    Route guard: 136 markers read from build/eco_metal/flow/reports/eco_metal_route_drc.rpt, 136 between untouched objects
    ECO: of 8552 nets beside the new routes, 0 moved, 45 in the router's markers given their own wires back

The router's count fell from 771 after its first pass to 136 by iteration 3 and stayed there to iteration 10. The route guard read all 136 markers and found none on a routed net or a used spare.

Layers that differ from the base
================================

A comparison of every wire and via shape of the final database with the base's (a throwaway OpenROAD session that reads both databases, shapes compared by layer and box) gave the masks that would be made again:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - layer
     - shapes only in the base
     - shapes only in the metal-only revision
   * - V1
     - 442
     - 488
   * - M2, V2
     - 922, 1,219
     - 1,226, 1,843
   * - M3, V3
     - 1,004, 377
     - 1,456, 678
   * - M4, V4
     - 252, 64
     - 420, 99
   * - M5, V5
     - 36, 3
     - 80, 57
   * - M6
     - 2
     - 28
   * - V6, M7, M8, M9 and the supply's special wiring on every layer
     - 0
     - 0

M1 has no signal wiring in this flow, since the router starts at M2, so M1 is kept with the cells. The masks to make again are V1 to V5 and M2 to M6. Sign-off's ``frozen`` check holds M7, V7, M8, V8 and M9 and the base layers.

Timing
======

The flow's own timing, one corner a session on the extracted parasitics, against the base of the same build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - metal-only
     - functional ECO
   * - setup at SS (ps)
     - +30.6
     - +28.9
     - not measured on this base (its rebuild did not finish)
   * - hold at SS and FF (ps)
     - +24.2, +2.7
     - +24.2, +2.7
     - not measured on this base (its rebuild did not finish)
   * - grant loop at SS (ps)
     - +74.3
     - +53.8 through the spare masks
     - not measured on this base (its rebuild did not finish)

The five worst setup paths at SS (``reports/eco_metal_worst.txt``)::

    u_admit.u_admit_gate.u_icg/ENA                      28.86 (MET)
    u_land.data_seq[0]$_DFFE_PP_/D                      40.41 (MET)
    u_land.data_nsid[2]$_DFFE_PP_/D                     40.55 (MET)
    u_gate.u_grant_arb.entry_mask[12]$_SDFFE_PN1P_/D    43.91 (MET)
    u_drain.u_done_buffer.u_head_gate.u_icg/ENA         44.97 (MET)

The worst path through the spare masks runs from ``u_gate.eligible[180]`` to ``u_gate.u_grant_arb.grant_index[2]`` at +53.8 ps (``reports/eco_metal_mask_paths.txt``). No timing repair was needed, so no spare buffer was used for it.

Sign-off
========

``make signoff-eco-metal`` with the scripts of 1f85ce6 on the base of 45b3bcf. The checks read before the machine stopped passed: ``frozen`` (base layers, clock tree, ports, pins, pin order, outline, and M7 to M9 with their vias), the cell goals at 0, ``equiv`` and ``rtl`` against the patched RTL, ``lvs``, ``gatesim``, ``bench``, ``coverage``, ``power``, ``ir`` and ``slack``. The ``routing`` check failed with four markers on M2, three ``Lef58EolKeepOut`` and one ``Lef58SpacingEndOfLine``, between ``net4319`` and ``net4630`` at (73.52, 66.0) um. Neither net was changed by the stage: both are in the ingress unit's beat logic, driven by the placement buffers ``place4319`` and ``place4630``, and their shapes equal the base's. Both were within 1 um of a new route's guides, so the stage kept them as regular wiring and the router wrote them back in its own encoding, and the router's own report does not list the markers. The base's encoding of the same shapes passes sign-off in the base. The run's last line (``drc`` and ``mutants`` were still running) was not read, since the machine stopped.

Commit 38fbdf6 therefore gives every unchanged net whose shapes lie further than 0.2 um from every rerouted net's final wires its own wire back, as well as the nets in the router's own markers. Every M1 to M3 spacing rule reaches under 0.1 um, so such a net cannot meet a new wire. The functional ECO's stage keeps its own rule, under which it was signed off in release 1.1. The clean-clone ``make signoff`` at 38fbdf6 (155 min for all three configurations) gave 2,651 unchanged nets their own wire back and 45 more in the router's markers, and no net's shapes moved. It still ended ``SIGNOFF FAIL wbm_eco_metal (not signed off): 28 passed; failed: routing``, with the same four markers between ``net4319`` and ``net4630`` at (73.521, 65.99) um. The change therefore did not clear them. Whether either net lies within 0.2 um of a new wire, and so kept the router's encoding, was not read in that run.

The markers' cause
==================

We rebuilt the base and ran the stage of 38fbdf6 again in ``/var/cache/wbm-build`` (7 threads). Sign-off's routing check alone on its database (``--only routing``) found the same four markers at (73.521, 65.99) um. We then compared the DEF of the base with the stage's DEF net by net. ``net4630`` was written exactly as in the base. ``net4319`` kept the router's wire, because another of its shapes lies within 0.2 um of a rerouted net, and its wire holds one M2 patch that the base's does not have::

    base:       NEW M2 ( 73575 65997 ) RECT ( -32 -9 -14 9 )
    metal-only: NEW M2 ( 73575 65997 ) RECT ( -32 -9 -14 9 )
                NEW M2 ( 73575 65997 ) RECT ( -41 -9 -32 9 )

The new patch reaches to x = 73.534 um, 40 nm from the line end of ``net4630`` at 73.494 um, which is where sign-off's four markers lie. The stage had counted no net as moved because it compares the shapes that ``dbWirePathItr`` gives, and that iterator does not return patches. The earlier reading, that sign-off judged the same shapes differently in two encodings, was therefore wrong. The shapes were not the same.

Over the whole die, 85 nets that the stage does not change came back from the router with patches added and none removed, 1 to 3 each, on M2 to M5. No shape of any other unchanged net differed. None of the added patches lies within 0.3 um of a rerouted net's wire on its own layer, so they answer no new route. The base, without them, passes sign-off's routing check.

Commit 89b4941 therefore gives every unchanged net its own wire back in the metal-only stage, and drops the 0.2 um rule. A net whose path shapes moved would still keep the router's wire, and there were none. The functional ECO keeps its rule (own wires back only for the nets in the router's final markers), under which it was signed off.

The stage at 89b4941 on the same base gave::

    Route guard: 136 markers read from build/eco_metal/flow/reports/eco_metal_route_drc.rpt, 136 between untouched objects
    ECO: of 8552 nets beside the new routes, 0 moved, 45 in the router's markers and 8507 others given their own wires back

The same DEF comparison on this database finds no untouched net with an added patch, and every kept net has its own wire again by construction (8,507 plus 45, none moved). The flow's timing was unchanged: setup +28.9 ps and hold +24.2 ps at SS. Sign-off's routing check alone on that database (``signoff run signoff/wbm_eco_metal.toml --only routing``) found no marker. Its only failure was the pending row, which then had nothing under it and was removed::

    FAIL  routing      6 of 7 items passed, 244 s
            fail pending/*: nothing fails under the pending row wbm_eco_metal:routing: remove the row

One weakness remains. In release 1.1's functional ECO, giving every unchanged net its own wire back left one corner-spacing marker between an untouched net and a rerouted one (run record "ECO revision: detailed routing on the routed database"), so an added patch can sometimes be what keeps a new route legal. In this stage no added patch lies near a new route, but the stage does not check that for later edits. Sign-off's routing check would catch such a marker.

Release run
===========

A first clean-clone run, at 89b4941, was stopped during its base route, because its ``signoff/pending`` still held the routing row, which sign-off fails once nothing is left under it. Commit 2f9a5a7 removes the row and changes nothing else. One ``make signoff`` from a clean clone of 2f9a5a7, with an empty build folder and ``HOME``, built the base, the functional ECO and this revision and signed them off in 197 minutes, beside other runs on the machine. The stage gave the same log lines as above, and its database has the same SHA-256 as the stage-by-stage build's (``edef1ef5``). Its GDS differs only in the time stamps of its records. Every own check passed, and sign-off ended::

    PASS  routing      6 of 6 items passed, 707 s
    PASS  frozen       11 of 11 items passed, 160 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wbm_eco_metal: run once with --record, and commit it
    SIGNOFF FAIL wbm_eco_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The revision had never been signed off with ``--record``, so ``runs/signoff.csv`` had no row for it. ``signoff run signoff/wbm_eco_metal.toml --record`` in the same clone wrote the rows and ended::

    PASS  routing      6 of 6 items passed, 589 s
    PASS  frozen       11 of 11 items passed, 167 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS wbm_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +28.9 ps at SS in ``func``, hold +2.7 ps at FF, power 68.6 mW on the workload, IR drop 2.90%, 53,034 cells with none added, removed, resized or moved, and the port registers within 52.7 ps of the mean arrival at SS.
