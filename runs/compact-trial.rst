======================================
Compact outline: trial at global route
======================================

The compact outline ``wbm_compact`` places the base's synthesized netlist on a die of 184.356 x 132.840 um (core 180.036 x 128.520 um, 65% of it taken by the synthesized cells and macros). Before fixing its settings we placed, clocked and globally routed it with the base's scripts and read the result against the base's own build at the same stage. The trial is ``make GRADE=compact global-route`` on the compact settings of this record's first table. The base figures come from a build of the release 3.0 scripts on the same machine, whose final database has the release's hash.

What the trial ran with
=======================

.. list-table::
   :header-rows: 1

   * - setting
     - base
     - trial
   * - core
     - 205.308 x 146.610 um
     - 180.036 x 128.520 um
   * - south context macros (fraction of the core width)
     - 0.14 and 0.42
     - 0.03985 and 0.359, each two-port pair one M9 period (21.6 um) west of its base position
   * - M5 straps over the two-port macros
     - the core's (5.4 um)
     - two of each net per macro (4.18 um), as on the 1 GHz grade
   * - placement density, padding
     - 0.50, one site
     - 0.70, one site
   * - everything else
     - base
     - base

The two-port pairs keep their base positions against the M9 straps, which count from the core's west edge. Left at the base's fractions of the core width, the completion FIFO pair would have moved 10.6 um west of its base phase and lost the straps of its nets that lie over it in the base.

Results
=======

The placer refused the density:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7300.
   [INFO GPL-1004] Minimum Feasible Density        0.7300 (cell_area / free_area)

The movable area with the one-site padding is 8,394 um2, and with the pins' share 8,985 um2, over 12,326 um2 of free rows. The plan's estimate of 0.67 left out the pins' share and the spare and port cells.

.. list-table:: Trial against the base at global route
   :header-rows: 1

   * - figure
     - base
     - trial
   * - placed utilization (floorplan check, ``6_place``)
     - 53.8%
     - 69.5%
   * - global route overflow
     - 0
     - 0
   * - usage M2, M3, M4, M5, M6, M7
     - 51.1, 40.6, 29.9, 9.2, 16.6, 0.1%
     - 59.4, 52.4, 40.3, 17.2, 26.4, 1.7%
   * - 10 um bins at 60% or more of their tracks on M3, M4, M5 (``flow/route_map.tcl``)
     - 2, 6, 0
     - 9, 22, 3
   * - setup WNS at SS, after the route's repair
     - +1.0 ps
     - -0.5 ps (TNS -0.5 ps)
   * - hold WNS at FF, after the route's repair
     - +14.8 ps
     - +14.7 ps
   * - hold buffers, tree stage and route stage
     - 2,916 and 52
     - 2,318 and 61
   * - cells at global route
     - 53,034
     - 52,021
   * - port registers from the mean arrival at SS (placement estimate)
     - 72.7 ps (1,574 registers)
     - 77.0 ps (1,564 registers)
   * - spare cells (general clusters)
     - 687 (43)
     - 500 (26)
   * - grid IR drop on default activity, VDD and VSS (``flow/grid_ir.tcl``)
     - 4.18% and 4.17%
     - 3.41% and 3.68%
   * - worst drop at the completion FIFO macros, VDD and VSS
     - 20.6 and 21.1 mV
     - 17.2 and 18.1 mV
   * - floorplan to global route
     - 16 min
     - 15 min

.. list-table:: Worst setup slack at SS by kind of path after the route's repair (``flow/path_kinds.tcl``)
   :header-rows: 1

   * - kind of path
     - base
     - trial
     - trial paths within 100 ps
   * - clock-gate enables
     - +1.0 ps
     - +0.8 ps
     - 13
   * - register to register
     - +6.1 ps
     - -0.5 ps
     - 1,011 (base 135)
   * - macro inputs
     - +12.1 ps
     - +3.2 ps
     - 109
   * - ports
     - +20.1 ps
     - +7.1 ps
     - 170
   * - grant loop
     - +10.2 ps
     - +15.5 ps
     - 76

The hot bins lie where the plan expected them. On M4 and M5 they sit along the west edge beside the write-data pins (up to 77%), in the centre band over the gate's array (60 to 68% on M4) and in the channel above the completion FIFO (68 to 75% on M4). On M3 they sit in the north-west, where the write data turns north (up to 68%). No bin of M2 exceeds 63%. With no overflow and the long buses already on M5 and M6, the trial gave no reason to change the layers, the pin regions or the halos.

The grid's worst drop on default activity lies at the CRC gates of the ingress in both builds, since the default activity makes an XOR tree far busier than the workload does. At the completion FIFO macros, where sign-off's worst drop on the workload lies in the base, the compact grid drops 3 mV less than the base's. The two straps of each net over the two-port macros more than make up for the smaller die, so M8 keeps the base's 0.288 um.

The worst port register is ``u_desc.u_b_buffer.in_ready`` in both builds, clocked 56 ps after the mean with global-route parasitics. It is late, and the base never moves late registers (``port_late_ps`` 0). The trial's register paths within 100 ps of failing have capture clocks from 137 ps before to 64 ps after their launch clocks (base: 61 ps before to 27 ps after).

Fixes for the next run
======================

* Placement density 0.74, just above the minimum the placer accepts, with the one-site padding kept.
* Port registers more than 30 ps late move up a level of the tree (``port_late_ps`` 30), as on the 1 GHz grade, because the window is set by a late register.
* The general spare clusters on a grid of 14.9 um by 16.2 um, which gives the base's 43 clusters outside the macro halos (a single pitch gives 42 or 44), so that the spare cells keep the base's count and kinds.

Not read: the workload's IR drop, which needs the final netlist, and the detailed route, whose time sets the release run's plan.
