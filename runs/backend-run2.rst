===================================
Back end, second run
===================================

Run: the back end on commit 45a6b08 and later on 46e21dd (which only adds ``ROUTE_ITERATIONS``), from the placement of flow run 4 (RTL 5ee27ca), with 7 threads, in the working tree. The record run was ``make signoff SIGNOFF_FLAGS=--record ROUTE_ITERATIONS=0`` from a clean clone of commit 46e21dd with an empty build and an empty ``HOME``. It gave the same figures as the working tree at every stage that both ran. Its first start, with ``ROUTE_ITERATIONS=1``, was stopped in the detailed route, and the restart reused the stages before it, whose stamps matched.

Scan order and hold buffers
===========================

In the first run, hold repair after the tree added 8,040 buffers, and most of them sat on the scan paths. A count by path on ``7_cts.odb`` of that run gave 4,524 buffers between one flop's output and the next flop's scan input, and 1,280 behind input ports. The chains were stitched by location before the tree existed, so only 427 of the 9,366 links joined two flops on one clock leaf. Every other link crossed the skew between two leaves. Across leaves the hold slack at FF had a tenth of its links below 0.4 ps, while links within one leaf had a tenth below 22.7 ps.

``flow/scan_order.tcl`` now runs once the tree is built. It keeps each chain's flops and both of its ends, and orders the rest by leaf. The leaves follow one another by nearest centroid, and each leaf's flops by nearest neighbour. Links on one leaf went from 427 to 7,920. The reordering freed 864 buffers that had only driven long scan links, and they were removed. The hold repair may also use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars by its ``*xp*`` pattern. They are barred again for every other repair.

``repair_design`` crashed with signal 11 (in ``dbNetwork::findFlatDbNet``) in the session that had reordered the chains. It ran clean on the saved database, so the repair after the tree now has its own script, ``flow/cts_repair.tcl``.

.. list-table::
   :header-rows: 1

   * - point
     - run 1
     - run 2
   * - hold buffers after the tree
     - 8,040
     - 2,425
   * - of them on scan inputs
     - 4,524
     - 713
   * - of them behind input ports
     - 1,280
     - 443
   * - hold buffers at global route
     - 1,070
     - 70
   * - cells after global route
     - 59,553
     - 50,876
   * - tree and repair
     - 22 min
     - 8 min
   * - global route with repair
     - 47 min
     - 10 min

Timing
======

Setup at SS and hold at FF, estimated parasitics (placement, then global route), ``func`` constraints of the flow:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - after the tree
     - -19.0
     - -19.0
     - -106.0 (SS), -71.5 (FF)
   * - after the tree's repair (``7_cts.odb``)
     - -0.1
     - -0.1
     - +14.4
   * - global route, before repair
     - -37.2
     - -505.0
     - -2.9
   * - global route, after repair (``8_grt.odb``)
     - +1.1
     - 0
     - +15.0

The global route had no overflow. With adjustments of 0.50 on M2 and 0.35 on M3 it used 35% of M2, 31% of M3, 23% of M4, 7% of M5, 14% of M6 and almost none of M7.

Density
=======

The densest 10 um squares still hold 66 to 74 um2 of cells in the north-west, where the ingress and landing logic meet, against 72 to 82 in the first run. The west edge has 122 to 127 hold buffers in each of its two busiest squares, against 290 before.

Detailed route
==============

The first iteration took 51 to 53 minutes (three runs of it gave equal results) and ended with 13,357 violations, against 23,661 in the first run. Most of them are again on M2 and M3::

    [INFO DRT-0199]   Number of violations = 13357.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    142      0    101      0     54      0      1      0
    EOL                  0    475      0     78      0     70      0     15      0      1      0      1
    Metal Spacing       36    267      0    699      0    270      0     54      0      8      0      1
    Recheck             13   3029      0   1849      0    405      0     74      0     32      0      1
    Short                0   1022     35    210     21    234     14     62      8     52      3      0
    eolKeepOut           0   3186      0    311      0    391      0    126      0      3      0      3
    [INFO DRT-0267] cpu time = 05:48:11, elapsed time = 00:53:17, memory = 19503.15 (MB), peak = 20656.24 (MB)

