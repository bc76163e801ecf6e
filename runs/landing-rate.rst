=================================================================
Landing rate with responses back to back, and the reset flag
=================================================================

Two faults of the released RTL, both in every configuration, and their mends.

Responses back to back
======================

The latency run used to measure writes of 1 to 6 chunks, each response 0 to 24 cycles after its own burst's WLAST, so two responses of one write were always about 100 cycles apart. The interface lets the DRAM controller hold every response of a write and return them one a cycle. The bench's DRAM model now does that for lone writes of 2 to 64 chunks (in chunk, reverse and shuffled order, some with SLVERR or DECERR among them) and for flushes whose blocking write answers so, and ``FIGURE completion_latency_cycles`` is the worst of every case. On the release RTL (commit d6fe98e, seed 1) the run failed::

    FIGURE completion_latency_cycles 24
    BENCH FAIL ... more than 12

.. list-table:: Cycles from the last B handshake to ``cpl_valid``, worst case per chunk count, seed 1
   :header-rows: 1

   * - chunks
     - 2
     - 3
     - 4
     - 5
     - 8
     - 12
     - 16
     - 32
     - 33
     - 63
     - 64
   * - release RTL
     - 10
     - 12
     - 12
     - 14
     - 16
     - 20
     - 24
     - 23
     - 21
     - 23
     - 23
   * - mended RTL (0a147d1)
     - 10
     - 10
     - 10
     - 11
     - 11
     - 10
     - 11
     - 10
     - 12
     - 10
     - 12

Seeds 2 and 3 of the release RTL peaked at 24 and 25 cycles. The cause was the landing tracker's port rule. A read was issued only while no write-back was in the merge stage, because each read needs the single-port bitmap macro again for its write-back two cycles later, so the tracker took one landing every two cycles. Responses one a cycle queued in its event queue, and the last one landed after all the others. From about 16 chunks on the queue filled, ``axi_bready`` fell and spread the responses, which is why the figure stops near 24.

The mend (8496513) lets a landing of the same tag as the youngest event in flight follow it. A follower issues without a read, even while the port is taken, and merges its bit into the word of the event ahead from the forward register. Only the last of a run of followers writes back. Landings of different writes still take the port twice each.

With the mend the worst case over seeds 1 to 40 is 12 cycles (23 seeds) or 11 (17 seeds). The cycles over 10 are bank conflicts in ``wbm_desc``, not the tracker: a landing read waits a cycle when the link write of the landing before it takes its bank, so a run of 64 responses is taken in 73 to 85 cycles with ``axi_bready`` low in the waiting cycles, and at most one response is ahead of the last one in the skid buffer. The figure counts from the last handshake, as the interface does, so it does not show how fast responses are taken. The interface gives no rate for ``axi_bready``, and nothing in the bench checks one.

The reset flag of the register port
===================================

The ``reg_clk`` side sees the core reset through ``u_csr_cdc.u_core_reset_flag``, a reset synchroniser on ``reg_clk`` whose output falls asynchronously at the reset's assertion. On the release RTL that output was a term of the next state of ``request``, ``ack_flop`` and the load enable of the 32 ``csr_rdata`` flops, so a reset asserted in their sampling window could leave ``csr_ack`` high with a read value that no access returned.

Sign-off's crossing search does not see this. It stops at the flag's asynchronous pins and reports only ``u_core_reset_sync.u_stage2`` to the flag's two stages, both on the placed database of the release RTL and after the mend, with the reset entry narrowed to those two stages (``PASS crossings 6 of 6 items`` both times). Its help lists reset-domain crossings as not judged. We added ``scripts/check_reset_flag.tcl``, which walks forward from the flag's output through combinational cells. On the placed database of the release RTL::

    CHECK own_reset_flag FAIL 34 endpoints take the core reset flag through logic without a synchroniser,
      through 102 cells: {u_csr_cdc.ack_flop$_SDFFE_PN0P_/D} {u_csr_cdc.csr_rdata\[0\]$_SDFFE_PN0P_/D} ...

On the mended RTL::

    CHECK own_reset_flag PASS 0 the flag reaches only its synchroniser, csr_ack and asynchronous pins
      (2 endpoints, 4 cells, build/flow/6_place.odb)

The mend (2a713cb) gives the flag a two-flop synchroniser, ``u_core_running_sync``, whose output withdraws the request and drops ``ack_flop``, and the flag itself only holds ``csr_ack`` low. The new bench run ``test=pending_access`` asserts the core reset at every phase of a pending write and read of ``HOLDUP_LIMIT`` and ``DRAM_BASE`` (540 resets, from 0.05 ns after ``csr_req`` to a ``reg_clk`` cycle past the acknowledge, in steps of a quarter ``core_clk`` cycle plus 3 ps). On the first mend it failed::

    BENCH FAIL core cycle 29, 275308217:  read of register 02 with core_rst_n asserted 30.047 ns after csr_req
      and held 5.140 ns: csr_rdata is 000376e9, expected 00000000

A reset shorter than two ``reg_clk`` cycles lets the flag come back two edges before its synchronised copy has dropped an acknowledge taken during the reset, with the value of the access from before the reset. The synchronised copy now holds ``csr_ack`` low as well (dead615), and the run passes with seeds 1, 2 and 7, a random start state and a 1.0 ns period. On the release RTL the same run passes, because there the flag cleared the state at once. An acknowledge that was already high before the reset now falls with it, and the access is performed again if ``csr_req`` is still high, which the interface now states.
