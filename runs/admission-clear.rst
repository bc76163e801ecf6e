===================================================
Landing behind admissions: the bitmap port's order
===================================================

A fault of the mended RTL (commit 7ae9ce9), in every configuration, and its mend.

The fault
=========

The landing tracker's single-port bitmap macro served the merge's write-back first, then admission's clear of a new write's bitmap word, then a landing read. A clear was pending whenever the clear queue held one or a write was in admission's stage B, so a landing read that did not follow the event ahead waited for every clear, and a run of commands taken one a cycle held it until the run ended. Each command taken while a write's last response waited to land added a cycle, those taken after the response too. The interface's contention list names no admissions, so the 12-cycle bound was broken with nothing else going on.

The latency run had no case of this. It now has one: a lone write whose last response is taken in the first, second or middle cycle of a run of n one-chunk write commands taken back to back, and multi-chunk writes (2 to 8 chunks, responses back to back) in runs of 16 to 128. On the RTL of 7ae9ce9 (seed 1)::

    FIGURE completion_latency_cycles 137
    BENCH FAIL ... more than 12

.. list-table:: Cycles from the last B handshake to ``cpl_valid``, worst over the positions in the run, seed 1
   :header-rows: 1

   * - commands in the run
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 16
     - 27
     - 32
     - 64
     - 128
   * - RTL of 7ae9ce9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 17
     - 25
     - 36
     - 41
     - 73
     - 137
   * - mended RTL
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 12
     - 10
     - 10
     - 10
     - 10

The 12 at n = 16 is a 4-chunk write whose responses met bank conflicts in ``wbm_desc``, the two cycles that section Latency of the specification keeps for them.

The mend
========

A landing read now goes before a clear, and clears wait in a queue of eight that takes the port's free cycles. Putting the read first alone would let clears wait without bound, and each clear must be done before its own write's first landing reads the word. A clear that has waited 8 cycles at the head of the queue is therefore urgent and goes before the next landing read, after a write-back. At most two write-backs come in a row, so each clear is done within 11 cycles at the head and within 88 cycles of its admission, while the first landing of a write needs the 128 beats of its first chunk. Admission keeps the queue from overflowing by the same count as for the completion context queue: ``cmd_ready`` rises only while the queued clears, the writes in admission's two stages and a handshake in the current cycle leave room for one more. This is a new case of ``cmd_ready`` low, and the interface gives its bound, 14 cycles at a time.

The new bench cases also showed ``cmd_ready`` low for one cycle in 17 of the 33 runs, in the cycle in which the lone write's ``cpl_valid`` rose. Its grant took the completion context macro in the cycle in which the command admitted then had to write its context, so that write waited in the context queue and admission's count of that queue lowered ``cmd_ready`` once. The RTL of 7ae9ce9 does the same, and the interface named only the case of an unbroken run of grants. The interface now names this one, with its bound of one cycle, and the bench allows exactly that.

The landing model (``make model``) follows the new order at three tags with a clear queue of one and a wait of 2 cycles, and again at two tags with two flush entries for the flush accounting. A first descriptor now waits a fixed delay after its write's admission instead of waiting for the clear, so the model itself checks that the clear comes first. Its sixth planted fault, a clear that never becomes urgent, fails on that check. In ``test=backpressure`` responses of different writes alternate for about 550 cycles while commands are offered every cycle, and ``cmd_ready`` was low for 9 cycles at the longest and 10 in a second window with runs of two responses of one write. With the urgent clear taken out, the first window held it low for 483 cycles and the second, run first in a scratch copy of the bench, for 23, and the bench fails above the interface's 14.

The four-state check (``own_fourstate``) failed in the base's first sign-off because Icarus 13 cannot elaborate the new queue assertion, which indexes by a loop variable::

    CHECK own_fourstate FAIL - iverilog cannot compile the RTL at rtl/wbm_land.sv:156 rtl/wbm_land.sv:157

It now compiles with ``-gno-assertions``, and Verilator's bench runs check the assertions. Run again on the same RTL, it passed (0 of 615 samples unknown), and its self-test still reports its bad input.

The new layouts
===============

The mend changes the RTL of every configuration, so each was laid out again from synthesis with the flow of 7ae9ce9, in the main checkout at 7 threads, with one detailed or ECO route at a time. ``eco/access_nets.txt`` named ``net7049`` of the old base, so it was emptied before the ECO stages ran.

Base and 1 GHz grade
--------------------

Both were built from synthesis side by side. The base placed at +19.2 ps and read +2.8 ps at SS after the global route's repair. Its detailed route took 56 minutes (10,981, 898, 411, 8, 2, 2 and 0 violations), and the routed repair swapped 134 grant-loop cells and two clock buffers. The grade's route took 52 minutes (11,453, 912, 315, 6 and 0), and its repair swapped 304 grant-loop cells and 87 clock buffers.

