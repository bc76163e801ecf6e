=======================
Bowerbird-WBM interface
=======================

This document gives everything that can be seen at the ports and registers of ``wbm``, the write-buffer admission and completion engine. A testbench or a neighbouring block can be written from it alone. Times are in cycles of ``core_clk`` unless they say otherwise.

The block is built with ``N_ENTRIES = 192``. Write tags are ``0`` to ``N_ENTRIES - 17`` (0 to 175), and the last 16 entries (176 to 191) form the flush pool, which the block allocates itself.

Ports
=====

Every port except ``csr_*`` and ``reg_rst_n`` belongs to ``core_clk``. Every data and valid input is registered at the pin. Every output comes from a flop, and every ready and valid output is also forced low while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - main clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - reset of the ``core_clk`` domain, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reset of the ``reg_clk`` domain, active low, asserted asynchronously
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake from the NVMe command decoder
   * - ``cmd_data``
     - in
     - 128
     - command, see `Command`_
   * - ``wdat_valid``, ``wdat_ready``
     - in, out
     - 1, 1
     - write-data beat handshake
   * - ``wdat_data``
     - in
     - 256
     - 32 bytes of data, byte 0 in bits 7:0
   * - ``wdat_tag``
     - in
     - 8
     - tag of the write command the beat belongs to
   * - ``wdat_chunk``
     - in
     - 6
     - chunk index within the command
   * - ``wdat_last``
     - in
     - 1
     - last (128th) beat of the chunk
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - AXI4 write address handshake
   * - ``axi_awid``
     - out
     - 10
     - slot number
   * - ``axi_awaddr``
     - out
     - 40
     - ``{DRAM_BASE[17:0], slot[9:0], 12'h000}``
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - always 127, 5 (32 bytes) and 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - AXI4 write data handshake
   * - ``axi_wdata``, ``axi_wlast``
     - out
     - 256, 1
     - write data, last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - AXI4 write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 10, 2
     - slot number of the burst, response (0 OKAY, 1 EXOKAY, 2 SLVERR, 3 DECERR)
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_data``
     - out
     - 128
     - completion entry, see `Completion`_
   * - ``drn_valid``, ``drn_ready``
     - out, in
     - 1, 1
     - slot descriptor handshake to the NAND scheduler
   * - ``drn_desc``
     - out
     - 96
     - slot descriptor, see `Descriptor`_
   * - ``drn_done_valid``, ``drn_done_ready``
     - in, out
     - 1, 1
     - program-done handshake from the NAND scheduler
   * - ``drn_done_slot``
     - in
     - 10
     - slot whose NAND program has finished
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1, 1
     - register access, four-phase request and acknowledge on ``reg_clk``
   * - ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 8, 32
     - access type (1 write), word address, write data
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, seven on ``core_clk`` and chain 7 on ``reg_clk``

All handshakes on ``core_clk`` follow the AXI rules. A transfer takes place in a cycle where valid and ready are both high at the rising edge. Once valid is high it stays high, with the payload unchanged, until the transfer. Ready may rise and fall at any time, and the block never waits for valid before raising ready. The four ready inputs (``axi_awready``, ``axi_wready``, ``cpl_ready``, ``drn_ready``) may be driven combinationally by the partner.

Command
=======

.. list-table:: ``cmd_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - opcode
     - 0 write, 1 flush, 2 and 3 reserved
   * - 2
     - fua
     - force unit access (writes only)
   * - 7:3
     - reserved
     - ignored
   * - 15:8
     - tag
     - write tag, below ``N_ENTRIES - 16`` (writes only)
   * - 19:16
     - nsid
     - namespace, 0 to 15
   * - 25:20
     - chunks
     - number of 4 KiB chunks minus one, so 1 to 64 chunks (writes only)
   * - 31:26
     - reserved
     - ignored
   * - 47:32
     - cid
     - NVMe command identifier, returned in the completion
   * - 63:48
     - sqid
     - submission queue identifier, returned in the completion
   * - 111:64
     - lba
     - first logical block, in 4 KiB units (writes only)
   * - 127:112
     - reserved
     - ignored

The handshake on ``cmd_`` is the admission. A command that completes its handshake has its flush entry, or its slots, reserved at that edge, so the block never drops a well-formed command for lack of room. Instead ``cmd_ready`` stays low.

``cmd_ready`` is high whenever the block could take two worst-case commands: at least two free flush entries, and committed slots plus 128 within the hold-up limit. It also falls when a write's completion is granted in a cycle in which an admitted write must record its completion context, because the grant takes the completion context macro first. After a lone grant it is then low for one cycle at most, and during an unbroken run of write grants it can stay low until that run ends. It falls as well when the bitmap clears of admitted writes would overfill their queue of eight, counted with the writes in admission's two stages and a handshake in the current cycle. A clear waits in every cycle in which a landing takes the bitmap macro's port, and during a run of commands taken one a cycle each such cycle leaves one more clear queued until the run pauses, so a few landings of any writes during such a run lower ``cmd_ready``. It then stays low for at most 14 cycles at a time. Below that, the block looks at the command waiting on ``cmd_data`` and raises ``cmd_ready`` for one cycle once that command fits (a free flush entry for a flush, or committed slots plus its chunks within the limit for a write). How many cycles after the freeing handshake or grant this takes is free. A command that does not fit waits, with ``cmd_ready`` low, until program-done and error responses free enough slots or a flush entry is released. Note that a command larger than the limit would wait forever, so ``HOLDUP_LIMIT`` accepts no value below 64.

A command is dropped after its handshake, without a completion and without taking a slot or an entry, and counted in ``ERR_CMD`` when:

* its opcode is 2 or 3,
* it is a write whose tag is ``N_ENTRIES - 16`` or above,
* it is a write whose tag is still held by an earlier write. A tag is held from its command's handshake until that write's completion is granted. The decoder must not reuse a tag before the completion carrying it has left on ``cpl_``. A reuse between the grant and the ``cpl_`` handshake is not detected.

A command with a reserved opcode, or a write with a tag of ``N_ENTRIES - 16`` or above, needs no slot or flush entry to be taken. A write whose tag is held waits for its slots like any write.

Write data
==========

A write of ``n`` chunks sends ``n`` chunks of exactly 128 beats. The beats of one chunk come in address order and without a beat of another chunk between them, with ``wdat_tag`` and ``wdat_chunk`` equal on all of them and ``wdat_last`` high on the 128th beat alone. Chunks of one command, and of different commands, may come in any order. The first beat of a chunk may be sent in any cycle after its command's handshake (the next cycle at the earliest), never before, and each chunk is sent once.

A chunk is dropped whole, counted once in ``ERR_DATA``, and takes no slot when, at its first beat, its tag names no admitted write or its chunk index is not below that write's chunk count. Its beats are still accepted. A ``wdat_last`` that is not on the 128th beat is counted in ``ERR_DATA``. A misplaced ``wdat_last`` is counted in a dropped chunk too. The block ends every chunk after 128 beats by its own count.

With ``axi_wready`` and ``axi_awready`` high, ``wdat_ready`` stays high and the block takes one beat every cycle, across chunk and command boundaries.

AXI4 write master
=================

Each accepted chunk gets a free slot at its first beat, and is written as one burst to the slot's 4 KiB in DRAM: ``axi_awid`` is the slot, ``axi_awaddr`` is ``{DRAM_BASE[17:0], slot, 12'h000}``, ``awlen`` 127, ``awsize`` 5 and ``awburst`` INCR, so a burst never crosses a 4 KiB boundary. Bursts leave in the order of their chunks' first beats. The AW handshake of a burst comes no later than its first W handshake, and the W beats of a burst are contiguous and end with ``axi_wlast``. Beats carry ``wdat_data`` unchanged. ``axi_wstrb`` is not a port, and every byte is written.

