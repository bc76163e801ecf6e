===========================================
ECO revision: function checks on the RTL
===========================================

The ECO revision (flush priority) is the RTL of commit 6c67303, the one without duplicate registers, with the three patches of ``eco/`` applied under ``build/eco`` (``make eco-rtl``). Everything below ran in one working tree on that RTL, at 850 MHz and ``N_ENTRIES = 192``.

Cause
=====

The review of the ECO revision (design review, rows ECO-1 to ECO-3) found two faults in the first RTL patch. Its priority flop was set at the edge after the first cycle in which an eligible flush's count read 64, so the rotation still granted one write in that cycle (ECO-1). The flop also read only the eligible flops, so it stayed set for a cycle after the last waiting flush was granted, and that cycle gave no grant while writes were eligible (ECO-2). The bench and the reference model allowed both. The patch also changed ``ID`` to 0x57424D02, which an ECO on the routed database cannot do, because the value is folded into the register read logic and has no net of its own.

Fix
===

Writes are now held by ``flush_hold``, the OR over the 16 flush entries of eligible AND (count at 64 OR ``flush_priority``), and the flop is loaded with ``flush_hold``. The term gates the plain and pointer-masked any terms of the 11 write groups in both forms of the arbiter, so the flush is granted in the cycle in which its count first reads 64, and once no flush is eligible the rotation grants in the same cycle. We kept the flop. Without it the hold would end when the saturated flush is granted, while other flushes may still be eligible.

``wbm_gate`` of the ECO revision carries two assertions in every run: no write is granted while ``flush_hold`` is true, and every cycle with an eligible entry and grants enabled gives a grant. A testbench at the ports cannot do this, since it sees an entry become eligible only within 12 cycles and a grant only after the completion FIFO. The bench itself drops its allowance of one cycle, restarts a write's pass count when a flush that may have been granted under priority completes (ECO-3), and fails when no completion is shown after 8 cycles of ``cpl_ready`` high while an entry has been eligible for 64 cycles. The flush run gained a backlog case. A flush is left waiting behind the stopped port with 150 writes at tags 0 to 149, and once the port opens two more flushes become eligible 66 cycles apart, each with more than 64 writes ahead of it in the rotation. The model patch drops its cycle of allowance too. ``ID`` reads 0x57424D01 in both revisions, and the change is gone from every patch and document.

The flush run prints::

    NOTE flush in entry 176: 63 completions waited behind the port, then 2 flushes, then 64 writes
    NOTE flush in entry 185: 63 completions waited behind the port, then 10 flushes, then 42 writes
    NOTE backlog: 63 completions waited behind the port, then the waiting flush, 71 writes, a flush, 67 writes, a flush and 12 writes
    NOTE reg_rst_n under priority: 63 completions waited behind the port, then 1 flushes, then 41 writes

``FLUSH_WAIT`` reads 3 after the backlog case, one for each flush.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - former patch
     - this patch
   * - ``make eco-sim``, runs passed
     - 13 of 13 with the former checks. With the new checks the flush run fails at 79.4 us, where no entry is granted in the cycle after an episode (ECO-2), and with that assertion removed at 143.7 us in the backlog case, where a write is granted while a flush's count reads 64 (ECO-1). Only the flush and workload runs were tried, and the workload run passes.
     - 13 of 13
   * - write-data beats per 1,000 cycles, sustained
     - 1000
     - 1000
   * - completions per 1,000 cycles, in a burst
     - 1000
     - 1000
   * - last response to completion, no contention
     - 10 cycles
     - 10 cycles
   * - ``make eco-trace``, restructured against functional
     - 13 runs match, 3,709 trace points
     - 13 runs match, 3,869 trace points
   * - ``make eco-model``
     - 30 passed
     - 30 passed
   * - ``model/check_log.py`` on the ``+log`` output of the flush, workload and latency runs
     - not run on the former patch with these checks
     - no violation, worst uncontended latency 11 of 12 cycles (flush run)
   * - ``signoff run signoff/wbm_eco.toml --only lock,design,bench``
     - PASS
     - PASS (lock 1 of 1, design 14 of 14, bench 16 of 16, verdict PARTIAL as ``--only`` leaves the rest out)

The figures of the former patch other than the failing runs are those of its own run, before this change. It was checked again in a copy outside ``build/eco``, with the new bench patch and the two assertions added to its ``wbm_gate``. Its flush run gave::

    [79449000] %Error: wbm_gate.sv:221: Assertion failed in wbm_tb.dut.u_gate: 'assert' failed.

and with only the first assertion::

    [143703000] %Error: wbm_gate.sv:220: Assertion failed in wbm_tb.dut.u_gate: 'assert' failed.

With both assertions removed, the new bench alone passes the former patch. Its port checks are too coarse for a single cycle, so the assertions are what catch ECO-1 and ECO-2.

On the base revision ``make sim`` passes 13 of 13 with the same figures, and ``make trace`` matches in all 13 runs (3,499 trace points). The base RTL, bench and model are unchanged.

Not run
=======

The ECO-3 case itself (a write passed by more than 191 grants around one episode) is not in the bench. It needs more than 191 writes granted past one write, with writes landing at one chunk in 128 cycles, and is left for a paced-port case. Coverage and mutants were not run again on these patches. Gate-level simulation, equivalence, structure and crossings of the ECO netlist, and everything on the layout, need the ECO on the routed base database, which does not exist yet. The timing of ``flush_hold`` on the grant loop is therefore not measured, and the estimate of two extra gate levels on the path from the flush entries' flops is not checked. ``make eco-synth`` was not run, so the survival of the 22 kept any-term nets and the gate count of about 50 are not checked on a netlist. The Murphi models were not run again, since neither covers the rotating grant.

Later
=====

The ECO-3 case was added afterwards as the rotation restart case of ``test=flush`` (commit d223944). It fails at the 192nd pass without the bench's pass-count restart, and with the restart ``make eco-sim`` passed 13 of 13 runs and ``make eco-trace`` matched in all 13. ``make eco-synth`` and the ECO on the routed base have run since; their figures are in the records ECO revision: flush priority on the base layout, and ECO revision: detailed routing on the routed database.
