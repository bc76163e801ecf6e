=========================
Hand-off, base revision
=========================

Run: the first ``make handoff`` on the base revision's final database in the build folder, whose ``func`` setup WNS at SS (+46.5 ps) equals the figure of back end run 2 after two router iterations. The flow stages were not run. Their stamps were absent, so make was kept off them with ``-o`` on the final database, DEF, netlist and GDS, and the run was held to two cores::

    taskset -c 0,1 make -j 2 -o build/flow/final/wbm.odb -o build/flow/final/wbm.def \
      -o build/flow/final/wbm.v -o build/flow/final/wbm.gds handoff

From an empty ``build/handoff``, with no views and no trace build, it took 12 minutes 32 seconds. The views took about four minutes of that, the four timing sessions just under a minute each, the IR analysis four and a half minutes and the scan trace 13 seconds. The trace comparison, built and run beside them, took two minutes. Every file was written and none was empty.

Timing
======

Each mode and corner was timed in a session of its own on the extracted SPEF, with 5% OCV and the propagated tree.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - ``func``
     - SS
     - +46.5
     - +1.8
     - 0
   * - ``func``
     - FF
     - +254.0
     - -6.8
     - -8.5
   * - ``shift``
     - SS
     - +1,492.2
     - +32.7
     - 0
   * - ``shift``
     - FF
     - +1,701.6
     - +13.1
     - 0

Two hold paths miss at FF in ``func``. Both run from a scan input to the first flop of its chain, and that flop sits behind a flush entry's clock gate, so its clock arrives 60 ps and 38 ps after the register that stands for the mean arrival::

    Startpoint: scan_in[5] (input port clocked by core_clk)
    Endpoint: u_gate.g_flush[12].sqid[10]$_DFF_P_
                                  -6.8   slack (VIOLATED)
    Startpoint: scan_in[4] (input port clocked by core_clk)
    Endpoint: u_gate.g_flush[7].cid[3]$_DFF_P_
                                  -1.7   slack (VIOLATED)

The port budgets give these inputs a minimum delay of 0, so the block must either add hold delay on the two scan inputs or begin those chains on a flop of an ungated leaf. Until then the top would have to hold ``scan_in[4]`` and ``scan_in[5]`` at least 7 ps past the reference edge at FF.

IR drop and the rest
====================

OpenROAD read 3.87% on both rails (27.1 mV on ``VDD``) at TT, fed over every M9 pin shape. The analysis drew 56.9 mW, of which 18.5 mW are the macros at the specification's figures and 38.4 mW the cells at OpenSTA's default activity. The sign-off run recorded in Back end, second run measured 68.2 mW at TT on the workload, 54.2 mW of it in the macros, so the cells drew about 14 mW there, and it read 2.92%. The hand-off report therefore overstates the cells' power by a factor of about 2.7 and is not a sign-off figure::

    Net              : VDD
    Total power      : 5.69e-02 W
    Worstcase IR drop: 2.71e-02 V
    Percentage drop  : 3.87 %

The trace comparison matched in all 13 bench runs. The scan chains held 1,352 or 1,353 flops on each ``core_clk`` chain and 78 on the ``reg_clk`` chain, 9,547 in all, with no flop off a chain.

Not run: ``make signoff`` and every check of the sign-off command, and any use of the views in a top. The Liberty views were not compared with flat timing.