Write responses may come back in any order between slots, in any cycle after the burst's last W beat (the next cycle at the earliest). Each burst gets exactly one response. ``axi_bready`` is high except in reset and while the block's input buffer is full.

A response of OKAY or EXOKAY lands the chunk. A response of SLVERR or DECERR also lands the chunk, so nothing waits forever, but it sets the write's error flag, counts in ``ERR_RESP``, and frees the slot at once without sending its descriptor to the drain. The write then completes with the write-fault status.

Completion
==========

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - entry
     - the write's tag, or the flush pool entry (``N_ENTRIES - 16`` to ``N_ENTRIES - 1``)
   * - 11:8
     - nsid
     - namespace
   * - 12
     - flush
     - 1 for a flush
   * - 13
     - fua
     - 1 for a FUA write
   * - 79:14
     - reserved
     - 0 (bits 79:64 are the SQ head pointer, which the top fills)
   * - 95:80
     - sqid
     - from the command
   * - 111:96
     - cid
     - from the command
   * - 112
     - phase
     - 0 (the top fills it)
   * - 120:113
     - status code
     - 0 success, 0x80 write fault
   * - 123:121
     - status code type
     - 0 generic for success, 2 media and data integrity for write fault
   * - 127:124
     - reserved
     - 0

Bits 127:64 follow dwords 2 and 3 of an NVMe completion queue entry.

