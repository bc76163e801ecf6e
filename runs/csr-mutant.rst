=========================================
The register crossing's surviving mutant
=========================================

Run: ``signoff run signoff/wbm.toml -j 2 --only lock,design,bench,coverage,mutants`` on commit 561b424, ``make sim`` and ``make trace`` on the same commit, and every bench run on a mutated copy of the RTL beside the RTL itself.

The function sign-off passed with one survivor, a control mutant in the register crossing::

    PASS  mutants      2 of 2 items passed, 677 s
            note: survivor 104 (control): rtl/wbm_csr_cdc.sv:155: 'phase == CAPTURE' stuck at 1 as the condition of
                  'read_hold <= reg_write ? 32'd0 : reg_rdata;', in the logic of u_csr_cdc.read_hold

With the mutant, ``read_hold`` loads ``reg_write ? 0 : reg_rdata`` on every ``core_clk`` edge instead of only at the end of the ``CAPTURE`` phase. We set out to find a read whose returned value differs because of this, and found none. The bench is unchanged.

Why no port shows it
====================

The ``reg_clk`` side copies ``read_hold`` into ``csr_rdata`` at one edge per access, the edge where it sees the synchronised acknowledge with its request still high. The ``core_clk`` side raises the acknowledge on leaving ``CAPTURE`` and then waits in ``DONE`` until the request falls, so it is still in ``DONE`` at that edge. In ``DONE`` neither input of the load moves. ``reg_write`` is loaded only when an access starts from ``IDLE``, and the register file loads ``reg_rdata`` only in the cycle of an access (``reg_access``) or in reset. The mutant therefore reloads the captured value, unchanged, until ``csr_rdata`` takes it.

The cases we first suspected do not apply for the same reason. A counter or status register that moves under traffic moves in its own flop, not in ``reg_rdata``, so the value that a read returns is fixed in the cycle of the access. A write right after a read starts a new access from ``IDLE``, after ``csr_rdata`` has been taken.

The only way out of ``DONE`` with the request still high is a reset of the ``core_clk`` domain. It clears ``reg_rdata``, so the mutant's ``read_hold`` becomes 0 two ``core_clk`` edges later. The same reset clears the crossing's ``core_running`` flag at once, through the asynchronous pins of its synchroniser, so the ``reg_clk`` side withdraws the request at its next edge and never takes the cleared value. The access is requested again after the release and captures afresh, as the interface's section "Reset of core_clk's domain" requires.

We expect that the sign-off's proof leaves the mutant open because it cuts instances out, and the reset synchronisers are kit flops. In that model the ``reg_clk`` side need not see a core reset, which is the one case in which the mutant could show.

Runs on the mutated copy
========================

The mutant was reproduced in a copy of the RTL under ``build/``, with the condition replaced by ``1'b1``. That copy is not committed. Each run was made on the copy and on the RTL with ``+trace``, which folds every output, ``csr_ack`` and ``csr_rdata`` included, into a hash at every ``core_clk`` edge.

We also ran a stress run, kept under ``build/`` only, since the bench already holds the twelve runs that sign-off allows. It makes 200 reads of ``COMMITTED`` to ``CPL_COUNT`` under traffic, about a third of them followed at once by a write to the same address, with ``csr_req`` held 0 to 3 ``reg_clk`` cycles past ``csr_ack``. It then reads ``ID`` 400 times, with a ``core_rst_n`` pulse (300 times, 0.02 to 8 ns) or a ``reg_rst_n`` pulse (100 times, 10.5 to 25 ns) placed 0 to 62 ns after ``csr_req`` rises, which covers every phase of the access and the ``reg_clk`` edge that takes the data. Every completed read must return the ``ID`` value.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mutated copy
   * - the 13 bench runs of ``make sim``, from zeros
     - pass
     - pass, outputs equal to the RTL's in every cycle
   * - stress, seeds 1 to 8, at 1.176 ns
     - pass
     - pass, equal in every cycle
   * - stress at a 7.3 ns ``core_clk``, ``test=registers`` at 2.9 ns and ``test=reg_reset`` at 1.176 ns, from random starts
     - pass
     - pass, equal in every cycle

The first versions of the stress failed alike on both forms. A ``reg_rst_n`` pulse that fell between two ``reg_clk`` edges left the bench's register master waiting for an acknowledge, because the master notices the reset only at an edge. A ``core_rst_n`` pulse asserted in the same time step as a ``core_clk`` edge let the bench see a ready output high before the asynchronous gating acted. Both come from the stress itself, so its pulses were made to span a ``reg_clk`` edge and to avoid the ``core_clk`` edge. At a 13.7 ns ``core_clk`` the stress failed alike on both forms on the 10-cycle acknowledge bound, which a core clock that slow cannot meet.

What was run and what was not
=============================

The function sign-off passed with 2 jobs (design 14 s, coverage 184 s, bench 242 s, mutants 677 s). It caught 30 of 30 mutants over all modules and 19 of 20 in control logic. ``make sim`` passed 13 of 13 runs and ``make trace`` matched 13 of 13. No bench case catches the mutant, so the survivor stays. It is within the check's bar of 14 of 20 in control logic. Gate-level runs and the other sign-off checks were not run, and ``rtl/`` is untouched.

After the reset flag's mend
===========================

Since the flag reaches the ``reg_clk`` state only through a two-flop synchroniser (run record "Landing rate with responses back to back, and the reset flag"), the ``reg_clk`` side withdraws the request two or three edges after a core reset's assertion instead of one, so in those edges it can take the mutant's cleared ``read_hold`` into ``csr_rdata``. It cannot show it: the flag and its synchronised copy hold ``csr_ack`` low through those edges, the acknowledge flop is dropped, and the access is requested again after the release and loads ``csr_rdata`` afresh before ``csr_ack`` rises. The function sign-off of commit 41aa407 (``-j 3``, with the pending-access sweep in ``test=core_reset``) kept this mutant as its only survivor, beside the 98 control mutants set aside by rule.
