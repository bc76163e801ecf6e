===========================================
ECO revision: function checks on the RTL
===========================================

The ECO revision (flush priority) was built from the RTL of commit 6c67303, the one without duplicate registers, with the three patches of ``eco/`` applied under ``build/eco`` (``make eco-rtl``). Everything below ran in one working tree on that RTL, at 850 MHz and ``N_ENTRIES = 192``.

The RTL patch adds the priority flop to ``wbm_gate``, gates the any terms of the eleven write groups in both forms of the arbiter, and in the version run here also set ``ID`` to 0x57424D02. The bench patch adds the priority cases to the end of the flush run, because sign-off runs at most twelve bench runs and takes an extra bench only for coverage and mutants. It also adds a check to every run that no write passes a flush that has waited 64 eligible cycles. The model patch adds the same rule to the reference model, with a hand-written log that breaks it.

The ``ID`` change was later taken out of all three patches. The block ID is folded into the register read logic and has no net of its own in the routed database, and a new value would cost gates outside the ECO budget, so ``ID`` reads 0x57424D01 in both revisions. With the regenerated patches, ``make eco-rtl`` applied them without fuzz, all 13 runs of ``make eco-sim`` passed with the same figures as below (1000 beats and 1000 completions per 1,000 cycles, 10 cycles of latency), and the 30 tests of ``make eco-model`` passed. Every other result in this record comes from the patches with the ``ID`` change.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - base revision
     - ECO revision
   * - bench runs passed (``make sim``, ``make eco-sim``)
     - 13 of 13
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
   * - most entries that passed an eligible entry (latency run)
     - 123
     - 120
   * - trace comparison, restructured against functional (``make trace``, ``make eco-trace``)
     - not run here
     - 13 runs match, 3,709 trace points
   * - reference model tests (``make eco-model``)
     - not run here
     - 30 passed
   * - ``signoff run signoff/wbm_eco.toml --only lock,design,bench``
     - not run here
     - PASS (lock 1 of 1, design 14 of 14, bench 16 of 16)
   * - ``signoff run signoff/wbm_eco.toml --only coverage,mutants``
     - not run here
     - PASS, 98.8% of lines and 98.2% of branches, mutants 28 of 30 and 19 of 20 in control logic
   * - fresh synthesis, cells (flops)
     - 45,925 (9,553)
     - 45,799 (9,554)

The priority cases in the ECO flush run printed::

    NOTE flush in entry 176: 63 completions waited behind the port, then 2 flushes, then 64 writes
    NOTE flush in entry 185: 63 completions waited behind the port, then 10 flushes, then 42 writes
    NOTE reg_rst_n under priority: 63 completions waited behind the port, then 1 flushes, then 41 writes

In the first case the completion FIFO fills with flushes that each take entry 176, so the grant pointer stands just above 176, and the flush left in entry 176 can only be reached by wrapping round the pool. A second flush admitted under priority takes entry 177 and is granted before any write, long before its own count saturates. In the second case nine flushes hold entries 176 to 184 behind a write whose data is held, the FIFO fills with writes of tags 5 to 84, and the grant stops with eligible writes above the pointer in its own group. The nine become eligible under priority, and all ten flushes go before every write. ``FLUSH_WAIT`` reads 1 after each case. The core reset under priority is followed by a write shown in the first cycle after release and a flush behind it, which complete within the bound, with ``FLUSH_WAIT`` at 0.

We also checked the ``+log`` output of the ECO's workload, latency, flush, registers and first core reset runs with the ECO's reference model (``model/check_log.py`` of the patched copy). It found no violation, and the worst uncontended latency was 11 of 12 cycles, in the flush run.

Two mutants survived. ``group_above[9]`` stuck at 1 is the base's own survivor, which no bench run reaches. The new one is ``|masked_eligible[g]`` stuck at 0 in the any term of the pointer's group, on the line that the ECO changed, so the draw moved there. It makes the grant skip the eligible entries above the pointer in the pointer's own group and go on to the next group. That changes the order among eligible entries, which the interface leaves free, and no run holds one entry back long enough to pass the bound of ``N_ENTRIES`` grants. The trace comparison with the functional form would show it, but sign-off does not count that comparison.

The fresh synthesis numbers only show that the ECO netlist has its one new flop. ABC maps the whole design again, so its cell difference (126 fewer in the ECO) is noise and says nothing about the ECO's gate count. The count that the budget limits must come from the patch on the routed database.

Checks seen to fail
===================

Each check was run once on a bad input:

* The ECO bench on the base RTL (with only ``ID`` changed) fails in the L3 case of the flush run::

      BENCH FAIL core cycle 71362, 83962284: flush cid 0253 nsid 6, eligible since cycle 66373, was passed by     write tag 28 cid 0254 (1 chunks), eligible since cycle 66639

* The restructured arbiter with the write groups' pointer-masked any terms left ungated fails the entry 185 case::

      BENCH FAIL core cycle 101715, 119658000: flush in entry 185:     write tag 68 cid 0321 (1 chunks) took grant 0 after the port opened, while 10 flushes waited under priority

* ``make eco-rtl`` on a tree in which a line under a hunk of the RTL patch had changed stopped with ``Hunk #2 FAILED at 87``, ``eco: eco/rtl.patch does not apply``, and left no stamp, so nothing else was built from that copy.
* The reference model reports ``bad_flush_priority.log``, a write that completes ahead of a flush that was ready 287 cycles before it. On the ``+log`` output of the base revision's flush run (base bench on base RTL, with the ``ID`` read changed to the ECO's value) it reports the same L3 case::

      line 4088, cycle 71362: completion of write tag 28 (cid 0x254, admitted at cycle 66377), ready at cycle 66639, ahead of flush of namespace 6 (cid 0x253, admitted at cycle 66373), which was ready at cycle 66373 and holds writes back under flush priority

Not run
=======

Gate-level simulation, equivalence, structure and crossings of the ECO netlist, and everything on the layout, need the ECO on the routed base database, which does not exist yet. The timing of the mask on the grant loop is therefore not measured, and the 40 ps reserve is still an estimate. The Murphi models were not run again. The message model leaves out the rotating grant and the landing model the completion path after the grant, so neither covers the change. The base trace comparison was not rerun on the rebased RTL here.
