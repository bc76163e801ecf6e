=================
Hand-off IR drop
=================

The hand-off's IR report (``ir_drop.txt``) of release 1.1 read 3.63% on ``VDD`` and 3.66% on ``VSS``, over the specification's 3%, while sign-off read 2.87% and 2.90% on the same databases. Chip integration would have received a report over the limit. This record covers the cause, the new report, and the split of the drop over the grid that the power grid section of the specification now quotes.

Cause
=====

We read the sign-off run's own files of release 1.1 (its power, activity and IR steps) and compared them with ``flow/handoff_ir.tcl``. Three things differed.

* Activity. Sign-off runs the bench's ``test=workload`` on the final netlist and sets the activity of every pin from that run (181,307 pins, 100% annotated). The hand-off left the cells on OpenSTA's default activity, which gave them about 39 mW against 14 mW on the workload.
* Macro power. Sign-off adds the specification's figure for IR analysis to each macro's Liberty power on the workload (its configuration's ``macro_mw`` is added to each instance), 54.2 mW in all. The hand-off set the figures on the macros with ``set_pdnsim_inst_power`` and said that they replaced the Liberty power. In this OpenROAD the analysis adds a set power to the current of a cell that has a Liberty view, and only its report's total line counts the set figure alone. The old report printed 57.8 mW, but it analysed 93.7 mW (75.2 mW from ``report_power`` plus 18.5 mW). Sign-off's IR session reads no Liberty, so its set powers are the whole power.
* M8 and M9. Sign-off gives them M7's sheet resistance, 0.401 ohm/sq. The hand-off's 8.4e-3 and 8.9e-3 kohm/um (0.336 and 0.356 ohm/sq) were said to come from the extraction rules, which have no figures for these layers.

Both feed the grid over the block's M9 pins. The hand-off's ``-source_type FULL`` has no effect there, since the analysis takes a net's pins as its sources whenever it has any.

Fix
===

The hand-off now runs the bench's workload on each revision's final netlist in Verilator with ``--trace-saif`` (``tb/activity.sv``, the ``tb_activity`` recipe in ``tb/tb.mk``). The cell models come from the kit's Liberty (``scripts/cell_models.py``), so the SAIF names every pin of the netlist under ``wbm_tb/dut``, and ``read_saif -scope wbm_tb/dut`` annotates all of them. The ECO revision runs its patched bench. The macros get only the specification's figure, which the analysis adds to their Liberty power, and the report takes the total power from ``report_power`` plus that figure. M8 and M9 get 0.401 ohm/sq. The default-activity case stays as a second, labelled figure.

``flow/ir_split.py`` finds where the worst drop lies and how it splits. The analysis writes node voltages only for instance terminals, so the script takes the grid's resistors from ``write_pg_spice``, holds every terminal at the analysis's voltage and every M9 node at the supply, and solves the rest again. It stops unless its currents agree within 1% with the analysis's ``-em_outfile`` on every segment that carries 10 uA or more (they agree within 0.64% on ``VDD`` and 0.76% on ``VSS``). From the worst terminal it walks to the neighbour nearest the supply until it reaches M9, and books each step to its layer or via. ``write_pg_spice`` stops with ``map::at`` when it reaches the current sinks, because the fill and tap cells have no Liberty power. Its resistor section is complete by then, and the script checks that it holds exactly the analysis's 689,803 segments on ``VDD``.

Runs
====

Both revisions were run in a build folder of their own, which holds links to release 1.1's final databases and views (built from commit f197832) and writes nothing back. The flow stages were not run. Their rules would have rebuilt the databases from the newer scripts of the work tree, so make was kept off every linked file with ``-o``, and the runs were held to four cores. The ECO revision was made with the variables that ``make handoff-eco`` passes, since its submake does not take the ``-o`` options::

    taskset -c 0-3 make handoff -o build/flow/final/wbm.odb ... -o build/flow/views/wbm_slow.lib
    make eco-rtl
    taskset -c 0-3 make handoff HANDOFF_REVISION=eco HANDOFF_TRACE=eco-trace HANDOFF_FINAL=build/eco/flow/final \
      HANDOFF_VIEWS=build/eco/flow/views HANDOFF_BENCH=build/eco/tb/wbm_tb.sv -o build/eco/flow/final/wbm.odb ...

Each hand-off took about 12 minutes from an empty folder. Of that, the workload run on the netlist took about 4 minutes, nearly all of it Verilator's build (3.3 and 3.8 minutes), since the run itself takes 14 to 16 seconds. The IR step took about 4 minutes: two analyses per rail, the grid netlists, and about 15 seconds of ``ir_split.py`` per rail. After a change of ``flow/handoff_ir.tcl``, ``make handoff`` made only ``ir_drop.txt`` again, besides the trace comparison, which it always runs. The figures below are from that last run of both revisions, with the scripts of commit c8ec39d.

The report of the base begins::

    net     power_mW    drop_mV   drop_%  limit_%
    VDD         68.3       20.1     2.87        3
    VSS         68.3       20.3     2.90        3

    VDD worst drop: 20.07 mV (2.87%) at (117.310, 16.080) um, on u_cpl.u_cpl_fifo_ram0.g_depth64.u_macro (fakeregfile_64x64, unit u_cpl)
      path to the pins: M9 M8 M7 M6 M5 M4

.. list-table:: Before and after, release 1.1, TT, 0.7 V
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - revision
     - report
     - power analysed (mW)
     - ``VDD``
     - ``VSS``
   * - base
     - hand-off before (default activity)
     - 93.7 (printed 57.8)
     - 3.63%
     - 3.66%
   * - base
     - hand-off after, workload
     - 68.3
     - 2.87%
     - 2.90%
   * - base
     - hand-off after, second figure (default activity)
     - 93.7
     - 3.68%
     - 3.72%
   * - base
     - sign-off
     - 68.4
     - 2.87%
     - 2.90%
   * - ECO revision
     - hand-off before (default activity)
     - 94.0 (printed 58.2)
     - 3.63%
     - 3.66%
   * - ECO revision
     - hand-off after, workload
     - 68.3
     - 2.87%
     - 2.90%
   * - ECO revision
     - hand-off after, second figure (default activity)
     - 94.0
     - 3.68%
     - 3.72%
   * - ECO revision
     - sign-off
     - 68.4
     - 2.87%
     - 2.90%

The base's "before" row is the old script run on the base's database in this folder. Release 1.1 had kept only the ECO revision's old report. The second figure lies above the old report by 0.05% only because of the new M8 and M9 resistance. The workload figures agree with sign-off's to the digit, and the worst ``VDD`` terminal has sign-off's voltage exactly (0.679929 V).

Split
=====

The worst drop of each rail lies at a completion FIFO macro near the middle of the south edge, which has a single M5 strap of that net across it. The worst standard cell (a clock buffer at (107.8, 8.9) um on ``VDD``, a ``u_cpl`` flop at (109.8, 18.9) um on ``VSS``) lies beside those macros. Both revisions give the same split to 0.01 mV.

.. list-table:: Drop along the path from the worst terminal to the M9 pins, mV (% of 0.7 V)
   :header-rows: 1
   :widths: 34 22 22 22

   * - part of the grid
     - ``VDD``, ``u_cpl_fifo_ram0``
     - ``VSS``, ``u_cpl_fifo_ram1``
     - ``VDD``, worst cell
   * - M8 and M9 mesh, M8 to M9 vias
     - 4.93 (0.70)
     - 7.53 (1.08)
     - 4.63 (0.66)
   * - M5 and M6 straps, vias from M5 to M8
     - 4.58 (0.65)
     - 4.93 (0.70)
     - 4.55 (0.65)
   * - macro pin rows (M4), rails, vias below M5
     - 10.56 (1.51)
     - 7.84 (1.12)
     - 0.64 (0.09)
   * - total
     - 20.07 (2.87)
     - 20.30 (2.90)
     - 9.82 (1.40)

On ``VDD`` the largest steps are the M4 pin row (5.49 mV) and the V4 cuts to the one strap (5.07 mV), then M8 (4.04 mV) and the two vias of the M6 to M8 stack (1.69 mV each). The late change's 52 cells see at most 2.37 mV (0.34%), at ``u_gate.u_grant_arb.any_all_mask_3``.

Checks seen to fail
===================

* Named activity file missing, ``make handoff HANDOFF_ACTIVITY=build/handoff/work/base/activity/absent.saif``::

    make: *** No rule to make target 'build/handoff/work/base/activity/absent.saif', needed by 'build/handoff/base/ir_drop.txt'.  Stop.

* The same file given to the script directly::

    Error: handoff_ir.tcl, 14 IR drop: activity file build/handoff/work/base/activity/absent.saif is missing

* A scope that names nothing (``HANDOFF_ACTIVITY_SCOPE=wbm_tb/nodut``, with ``-W flow/handoff_ir.tcl``) stopped the rule after the default-activity analyses, and the existing report was left as it was::

    Annotated 0 pin activities.
    Error: handoff_ir.tcl, 89 IR drop: build/handoff/work/base/activity/workload.saif annotates 0.0% of the pins under wbm_tb/nodut, fewer than 95%

* ``ir_split.py`` on the base's files with the segment currents cut to 299,999 lines, and with every current scaled by 1.05::

    ir_split: build/handoff/work/base/ir/VDD.sp has 689803 grid resistors, build/try/VDD.cut.csv 299999
    ir_split: our currents differ from the analysis's by up to 5.31%

Weaknesses and what was not run
===============================

* Sign-off was not run again. The hand-off's figures were compared with release 1.1's sign-off reports.
* Only TT is analysed, as in sign-off. The macro views are typical-only, and the macro power is an estimate.
* The analysis feeds each macro at the middle of its pin rows, so the M4 part of the macros' drop is the model's. Sign-off uses the same model.
* The split follows one path, the steepest from the worst terminal, so it is a description of that point and not a bound for every point.
* The node voltages are solved again from terminal voltages that the analysis rounds to 1 uV. This leaves up to 10% on segments below 10 uA, which the current check therefore leaves out.
* ``write_pg_spice`` is used past its crash. Should a later OpenROAD write the sinks, the script still reads only the resistors.
* The hand-off's own timing reports come from ``flow/handoff_timing.tcl``, unchanged here, and read +25.2 ps of setup at SS in ``func`` on the base against sign-off's +29.8 ps, as the runs index explains under flow timing by corner.
* The M5 pitch over the two-port macros stays at 5.4 um. We estimate that a second strap of each net across them would halve the entry drop at ``u_cpl_fifo_ram0``, but the grid was not rebuilt to measure it.