.. list-table:: Final databases, sign-off figures
   :header-rows: 1

   * - configuration
     - setup SS, ``func`` (ps)
     - hold FF (ps)
     - grant loop (ps, flow)
     - port registers at SS (ps)
     - clock pin slew at TT (ps)
     - verdict
   * - base ``wbm``
     - +42.9
     - +5.6
     - +86.5
     - 42.4
     - 48.3
     - ``SIGNOFF PASS wbm: 28 passed``, recorded
   * - grade ``wbm_1g``
     - +16.1
     - +1.5
     - +46.3
     - 34.7
     - 43.9
     - ``SIGNOFF PASS wbm_1g: 29 passed``, recorded

Every own check of both passed, the base's four-state check after the compile fix above.

Compact outline
---------------

The first layout of the compact outline, with the global route's repair keeping slews 10% under the limit as before, read -7.0 ps at SS after that repair and routed in 68 minutes (13,140, 1,297, 739, 14, 2, 2 and 0 violations). Its final database read +10.6 ps of setup and +9.2 ps of hold at FF, but sign-off failed ``electrical``::

    fail slew/func/SS: 27 pins over; worst u_land.write_seq[826]$_DFFE_PP__QN_OAI21x1_ASAP7_75t_R_A1/A2 0.3576 ns (at most 0.32)
    fail slew/func/FF: 32 pins over; worst u_land.write_seq[826]$_DFFE_PP__QN_OAI21x1_ASAP7_75t_R_A1/A2 0.3873 ns (at most 0.32)

Every pin over the limit is on ``net3403``, which a placement buffer (``place3404``, ``BUFx10`` in SLVT) drives to 95 pins of the landing tracker's per-write sequence and namespace muxes over a box of 37 by 14 um (x = 9.3 to 46.6 um). The routed repair could not help, because the driver is already at the fastest threshold. It is the same kind of net as ``net4290`` of the compact outline's first runs (run record "Compact outline", 0.338 ns at FF), but the global route had this one 10% under the limit and the detailed route put it 12% over at SS and 21% over at FF. On the signed-off database the net's driver switches at 92 ps at SS and the far pins see 358 ps, so the wire's resistance sets the slew, not the driver. A second layout with the global route's repair at 25% under the limit was stopped after its global route, because that repair left ``net3403`` as it was (96 pins, ``place3404`` in LVT): the global route's estimate puts the net under 0.24 ns, against 0.358 ns routed. The net needs a buffer near its far pins, either by an ECO on the routed database or by a fanout or wire-length limit on the placement's repair, and neither was tried. The compact outline is therefore not signed off on the new RTL, and ``signoff/pending`` lists the miss (``wbm_compact:electrical``). Its other figures are in the README's table.

Functional and metal-only ECO
-----------------------------

Both stages ran on the new base with the patches of ``eco/`` as they stand, each passing the first attempt of its route loop, with no net routed again for its pins' access. A first start of the functional stage beside the compact outline's detailed route was stopped in its fifth iteration by a memory watch, when the two routes left less than 2.5 GB free (the ECO route peaked at 29 GB and the metal-only route at 31 GB, against 18 to 21 GB on the base of 7ae9ce9), and it ran again alone.

.. list-table:: ECO stages on the new base
   :header-rows: 1

   * - stage
     - cells
     - nets routed again
     - router markers after iterations 0 to 6
     - route
     - setup SS (ps, flow)
     - through the masks (ps, flow)
     - hold FF (ps, flow)
   * - functional ECO
     - 51 gates and 1 flop added
     - 190
     - 778, 87, 76, 74, 74, 74, 74
     - 26 min
     - +32.9
     - +62.9
     - +5.6
   * - metal-only ECO
     - 54 spares bound, none added or moved
     - 202
     - 702, 78, 68, 65, 65, 65, 65
     - 24 min
     - +36.9
     - +59.3
     - +5.6

The route guard passed in both, every marker lying between untouched objects. No run of the two long hold wires of the metal-only binding was 10 um or more on M4, so none moved to M6.

Sign-off
--------

Each configuration was signed off by its make target with ``SIGNOFF_FLAGS=--record``, and the own checks of the same target ran beside it.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - IR drop
   * - base ``wbm``
     - ``SIGNOFF PASS wbm: 28 passed``
     - +42.9
     - +5.6
     - 2.91%
   * - 1 GHz grade ``wbm_1g``
     - ``SIGNOFF PASS wbm_1g: 29 passed``
     - +16.1
     - +1.5
     - 2.55%
   * - functional ECO ``wbm_eco``
     - ``SIGNOFF PASS wbm_eco: 29 passed``
     - +32.9
     - +5.6
     - 2.91%
   * - metal-only ECO ``wbm_eco_metal``
     - ``SIGNOFF PASS wbm_eco_metal: 29 passed``
     - +36.9
     - +5.6
     - 2.91%
   * - compact outline ``wbm_compact``
     - ``SIGNOFF FAIL wbm_compact: 28 passed; failed: electrical``, then with the miss in ``signoff/pending`` ``SIGNOFF OPEN wbm_compact: 29 passed; open: electrical`` (``signoff run`` alone on the same database)
     - +10.6
     - +9.2
     - 2.46%

Not run on the new layouts: the drc seeds beside sign-off's own windows (``make drc-cover``), the hand-off folders and a release run from a clean clone. ``make trace`` matched in all 13 runs with the new bench, and ``make model`` passed.