Each admitted command gives exactly one completion:

* a plain write once all its chunks have landed,
* a FUA write once all its chunks have landed and every slot that landed without error has had its program-done,
* a flush once every write of its namespace whose handshake came before the flush's handshake has landed. A flush does not wait for NAND programs and always completes with success, even when an earlier write of its namespace got an error response. That write reports the error in its own completion.

A write completes with success when every chunk got OKAY or EXOKAY, and with write fault otherwise.

Completions leave in grant order. The grant is a rotating priority over all eligible entries and grants one entry per cycle, so among eligible entries the order is free and no eligible entry waits for more than ``N_ENTRIES`` grants. The grant stops only while the completion FIFO (64 entries) has no room for the entries in flight. With ``cpl_ready`` high, a burst of eligible completions leaves at one per cycle.

From the ``axi_b`` handshake of a write's last landing chunk to ``cpl_valid`` rising with its completion, at most 12 cycles pass, without contention (``cpl_ready`` high, no other entry eligible, the completion FIFO empty, and no response of another write taken in the 24 cycles before that handshake). For a FUA write the bound runs from the later of that handshake and the ``drn_done`` handshake of its last program-done. The same bound holds from the handshake of a flush's last blocking response, and from the handshake of a flush whose namespace has no earlier write outstanding.

Descriptor
==========

.. list-table:: ``drn_desc``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 9:0
     - slot
     - the DRAM buffer slot that holds the chunk
   * - 13:10
     - nsid
     - namespace
   * - 14
     - fua
     - the chunk belongs to a FUA write
   * - 15
     - reserved
     - 0
   * - 63:16
     - lba
     - the command's lba plus the chunk index, modulo 2^48
   * - 95:64
     - crc
     - CRC-32C of the chunk's 4,096 bytes

The CRC is the Castagnoli CRC-32C (reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final inversion), taken over the bytes in beat order and, within a beat, from byte 0 (``wdat_data[7:0]``) to byte 31. The CRC of 32 zero bytes is 0x8A9136AA.

Every chunk that lands with OKAY or EXOKAY sends its descriptor on ``drn_`` exactly once, in landing order (the order of the ``axi_b`` handshakes). The drain never holds up landing, so a long stall on ``drn_ready`` does not stop ``axi_bready`` or completions of plain writes and flushes. Up to 1,024 landed slots can wait for the drain.

``drn_done_slot`` names a slot whose descriptor has been sent. Program-done may come in any order, at most once for each descriptor sent. It frees the slot and ends its commitment, and for a FUA chunk counts its write down. ``drn_done_ready`` is high except in reset and while its input buffer is full. A program-done for a slot whose descriptor was not sent is a protocol error of the scheduler and is not detected.

Hold-up accounting
==================

