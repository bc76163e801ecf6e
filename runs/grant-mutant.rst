=====================================
The grant arbiter's surviving mutant
=====================================

Run: ``make sim``, ``make trace`` and ``signoff run signoff/wbm.toml -j 2 --only lock,design,bench,coverage,mutants`` on commit c60a3c6, and the latency run on a mutated copy of the RTL.

After the duplicate registers were removed, the function sign-off caught 29 of 30 mutants over all modules. The survivor was drawn in the grant arbiter::

    note: survivor 3 (all): rtl/wbm_grant_arb.sv:138: u_gate.u_grant_arb.group_above[9] stuck at 1 in 'if (grant_now) begin',
          in the logic of u_gate.u_grant_arb.group_above (Yosys's $mux, pin A, bit 7 of 10)

Cause
=====

Pin A of that multiplexer is the hold input, so the mutant loads ``group_above[9]`` with 1 in every cycle without a grant, and a grant loads the right value again. While the grant idles with the pointer in group 10 or 11, group 9 counts as above the pointer. The next grant then takes an entry of group 9 ahead of an entry in groups 0 to 8, and ahead of the flush pool when the pointer is in group 10. Nothing changes unless that grant is the first one after an idle cycle, the pointer group has no eligible entry at or above the pointer, and group 9 competes with such an entry.

The interface leaves the order among eligible entries free, and the bench checked only that no eligible entry is passed by more than 191 later ones. No run checked which entry a grant takes, so the mutant could not be caught, however often the case came up.

The new case
============

The specification now states the rotation in its section "Grant loop". The pointer is the entry after the last grant, and a grant takes the first eligible entry at or above it or, failing that, the lowest eligible entry. The latency run checks this after its grant order case, in two rounds. Each round holds ``cpl_ready`` low, lands a set of one-chunk writes that the block grants at once, and then stops the grant. Tag 150 (group 9) then lands, and tag 20 after it. Tag 20 must be the first grant after the stop, and tag 150 the next, although tag 150 landed first.

.. list-table::
   :header-rows: 1

   * - round
     - grants before the stop
     - last grant before the stop
   * - 0
     - 56 writes of tags 32 to 87, then tags 175 down to 160, landed one at a time, of which the port takes seven
     - the lowest of tags 160 to 175 granted, so the writes left waiting lie below the pointer
   * - 1
     - one write fewer than the port holds (62, tags 32 to 93), then one flush of a namespace with no write
     - the flush, in the pool

Round 0 reads ``ACTIVE`` once the grant has stopped. It reads 11, which are tags 20 and 150 and the nine writes left waiting, so the stopped port holds 63 completions. Round 1 uses that figure to make the flush the last grant. Both rounds read ``ACTIVE`` again after tags 150 and 20 have landed, to show that neither was granted. No flush waits in either round, so the flush priority of the late change should leave them as they are. The run now prints::

    NOTE rotation past entry 191 from tags 160 to 175: tag 20 and tag 150 left at places 63 and 64 of 74, right after the 63 that the stopped port held
    NOTE rotation past entry 191 from the flush pool: tag 20 and tag 150 left at places 63 and 64 of 65, right after the 63 that the stopped port held

The first version of the case let tags 160 to 175 land in random order, which left some of them eligible above the pointer at the stop. It failed on a copy of the RTL that kept group 9 in the mask in every cycle, but the drawn mutant survived the sign-off again. The waiting entries were granted first, and each of those grants reloaded ``group_above``. Pacing ``cpl_ready`` to one cycle in four did not help, because the grants still came in pairs. The case therefore makes the decisive grant the first one after the stop.

Results
=======

The mutant was reproduced in a copy of the RTL under ``build/``, with ``group_above[9] <= 1'b1`` in the branch taken without a grant. That copy is not committed.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - latency run on the mutated copy
     - pass
     - fail in round 0 for seeds 1 to 4 (tag 20 at place 73, tag 150 at 63), and in round 1 alone for seed 1 (64 and 63)
   * - latency run on the RTL, seeds 1 to 8, from zeros and from ones
     - not run
     - pass
   * - ``make sim``
     - 13 of 13 pass
     - 13 of 13 pass, the latency run in 0.9 to 1.3 s
   * - ``make trace``
     - 13 of 13 match, as recorded for the duplicate-register change
     - 13 of 13 match
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20, the survivor unchanged (below)

What was run and what was not
=============================

The function sign-off passed with 2 jobs (bench 227 s, coverage 229 s, mutants 644 s). It drew the same mutants as our run on the first version of the case, and mutant 3 is now caught by the latency run::

    PASS  mutants      2 of 2 items passed, 644 s
            note: survivor 104 (control): rtl/wbm_csr_cdc.sv:155: 'phase == CAPTURE' stuck at 1 as the condition of
                  'read_hold <= reg_write ? 32'd0 : reg_rdata;', in the logic of u_csr_cdc.read_hold

The control survivor in the register crossing was also the survivor of that earlier run, and it was not looked into. Gate-level runs and the other sign-off checks were not run. The bench alone changed, apart from one paragraph of the specification, and ``rtl/`` is untouched.
