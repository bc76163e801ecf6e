=========================================
Landing checks from a clean clone
=========================================

Run: ``bash .ci/run`` in a fresh clone beside the locked limits, with an empty ``HOME``. It passed on commit 6fdfd0c in 22 minutes, and again on commit 8f67d8f, with the directed cases M1 and L3 in the bench, in 24 minutes. A third run, on commit 9406483 after the first full sign-off, passed in 18 minutes. The lines below are from the second run. The flow part rebuilt everything from RTL to the placed database.

Function checks (``signoff run --only lock,design,bench,coverage,mutants``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 277 s
    figures: bench_beat_rate_permille=1000 bench_completion_rate_permille=1000 bench_completion_latency_cycles=10

The mutants check caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The survivor (``rtl/wbm_csr_cdc.sv``, the read data sampled outside its capture phase) samples the register later in the same handshake and from the same address, which the interface leaves free, so no test at the ports can tell it apart.

Early sign-off on the placed database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 117 s
    PASS  constrained  19 of 19 items passed, 117 s
    PASS  sdc          21 of 21 items passed, 119 s

The reference model's tests gave ``29 passed``, and the floorplan check and the trace comparison rejected their bad inputs.

Not run in CI: gate-level simulation, equivalence, timing with parasitics, routing, power, IR drop, DRC and LVS. They need the routed database.

Known weaknesses of the bench
=============================

* ``+test=core_reset +seed=9`` failed with ``write tag 9 cid 003b (2 chunks) was not completed in time``. The bench's data source had starved chunk 1 of that write, and the block was not at fault. The source now has a wait limit in that run, and the seed is in the run list (``core-reset-starved-chunk.rst``).
* The sampling point of read data within one register handshake is free, so mutant 104 of the draw survives (above).
* Counter saturation, the wrap of ``CPL_COUNT`` and a ``DRAM_BASE`` write with bursts in flight are not exercised.

Landing checks of 21 December
=============================

The first clean-clone run after the any terms moved into ``rtl/wbm_group_any.sv`` (commit be5e1db) failed in the function sign-off::

    ERROR mutants      0 of 1 items passed, 23 s
            error run: the RTL uses wbm_group_any, which is not defined with those ports (a macro needs its [[macro]] entry)

``design.json`` keeps its own file list, and the new module was only in ``rtl/files.f``. Commit 382d165 adds it to both design files. The function sign-off then passed in 8 minutes, with mutants at 30 of 30 and 19 of 20 in control logic. The flow through placement, the floorplan check and its bad inputs passed in 20 minutes beside it.

``.ci/run`` then passed from a clean clone of commit e3ae0aa with an empty ``HOME`` in 26 min 51 s, while a full sign-off ran beside it. The later commits change only the README, ``runs/`` and ``doc/spec.rst``.

On 21 December ``.ci/run`` passed from a clean clone of commit 4c84c9d with an empty ``HOME`` in about 17 minutes, beside the first 17 minutes of the release run (``make signoff`` from an empty build folder). Function sign-off: lock N/A (no lock beside the clone), design, bench, coverage and mutants pass, mutants in 204 s. The flow through placement, the floorplan check and its bad inputs, the model tests, the early sign-off (placement, constrained, exceptions and sdc) and the trace self-test passed.

``.ci/run`` passed again from a clean clone of commit 23261a3, the release's last change to scripts and makefiles, with an empty ``HOME``, in 15 min 09 s, beside the ECO revision's sign-off and hand-off. The later commits change only documents, ``runs/`` and ``signoff/pending``. For release 1.1 it passed from a clean clone of commit fa5db81 in 12 min 29 s, beside the release clone's ECO stage. An earlier start of that run stopped at once, because its ``PATH`` reached only the system's Python, whose ``pip`` refuses to install into it; with the machine's usual ``PATH`` it passed. It passed again on commit 71f6b12 and on f197832, the release's last change to scripts and the pending list, in 13 min 08 s.