A slot is committed from the admission that reserves it until its program-done, or until it is freed after an error response. The block keeps the committed count within ``HOLDUP_LIMIT`` at every edge. A command is admitted only while the committed count plus its chunks stays within the limit, and there are 1,024 slots, so a reserved slot is always free when its chunk arrives. After reset and with no traffic, ``COMMITTED`` reads 0 and ``FREE_SLOTS`` 1,024.

Register port
=============

An access is a four-phase handshake on ``reg_clk``. The requester sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, and holds them until ``csr_ack`` rises. The block performs the access in the ``core_clk`` domain and raises ``csr_ack``, with ``csr_rdata`` valid for a read. The requester then lowers ``csr_req``, and the block lowers ``csr_ack``. The next request may rise once ``csr_ack`` is low. With both domains out of reset, ``csr_ack`` rises within 10 ``reg_clk`` cycles of ``csr_req``, and falls within 10 cycles of ``csr_req`` falling. ``csr_rdata`` is 0 after a write.

.. list-table:: Registers (``csr_addr`` is a word address)
   :header-rows: 1
   :widths: 10 18 12 12 48

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x57424D01
     - block identifier and version
   * - 0x01
     - ``HOLDUP_LIMIT``
     - RW
     - 1024
     - bits 10:0, the most slots that may be committed. A write whose 32-bit value is below 64 or above 1024 is ignored.
   * - 0x02
     - ``DRAM_BASE``
     - RW
     - 0
     - bits 17:0, address bits 39:22 of the DRAM buffer
   * - 0x03
     - ``COMMITTED``
     - RO
     - 0
     - bits 10:0, committed slots
   * - 0x04
     - ``FREE_SLOTS``
     - RO
     - 1024
     - bits 10:0, slots in the free-slot FIFO, once its fill after reset is done. During that fill it reads the slots filled so far.
   * - 0x05
     - ``ACTIVE``
     - RO
     - 0
     - bits 8:0, entries allocated and not yet granted
   * - 0x06
     - ``ERR_CMD``
     - RO, write clears
     - 0
     - bits 15:0, commands dropped, saturating
   * - 0x07
     - ``ERR_DATA``
     - RO, write clears
     - 0
     - bits 15:0, chunks dropped and misplaced ``wdat_last``, saturating
   * - 0x08
     - ``ERR_RESP``
     - RO, write clears
     - 0
     - bits 15:0, error responses, saturating
   * - 0x09
     - ``FLUSH_WAIT``
     - RO, write clears
     - 0
     - bits 15:0, flushes granted after waiting 64 or more eligible cycles, saturating
   * - 0x0A
     - ``CPL_COUNT``
     - RO, write clears
     - 0
     - bits 31:0, completions that have left on ``cpl_``, counted at the handshake, wrapping

Other addresses read 0, and writes to them or to read-only registers are ignored. Unused bits read 0. Where a counter's write clear and its event fall in one cycle, the counter reads 1 afterwards, so no event is lost. A flush counts as waiting in every cycle in which it is eligible and not granted.

Resets
======

Reset of ``core_clk``'s domain
------------------------------

``core_rst_n`` resets the entries, slots, counters and every register, ``HOLDUP_LIMIT`` and ``DRAM_BASE`` included. From the moment it is asserted, without waiting for a clock edge, ``cmd_ready``, ``wdat_ready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``cpl_valid``, ``drn_valid`` and ``drn_done_ready`` are low, so no transfer completes on those ports. They stay low until two ``core_clk`` edges after release. After release the free-slot FIFO is filled with all 1,024 slots, and ``cmd_ready`` first rises within 300 cycles of release.

Buffered data is lost by this reset, because nothing records which landed slots still wait for NAND. The top must assert ``core_rst_n`` after power-up only once commands have stopped and ``COMMITTED`` reads 0. The decoder, the data source, the DRAM controller and the NAND scheduler must be reset with the block, since after the reset the block cannot know which W beats, B responses or program-done messages are still due.

A register access that is pending when ``core_rst_n`` is asserted is held: ``csr_ack`` does not rise while the ``core_clk`` domain is in reset, and the access is performed once that reset has ended, on the registers' reset values. If ``csr_ack`` is high when ``core_rst_n`` is asserted, it falls at once, and an access whose ``csr_req`` is still high is then performed again in the same way.

