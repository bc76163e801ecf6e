===============================================
ECO revision: flush priority on the base layout
===============================================

The ECO stage (``make eco``, ``flow/eco.tcl`` with ``flow/eco_netlist.tcl``) takes the base's final database, removes the fill, edits the netlist by odb, legalizes only the new cells, routes the touched nets again and writes the ECO revision under ``build/eco/flow/final``. The base was rebuilt with the grant arbiter's any terms in a module of their own (RTL be5e1db), and its final database did not exist yet. The netlist edit was therefore run, with 3 threads, on copies of that rebuild's placed database (``6_place.odb``) and of its global-route database (``8_grt.odb``, clock tree built), up to the end of the incremental global route. Timing is from global-route parasitics in a fresh session for each database, unless a row says otherwise.

Cause
=====

The earlier edit could not be equivalent. Logic mapping built the group choice from its own copies of the OR terms, so 13 of the 22 kept write-group nets drove nothing and 543 registers failed ``equiv``. The base now keeps ``wbm_group_any`` as a level through logic mapping. In its synthesized netlist each of the 24 any-term nets is driven by a cell of ``u_gate.u_grant_arb.u_group_any`` and has loads (1 to 8). The RTL patch gates that module's outputs for the 11 write groups with ``!flush_hold`` and leaves the module itself unchanged, so the ECO synthesis keeps the ungated terms as the module's outputs too.

The design review's fix (rows ECO-1 and ECO-2) also changed the logic. ``flush_hold`` is now the OR over the flush entries of eligible AND (saturated OR ``flush_priority``), it gates the any terms directly, and the flop is loaded with it. The earlier edit still built the priority from the OR of saturated and eligible and gated the terms with the flop's output.

Netlist edit
============

The hold is built from the inverted outputs (QN) of the 16 eligible flops (176 to 191), of bit 6 of each flush entry's wait count and of the priority flop.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - cells
     - type
     - function
   * - 16
     - ``AOI21x1``
     - eligible AND (saturated OR priority) for one entry, placed halfway between the entry's eligible and saturated flops
   * - 1
     - ``BUFx6f``
     - the priority flop's QN to the 16 terms
   * - 4
     - ``OR4x1``
     - four terms each, taken in order of the eligible flops along the row so that every group is short
   * - 2
     - ``NOR2x1``
     - two groups each, giving ``flush_hold`` inverted in two halves
   * - 2 + 2
     - ``BUFx6f``, ``BUFx8``
     - per half, a driver beside the NOR2 across about 100 um to the write groups, and a fan-out buffer among the masks
   * - 22
     - ``AND3x2``
     - both halves AND each write group's any term, at the output of its cell in ``u_group_any``, so every load of the named net sees the gated term
   * - 2
     - ``NAND2x1``, ``AND2x2``
     - ``flush_hold``, and the synchronous core reset for the flop's D
   * - 1
     - ``SDFHx1``
     - ``u_gate.flush_priority$_SDFF_PN0_``, named as synthesis names it

That is 46 logic gates and 5 buffers, against the review's estimate of about 47 gates and a few buffers. Every cell from the terms to the masks is SLVT, as the specification allows where LVT does not close a path (section Threshold voltages). The flop and the next-state gates are RVT. On ``8_grt.odb`` the flop took ``clknet_leaf_217_core_clk_regs`` and joined the scan chain between ``flush_wait[87]`` and ``flush_wait[88]``, and its reset came from ``net5029`` of the core reset tree. The largest legalization move was 1.1 um.

Timing
======

We tried the forms below in this order. The first follows the earlier edit's layout: eight ``OAI22x1`` pairs of saturated-and-eligible terms, two ``OR4x1``, an ``AOI211x1`` with the flush group's own any term standing for "a flush is waiting", and one ``BUFx4`` to 22 ``AND2x2`` masks. The flush entries lie at x = 110 to 190 um and the write groups' any terms at x = 48 to 103 um, so every weak gate on that span cost about 100 ps.

.. list-table:: Setup WNS at SS, all paths (ps)
   :header-rows: 1
   :widths: 70 15 15

   * - form
     - ``6_place``
     - ``8_grt``
   * - base
     - +24.8
     - +1.2
   * - OAI22 pairs, the flush group's any term, AOI211, one BUFx4, AND2 masks, LVT
     - -324.5
     - not run
   * - one AOI21 per entry beside its eligible flop, groups in row order, driver and fan-out buffer per half, AND3 masks, LVT
     - -50.4
     - -98.3
   * - the same with SLVT from the terms to the masks
     - not run
     - -33.2
   * - the same with each term halfway between its entry's two flops
     - not run
     - +1.2

