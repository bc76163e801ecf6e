=======================
Bowerbird-WBM hand-off
=======================

Chip integration receives each revision of ``wbm`` as one folder, built from that revision's routed database. ``make handoff`` writes the base revision's folder, ``build/handoff/base``. ``make handoff-eco`` writes the ECO revision's, ``build/handoff/eco``, from the ECO's final database in ``build/eco/flow/final`` by the same rules, and ``make handoff-eco-metal`` the metal-only revision's, ``build/handoff/eco_metal``, from ``build/eco_metal/flow/final``. Their trace comparison is ``make eco-trace``, on the patched RTL.

The base views come from the flow's own rules (``make views``), which write them beside the database in ``build/flow/views``. The ECO revision's views are written by ``make eco-views`` into ``build/eco/flow/views``, by the same script. Both are copied into the hand-off folder so that it stands alone. Timing, IR drop and the scan chains are written by OpenROAD sessions of their own, with one mode and one corner in each timing session. The make ends by listing every file with its size, and it fails if any of them is missing or empty. Nothing in the folder is committed.

.. list-table:: Make targets, for the README's table
   :header-rows: 1

   * - target
     - what it does
   * - ``make handoff``
     - the base revision's folder, ``build/handoff/base``: database, netlist, SPEF, GDS, LEF, Liberty at SS and FF, SDC by mode, timing by mode and corner, IR drop, scan chains and the trace comparison
   * - ``make handoff-eco``
     - the same files for the ECO revision (flush priority), in ``build/handoff/eco``
   * - ``make handoff-eco-metal``
     - the same files for the metal-only revision of the flush priority, in ``build/handoff/eco_metal``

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
     - static IR drop of ``VDD`` and ``VSS`` on the bench's workload, as the specification defines it, with where the worst drop lies and how it splits over the grid, a second figure on OpenSTA's default activity, and the tools' own reports
   * - ``scan_chains.txt``, ``scan_order.txt``
     - each chain's clock, length, inversion and output port, and the order of its flops
   * - ``trace.txt``
     - the output of ``make trace`` (``make eco-trace`` for the ECO revision), which runs every bench run on the restructured and the functional grant loop and compares all outputs in every cycle

Notes on the files
==================

The kit has one extraction rule set for every corner, so one SPEF serves SS and FF. The timing sessions of both corners read it, and so does the Liberty writer.

The Liberty views are written from a copy of the ``func`` SDC without its ``set_driving_cell``. The timing model would otherwise count the driving cell into every arc, and the top would read better hold from the block than flat timing gives. The SDC files in the folder are the full constraints, driving cells included. Their port delays refer to the register clock pin that stands nearest the mean clock arrival, as the port budgets of the integration notes describe.

The IR report is OpenROAD's ``analyze_power_grid`` at TT (0.7 V) on the final database, fed over the M9 pins, and it is computed as sign-off computes its figure. The cells take the activity of the bench's workload run (``test=workload``) on the revision's own final netlist. The run is made by the hand-off's make rules with the cell models that ``scripts/cell_models.py`` writes from the kit's Liberty, and it writes a SAIF file under ``build/handoff/work/REVISION/activity``. ``read_saif`` reads it with the scope ``wbm_tb/dut``, so every pin of the netlist is annotated, and the analysis stops if fewer than 95% are. The ECO revision runs its patched bench. The parasitics are the folder's SPEF. Each macro draws its Liberty power on the workload plus the specification's figure for IR analysis. M8 and M9 get M7's sheet resistance (0.401 ohm/sq), since the kit gives them none. On release 1.1 it reads the sign-off figures to the digit in both revisions, 2.87% on ``VDD`` and 2.90% on ``VSS`` at 68.3 mW (run record Hand-off IR drop).

Below the figures the report gives, for each rail, where the worst drop lies (coordinates, instance, cell and unit), and how the drop on the path from there to the M9 pins splits over the mesh, the straps and the parts below M5. The same is given for the worst standard cell. ``flow/ir_split.py`` finds the path. It solves the grid's node voltages again from ``write_pg_spice``'s resistors with every terminal held at the analysis's voltage, and it stops unless its currents agree with the analysis's within 1% on every segment that carries 10 uA or more. The second figure, on OpenSTA's default activity, is kept for comparison with earlier reports only.

The workload run is made again when the netlist or the bench changes, and the report when the activity file, the database, the SPEF or either script changes. The activity file is made only at its own path, so a make that names another activity file (``HANDOFF_ACTIVITY``) that does not exist stops before the analysis.

Not in the folder
=================

* A SPEF for each corner, since the kit has a single rule set.
* A TT Liberty view. The flow times the block at SS and FF only.
* The sign-off verdict. ``make handoff`` and ``make handoff-eco`` take whatever database the flow folders hold, and the README says whether that database is signed off.
