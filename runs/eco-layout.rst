===============================================
ECO revision: flush priority on the base layout
===============================================

The ECO stage (``make eco``, ``flow/eco.tcl`` with ``flow/eco_netlist.tcl``) takes the base's final database, removes the fill, edits the netlist by odb, legalizes only the new cells, routes the touched nets again and writes the ECO revision under ``build/eco/flow/final``. It was developed on copies of the base's placed database (``6_place.odb``) and of its global-route database (``8_grt.odb``, clock tree built) from the rebuild with the kept any-term nets (RTL 627f623), with 3 threads. On the global-route copy the stage ran up to the end of the incremental global route. The base's final database did not exist yet, so the detailed route, fill, extraction and GDS of the stage have not run.

Netlist edit
============

The priority flop is an ``SDFHx1_ASAP7_75t_R`` named ``u_gate.flush_priority$_SDFF_PN0_``, as synthesis of the patched RTL names it. It takes the clock leaf and scan enable of the nearest ``u_gate`` flop whose leaf has no clock gate above it, and joins that flop's scan link. On ``8_grt.odb`` this was ``clknet_leaf_212_core_clk_regs``, between ``flush_wait[69]`` and ``flush_wait[68]``. Its reset comes from the buffer of the core reset tree nearest the flush entries (``net5429``).

The next state is built from the inverted outputs of the flush entries' eligible flops (176 to 191) and of bit 6 of each entry's wait count. Eight ``OAI22x1`` give the pairs of saturated-and-eligible terms, two ``OR4x1`` and a ``NOR2x1`` give the inverted overdue term, five ``AND4x1`` give "no flush eligible", and an ``AOI21x1`` and an ``AND2x2`` with the reset give the flop's input. The first version loaded each eligible flop with two more gates, which slowed the grant loop by 60 ps at SS (the flop's output slew went to 173 ps). A ``BUFx2`` beside each eligible flop now takes those loads, and the setup slack at global route is the base's again.

Each of the 22 write-group any terms gets an ``AND2x2`` between its driver and its loads, with the priority flop's inverted output through one ``BUFx4``, so the named net carries the gated term as in the patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - base, global route
     - ECO, global route
   * - gates added (limit 150)
     - ``-``
     - 57
   * - flops added (limit 4)
     - ``-``
     - 1
   * - cells added, resized or moved (limit 400)
     - ``-``
     - 58, none resized or moved
   * - macros at the base's place
     - 11
     - 11
   * - nets routed again
     - ``-``
     - 115
   * - largest legalization move
     - ``-``
     - 1.4 um
   * - setup WNS / TNS at SS (ps)
     - -1.3 / -1.3
     - -1.3 / -1.3
   * - hold WNS at SS / FF (ps)
     - 21.6 / 10.3
     - 21.6 / 10.3

Timing is from global-route parasitics in a fresh session for each database. The scan shift check on the edited database passed all eight chains, with chain 5 one flop longer and its inversion changed::

    CHECK own_scan_shift PASS 8/8 chains shifted, lengths 1352/1353/1353/1352/1353/1354/1353/78, on build/ecodev/flow/eco_grt.odb
 ``make check-eco`` printed::

    CHECK own_eco_gates PASS 57 gates added, limit 150 (build/ecodev/flow/eco_grt.odb against build/ecodev/8_grt.odb)
    CHECK own_eco_flops PASS 1 flops added, limit 4: u_gate.flush_priority$_SDFF_PN0_
    CHECK own_eco_changes PASS 58 instances added, resized or moved, limit 400: 0 resized, 0 moved, 0 removed
    CHECK own_eco_macros PASS 11/11 macros at the base's location and orientation

The any terms do not carry the grant loop
=========================================

Sign-off's equivalence check on the edited global-route database fails::

    FAIL  equiv        5 of 6 items passed, 102 s
            fail registers: 543 of 9554 registers' next states differ from the synthesised netlist: u_gate.eligible[0], ...

The priority flop pairs with the patched RTL's flop and its next state is proved equal. The 543 registers that differ are the arbiter's outputs and what they load: 192 ``eligible``, 176 ``write_active``, 16 ``flush_active``, 112 ``flush_wait``, and the pointer and grant registers of the arbiter.

The cause lies in the base netlist. The ``(* keep *)`` attribute keeps the 24 any-term nets by name, but logic mapping builds the group choice from its own copies of the OR terms. In the placed database, 13 of the 22 write-group nets drive no cell at all (``any_all[0]``, ``any_all[8]`` and ``any_masked[0]`` to ``any_masked[10]``). The stage prints a warning for each net without loads. On ``5_scan.odb``, a count of the nets that carry one write group's eligibility into logic shared with other groups gave 42 to 54 for each group, so no change within the budget can hold the write groups out of this netlist.

As a trial, outside the repository, the 24 any terms were moved into a module of their own, kept as a level through logic mapping in the same way as the units and flattened afterwards. In that synthesis every one of the 24 nets has loads (1 to 8). The same netlist edit on that unplaced netlist, with the patched RTL changed to match and synthesized, passed ``equiv`` (6 of 6, 42 s). That synthesis has 45,672 cells against 45,500 for the base's, and its timing was not measured.

Checks seen to fail
===================

``make check-eco-selftest`` moves one macro by 10 um and adds 151 buffers in memory, and the check reports it::

    CHECK own_eco_gates FAIL 192 gates added, limit 150 (...)
    CHECK own_eco_macros FAIL 10/11 macros at the base's location and orientation
    CHECK own_eco_macros_selftest PASS 1 the bad input was reported: own_eco_macros FAIL 10/11 macros at the base's location and orientation

With a missing database every line fails and the check exits with 2. Before the new cells were named apart from their nets, ``equiv`` could not read the netlist (``Cannot add cell `\u_gate.flush_idle' because a signal with the same name was already created``).

Not run
=======

The stage has not run on the base's final database, so its detailed route, fill, extraction, timing on extracted parasitics and ``make eco-gds`` are not tested. ``signoff run signoff/wbm_eco.toml --only lock,design,equiv,rtl`` on the ECO's final database was not run. Neither were the frozen comparison and the goals. The ECO cannot be equivalent to the patched RTL until the base is synthesized with the any terms as real cut points.