The ``6_place`` column is from placement parasitics with an ideal clock. At -98.3 ps the worst path started at a saturated flop on a late clock leaf, whose QN took 174 ps into 13.5 fF because the term sat 45 um away beside the eligible flop::

    559.46 ^ u_gate.flush_wait[34]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    733.74 ^ u_gate.flush_wait[34]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    798.28 v u_gate.flush_hold_term_gate_4/Y (AOI21x1_ASAP7_75t_L)
    ...
    1009.82 ^ u_gate.flush_hold_mask_buffer_0/Y (BUFx8_ASAP7_75t_L)
    1090.85 ^ u_gate.u_grant_arb.any_all_mask_1/Y (AND3x2_ASAP7_75t_L)
    -98.31   slack (VIOLATED)

In the final form the worst path of the grant loop starts at the priority flop and passes the hold gates. The worst path through an ungated term has +25.8 ps, and it is the base's worst loop path (``eligible[22]`` to ``eligible[120]``), now 15 ps faster than in the base. Its ``OR3x1`` of ``any_all[1]`` drives only the mask, and the ``AND3x2`` drives the 10.8 fF of the group choice with a 50 ps slew instead of 104 ps.

.. list-table:: Global route, SS and FF, 5% OCV
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base ``8_grt``
     - ECO
   * - setup WNS / TNS at SS, all paths (ps)
     - +1.2 / 0
     - +1.2 / 0
   * - grant loop, worst setup slack at SS (ps)
     - +10.8, ``eligible[22]`` to ``eligible[120]``
     - +16.2, ``flush_priority`` to ``eligible[120]``
   * - ``eligible[22]`` to ``eligible[120]`` (ps)
     - +10.8
     - +25.8
   * - hold WNS at SS / FF (ps)
     - 20.9 / 15.0
     - 20.9 / 15.0
   * - hold through the new cells at FF (ps)
     - ``-``
     - +34.2
   * - gates / flops added (limits 150 / 4)
     - ``-``
     - 51 / 1
   * - cells added, resized or moved (limit 400)
     - ``-``
     - 52, none resized or moved
   * - SLVT cells
     - 114 of 51,749 (0.22%)
     - 163 of 51,801 (0.31%)
   * - slew, capacitance and fanout violators
     - 0
     - 0

Every edited net has a global route in the written database. Setup of the priority flop's own D has 610 ps of slack.

Checks
======

Sign-off's equivalence check against the ECO synthesis (``make eco-synth``, 46,025 cells) passes on the edited global-route database. The toml's database was pointed at the copy with ``-D database=...``::

    PASS  equiv        6 of 6 items passed, 60 s
            note: compared only with scan_en = 0, test_mode = 0
    SIGNOFF PARTIAL wbm_eco (not signed off): 3 passed

``make check-eco`` against the copied ``8_grt.odb`` and the scan shift check on the edited database printed::

    CHECK own_eco_gates PASS 51 gates added, limit 150 (build/ecotest/eco_grt2.odb against build/base/8_grt.odb)
    CHECK own_eco_flops PASS 1 flops added, limit 4: u_gate.flush_priority$_SDFF_PN0_
    CHECK own_eco_changes PASS 52 instances added, resized or moved, limit 400: 0 resized, 0 moved, 0 removed
    CHECK own_eco_macros PASS 11/11 macros at the base's location and orientation
    CHECK own_scan_shift PASS 8/8 chains shifted, lengths 1352/1353/1353/1352/1353/1354/1353/78, on build/ecotest/eco_grt2.odb

``make check-eco-selftest`` on the same pair moves one macro by 10 um and adds 151 buffers in memory, and the check reports both::

    CHECK own_eco_gates FAIL 202 gates added, limit 150 (...)
    CHECK own_eco_macros FAIL 10/11 macros at the base's location and orientation

On the function side, ``make eco-rtl`` applies the three patches without fuzz, ``make eco-sim`` passes 13 of 13 runs, ``make eco-trace`` matches in all 13 (3,869 trace points), and ``make eco-model`` passes 30 tests.

Not run
=======

The base's final database does not exist yet, so ``make eco`` itself, with its detailed route, fill, extraction and GDS, has not run. The stage's first steps were repeated on the copies by a driver outside the repository. Timing is from global-route parasitics in ``func`` only, and the ``shift`` mode and extracted parasitics were not run. Of ``signoff/wbm_eco.toml`` only lock, design and equiv ran, so gate-level simulation, the RTL comparison, structure, crossings, the frozen comparison and the goals are still open.