The second iteration reached 10% in 10 minutes, about three times slower than the first, so a route to zero violations would take several hours at this density. For a first pass to GDS and sign-off, ``make route ROUTE_ITERATIONS=0`` stops after the first iteration and leaves its violations for sign-off to list. The router counts its last iteration from 0, so the first try with ``ROUTE_ITERATIONS=1`` went on into the second iteration and was stopped.

The router wrote no per-iteration DRC report during the first iteration, so where the markers lie has not been read. Two causes are likely. The north-west still packs 66 to 74% of each 10 um square with cells. The power grid also drops a via stack from the M2 rails to M5 at every M5 strap on every row: 13,426 stacks of ``VIA23``, ``VIA34`` and ``VIA45`` with the M5 straps 5.4 um apart, about twice as many as the platform's own grid, and each one blocks M3 and M4 tracks beside the rails. Both are for the next run, judged by the count after the first iteration.

Routing went on in the working tree with ``ROUTE_ITERATIONS=1``. The second iteration took 63 minutes and left 1,361 violations, 70% of them on M2::

    [INFO DRT-0199]   Number of violations = 1361.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    Recheck              7    244    144      0     12      0      0      0
    Short                0     31     50      1     16      0      1      0
    eolKeepOut           0    342     34      0     46      0      0      0

So the route converges, and a full route should take two to three hours at this density.

Sign-off
========

The clean clone ran ``make signoff`` from 21:43 to 02:10, the stopped first start included. The sign-off command took the last 35 minutes (``-j 7``, beside a second run). The project's own checks came first::

    CHECK own_fourstate PASS 0 of 615 samples had an unknown control output (562 core_clk cycles, 2 completions, 1 bursts)
    CHECK own_scan_shift PASS 8/8 chains shifted, lengths 1352/1353/1353/1352/1353/1353/1353/78, on build/flow/final/wbm.odb
    CHECK own_slvt PASS 0.15% 76 of 50876 cells are SLVT, limit 25% (build/flow/final/wbm.odb)
    CHECK own_utilization PASS 55.3% reported: cells 7892 um2 and macros 8755 um2 over a core of 30100 um2 (build/flow/final/wbm.odb)
    CHECK own_port_skew_ss FAIL 64.5ps largest distance of 1574 port flops from the mean arrival 435.2 ps, limit 58.8 ps, at u_ingress.u_wdat_buffer.skid_data[270]$_DFF_P_ (SS)
    CHECK own_port_skew_ff PASS 31.0ps largest distance of 1574 port flops from the mean arrival 236.3 ps, limit 58.8 ps, at u_ingress.u_wdat_buffer.skid_data[270]$_DFF_P_ (FF)

The floorplan and scan check (``make check-floorplan``) reported no miss. The command's verdict::

    SIGNOFF FAIL wbm (not signed off): 21 passed; failed: design, rtl, routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.03868 hold_slack_ns=0.001226 ... power_mw=68.154 ...

