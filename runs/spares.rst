=====================================
Spare cells: the base rebuilt with them
=====================================

Release 2.0 gives the base spare cells, so that the flush priority can also be built as a metal-only change (specification, sections Spare cells and Metal-only revision). ``flow/spares.tcl`` adds them as a stage of its own between global placement and scan stitching. Adding its settings to ``flow/settings.tcl`` changed every stage's stamp, so the base was rebuilt from synthesis. Every run used 7 threads in ``/var/cache/wbm-build``.

First field and the trial binding
=================================

The first field had loop clusters only (three ``AND3x2``, two ``AOI21x1`` and one each of ``NOR2x1``, ``OR4x1``, ``BUFx6f`` and ``BUFx8``, in SLVT), at 21 of the edit's 49 places for those cells. The priority flop, its ``AND2`` and the ``NAND2`` of the two halves were left to the general grid. That build placed with 683 spares at +26.1 ps of setup slack (release 1.1 placed at +24.8 ps without them), and its spares passed the floorplan check.

A trial of the metal-only binding on copies of its placed and clock-tree databases, held in memory, showed that the grant loop would not close. The functional edit ran on its own sites, each cell was bound to the nearest free spare of its cell, and timing used placement parasitics at SS with the tree propagated.

.. list-table:: Trial on the first field's clock-tree database (SS, placement parasitics)
   :header-rows: 1
   :widths: 52 24 24

   * - edit
     - worst path through the masks
     - slack (ps)
   * - functional edit at its own sites
     - to ``u_gate.eligible[120]``
     - +41.5
   * - bound to the first field's spares
     - from the grid flop ``spare_grid_7_1_flop`` to ``u_gate.eligible[120]``
     - -10.9

The grid flop lay 13.7 um from the priority flop's place. Its scan link and about 10 um of wire to the priority buffer slowed it from 105.6 to 134.0 ps, and it alone cost 38 ps. The grid's ``NAND2`` lay about 24 um from the first ``NOR2``, and that stub on the loop nets cost 11.7 ps more at placement. A metal-only change can neither move nor resize a spare, so the field had to change before the base went on. The detailed route of that build was stopped.

Second field
============

The field now also has a priority cluster (``SDFHx1``, ``AND2x2`` and ``NAND2x1`` in RVT, as the functional ECO has them) at the centre of the flush entries' flops. The sites cover all 52 cells of the edit, among them the flop, its ``AND2`` and the ``NAND2`` between the two halves, so the floorplan check holds each of them to 15 um. The build gave 21 loop clusters and one priority cluster, 687 spare cells.

.. list-table:: Trial binding on the second field
   :header-rows: 1
   :widths: 40 20 20 20

   * - database
     - functional edit at its sites (ps)
     - bound to spares (ps)
     - farthest spare (um)
   * - placed (ideal clocks)
     - +26.8
     - +23.2
     - 11.5
   * - after the tree and its repair
     - +43.4
     - +46.7
     - 14.8

After the tree the bound edit is 3.3 ps faster than the functional one, because its flop and buffers sit at the field's clusters next to the flush entries, where the functional edit puts its flop at the nearest chain link. The farthest binding is the ``AND2``, 14.8 um from the place where the edit puts it. The edit puts that gate at the mean of the synchronised reset's cells, while the field puts it beside the flop whose D it drives, so the 15 um limit of the metal-only stage holds with little to spare there. It drives only the flop's D, whose path has room.
