=================================================
Duplicate registers removed for the rtl check
=================================================

Run: ``make sim``, ``make trace``, ``make synth`` and ``signoff run signoff/wbm.toml --only rtl`` on commit 6c67303, with the function checks beside them.

Synthesis merges a register that always holds the same value as another into that one, and removes registers that never leave zero. The ``rtl`` check pairs the registers of the RTL and the netlist by name, so each merged register of the RTL was left without a partner. In the sign-off of the first route (the record of the second back-end run, section "The rtl miss") the check failed every point that reads one of them::

    fail  outputs    10 of 585 outputs differ from the RTL: axi_awid[0], axi_awid[1], ...
    fail  registers  2394 of 9583 registers' next states differ from the RTL: u_admit.committed[10], ...
    fail  macros     40 of 1361 macro inputs differ from the RTL: u_desc.u_desc_ram3.g_word128.u_macro/addr_in[7], ...
    note: 45 registers of the RTL have no partner: u_gate.u_grant_arb.group_at[10], ...

Most of the 2,394 came from ``group_above[1]`` in the grant arbiter. With it unpaired, the check took ``group_at`` for a recoded state machine, and every register behind the grant lost its partner. The check's second reading of the RTL (``read_verilog``) also stopped at the ``return`` of the CRC-32C matrix function.

Fix
===

Each duplicate now reads the register it equals, and the constant bits are plain zeros:

.. list-table::
   :header-rows: 1

   * - unit
     - removed register
     - now taken from
   * - ``wbm_slot_alloc``
     - ``slot_release[1]``
     - ``stage_second_valid`` (bit 0 is the flop ``single_release``)
   * - ``wbm_grant_arb``
     - ``group_above[1:0]``
     - ``group_at[0]`` and zero
   * - ``wbm_ingress``
     - ``desc_wr_slot``
     - the slot field of the descriptor flops
   * - ``wbm_ingress``
     - ``desc_wr_data[127:110]`` and ``[15]``
     - zero
   * - ``wbm_ingress``, AW buffer
     - ``entry0/1[21:0]`` of the 50-bit entries
     - 28-bit entries (base and slot), from which ``axi_awaddr`` and ``axi_awid`` are built
   * - ``wbm_desc``
     - ``err_resp_event``
     - ``error_free_valid``
   * - ``wbm_land``
     - ``event_valid``
     - ``forward_valid``

The free FIFO's two read-ahead slots were an unpacked array whose second element the netlist named by its flat index (``prefetch_slot[0][10+k]``). They are now the vectors ``prefetch_head_slot`` and ``prefetch_next_slot``. The functions in ``wbm_crc32c``, ``wbm_cpl`` and ``wbm_csr`` assign their result to the function name instead of using ``return``, and Yosys's ``read_verilog -sv`` now reads the whole RTL. The synthesis script already runs ``splitnets`` and ``rename -wire`` on the flops before ``dfflibmap``, and every flop of the new netlist carries its RTL name, so the script is unchanged.

The change is meant to leave every output the same in every cycle. We built the bench once on the previous RTL and once on the new one and compared the output trace (a hash of every output in every cycle) of all thirteen runs. All thirteen matched.

Results
=======

Flops are counted in the synthesis report, RTL registers as the bits of the RTL read by ``read_slang`` and mapped to generic flops. The netlist keeps two flops more than the RTL, because synthesis recodes the register port's ``phase`` one-hot.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RTL register bits
     - 9,629
     - 9,551
   * - flops in the synthesized netlist
     - 9,553
     - 9,553
   * - synthesized cells
     - 45,579
     - 45,925
   * - synthesized area (um2)
     - 6,261.6
     - 6,290.5
   * - ``rtl`` check
     - fail (final netlist, 1,450 s)
     - pass (synthesized netlist, 320 s)

The flop count is the same because synthesis had already merged the duplicates. The netlist differs in its logic only, by 346 cells, of which 213 are in ``u_gate`` and 142 in ``u_ingress``. The check now reports::

    PASS  rtl          7 of 7 items passed, 320 s
            note: not a full proof: 32 of 30596 compare points rest on 20000 random cycles (u_ingress.stage3_crc_data[0], ...)

It proved 585 of 585 outputs, 9,518 of 9,550 register next states and 1,361 of 1,361 macro inputs, and found no difference in 64 random runs of 20,000 cycles. The 32 undecided points are the bits of ``stage3_crc_data``, the CRC-32C over a whole 256-bit beat.

What was run and what was not
=============================

``make sim`` passed its thirteen runs and ``make trace`` matched in all thirteen. The function sign-off (``--only lock,design,bench,coverage,mutants``) passed, with the outline goal of the locked limits in place. Mutants caught 29 of 30 over all modules and 19 of 20 in control logic. The edit to ``wbm_grant_arb`` moved the draw there, and the new survivor is ``group_above[9]`` stuck at 1 on a grant, which changes a grant only when the pointer is in group 10 or 11, nothing is eligible at or above it in that group, and group 9 holds an eligible entry. No bench run reaches that case. The ``rtl`` check ran on the synthesized netlist, loaded into an unplaced database because the check reads its netlist from ``files.odb``. No layout was built from the new RTL. The final netlist's own ``rtl`` result therefore rests on ``equiv`` (final against synthesized) passing after the next full run, and timing of the new netlist is not checked.
