===============================================
A chunk starved by the bench in test=core_reset
===============================================

Run: ``+test=core_reset +seed=9`` on commit 168103c, which was not in the run list, and then seeds 1 to 200 of the same run. Seed 9 stopped with::

    NOTE core reset at cycle 3797 with cmd_valid 1 wdat_valid 1 axi_bvalid 0 drn_done_valid 0 ...
    BENCH FAIL core cycle 20282, 36643572:     write tag 9 cid 003b (2 chunks) was not completed in time (state 2)

Cause
=====

The fault is in the bench, not in the block. After each core reset the run sends one two-chunk write and gives it 20,000 cycles to complete, while random traffic goes on. The data source picks the next chunk uniformly from every chunk it may send, so nothing bounds how long one chunk waits.

After the third reset, ``cmd_ready`` rose at cycle 130, once the free-slot FIFO was filled, and tag 9 was admitted at cycle 131. Its chunk 0 went first and landed (``B 000`` at cycle 312, its descriptor at 319). From cycle 295 on, chunk 1 was in the source's pool for all 125 picks up to the timeout, among 24 to 34 chunks. A uniform pick leaves one chunk out that often with a chance of about 1%. The reference model's check of the ``+log`` run (``model/check_log.py``) found no illegal event up to the cut. Its 14 findings are all obligations left open there: eleven writes with chunks never sent (tag 9 among them), a flush of namespace 8 waiting for tag 9, and a burst cut off in flight::

    line 1273, cycle 20199: write tag 9 (cid 0x3b, admitted at cycle 131) never completed, waiting for chunks 1 never sent
    line 1273, cycle 20199: flush of namespace 8 (cid 0x48, admitted at cycle 7072) never completed, waiting for landing of write tag 9 (cid 0x3b, admitted at cycle 131)

We also sampled the ports from the third release to the timeout. ``wdat_valid`` was high in 20,152 of 20,283 cycles and ``wdat_ready`` low in 4,031 of them, which matches ``axi_wready`` at 80%. The block took 125 chunks in that time. Its ``committed`` count equalled the bench's at every sample (every 2,000 cycles), and tag 9 stayed held and not landed, as it must while a chunk is missing. No ready was stuck, no tag or credit was lost, and the block never departed from the interface.

Seeds 7, 9, 20, 77, 92, 112, 162, 176 and 184 of 1 to 200 failed the same way, each on the first write after the second or third reset. Each time the source left one of its two chunks in the pool for 125 to 127 picks, with a chance of about 0.5% for that write.

Fix
===

The bench has a new setting, ``src_wait_limit``. When it is set, the oldest chunk in the pool is sent next once that many others have gone ahead of it. The random number is still drawn, so a run in which no chunk reaches the limit keeps its exact stimulus. ``test=core_reset`` sets 64, about 10,000 cycles at its ``axi_wready``, so the 20,000-cycle wait is about twice what a write can need. The limit is off in every other run, because none of them waits a fixed time for one write while traffic goes on. A new run of that kind must set it. ``+test=core_reset +seed=9`` is now in the run list. The sign-off command takes at most twelve runs, and its first full run failed ``design`` on thirteen (``bench/runs: 13 runs (at most 12)``). So ``design.json`` now gives it seed 9 in place of seed 3, and ``make sim`` keeps both.

With the fix, seed 9 starts chunk 1 of tag 9 at cycle 10,421. Its response comes at 10,612 and ``cpl_valid`` rises with its completion at 10,623. Over seeds 1 to 200 the limit decided 252 picks in 62 runs, below 1% of all picks.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``test=core_reset``, seed 9
     - fail at cycle 20,282
     - pass
   * - ``test=core_reset``, seeds 1 to 40
     - 3 fail (7, 9, 20)
     - 40 pass
   * - ``test=core_reset``, seeds 1 to 200
     - 9 fail
     - 200 pass
   * - ``make sim``
     - 12 of 12 pass
     - 13 of 13 pass
   * - ``make trace``
     - not run
     - 13 of 13 match
   * - output traces of the twelve earlier runs, old bench against new
     -
     - 12 of 12 identical

Not covered
===========

Runs from a random start (``+verilator+rand+reset+2``) were tried for seeds 1 to 40 of ``test=core_reset``. Eight of them (5, 6, 17, 21, 30, 32, 34 and 39) stopped on the queue-bound assertions of ``wbm_land`` or ``wbm_cpl`` before the core reset was released, with the old bench as well, and ``test=latency`` did the same for seeds 5 and 6 of 1 to 8. The runs in ``make sim`` start from zeros, and this start-up stop was not looked into further. Gate-level runs and the sign-off command were not run for this change.
