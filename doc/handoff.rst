=======================
Bowerbird-WBM hand-off
=======================

Chip integration receives each revision of ``wbm`` as one folder, built from that revision's routed database by ``make handoff``. The base revision goes to ``build/handoff/base``. The ECO revision has a flow folder of its own, and its folder is built with ::

    make handoff HANDOFF_REVISION=eco FLOW_OUT=build/eco/flow

which writes ``build/handoff/eco``. If the ECO revision's trace comparison runs under a make target other than ``trace``, that target is named with ``HANDOFF_TRACE``.

The views come from the flow's own rules (``make views``), which write them beside the database in the flow folder's ``views``, and are copied into the hand-off folder so that it stands alone. Timing, IR drop and the scan chains are written by OpenROAD sessions of their own, with one mode and one corner in each timing session. The make ends by listing every file with its size, and it fails if any of them is missing or empty. Nothing in the folder is committed.

.. list-table:: Make target, for the README's table
   :header-rows: 1

   * - target
     - what it does
   * - ``make handoff``
     - the hand-off folder of one revision (``build/handoff/base``, or ``build/handoff/eco`` with ``HANDOFF_REVISION=eco FLOW_OUT=build/eco/flow``): database, netlist, SPEF, GDS, LEF, Liberty at SS and FF, SDC by mode, timing by mode and corner, IR drop, scan chains and the trace comparison

Contents
========

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``wbm.odb``, ``wbm.def``
     - the final database with fill, as the flow's finish stage wrote it
   * - ``wbm.v``
     - netlist without the physical-only cells (fill, taps and decaps)
   * - ``wbm.spef``
     - parasitics extracted from the final database with the kit's rule set
   * - ``wbm.gds``
     - layout, with the macros as empty cells because the kit has no layout for them
   * - ``wbm.lef``
     - abstract, with the reserved M7 tracks left open
   * - ``wbm_slow.lib``, ``wbm_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in a session with only its corner loaded
   * - ``wbm_func.sdc``, ``wbm_shift.sdc``
     - the constraints of each mode as the timing sessions resolved them, written from the SS session
   * - ``timing/MODE_CORNER.txt``
     - setup and hold on the SPEF for ``func`` and ``shift`` at ``slow`` and ``fast``: WNS and TNS, the worst slack of every path group, and the five worst paths of each group
   * - ``ir_drop.txt``
     - static IR drop of ``VDD`` and ``VSS`` from OpenROAD, with the power it was computed from
   * - ``scan_chains.txt``, ``scan_order.txt``
     - each chain's clock, length, inversion and output port, and the order of its flops
   * - ``trace.txt``
     - the output of ``make trace``, which runs every bench run on the restructured and the functional grant loop and compares all outputs in every cycle

Notes on the files
==================

The kit has one extraction rule set for every corner, so one SPEF serves SS and FF. The timing sessions of both corners read it, and so does the Liberty writer.

The Liberty views are written from a copy of the ``func`` SDC without its ``set_driving_cell``. The timing model would otherwise count the driving cell into every arc, and the top would read better hold from the block than flat timing gives. The SDC files in the folder are the full constraints, driving cells included. Their port delays refer to the register clock pin that stands nearest the mean clock arrival, as the port budgets of the integration notes describe.

The IR report is OpenROAD's ``analyze_power_grid`` at TT (0.7 V) on the final database, fed over every M9 pin shape. The macros draw the specification's figures for IR analysis (18.5 mW for the 11). The cells take OpenSTA's default switching activity, because only the sign-off command runs the bench's workload for activity. On this block the default activity gives the cells more power than the workload does, so the drop comes out higher than in the sign-off run, and the report is not the sign-off figure. The sign-off figure is written by ``make signoff`` into ``build/signoff/full`` and is quoted in the README.

Not in the folder
=================

* A SPEF for each corner, since the kit has a single rule set.
* A TT Liberty view. The flow times the block at SS and FF only.
* The sign-off verdict. ``make handoff`` takes whatever database the flow folder holds, and the README says whether that database is signed off.