Reset of ``reg_clk``'s domain
-----------------------------

``reg_rst_n`` resets only the register port. ``reg_clk`` must run while ``reg_rst_n`` is asserted, for at least two rising edges, since the port is reset on ``reg_clk`` edges. ``csr_ack`` is low from the assertion of ``reg_rst_n``, and the registers, which live in the ``core_clk`` domain, keep their values. A write that was pending at the reset may or may not have taken effect. ``csr_req`` may rise right after the first rising edge of ``reg_clk`` after release, and the access then completes within 20 ``reg_clk`` cycles.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a command and the completion that frees its tag
     - the tag is free from the cycle after the completion's grant. A command may reuse it once the completion has left.
   * - a command while the tag's earlier write is in flight
     - dropped and counted in ``ERR_CMD``
   * - two admissions competing for the last flush entry or the last slots
     - ``cmd_ready`` serialises them. The second waits.
   * - a write's first beat in the cycle after its handshake
     - accepted. Ingress holds the beat until the context write of that write is done. The write's bitmap clear is done within 90 cycles of its handshake, before its first chunk can land.
   * - a flush and the landing of an earlier write of its namespace in the same cycle
     - the flush does not wait for that write
   * - a flush and the handshake of a later write of its namespace in the same cycle
     - impossible, one command a cycle. A write admitted after the flush never delays it.
   * - two responses for chunks of one write in consecutive cycles
     - both chunks land. The bitmap update of the second sees the first.
   * - an error response and a program-done for one FUA write in the same cycle
     - both count the write down
   * - program-done and a new chunk needing a slot in the same cycle
     - the chunk takes a slot already free. The freed slot joins the FIFO's tail.
   * - a write to ``HOLDUP_LIMIT`` while a command waits
     - the new limit applies from the next admission check. Slots already committed stay committed, even above a lowered limit.
   * - a write to ``DRAM_BASE`` with bursts in flight
     - bursts whose address has left keep it. Which later bursts take the new base is free, so it should be written only while idle. Every chunk whose first beat is taken after ``csr_ack`` of the write gets the new base.
   * - a counter's write clear and its event in one cycle
     - the counter reads 1
   * - two eligible entries at one grant
     - the rotating priority picks one. The order is free.

ECO revision
============

The block ships in two revisions, which differ only in the grant rule. The ports, their timing, the fields and the registers are the same, and both revisions read the same ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - base revision
     - ECO revision
   * - grant
     - one rotation over all eligible entries
     - the same rotation, except that while flush priority holds only flushes are granted
   * - wait of an eligible write
     - at most ``N_ENTRIES`` grants
     - at most ``N_ENTRIES`` grants before the first priority episode, and again from the end of each episode, since each episode restarts the rotation at tag 0. There is no limit while flushes keep becoming eligible.
   * - latency bound without contention
     - 12 cycles
     - 12 cycles. A cycle in which priority holds counts as contention.
   * - ``FLUSH_WAIT``
     - flushes granted after waiting 64 or more eligible cycles
     - the same. Every priority episode counts at least one flush.

Flush priority begins in the first cycle in which an eligible flush has waited 64 eligible cycles, and no write is granted from that cycle on. Priority then holds while any flush is eligible, including flushes that become eligible during it. It ends in the first cycle in which no flush is eligible, and that cycle is granted by the rotation, so an eligible write is granted in it. With an entry eligible and room in the completion FIFO, every cycle gives a grant, during an episode and after it. A reset of ``core_clk``'s domain ends it at once. A reset of ``reg_clk``'s domain does not affect it.

.. list-table:: Where requests meet, ECO revision only
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a write and a flush eligible while priority holds
     - the flush is granted first, whichever became eligible first
   * - the last waiting flush granted and a new flush eligible in the next cycle
     - priority holds and the new flush is granted before any write
   * - two flushes eligible while priority holds
     - the rotating priority picks one. The order is free.