Timing passed in both modes at every corner, and so did power (68.2 mW at TT), IR drop (2.92% on VDD, fed over the block's M9 pins), equivalence with the synthesized netlist, gate-level simulation, crossings, the constraints, coverage (98.8% of lines, 98.2% of branches) and mutants. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - design
     - ``bench/runs: 13 runs (at most 12)``
     - the bench's new ``core_reset`` seed was added as a thirteenth run; fixed in commit e155ca5
   * - routing, drc, lvs
     - 7,390 markers; 215 DRC errors of classes a stock block has none of; 796 shorts
     - the route stopped after its first iteration
   * - electrical
     - ``hold6010/Y 0.341 ns (at most 0.32)`` at SS, in both modes
     - a hold delay cell added after the last ``repair_design``
   * - clocks
     - port register ``u_ingress.u_wdat_buffer.skid_data[270]`` 64.5 ps from the mean at SS (at most 58.8); clock pin slew 90.7 ps at TT on 7 pins (at most 60)
     - the skid register's clock arrives 64.5 ps before the mean; neither its leaf nor the slow clock pins have been traced yet
   * - rtl
     - 10 outputs (``axi_awid``), 2,394 registers and 40 macro inputs differ from the RTL
     - registers that synthesis merged find no partner in the check (below)

The working tree ran the same sign-off on its two-iteration route (``make signoff ROUTE_ITERATIONS=1``, with commit e155ca5's twelve bench runs). ``design`` and ``record`` passed there. Routing (916 markers), DRC (28 errors of classes a stock block has none of), LVS (38 shorts), electrical, clocks and rtl failed as before, setup improved to +46.5 ps, and hold missed by 1.7 ps at SS in both modes, on the one path from ``scan_in[4]`` to ``u_gate.g_flush[7].cid[3]``. The hold margin of the flow is 15 ps on estimated parasitics, so the ports' short paths need a check on extracted parasitics before the route ends.

The rtl miss
============

Synthesis merged RTL registers that always hold the same value into one flop, and removed constant ones. The ``rtl`` check pairs registers by name, and seven registers or groups were left without a partner:

.. list-table::
   :header-rows: 1

   * - RTL register without a partner
     - kept in the netlist as
   * - ``u_slot_alloc.slot_release[1]``
     - ``u_slot_alloc.stage_second_valid``
   * - ``u_gate.u_grant_arb.group_above[1]``
     - ``u_gate.u_grant_arb.group_at[0]``
   * - ``u_ingress.desc_wr_data[8:0]``, ``desc_wr_slot[9]``
     - ``u_ingress.desc_wr_slot[8:0]``, ``desc_wr_data[9]``
   * - ``u_ingress.u_aw_buffer.entry0/1[9:0]``
     - ``entry0/1[31:22]``
   * - ``u_desc.err_resp_event``
     - ``u_desc.error_free_valid``
   * - ``u_land.event_valid``
     - ``u_land.forward_valid``

Every failing point reads one of them. ``axi_awid`` comes from the AW buffer's low bits, the descriptor RAMs' ``wd_in[8:0]`` and ``addr_in[7]`` from ``desc_wr_data`` and ``desc_wr_slot``, and ``u_admit.committed[10:1]`` from ``slot_release[1]``, which has weight 2 in the count. With ``group_above[1]`` unpaired, the check took ``group_at`` for a recoded state machine, so every register behind the grant came out unmatched. The check's own ``read_verilog`` reading also stopped on ``rtl/wbm_crc32c.sv:31``, so it had only the ``read_slang`` reading, the one synthesis used.

A probe built its own comparison of the RTL (read as the check reads it) against the synthesized netlist. It paired registers by name and by an explicit list of the merges and constants, and proved the 174 failing and merged points equal with ABC's ``&sat``. It also proved the 349 points of the register port, with ``u_csr_cdc.phase`` recoded one-hot. A wrong guess of that code failed on three bits, which shows that the comparison finds a difference. Over all 11,582 points, a run with a limit of 2,000 conflicts a point proved 11,497 and left 85 open (mostly ``stage3_crc_data``, ``entry_mask`` and ``build_forward_word``), some of which the focused run had already proved at 100,000. Because ``equiv`` passes, the result carries over to the final netlist. This comparison is not yet in the repository.

The clean fix is in the RTL: remove the duplicate registers (``slot_release`` from the two stage valids, ``group_above[1]`` from ``group_at[0]``, ``desc_wr_slot`` as ``desc_wr_data[9:0]``, the AW buffer without its repeated slot number, ``err_resp_event`` and ``event_valid`` as the registers they equal). The function does not change, but the layout must be made again, so it waits for the next full run. This report is its reason under the RTL freeze.

Not run: a route to zero violations, and the ECO.
