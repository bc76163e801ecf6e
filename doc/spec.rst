===========================
Bowerbird-WBM specification
===========================

Bowerbird-WBM (block ``wbm``) is the write-buffer admission and completion engine of an enterprise NVMe SSD controller. It takes host write commands from the NVMe command decoder, places their data in 4 KiB slots of a capacitor-backed DRAM buffer through an AXI4 write master, and returns each completion once the data is safe. A plain write is safe once all its data has landed in DRAM, because the hold-up capacitors can still drain it to NAND on power loss. A FUA write waits until every one of its slots is programmed in NAND, and a flush waits until every earlier write of its namespace has landed. Landed slots go to the NAND scheduler as descriptors, and come back to the free list on program-done.

The block is one flat level in ASAP7 at 850 MHz, about 50,000 placed cells and 11 SRAM macros, with one instance per controller. Its ports, fields, registers and the order of events at the ports are given in the Bowerbird-WBM interface, which this document does not repeat. Here we explain how the block works inside, derive its sizes and margins, and give the floorplan, power and clock plans. The numbers are for ``N_ENTRIES = 192`` unless a formula is given.

Data flow
=========

A write passes through the block as follows.

#. **Admission** (``wbm_admit``). The ``cmd_`` handshake is the admission. The command's tag is checked, and a write reserves slot credit for all its chunks against the hold-up limit. Admission writes the command context (LBA, namespace, FUA, chunk count) and the completion context (CID, SQID) at the tag's address, keeps the write's flush sequence number in flops beside its entry, and sets the landing bitmap word of the tag to ones above the chunk count. A flush takes one of the 16 flush entries instead, which keep their CID and SQID in flops.
#. **Ingress** (``wbm_ingress``, ``wbm_crc32c``, ``wbm_slot_alloc``). At the first beat of a chunk, ingress reads the command context, checks the chunk index, takes a slot from the free-slot FIFO and sends the burst address. Beats pass to ``axi_w`` unchanged at one a cycle while the CRC-32C runs over 256 bits a cycle. At the last beat, ingress writes the slot's descriptor (the 96-bit drain descriptor, tag and chunk).
#. **Landing** (``wbm_land``, ``wbm_desc``). Each ``axi_b`` response names a slot. The landing tracker reads the slot's descriptor, sets the chunk's bit in the tag's bitmap word and, when the word is all ones, raises the entry's landed flag and counts the write off its namespace and off the flushes that wait for it. An OKAY slot joins the drain queue. An error response also sets the bit, but sets the entry's error flag and frees the slot at once.
#. **Gate and grant** (``wbm_gate``, ``wbm_grant_arb``). An entry is eligible once it is landed, its FUA count is zero (FUA writes) or its blocking count is zero (flushes). The rotating grant picks one eligible entry a cycle into the grant register, and the granted entry is cleared in the same cycle.
#. **Completion** (``wbm_cpl``). The grant register addresses the completion context (writes) or selects the flush entry's flops. The 128-bit entry is built with its status and passes through the completion FIFO, which is bypassed when empty, to the ``cpl_`` output buffer.
#. **Drain** (``wbm_drain``). Descriptors leave on ``drn_`` in landing order. Program-done reads the slot's descriptor, counts a FUA write down, pushes the slot back into the free-slot FIFO and ends its commitment.
#. **Registers** (``wbm_csr``, ``wbm_csr_cdc``). The registers live in the ``core_clk`` domain and are reached from ``reg_clk`` through a four-phase handshake.

Every input interface has a two-entry skid buffer, so its ready output is a flop. Every output interface has a two-entry output buffer at its pins, and the four ready inputs (``axi_awready``, ``axi_wready``, ``cpl_ready``, ``drn_ready``) reach only the select and occupancy of that buffer. Every ready and valid output is ANDed with its domain's asynchronously asserted reset, so no handshake completes while the logic behind it is in reset.

Example
-------

A two-chunk write of tag 5 in namespace 1, followed by a flush of namespace 1, is admitted in cycles 10 and 12. Chunk 1 arrives first and takes slot 0, chunk 0 takes slot 1. The bitmap word of tag 5 starts as ``0xFFFF_FFFF_FFFF_FFFC``. The response for slot 1 sets bit 0, and the response for slot 0 at cycle 300 sets bit 1, so the word is all ones and tag 5 is landed. The same landing takes the flush's blocking count from 1 to 0, a cycle after the write's landed flag. Both entries then leave in grant order, the write about 10 cycles after cycle 300. The descriptors of slots 1 and 0 leave in that order, and their program-done frees both slots. This case is ``tests/cases/good_write_flush.log``.

Sizes and margins
=================

Entries and tags
----------------

The gate holds ``N_ENTRIES`` entries. Writes use entries 0 to ``N_ENTRIES - 17``, indexed by their tag, so a tag is its own entry and needs no lookup. The last 16 entries are the flush pool. With 192 entries there are 176 write tags, and 8 bits of tag cover every size up to 256. The entry count is set from the first synthesis and a trial placement with repair, to come nearest 50,000 placed cells, and it may be 128 to 256 in steps of 16. The arbiter works in ``N_ENTRIES / 16`` groups of 16, so the flush pool is always exactly one group.

Each write entry keeps these flops: held, landed, error, eligible, a flush sequence number of 5 bits and a FUA count of 7 bits (0 to 64). That is 16 flops an entry and 2,816 for 176 tags. The sequence number and the FUA count live in flops because the landing and program-done paths must not wait on a context macro, and because the command context word has only 5 bits to spare (48 + 4 + 1 + 6 = 59 of 64) and the bitmap word needs all 64 bits for a 64-chunk write.

Flush pool
----------

Sixteen flush entries let every namespace keep one flush waiting, or one namespace keep 16. A 17th flush waits at admission with ``cmd_ready`` low. Each flush entry holds in flops: valid, namespace (4 bits), sequence number (5), blocking count (8, up to 176 writes), wait count (7, saturating at 64), CID (16) and SQID (16). That is 57 flops an entry. The CID and SQID are in flops so that a stream of flushes never uses the single-port completion context macro and can complete at one a cycle.

Slots and the DRAM buffer
-------------------------

There are 1,024 slots of 4 KiB, so the DRAM buffer is 4 MiB, placed at ``DRAM_BASE`` on a 4 MiB boundary (address bits 39:22). A slot number is 10 bits and is the ``axi_awid``. At one beat a cycle (32 bytes at 850 MHz, 27.2 GB/s) the whole buffer fills in about 154 us, which is how far NAND programming can fall behind at full rate before admission stops.

Hold-up accounting
------------------

One counter of 11 bits holds the committed slots (0 to 1,024). Admission adds a write's chunk count, and each program-done or error response takes one away. A slot is therefore committed from the admission that reserves it, through ingress, landing and drain, until the NAND has programmed it or it has been freed after an error. Reserved and bound slots are the same count, so nothing is counted twice.

A write is admitted only while committed plus its chunks stays within ``HOLDUP_LIMIT``. Since the limit is at most 1,024, a reserved slot is always in the free-slot FIFO when its chunk arrives, and ingress never waits for a slot. The limit accepts no value below 64, because a 64-chunk command would otherwise never fit. ``cmd_ready`` is a flop, so the command in the skid buffer and the one behind it are not yet counted when it is computed. For that reason ``cmd_ready`` is raised freely only while two worst-case commands fit (two free flush entries, and committed plus 128 within the limit), and otherwise only for a command that has been seen to fit. The landing tracker's queue of eight bitmap clears is kept from overflowing the same way: ``cmd_ready`` rises only while the queued clears, the writes in the two admission stages and a handshake in the current cycle leave room for one more.

Flush sequence numbers
----------------------

A flush must count only the writes of its namespace admitted before it. Admission keeps for each of the 16 namespaces an unlanded-write counter (8 bits) and a sequence number. A write keeps the current sequence number of its namespace in its entry. A flush increments the sequence number and stores the new value, and loads its blocking count from the unlanded counter, less any write of its namespace that lands in the same cycle. When a write lands, every valid flush of its namespace with a nonzero count and a sequence number 1 to 16 ahead of the write's (modulo 32) counts down.

The sequence number is 5 bits. While a write is unlanded, no flush of its namespace admitted after it can be granted, so at most 16 such flushes exist and they sit 1 to 16 ahead. A flush admitted before the write that still has a nonzero count also keeps every later flush of its namespace waiting, so at most 15 increments separate it from the write, and it sits 0 or 17 to 31 ahead. The two windows do not meet modulo 32. The nonzero-count condition is needed. An old flush with count zero can wait for its grant while any number of later flushes of its namespace come and go, and its sequence number may then fall inside a later write's window.

Descriptors
-----------

The descriptor store holds one 128-bit word for each of the 1,024 slots, in four ``fakeram_256x128`` banks. Bank is ``slot[1:0]`` and word is ``slot[9:2]``, so consecutive slots from the free-slot FIFO fall in different banks. The low 96 bits are the drain descriptor exactly as it leaves on ``drn_desc``, so the drain sends them without rearranging.

.. list-table:: Descriptor word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 95:0
     - descriptor
     - slot, namespace, FUA, LBA plus chunk index, CRC, as in the interface's Descriptor section. The FUA bit is read here at program-done, never from the entry, since the tag may already belong to a new command.
   * - 103:96
     - tag
     - owner, for the bitmap and the FUA count
   * - 109:104
     - chunk
     - chunk index, for the bitmap
   * - 119:110
     - next
     - next slot of the drain queue
   * - 127:120
     - reserved
     - 0

Each bank serves one access a cycle, in this order of priority: the link write that appends a landed slot behind the drain queue's tail, the ingress write at a chunk's last beat, the landing read, the program-done read and the drain read. A chunk causes at most five accesses over its 128 beats, so the banks are lightly used. The ingress write waits at most one cycle for a link write and still finishes no later than the burst's WLAST handshake, so a response, which comes a cycle after WLAST at the earliest, always reads the current owner. A landing read waits at most two cycles, for a link write and an ingress write to its bank.

The drain queue is a linked list through the ``next`` fields, with head and tail pointers in flops, so up to 1,024 landed slots can wait without a separate memory. The banks have no write mask, so the landing keeps the tail's whole descriptor word in a 128-bit register and rewrites it with the new ``next``. When the queue is empty, the landing passes the descriptor it has just read straight to the drain output.

FIFOs and buffers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - store
     - depth
     - reason
   * - free-slot FIFO, 2 x ``fakeregfile_128x64``
     - 1,024 slots
     - four 16-bit slot numbers a word, 256 words, even words in ``u_free_ram0`` and odd in ``u_free_ram1``. A push writes one field through the bit mask, two a cycle at most (a program-done and an error response). The head is read ahead into two flops so that a pop takes effect at once, and those count as in the FIFO.
   * - completion FIFO, 2 x ``fakeregfile_64x64``
     - 64 entries
     - the two macros side by side hold 128 bits. Grants stop while the FIFO count plus the grants in flight (three) reaches 64.
   * - skid buffers on ``cmd_``, ``wdat_``
     - 2
     - ready is a flop
   * - ``axi_b`` and ``drn_done`` input buffers
     - 2 each
     - skid buffers that absorb a read waiting on a bank. ``axi_bready`` or ``drn_done_ready`` falls only when both entries are full.
   * - output buffers on ``axi_aw``, ``axi_w``, ``cpl_``, ``drn_``
     - 2
     - keep the ready inputs off internal paths at full rate
   * - completion context write buffer
     - 1
     - admission's write waits when the grant reads the macro in the same cycle

After a ``core_clk`` reset the free-slot FIFO is filled with slots 0 to 1,023 in order, four to a word, writing both macros every cycle, so the fill takes 128 cycles. ``cmd_ready`` is held low until the fill is done, well within the 300 cycles that the interface allows.

Latency
=======

The interface bounds the time from the ``axi_b`` handshake of a write's last landing chunk to ``cpl_valid`` at 12 cycles without contention. We budget 10. Cycle 0 below is the cycle of the B handshake, and each row names the cycle in which a stage does its work, so a flop that it loads is seen in the next row.

.. list-table:: Landing to completion
   :header-rows: 1
   :widths: 8 16 22 54

   * - cycle
     - unit
     - stage
     - work
   * - 0
     - pins
     - B handshake
     - response taken into the B skid buffer
   * - 1
     - ``wbm_desc``
     - descriptor read
     - bank ``bid[1:0]`` read at word ``bid[9:2]``
   * - 2
     - ``wbm_desc``
     - descriptor data
     - tag, chunk and FUA bit taken from the bank data
   * - 3
     - ``wbm_land``
     - bitmap read
     - landing event from ``wbm_desc``'s flops reads the tag's bitmap word
   * - 4
     - ``wbm_land``
     - read data
     - bitmap word registered
   * - 5
     - ``wbm_land``
     - merge
     - chunk bit merged into the word read, or into the word of the event ahead for a later response of the same write, written back, all-ones test
   * - 6
     - ``wbm_gate``
     - eligibility
     - landed flag set, eligible flop loaded
   * - 7
     - ``wbm_gate``
     - grant
     - rotating grant, grant register loaded, entry cleared
   * - 8
     - ``wbm_cpl``
     - context read
     - the grant register addresses the completion context (a flush takes its flops)
   * - 9
     - ``wbm_cpl``
     - build
     - entry built, the empty completion FIFO bypassed
   * - 10
     - pins
     - output
     - ``cpl_valid`` high

The responses of one write may come one a cycle. The landing tracker then reads the bitmap word only for the first of them, and each later one merges into the word of the event ahead of it, so the tracker lands one response a cycle and the last one waits for nothing. A response of another write still takes the port twice, so responses that alternate between writes land one every two cycles, and a write's last response waits up to two cycles for each response of another write queued ahead of it. The bound therefore counts them as contention. The two spare cycles cover bank conflicts in ``wbm_desc``. A landing read waits a cycle when its bank takes the link write of the landing before it, or an ingress write. While it waits, the next response goes into the skid buffer and ``axi_bready`` falls, so a run of responses one a cycle is taken at about three in four cycles (64 responses in 73 to 85 cycles in the latency run), and at most one response of the same write is ahead of the last one. That one and the last can each wait once, which is the two cycles. The landing read also wins the bitmap port over admission's clears, which wait in a queue of eight and take the port's free cycles. A clear that has waited 8 cycles at the head of the queue goes ahead of the next landing read, so a landing waits for admission one cycle at most, and only after landings have kept the port busy for 8 cycles in a row. The landings of one write take the port for two cycles in a row at most (the write-back of one run of followers and the read that starts the next), so that needs responses of different writes. A run of commands taken one a cycle therefore adds nothing to a lone write's landing, and admission holds ``cmd_ready`` low instead when the queue would overfill (Bowerbird-WBM interface, section Command). Each clear is done within 88 cycles of its admission, long before the 128 beats of the write's first chunk are in. The grant wins the completion context over admission, and the landing read wins the banks over the drain and program-done, so nothing else adds a cycle. A flush with no earlier write outstanding needs about 6 cycles from its handshake (input register, admission, eligible, grant, entry register, output register). A flush whose last blocking write lands takes one cycle more than a write, for the count-down. For a FUA write the bound runs from the later of the last response and the last program-done, and program-done takes the same descriptor read and one count-down cycle before eligibility. The latency run measures the figure, which the testbench prints as ``FIGURE completion_latency_cycles``.

Grant loop
==========

The grant loop runs from the eligible flops through the rotating select to the clear of the granted entry and the update of the pointer, and it closes in one cycle so that no entry is granted twice and one completion leaves every cycle. The grant index is registered, in the functional RTL as well, and that register, not the arbiter, drives the completion context address, so the macro's fan-out is outside the loop. In the restructured form (``wbm_grant_arb``) the group-any terms of the 12 groups of 16 and the pointer mask are computed in parallel, then the group is chosen, then the entry within it. It changes only logic within the cycle, so its traces equal the functional form's (``rtl/functional/``).

The pointer is the entry after the last grant. It is 0 after reset and after a grant of entry 191. A grant takes the first eligible entry at or above the pointer or, when there is none, the lowest eligible entry. For example, after a grant in the flush pool, with only tags 20 and 150 eligible, tag 20 is granted first and tag 150 next. The interface leaves this order free to the neighbours. The latency run checks the rule where the rotation wraps past entry 191.

.. list-table:: Cycle budget of the grant loop at 850 MHz, SS corner
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - clock period
     - 1,176
   * - setup uncertainty
     - -35
   * - clock to output, ``SDFHx1_ASAP7_75t_R``
     - -95
   * - setup, ``SDFHx1_ASAP7_75t_R``
     - -40
   * - 5% OCV on the remaining path
     - -50
   * - reserve for the flush-priority mask of the late change
     - -40
   * - left for logic and wire
     - 916

The flop figures are read from the kit's SS Liberty (0.63 V, 100 C) at 20 ps slew and about 3 fF of load. The loop has about 14 gate levels: the 16-input group-any (2), the group select (4), the entry select (4), the one-hot clear (2 buffer levels to 192 entries) and the pointer encode (2, in parallel with the clear). At about 40 ps a level that is near 560 ps, which leaves room for wire across the entry array. The tracker flops that feed eligibility are placed next to the gate for that reason.

The late change (section Flush priority) needs one flop for the priority state, a hold term formed from the flush entries' eligible flops and saturated wait counts, and an AND gate on each write group's any terms. The base keeps the wait counts (they serve ``FLUSH_WAIT``), the any terms as the outputs of a module of their own (``wbm_group_any``), which synthesis keeps as a level so that their nets drive the group choice, and the 40 ps reserve. The hold term is two levels longer than the reserve allows on paper (section Flush priority). In the routed base the loop keeps +50.5 ps at SS, and on global-route parasitics the edit, with its gates in SLVT and buffered across the array, took the loop from +10.8 to +16.2 ps.

Flush priority (ECO revision)
=============================

Two revisions of the block ship. The base revision grants flushes and writes in one rotation. In the ECO revision, once any flush has waited 64 eligible cycles, flushes take every grant until none is waiting. The ECO revision is the base RTL with the patches in ``eco/`` applied (``make eco-rtl``), and it is built as a functional ECO on the routed base database. Its clock tree, macros and pins are those of the base, and its one new flop joins an existing clock leaf and scan chain.

Priority state
--------------

Writes are held out of the grant in every cycle in which

``flush_hold = |(eligible[191:176] & (flush_saturated | {16{flush_priority}}))``

is true. ``flush_saturated`` is bit 6 of each flush entry's wait count, and ``flush_priority`` is one flop in ``wbm_gate``, loaded with ``flush_hold`` at every edge and cleared by the gate's synchronous reset. While ``flush_hold`` is true, the arbiter ANDs the plain and the pointer-masked any terms of the 11 write groups with its inverse, so only the flush group can win the grant. All its inputs are flops.

A flush is waiting, as for ``FLUSH_WAIT``, in every cycle in which it is eligible and not granted. Its wait count reads 64 in the cycle after its 64th waiting cycle. The rules that follow from the equation are these.

* **Set.** Writes are held from the first cycle in which an eligible flush's count reads 64, so the grant of that cycle already goes to a flush. For example, with tags 0 to 69 eligible, the pointer at tag 0 and a flush in entry 176 eligible from cycle e, the rotation grants tags 0 to 63 in cycles e to e+63, the flush in e+64 and tag 64 in e+65.
* **Across grants.** The flop carries the hold into the next cycle, so once the saturated flush is granted, the flushes still eligible keep writes out. A flush that becomes eligible while priority holds (a new flush with no earlier write outstanding, or one whose last blocking write lands) is granted under priority like the others. A steady stream of flushes therefore keeps writes waiting for as long as it lasts.
* **End.** The hold ends in the first cycle in which no flush is eligible. The rotation decides that cycle as usual, so a write can be granted in it and no grant cycle is lost, and the flop clears at its end. A flush that becomes eligible in the cycle just after the last waiting flush's grant still finds the flop set and is granted under priority.
* **Grant stopped.** While the completion FIFO is full no entry is granted, but wait counts still run and the flop is still set and held.
* **Order among flushes.** The rotation among the flush entries is the base one, starting from the pointer. After the episode the pointer stands in the flush pool, so the next write grant starts again from tag 0.
* **Reset of** ``core_clk``'s **domain.** The flop is cleared with the entries, wait counts and ``FLUSH_WAIT``. After release the grant rotates from entry 0 as in the base.
* **Reset of** ``reg_clk``'s **domain.** Nothing in the grant path changes. The flop, the wait counts and ``FLUSH_WAIT`` live in ``core_clk`` and keep running.

The table follows one episode. The completion FIFO is full from cycle 100 until cycle 200, a flush in entry 176 becomes eligible at cycle 100, a second flush becomes eligible in entry 185 at cycle 201, and writes are eligible throughout.

.. list-table:: One priority episode
   :header-rows: 1
   :widths: 10 16 14 14 46

   * - cycle
     - count of 176
     - ``flush_priority``
     - ``flush_hold``
     - grant
   * - 100
     - 0
     - 0
     - 0
     - none, FIFO full
   * - 164
     - 64
     - 0
     - 1
     - none, FIFO full. With room, a flush would be granted.
   * - 165
     - 64
     - 1
     - 1
     - none, FIFO full
   * - 200
     - 64
     - 1
     - 1
     - entry 176, the FIFO has room again. ``FLUSH_WAIT`` counts it.
   * - 201
     - 64
     - 1
     - 1
     - entry 185, which became eligible under priority
   * - 202
     - 64
     - 1
     - 0
     - a write, the rotation from tag 0
   * - 203
     - 64
     - 0
     - 0
     - the rotation

The count of a granted entry stays at 64 until the entry is loaded again, so every term of ``flush_hold`` takes the entry's eligible flop.

Effect on writes, rate and latency
----------------------------------

While priority holds no write is granted. The base bound, that an eligible entry waits for at most ``N_ENTRIES`` grants, still holds for flushes. For a write it holds until the first episode and then again from the end of each episode, because every episode restarts the rotation at tag 0. A write at tag 150 that saw 125 grants before an episode can see tags 0 to 149 granted again after it. A write's wait therefore has no limit while flushes keep becoming eligible, since flushes take every grant until none is waiting.

Grants still come at one a cycle while an entry is eligible and the completion FIFO has room, during an episode and after it. The bench measures the burst and flush-stream rates again on the ECO revision.

The 12-cycle bound from the last response to ``cpl_valid`` without contention, and our budget of 10, are unchanged. Priority begins only when a flush has waited, which is contention, and a cycle in which priority holds counts as contention for every write eligible in it.

What software sees
------------------

The ports and the register map, ``ID`` included, are the same in both revisions. The ``ID`` value is folded into the register read logic and has no net of its own that an ECO on the routed database could reach, so software cannot tell the revisions apart by it. ``FLUSH_WAIT`` keeps its meaning and counts the flushes granted with their wait count at 64, so every episode counts at least one flush and software can read from it how often writes were held back. No status bit shows the priority state, since it lasts only tens of cycles.

ECO budget
----------

The ECO is held to at most 150 gates added, at most 4 flops added, and at most 400 instances added, resized or moved, all counted on the routed database against the base. The change needs one flop and about 50 gates. ``flush_hold`` reads the 16 flush eligible flops (``eligible[176]`` to ``eligible[191]``), bit 6 of the 16 wait counts and the new flop, with 16 OR-AND gates, four 4-input NOR gates and one 4-input AND gate that gives its inverse. The 22 any-term nets that the base keeps by name (``any_all`` and ``any_masked`` of groups 0 to 10) each get a 2-input AND with that inverse, the flop's input takes one gate for the synchronous reset, and about three buffers drive the 23 loads. The rest of the 400 is left for timing and hold repair around the new cells.

The hold term is three gate levels from flops, and the any terms are two. On the path from the flush entries' flops the gated any terms are therefore ready two levels later than in the base, about 80 ps against the loop's reserve of 40 ps, and one level later on the path from the write entries' flops. The loop's estimate of about 560 ps leaves room for that within 916 ps. On the base's global-routed database the edit met timing (the loop at +16.2 ps against the base's +10.8 ps). On the routed ECO revision of the mended RTL the loop through the new masks is the worst setup path of the block in the flow's report, at +4.2 ps at SS (``u_gate.flush_wait[62]`` to ``u_gate.eligible[75]``), and sign-off reads the same +4.2 ps.

Metal-only revision
-------------------

The same change can be made in metal alone, on the spare cells of the base (section Spare cells), in case the customer approves it after the base's masks have gone out. This third configuration, ``wbm_eco_metal``, has the functional ECO's netlist edit, cut where it meets the base: at the kept any-term nets and at the outputs of the flush entries' flops. ``flow/eco_metal.tcl`` runs that edit on the base's final database without placing its cells, and binds each cell to the nearest free spare of the same cell, in the order of the grant loop's wires. The hold terms and the masks are bound at the edit's places. The OR tree then takes its terms in the order of their spares across the row, four neighbouring terms to a quad, and each quad, half and wire buffer is bound at the spares that drive it. Each of the edit's two mask buffers is split in two, one for the masks on each side of the widest gap between their spares, so the revision uses 54 spares. Only the order of the OR tree's inputs and the buffering differ from the functional ECO's netlist. The table of that binding is written with the run. We do not resynthesize the changed cones, because synthesis would rebuild the whole arbiter.

Each used spare gate takes the edit cell's nets in place of its ties. The priority flop is the priority cluster's spare flop, which is already a sink of an ungated ``core_clk`` leaf and a link of a ``core_clk`` chain. It keeps its clock, scan enable and chain, takes the next state on D, and its output also drives the priority buffer, so the chain order and the clock tree stay as built. The nets whose pins changed, and the untouched nets whose M1, V1 or M2 wiring lies over a used spare, are routed again on M2 to M6, as the functional ECO routes its nets. The hold's two wires from the flush entries to the masks run about 100 um east to west, and their east-west runs of 10 um or more go on M6, which has 0.58 times M4's resistance a micron. Wider lines on M4 and M5 are no choice, since the deck forbids even multiples of the minimum width there. No cell is added, removed, resized or moved, and the fill stays.

Sign-off holds the revision to the base's final database: the same cells in the same places with the same fill, the same clock tree, ports, pins and outline, and M7, M8, M9 and the vias between them unchanged. The masks to be made again are those of V1 to V5 and M2 to M6. M1 has no signal wiring, since the router starts at M2, so it stays with the cells. Timing repair could use only spare buffers and rewiring, and the binding above is that repair. The loop through the spare masks is timed in the run's own reports (``eco_metal_mask_paths.txt``) and by sign-off.

Flush, FUA and error rules
==========================

The rules as seen at the ports are in the Bowerbird-WBM interface (section Completion). Inside, they work as follows.

* A write is landed when its bitmap word is all ones. Admission sets the bits at and above the chunk count, so the test does not need the count.
* A FUA write loads its FUA count with its chunk count at admission. Each program-done of a FUA slot and each error response of a FUA chunk count it down, and both can fall in one cycle (count down by two). The FUA bit comes from the descriptor, never from the entry, because after the grant the tag may belong to a new command.
* A flush waits for landing only, never for NAND programs, and always completes with success. An error response still lands its chunk, so a flush behind a failed write completes, and the failed write reports the write-fault status itself.
* An error response sets the entry's error flag, counts ``ERR_RESP``, frees the slot at once and sends no descriptor. The completion then carries status 0x80 with status code type 2.
* A command with a reserved opcode, a tag at or above ``N_ENTRIES - 16``, or a tag still held by an earlier write is dropped at admission, takes no slot and no entry, and counts ``ERR_CMD``. A tag is held from its admission until its grant.
* A chunk is dropped whole when its tag names no held write or its index is not below the chunk count. Its beats are still taken, it takes no slot, and it counts ``ERR_DATA`` once.

Resets
======

``core_rst_n`` resets the whole ``core_clk`` domain: entries, slots, counters and every register. Buffered data is lost, because nothing records which landed slots still wait for NAND. The decoder, the data source, the DRAM controller and the NAND scheduler must be reset with the block, because afterwards the block cannot know which W beats, B responses or program-done messages are still due. The integration notes require the top to wire the resets so. After release the free-slot FIFO is filled and ``cmd_ready`` rises. A register access that was pending is held in the ``reg_clk`` domain and performed after the release, on the reset values. The ``reg_clk`` side sees the core reset through a flag that a reset synchroniser of its own sets at once. The flag holds ``csr_ack`` low directly, and a two-flop synchroniser of it withdraws the request and drops the acknowledge flop, so no ``reg_clk`` flop takes the reset's assertion through logic. An acknowledge that was already high therefore falls with the reset, and an access whose ``csr_req`` is still high is performed again after the release.

``reg_rst_n`` resets only the register port on ``reg_clk``. The registers, which live in ``core_clk``, keep their values, and the ``core_clk`` side finishes any access it had started and returns to idle when it sees the request fall. A write that was in flight may or may not have taken effect. After release, the ``reg_clk`` side holds a new request until its synchronised copy of the acknowledge is low, which is why the first access after a ``reg_clk`` reset is allowed 20 ``reg_clk`` cycles instead of 10.

Each reset is asserted asynchronously and released through ``wbm_reset_sync`` (a ``DFFASRHQNx1_ASAP7_75t_R`` pair) in its own domain. All other flops take a synchronous reset from the synchroniser output, because ASAP7 scan flops have no asynchronous reset. The synchroniser output also gates every ready and valid output of its domain at once, without waiting for an edge. The synchronous reset reaches all ``core_clk`` flops (we estimate 7,000) through a buffer tree, timed as an ordinary path. In ``test_mode`` the synchroniser hands the reset pin straight to its output, so the tester controls reset during scan.

Clocks and scan
===============

``core_clk`` runs at 850 MHz and ``reg_clk`` at 100 MHz, asynchronous to each other. Only ``csr_*`` and ``reg_rst_n`` belong to ``reg_clk``. In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Clock gates (``wbm_clock_gate``, ``ICGx1_ASAP7_75t_R``, test enable tied to ``scan_en``) sit on every register group with a common enable: the beat pipeline and W output buffer, the CRC, the flush entries' CID and SQID, the descriptor tail register, the completion entry register, and the register file. Synthesis adds a gate of its own to every other group of at least four flops that share an enable. The release 1.1 base has 257 gates: 43 from the RTL's wrappers, 213 from synthesis, and one copy of ``u_admit.u_command_gate`` that the tree builder made. Three of them are on ``reg_clk``, which has a small tree of its own for its 82 flops.

The register crossing is a four-phase handshake. The request level crosses to ``core_clk`` through ``wbm_sync``, and the address, write flag and write data, which the requester holds steady, are registered at the ``reg_clk`` pins and sampled by ``core_clk`` only after the synchronised request rises. The acknowledge crosses back through ``wbm_sync``, and the read data is held in a ``core_clk`` register from before the acknowledge until the request falls, so ``reg_clk`` can take it into the ``csr_rdata`` flops when the synchronised acknowledge rises. The two clocks are declared asynchronous. The held buses get a maximum delay of one period of the receiving clock, with that written reason, so they cannot arrive later than the synchronised control.

Every flop is scanned except the reset synchronisers, which have no scan form and are left out of the chains with a written reason. There are eight chains: seven balanced chains on ``core_clk`` and chain 7 on ``reg_clk``, so no chain crosses a domain. They are stitched by location after global placement, and once the clock tree is built each chain's flops are put in order by clock leaf, so that most links join two flops on one leaf and need no hold buffer. In the base revision the ``core_clk`` chains hold 1,359 flops each, the 44 spare flops among them, and chain 7 holds 78.

Clock tree
----------

The figures in this section and the next come from the release 1.1 build from a clean clone (Bowerbird-WBM README, section Release 1.1), read at commit fc7cc7f. We loaded each final database as the flow's stages after the tree do (``flow/common.tcl``, ``flow/corners.tcl``) with one corner only, the ``func`` constraints and the SPEF of the same build. Clock arrivals are the mean of the early and late arrival under the 5% derate, which is close to the arrival without it, unless a table names them early or late. Sign-off's figures are named as such.

``core_clk`` enters in the middle of the west edge (section Pins), and the tree builder splits it into two branches. It treats a clock gate like a macro, that is, as a sink with an insertion delay of its own. It builds a tree below each gate and a branch from the pin to the 254 gates' clock pins (root ``clkbuf_0_core_clk``), and it moves the flops that no gate drives to a second branch behind ``clkbuf_regs_0_core_clk``. Both roots stand near the die centre, at x = 105 to 108 um. To bring the flops of the second branch to the arrival of the flops behind the gates, the builder puts three ``BUFx12_ASAP7_75t_R`` delay buffers (``delaybuf_57_core_clk`` to ``delaybuf_59_core_clk``) between the pin and ``clkbuf_regs_0_core_clk``. They stand at x = 26, 52 and 79 um on the way from the pin, so they also drive the 105 um of wire to that root. The gated branch has 57 more delay buffers, which balance the gates' subtrees against each other. The macro clock pins hang on the same tree as the registers, each macro with a ``BUFx12_ASAP7_75t_R`` of its own fed from the net above its nearest leaf buffer, so the macros share the registers' insertion delay.

The repair on the routed database (``flow/route_repair.tcl``) may still change the tree's thresholds, never its cells or wires. Timed at SS alone, as sign-off times it, each flop later than the mean arrival by more than the port registers' window less 10 ps, and each clock pin with more than 72 ps of slew (about 58 ps at TT, where the limit is 60 ps), gives LVT to its leaf buffer and to the buffer driving that leaf. A swap that takes hold at SS below zero is undone. On the base laid out from the mended landing RTL, one slow branch in the descriptor unit left three registers of the B skid buffer 79.8 ps late and ``u_desc.land_valid`` at 61.4 ps of slew at TT. Eight buffers took LVT, and sign-off then read 44.6 ps and 58.1 ps.

.. list-table:: ``core_clk`` arrival at SS, base revision
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - clock pins
     - count
     - first (ps)
     - mean (ps)
     - last (ps)
   * - clock gates
     - 254
     - 221.9
     - 362.8
     - 407.9
   * - flops behind a gate
     - 6,580
     - 363.2
     - 441.5
     - 500.7
   * - flops without a gate
     - 2,891
     - 417.5
     - 457.6
     - 501.7
   * - all flops
     - 9,471
     - 363.2
     - 446.4
     - 501.7

The flops of the grant loop (``u_gate.eligible``) have no gate, so their clock passes the three delay buffers. At SS these take 116.1 ps (early) to 130.8 ps (late) from the pin to the output of ``delaybuf_59_core_clk``, and ``clkbuf_regs_0_core_clk`` and six more levels follow, the leaf buffer included. On the loop's worst path the launch flop ``u_gate.eligible[22]`` is clocked at 503.9 ps (late) and the capture flop ``u_gate.eligible[157]`` at 409.1 ps (early). The two share the tree down to ``clkbuf_0_core_clk_regs``, which gives back 26.7 ps of reconvergence pessimism, and the path keeps +48.5 ps.

Clock-gate enables and skew
---------------------------

A gate's clock pin lies one gate and two or three buffer levels above the flops it drives. It sees the clock 222 to 408 ps after the edge, while the flops see it 363 to 502 ps after the edge. The enable of a gate is launched by a flop and must meet the gate's setup time at the gate's own clock pin, so the enable path loses the difference between the two arrivals from its cycle. The gate's setup time is also about twice a flop's (73.9 ps against 37.0 ps on the paths named here). The worst setup path of the block therefore ends at a gate's enable, not in the grant loop.

.. list-table:: Enable paths at SS, base revision
   :header-rows: 1
   :widths: 34 30 9 9 9 9

   * - launch flop
     - clock gate
     - launch, late (ps)
     - gate clock, early (ps)
     - difference (ps)
     - slack (ps)
   * - ``u_admit.command[8]``
     - ``u_admit.u_admit_gate``
     - 471.5
     - 223.0
     - 248.5
     - +29.8
   * - ``u_admit.admit_write_valid``
     - a synthesised gate in ``u_land`` (``land_valid``)
     - 488.5
     - 273.6
     - 215.0
     - +80.1
   * - ``u_desc.append_valid``
     - ``u_desc.u_tail_gate``
     - 529.4
     - 206.6
     - 322.8
     - +454.1

Sign-off's worst setup path in the ``func`` mode at SS is the first row, at +29.8 ps (12.4 ps of it reconvergence credit). The flow's own final report of the release 1.1 build listed ``u_drain.u_done_buffer.u_head_gate`` first, at +25.2 ps, on a path from the input ``drn_done_valid``. That report timed both corners in one session, so its port budgets counted from another register than sign-off's, which reads +43.4 ps for the same path. The flow now times each corner in a session of its own and agrees with sign-off. Over the worst path to each of the 245 gate enables that a ``core_clk`` flop launches, the gate's clock pin sees the clock 5.5 to 275.4 ps before the launch flop does.

``report_clock_skew -setup`` gives 322.8 ps at SS and 174.2 ps at FF, once its 35 ps of uncertainty is taken out. Both figures come from the third row, the late launch arrival at ``u_desc.append_valid`` against the early arrival at ``u_desc.u_tail_gate``'s clock pin, on a path with 454.1 ps of slack. They are therefore a flop against a clock gate, not a skew between flops that exchange data.

For flops that exchange data we took the worst setup path to every register endpoint that a ``core_clk`` flop launches and a ``core_clk`` flop captures, and subtracted the launch flop's clock arrival from the capture flop's. A negative difference means the capture flop is clocked first, which costs setup time.

.. list-table:: Capture minus launch clock arrival between flops, base revision
   :header-rows: 1
   :widths: 44 12 22 22

   * - paths
     - corner
     - range (ps)
     - largest size (ps)
   * - worst 100 setup paths
     - SS
     - -51.9 to +5.8
     - 51.9
   * - worst 1,000 setup paths
     - SS
     - -54.6 to +50.7
     - 54.6
   * - worst path to each of 17,299 endpoints
     - SS
     - -123.9 to +128.1
     - 128.1
   * - worst path to each of 17,030 endpoints
     - FF
     - -65.0 to +70.2
     - 70.2

With the derate applied as setup timing applies it (late launch, early capture) the worst 100 paths at SS lose 57.1 to 115.8 ps, and reconvergence credit gives part of that back. The worst paths cluster at -30 to -52 ps. For example ``u_land.event_read_pointer[1]`` launches at 529.3 ps (late) and ``u_land.data_nsid[0]`` captures at 414.7 ps (early), which leaves +39.2 ps. We did not measure the ECO revision's skew, since its clock tree is the base's and its one new flop joins an existing leaf.

Threshold voltages
------------------

The requirements limit SLVT to 25% of cells and leave LVT open. Leakage draws on the hold-up energy that drains the buffer on power loss, so RVT is the default and the faster thresholds come in where timing asks for them. The flow uses them as follows.

* **Synthesis** maps the flops to RVT only and the logic to RVT and LVT, and ABC takes the faster cell wherever the SS period needs it. It does so in every unit, not only in the grant loop and the landing path. The release 1.1 netlist has 6,789 LVT and 39,487 RVT cells, from 6.3% LVT in ingress and 17.5% in the gate to 22.0% in the register crossing.
* **Placement and the repair after the tree** may use all three thresholds, with the kit's fractional drive strengths barred as in synthesis. Repair sizes and buffers cells and can also swap a cell to a faster threshold. The port buffers are ``BUFx2_ASAP7_75t_L`` and the hold buffers RVT. The base had 8,203 LVT and 7 SLVT cells after placement, 7,948 and 107 after the tree and its repair, and 7,944 and 115 on the routed database. The placement report counts the 5,033 tap cells among its 44,231 RVT cells, and they are left out here. In the release 2.0 base, with the spare cells and the routed repair's threshold swaps on the grant loop, the routed database has 324 SLVT (0.61%), 7,924 LVT (14.94%) and 44,786 RVT cells (stage-by-stage build at 45b3bcf), and the cells and macros leak 1.44 mW at TT in sign-off's power check.
* **The last repair on the routed database** only swaps thresholds, one step faster for setup and back to RVT for hold. In the release 1.1 run it changed one cell, the input buffer ``input5466``, from LVT to RVT for hold at SS.
* **The ECO** adds 49 SLVT gates, which are every gate from the flush entries' hold terms to the write groups' masks, because the hold adds five levels to the grant loop and LVT does not close it at SS. The new flop and its two other gates are RVT.

Nothing in the flow holds SLVT to the paths that LVT cannot close. Placement and tree repair take it wherever their timing moves ask for it, and the 25% limit is held by the project's own SLVT check on each final database.

.. list-table:: Thresholds and leakage of the standard cells in release 1.1 (fill and tap cells left out)
   :header-rows: 1
   :widths: 14 12 14 12 24 24

   * - revision
     - threshold
     - cells
     - share
     - leakage at TT, sign-off (uW)
     - leakage at SS (uW)
   * - base
     - RVT
     - 43,870
     - 84.48%
     - 7.06
     - 92.21
   * - base
     - LVT
     - 7,943
     - 15.30%
     - 9.80
     - 74.92
   * - base
     - SLVT
     - 115
     - 0.22%
     - 1.51
     - 7.45
   * - base
     - all
     - 51,928
     - 100%
     - 18.36
     - 174.58
   * - ECO
     - RVT
     - 43,873
     - 84.40%
     - 7.06
     - 92.26
   * - ECO
     - LVT
     - 7,943
     - 15.28%
     - 9.80
     - 75.22
   * - ECO
     - SLVT
     - 164
     - 0.32%
     - 2.17
     - 11.44
   * - ECO
     - all
     - 51,980
     - 100%
     - 19.03
     - 178.92

The TT column is sign-off's power check, summed by threshold from its table of instances, with the activity of the workload run. The SS column comes from ``report_power`` on each final database with the SS libraries and the SPEF, the slow corner alone, and the tool's default state probabilities in place of the workload's. The same session at TT gives 15.6 uW for the base's cells against sign-off's 18.4 uW, so the state probabilities move the cell leakage by about 15%.

The 11 macros leak 1,417.9 uW at every corner, because their views are typical-only, so they make up almost all of the block's leakage (1.44 mW at TT in sign-off). The macro figure is an estimate. SLVT is 0.22% of the base's cells and 4.3% of its cell leakage at SS, and 0.32% and 6.4% in the ECO revision. At SS an SLVT cell leaks about 65 nW on average, an LVT cell 9.4 nW and an RVT cell 2.1 nW, so on these averages every 1,000 cells moved from RVT to SLVT would add about 63 uW.

Floorplan
=========

The core is a rectangle at 1.4:1, wide edges north and south, sized for 50% utilization of macros and cells after synthesis.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 34 10 28 28

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - 2,106.7
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 561.8
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468.2
   * - total
     - 11
     -
     - 8,754.6

With about 6,800 um2 of cells expected, the placed area is 15,555 um2 and the core at 50% is 31,110 um2. At 1.4:1 that gives a width of sqrt(1.4 x 31,110) = 208.7 um and a height of 149.1 um, which we round to whole rows (0.27 um) and sites.

The outline was fixed at RTL freeze from the frozen netlist, whose cells take 6,261.6 um2. Cells and macros then need 15,016 um2, so the core at 50% is 30,033 um2. At 1.4:1 that is 205.05 x 146.47 um, which rounds up to 146.61 um (543 rows) by 205.308 um (3,802 sites). The die adds a 2.16 um margin on each side, 209.628 x 150.930 um or 31,639 um2, within the 31,700 um2 that the limits allow. These numbers stand in the flow's settings, so later runs and the late change keep the outline. The change that removed the duplicate registers moved the synthesized cell area to 6,290.5 um2, which starts the same core at 50.0%.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - north-west
     - ingress, CRC, AW and W registers. Write data comes in on the west edge and leaves on the north edge, so the 256-bit bus turns the corner here with no macro in the way.
   * - south-west
     - admission, command context macro (``u_cmd_ctx_ram``), free-slot FIFO macros (``u_free_ram0``, ``u_free_ram1``)
   * - south, middle
     - completion context (``u_cpl_ctx_ram``), completion FIFO macros (``u_cpl_fifo_ram0``, ``u_cpl_fifo_ram1``), completion output, register block
   * - centre
     - the gate's entry array and arbiter, with the landing tracker's flag updates beside it, and room kept around the arbiter for the ECO
   * - north, middle
     - landing tracker and bitmap macro (``u_bitmap_ram``), under the B pins
   * - north-east and east
     - descriptor banks (``u_desc_ram0`` to ``u_desc_ram3``) as two back-to-back pairs with their pins facing the logic, and the drain logic below them next to the east pins

Macros stand upright (R0 or MY, pins on M4) and sit flush with the core edge where there are no pins. Halos and pin channels leave room for about five hold buffers on each macro input. The two descriptor pairs are 2 x 16.72 um wide and 84 um tall each, so together they take the north-east 67 um by 84 um before halos.

Pins
----

The flow's pin script (``flow/pins.tcl``) gives each interface a region on one edge, computed from the die and from the placed macros, which it finds by query. The pin placer then puts every pin of the interface at the point of its region nearest the logic it connects to, at least two routing tracks from the next pin. The pins of an interface therefore gather at the end of their region that faces their registers and fill only part of it. Positions below run along the edge from the die's south-west corner, so they are y on the west and east edges and x on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 20 26 8

   * - ports
     - pins
     - edge
     - region (um)
     - placed in release 1.1 (um)
     - layer
   * - ``cmd_*``
     - 130
     - west
     - 6.0 to 66.4
     - 54.0 to 66.4
     - M4
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 4
     - west
     - 70.9 to 80.0
     - ``core_rst_n`` 75.3, ``scan_en`` 75.4, ``test_mode`` 75.5, ``core_clk`` 79.9
     - M4
   * - ``wdat_*``
     - 273
     - west
     - 84.5 to 144.9
     - 84.5 to 110.7
     - M4
   * - ``axi_aw*``, ``axi_w*``
     - 324
     - north
     - 6.3 to 77.9
     - 46.8 to 77.8
     - M5
   * - ``axi_b*``
     - 14
     - north
     - 79.9 to 89.9
     - 88.6 to 89.8
     - M5
   * - ``cpl_*``
     - 130
     - south
     - 131.9 to 155.9
     - 131.9 to 144.3
     - M5
   * - ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - 77
     - south
     - 157.9 to 175.9
     - 157.9 to 165.2
     - M5
   * - ``scan_in[*]``, ``scan_out[*]``
     - 16
     - south
     - 177.9 to 185.9
     - 178.0 to 179.4
     - M5
   * - ``drn_*``
     - 110
     - east
     - 6.0 to 58.6
     - 48.2 to 58.6
     - M4

The regions are set as follows. On the west edge the command pins take 4% to 44% of the die height, the clock, reset and test controls 47% to 53%, and the write data 56% to 96%. On the north edge the AW and W pins run from 3% of the die width to 14 um short of the bitmap macro's west edge (91.9 um), and the B pins take the 10 um just west of that macro, 2 um clear of it. On the south edge the bands start 2 um east of the completion FIFO (whose east edge is at 129.9 um) and follow each other with 2 um gaps: 24 um for the completions, 18 um for the register port and 8 um for the scan ports. On the east edge the drain pins run from 4% of the height to 4 um below the descriptor banks (62.6 um).

``core_clk`` and ``core_rst_n`` enter in the middle of the west edge, between the command and the write-data pins. The middle of the south edge is not free for them, because the completion context macro sits flush with the core edge there, from x = 88.4 to 105.1 um, with the completion FIFO pair east of it. On the west edge the clock and reset come in beside the admission and ingress logic that takes the two input interfaces, and the ``core_clk`` reset synchroniser is placed at the pin (x = 2.4 to 3.0 um). The price is distance. The tree's two roots stand near the die centre, at x = 105 to 108 um, so the clock crosses about 105 um of die before it branches (section Clock tree). ``scan_en`` and ``test_mode`` are constants in both modes and enter with the clock and reset.

The scan ports sit on the south edge east of the register port, because chain 7 runs on ``reg_clk`` and the 82 ``reg_clk`` flops are placed along that stretch of the edge (x = 154.5 to 190.5 um). The east edge below the descriptor banks is left to the 110 drain pins.

The busiest region is the AW and W pins' on the north edge, 71.6 um for 324 pins. The pin placer packed them into 31.0 um at one pin in 0.096 um, two tracks of the M5 pitch of 0.048 um. We read every port's edge, position and layer from the release 1.1 base's final database, and every one lies in its region of the table. The ECO revision's pins are the same.

Reserved M7 tracks
------------------

M7 runs vertically at a 64 nm pitch, so the core has about 3,260 M7 tracks. The top's PCIe-to-DRAM bus owns every third one over the whole block (about 1,090), drawn in the block as M7 routing obstructions and left open in the block's LEF so that the top can route them. M7 otherwise carries the vias between M6 and M8, on tracks the bus does not own, and the remaining signal routing.

Power grid
----------

The grid is drawn by ``flow/pdn.tcl``. It has M1 and M2 rails on the cell rows, M5 and M6 straps, and an M8 and M9 mesh with the supply pins on M9. M8 and M9 carry power only. Every layer carries ``VDD`` and ``VSS`` side by side.

.. list-table:: Power grid as built
   :header-rows: 1
   :widths: 12 14 12 16 46

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - joined to
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
     - each other, and M5 through a via stack wherever an M5 strap crosses
   * - M5
     - vertical
     - 0.12
     - 5.4
     - M6, and the macros' M4 pin rows that it crosses
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M8, where an M8 strap lies over it
   * - M8
     - horizontal
     - 0.288
     - 10.8
     - M9, with a cut pitch of 0.114 um
   * - M9
     - vertical
     - 1.6
     - 21.6
     - the block's pins, ten straps of each net from end to end

M8 lies exactly over every second pair of M6 straps. The two layers run the same way, and a via array over their whole overlap would put M7 metal on the bus's tracks, so they are joined by single stacked vias with an M7 pad on tracks that the bus does not own, one every 15 M7 tracks (0.96 um) along each overlap. The M6 straps in between are fed through M5.

The macros' ``VDD`` and ``VSS`` pins are rows on M4 across the whole macro, and every M5 strap that crosses a macro joins its rows. The M5 pitch is 5.4 um everywhere. A fakeram (16.72 um wide) therefore gets three straps of each net, and a two-port macro (8.36 um) one or two.

.. list-table:: M5 straps across the two-port macros
   :header-rows: 1

   * - instance
     - ``VDD`` straps
     - ``VSS`` straps
   * - ``u_slot_alloc.u_free_ram0``
     - 2
     - 2
   * - ``u_slot_alloc.u_free_ram1``
     - 1
     - 1
   * - ``u_cpl.u_cpl_fifo_ram0``
     - 1
     - 2
   * - ``u_cpl.u_cpl_fifo_ram1``
     - 1
     - 1

Static IR drop is held to 3% of 0.7 V (21.0 mV) on each rail at TT, measured from the block's M9 pins. The block is one level, so the whole 3% is its own, and the top's drop up to those pins is for chip integration to add. The power is that of the bench's workload run on the final netlist, 68.4 mW, of which 54.2 mW is in the macros and 14.2 mW in the cells, so each rail carries 97.7 mA. Each macro draws its Liberty power on the workload plus the figure below for IR analysis, as sign-off counts it. The macro views are typical-only, so the macro power is an estimate.

.. list-table:: Macro power for the IR analysis, added to the Liberty power
   :header-rows: 1
   :widths: 40 10 20 20

   * - macro
     - count
     - mW each
     - mW
   * - ``fakeram_256x64``
     - 3
     - 1.5
     - 4.5
   * - ``fakeram_256x128``
     - 4
     - 2.5
     - 10.0
   * - two-port (``fakeregfile_*``)
     - 4
     - 1.0
     - 4.0
   * - total
     - 11
     -
     - 18.5

Most of the current flows in the macros. The cells draw about 1 uA/um2 on average (20.3 mA over the 21,300 um2 of core outside the macros), a fakeram 5 to 8 uA/um2, and a two-port macro about 30 to 35 uA/um2 (8.1 mA for ``u_cpl_fifo_ram0``, which is 8.36 by 28.0 um). For the cells alone the grid has ample room. A strap fed at both ends over a span L and loaded evenly with i per um drops i r L\ :sup:`2`/8 at its middle, where r is its resistance per um, the sheet resistance over the width. At 1 uA/um2 this gives:

.. list-table:: Drop for the cells alone, at their average current
   :header-rows: 1

   * - part
     - r (ohm/um)
     - span L (um)
     - load i (uA/um)
     - drop (mV)
   * - M1 and M2 rails in parallel (1.268 and 0.832 ohm/sq, 0.018 um)
     - 27.9
     - 5.4, the M5 pitch
     - 0.26, for 0.27 um of row
     - 0.03
   * - M5 strap (0.463 ohm/sq, 0.12 um)
     - 3.86
     - 10.8, between M6 straps under M8
     - 5.1
     - 0.29
   * - M6 to M8 stacked via (16.4 ohm), feeding 0.96 by 10.8 um
     -
     -
     - 9.9 uA in all
     - 0.16
   * - M8 strap (0.401 ohm/sq, 0.288 um)
     - 1.39
     - 21.6, the M9 pitch
     - 10.3
     - 0.83

That is 1.3 mV, or 0.19%. The two-port macros set the grid instead. We measured the drop along the path from the worst terminal to the M9 pins, by layer (run record Hand-off IR drop, on the base of release 1.1), and share the budget between the parts of the grid as the first column shows.

.. list-table:: Budget and measured drop, base revision, workload power
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - part of the grid
     - budget
     - ``VDD`` at ``u_cpl_fifo_ram0``
     - ``VSS`` at ``u_cpl_fifo_ram1``
     - ``VDD`` at the worst cell
   * - M8 and M9 mesh, M8 to M9 vias
     - 1.1% (7.7 mV)
     - 4.9 mV (0.70%)
     - 7.5 mV (1.08%)
     - 4.6 mV (0.66%)
   * - M5 and M6 straps, vias from M5 to M8
     - 0.8% (5.6 mV)
     - 4.6 mV (0.65%)
     - 4.9 mV (0.70%)
     - 4.6 mV (0.65%)
   * - macro pin rows on M4, M1 and M2 rails, vias below M5
     - 1.0% (7.0 mV)
     - 10.6 mV (1.51%)
     - 7.8 mV (1.12%)
     - 0.6 mV (0.09%)
   * - kept for spare cells and a metal-only ECO
     - 0.1% (0.7 mV)
     -
     -
     -
   * - total
     - 3.0% (21.0 mV)
     - 20.1 mV (2.87%)
     - 20.3 mV (2.90%)
     - 9.8 mV (1.40%)

M9 is held at the supply over its whole length, because the pins cover the straps. Its 1.6 um width therefore carries no drop, and its 21.6 um pitch acts through the M8 span, since no point is more than 10.8 um of M8 away from an M9 strap. The M8 drop is about inversely proportional to its width. At 0.288 um the mesh takes 7.5 mV under ``u_cpl_fifo_ram1``, so its 7.7 mV share needs 0.28 um or more, and 0.288 um is drawn. The straps' 5.6 mV share holds with 0.7 mV or more to spare under both FIFO macros, most of it in the M6 to M8 stacks (2.6 to 3.4 mV), so the stack pitch of 0.96 um must not grow.

The entry into the two-port macros does not hold its share. One ``VDD`` strap crosses ``u_cpl_fifo_ram0``, 1.26 um from the middle of its pin rows, where the analysis feeds each row. On the worst path 5.5 mV falls along an M4 row and 5.1 mV in the two V4 cuts (5.9 ohm) at its crossing. A second strap of each net across every two-port macro, which an M5 pitch of 4.18 um or less over them would give, shares each row's current between two crossings. We estimate that this halves the entry drop to about 5 mV, within its share, but the grid does not have it. The totals still meet 3% because the mesh under that macro takes less than its share.

The margin is therefore 0.10% (0.7 mV) on ``VSS`` and 0.13% (0.9 mV) on ``VDD``, both at the completion FIFO macros. Spare cells and a metal-only ECO must not add current there. Elsewhere the margin is far larger. No standard cell sees more than 1.40%, so every cell has 1.6% (11 mV) or more in hand, and the late change's 52 cells see at most 0.34%.

The fakeram and fakeregfile views are typical-only, so every timing figure through a macro is an estimate and carries a 10% derate.

Spare cells
-----------

The base carries spare cells so that a later change, such as the flush priority after the masks have gone out, can be made in metal alone. They serve no function of the base. Every input of a spare is tied low to its cluster's own ``TIELOx1`` cell and every output is open, so a spare gate draws only leakage, and a spare flop also the power of its clock pin. ``flow/spares.tcl`` adds them after global placement and before scan stitching, and the floorplan check holds the placed database to them.

There are two kinds of cluster.

* **General clusters** lie on a 20 um grid over the core, 43 of them, since 27 of the 70 grid points fall inside a macro's halo. Each holds ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``INVx1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``BUFx4`` in RVT, one ``SDFHx1`` scan flop and a tie cell. They cover small changes anywhere.
* **Field clusters** hold the flush priority's own cells where the functional ECO puts them, over the arbiter's any-term cells and the flush entries. A loop cluster holds the loop's gates in SLVT, in the change's proportions: three ``AND3x2``, two ``AOI21x1`` and one each of ``NOR2x1``, ``OR4x1``, ``BUFx6f`` and ``BUFx8``. A priority cluster holds an ``SDFHx1`` scan flop with the ``AND2x2`` and ``NAND2x1`` of its next state, in RVT as in the functional ECO. The script finds the 52 places where that edit puts its cells (the same queries as ``flow/eco_netlist.tcl``: the 22 any-term cells, the 16 flush entries' eligible and wait flops, and the means that place the OR4, NOR2, NAND2 and buffers), and adds a cluster wherever a place has no free spare of its cell within 8 um. That gave 21 loop clusters and one priority cluster.

The priority cluster came from a trial of the metal-only binding on the placed database. With the flop taken from the general grid, 13.7 um from its place, its extra wire slowed the flop by 28 ps and left the grant loop at -10.9 ps after the tree, against +41.5 ps for the functional edit. The grid's NAND2, about 15 um from the NOR2 outputs that it reads, cost the loop another 12 ps, since those nets lie on the loop.

The loop clusters are SLVT because the grant loop through the priority's masks closes only with SLVT gates at the any-term cells (see Flush priority). The general clusters are RVT, since their changes have no such path.

Spare gates and tie cells are dont_touch, so that repair neither sizes nor removes them, and the scan and clock-tree stages that remove unloaded buffers skip them. The spare flops are not dont_touch. Their clock pin joins ``core_clk`` before the tree is built, so each becomes a sink of an ungated leaf, and the scan stitcher puts them on the ``core_clk`` chains like any other flop, with D tied low. A flop used later is therefore already on a leaf and a chain.

.. list-table:: Spare cells in the base
   :header-rows: 1
   :widths: 30 14 14 42

   * - cluster
     - clusters
     - cells
     - contents
   * - general (20 um grid)
     - 43
     - 473
     - nine gates and a flop (RVT) and a tie cell each
   * - loop (arbiter and flush entries)
     - 21
     - 210
     - nine SLVT gates and a tie cell each
   * - priority (flush entries)
     - 1
     - 4
     - a flop, an AND2 and a NAND2 (RVT) and a tie cell
   * - total
     - 65
     - 687
     - 78.7 um2, 1.4% of the placed cells

The planning estimate was near 3% of the cells. The field is smaller than that estimate, because it is sized from the edit's own places rather than two of each kind within 15 um of every cell, and the general grid loses the points over the macros. The 189 SLVT spares count in the SLVT share, which stays far below its limit.

1 GHz grade
===========

The 1 GHz grade ``wbm_1g`` is built from the frozen RTL with the base's outline, macros, pins and port order. ``make GRADE=1g`` builds it in ``build/flow_1g`` from ``flow/settings_1g.tcl``, which reads the base's settings and changes only what the grade needs.

Period and port budgets
-----------------------

The neighbours on ``core_clk`` run at 1 GHz as well, so each port budget keeps the share of the period that it has at 850 MHz. The share is the top's, so we round it up to the next picosecond. The reset, test controls and ``core_clk`` chains have 40% of the period in both grades.

.. list-table:: Port budgets of the ``func`` mode
   :header-rows: 1
   :widths: 34 16 12 18 20

   * - ports
     - 850 MHz budget (ps)
     - share of 1,176 ps
     - same share of 1,000 ps
     - 1 GHz budget (ps)
   * - command and write data (``cmd_*``, ``wdat_*``)
     - 530
     - 45.07%
     - 450.7
     - 451
   * - AXI4 (``axi_*``)
     - 590
     - 50.17%
     - 501.7
     - 502
   * - completions (``cpl_*``)
     - 470
     - 39.97%
     - 399.7
     - 400
   * - drain and program-done (``drn_*``)
     - 640
     - 54.42%
     - 544.2
     - 545
   * - reset, test controls, ``core_clk`` chains
     - 471
     - 40%
     - 400.0
     - 400
   * - register port (``csr_*``, on ``reg_clk``)
     - 4,000
     -
     -
     - 4,000

The functional SDC types in the budgets of each grade and selects them by the period. A budget computed from the share in the SDC would give 544.2 ps for the drain, which rounds to 544 ps and falls below the specification's 545 ps. The register port keeps its 4 ns, since ``reg_clk`` stays at 100 MHz. The setup uncertainty of 35 ps, the hold uncertainty of 8 ps and the 5% OCV (10% on the macros) do not follow the clock, so they stay as in the base. The crossings between ``reg_clk`` and ``core_clk`` are bounded to one ``core_clk`` period, 1,000 ps in the grade.

The SDC reads the period from the environment variable ``WBM_PERIOD_PS`` and falls back to 1,176 ps without it. A period for which it holds no budgets stops it with an error. The flow sets the variable from ``synth_period_ps`` in the grade's settings (``flow/common.tcl``), and make passes the same figure to the checks that run outside the flow's stages. ``signoff`` reads no make variable, so ``signoff/wbm_1g.toml`` gives each mode ``WBM_PERIOD_PS = 1000``. It also names a design file of its own (``designs/wbm_1g.json``), whose bench and workload run ``core_clk`` at 1.000 ns, because the power check needs the workload at the SDC's period.

Clock structure
---------------

The grade's tree comes from the placed and clocked trial (run record "1 GHz grade: trial and plan"). The port registers must lie within 50 ps of the mean arrival, 5% of the period, and the trial's tree, built with the base's scripts, put them 64.1 ps from it at SS. Its clock gates also hung near the root while the flops that launch their enables sat at the leaves, which cost the enables up to 285 ps before repair.

The grade makes two changes to the tree.

* Each clock gate moves to the centroid of its flops. Its flops are split into groups, each taking every flop within 60 um of the farthest one left, and every group after the first gets a clone of the gate beside it. On the trial's placement this made 52 clones. The admission gate was the widest, with flops at both ends of the die and up to 177 um from their centroid.
* After the tree is built, the port registers of a leaf that are later than 30 ps after the mean arrival get a ``BUFx12`` of their own at their centroid, fed from the net above their leaf buffer and from further up while they are still late, and a register earlier than 30 ps before the mean gets a clock buffer of its own from its leaf. A buffer or a level moves a register by about 30 ps, so a register between 30 and 45 ps out ends near the mean rather than past it on the other side. Joined straight to the net above, without a buffer of their own, three late registers saw 92 ps of clock slew at TT in the grade's first full run.

Before any route we hold the repaired tree to 45 ps, which leaves 5 ps for the error of the placement estimate. On the base's flops that estimate was 5.5 ps RMS from the extracted arrivals (run record "1 GHz grade: trial and plan", section The own check's estimate). The grade's global route waits for the project's own port-skew check on the repaired tree at that limit.

.. list-table:: Tree on the trial's placement, SS unless marked (run record "1 GHz grade: trial and plan")
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base's scripts
     - gates grouped by 60 um
   * - port registers from the mean arrival
     - 64.1 ps (FF 34.2 ps)
     - 28.3 ps (FF 18.1 ps)
   * - insertion, mean (least to most)
     - 499.0 ps (388.3 to 563.2)
     - 455.6 ps (385.0 to 534.9)
   * - setup WNS after the tree's repair
     - -1.4 ps
     - -3.5 ps
   * - hold WNS after the tree's repair
     - -32.1 ps
     - +22.3 ps (FF +14.7 ps)

The delay buffers between the west-edge pin and the root of the ungated branch (four in the trial) stay where the tree builder puts them. They also drive the 105 um of wire from the pin, so they serve as repeaters.

Thresholds
----------

The rule is that SLVT goes where LVT does not close, flops included, and that at most 25% of the cells are SLVT. The grade keeps the base's threshold settings (section Threshold voltages), so as in the base nothing in the flow restricts SLVT to those paths. Repair takes a faster threshold where its timing moves ask for it, and the project's own SLVT check holds the share on the final database. In the trial the repair after the tree used SLVT for 811 cells at global route, 1.4% of the cells, against 305 in the base at the same stage.

Leakage matters because it draws on the hold-up energy that drains the buffer on power loss. ``make leakage-vt`` reports it by threshold at TT and SS (``scripts/leakage_vt.tcl``), one corner a session, with the tool's default state probabilities and without parasitics. On the base's final database of release 2.0, whose counts by threshold equal those of the stage-by-stage build at 45b3bcf, it gave the following.

.. list-table:: Cells and leakage of the base by threshold (``make leakage-vt`` on ``build/flow/final/wbm.odb``)
   :header-rows: 1
   :widths: 22 12 12 16 16 22

   * - threshold
     - cells
     - share
     - leakage at TT (uW)
     - leakage at SS (uW)
     - per cell at SS (nW)
   * - RVT
     - 44,786
     - 84.45%
     - 6.51
     - 92.99
     - 2.08
   * - LVT
     - 7,924
     - 14.94%
     - 7.70
     - 74.64
     - 9.42
   * - SLVT
     - 324
     - 0.61%
     - 5.46
     - 32.91
     - 101.6
   * - standard cells
     - 53,034
     - 100%
     - 19.66
     - 200.54
     - 3.78
   * - macros
     - 11
     -
     - 1,417.90
     - 1,417.90
     -
   * - total
     -
     -
     - 1,437.56
     - 1,618.44
     -

Fill and tap cells (345,052 RVT, 53,756 LVT and 1,444 SLVT) have no Liberty model and count no leakage. The TT total agrees with the 1.44 mW of sign-off's power check, since the macros make up almost all of it. At SS the RVT and LVT cells leak 2.1 and 9.4 nW each, as in section Threshold voltages. The SLVT cells average 101.6 nW against 65 nW there, because 189 of them are the spare field's cells, several of them large buffers, which leak about 24 uW at SS (the design review's SR-4). The other 135 cells then average about 66 nW. The 25% limit is 13,258 of the 53,034 cells, so 12,934 more cells moved from RVT to SLVT would add about 12,934 x (65 - 2.1) nW = 0.81 mW at SS, half the base's 1.62 mW.

The grade's final database (second full run, scripts of 22b55ab, run record "1 GHz grade: trial and plan") gives the following with ``make GRADE=1g leakage-vt``. The grade has 809 more LVT cells and 586 more SLVT cells than the base, and its cells leak about half as much again at TT and a third more at SS. The macros' 1.42 mW still make up almost all of the block's leakage at TT.

.. list-table:: Cells and leakage by threshold, base against the grade
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - threshold
     - base, cells
     - grade, cells
     - grade, TT (uW)
     - grade, SS (uW)
   * - RVT
     - 44,786 (84.45%)
     - 43,924 (82.00%)
     - 6.51
     - 93.36
   * - LVT
     - 7,924 (14.94%)
     - 8,733 (16.30%)
     - 8.99
     - 87.12
   * - SLVT
     - 324 (0.61%)
     - 910 (1.70%)
     - 14.85
     - 89.64
   * - standard cells
     - 53,034
     - 53,567
     - 30.35
     - 270.12
   * - total with the macros
     -
     -
     - 1,448.25
     - 1,688.02

Power grid
----------

At 1 GHz the cells' switching and internal power rise with the clock, by 1.176 (from 1.176 to 1.000 ns), and so does the macros' Liberty power on the workload. The macros' figures for IR analysis become 1.77 mW per ``fakeram_256x64``, 2.95 mW per ``fakeram_256x128`` and 1.18 mW per two-port macro, and only the leakage (1.4 mW) stays as it is. The workload's 68.4 mW therefore becomes about 80.3 mW, 1.17 times as much, and every current in the grid grows in proportion. The base's worst drops would reach 23.5 mV (3.36%) on ``VDD`` and 23.8 mV (3.40%) on ``VSS``, over the 21.0 mV limit.

The grade keeps M9, the supply pins and the places of the M6 to M8 stacks as in the base. M9 and its pins are the block's face to the chip, and the stacks sit on M7 tracks that the bus does not own. We derive the other changes from the base's split (section Power grid, and the base's hand-off IR report for the layers of ``VSS``), scaled by 1.17.

* Macro entry. The analysis feeds each pin row at its middle. At the base's worst points one strap of the net crosses each row, 1.26 um from the middle for ``VDD`` at ``u_cpl_fifo_ram0`` and 0.98 um for ``VSS`` at ``u_cpl_fifo_ram1``. The grade gives every two-port macro M5 straps of its own in place of the core's, a pair of ``VSS`` and ``VDD`` centred on each half of its 8.36 um, so the M5 pitch of each net over it is 4.18 um. The two straps of a net lie 1.99 and 2.19 um either side of the row's middle, and the row's current divides between them as through 1.04 um of M4. Each crossing's two V4 cuts carry half the current. On ``VDD`` the M4 part falls from 5.5 to 4.6 mV and the V4 part from 5.1 to 2.5 mV, at the base's power. On ``VSS`` the M4 part grows from 3.6 to 3.8 mV, since its one strap lay nearer the middle, and the V4 part falls from 4.3 to 2.1 mV. This is less than the half estimated in section Power grid, because the row's middle was already near a strap.
* Straps. Each M5 strap over a two-port macro carries half the current of one before, so the M5 part and the M5 to M6 vias halve. The M6 to M8 stacks (3.4 mV on ``VDD``, 2.6 mV on ``VSS``) stay, since their places and current do not change.
* Mesh. The entry keeps about 8.3 mV on ``VDD`` at 1 GHz, over its base share of 7.0 mV, so we give it 8.4 mV (1.2%) and take the difference from the mesh. With the straps at their 5.6 mV share and 0.7 mV kept for spare cells and a metal-only ECO, the mesh may take 21.0 - 0.7 - 8.4 - 5.6 = 6.3 mV (0.9%). Under ``u_cpl_fifo_ram1`` it would take 8.8 mV, of which 8.2 mV in M8 and 0.6 mV in the M8 to M9 cuts. M8's drop is about inversely proportional to its width, and an M8 strap of 0.48 um holds four rows of cuts to M9 in place of two, which halves their part. The share therefore needs M8 of 0.288 x 8.2 / (6.3 - 0.3) = 0.39 um or more. The kit asks for 0.5 um of space beside M8 of 0.5 um or more, and the straps of a pair are 0.096 um apart, so M8 must stay below 0.5 um. We draw 0.48 um, the widest below that step, since M8 carries no signals. Each strap grows by 0.192 um away from its partner, so it still covers its M6 strap and every stack keeps its place.

.. list-table:: Derived split at the completion FIFO macros, mV (``VDD`` at ``u_cpl_fifo_ram0`` / ``VSS`` at ``u_cpl_fifo_ram1``)
   :header-rows: 1
   :widths: 26 13 13 30 13

   * - part of the grid
     - base drop
     - scaled drop at 1 GHz
     - change made
     - expected drop
   * - M8 and M9 mesh, M8 to M9 vias
     - 4.9 / 7.5
     - 5.8 / 8.8
     - M8 from 0.288 to 0.48 um, grown away from its partner, four rows of cuts to M9
     - 3.4 / 5.2
   * - M5 and M6 straps, vias from M5 to M8
     - 4.6 / 4.9
     - 5.4 / 5.8
     - a second M5 strap of each net across each two-port macro, 4.18 um pitch
     - 4.7 / 4.4
   * - macro pin rows on M4, M1 and M2 rails, vias below M5
     - 10.6 / 7.8
     - 12.4 / 9.2
     - as above
     - 8.3 / 7.0
   * - total
     - 20.1 / 20.3
     - 23.5 / 23.8
     -
     - 16.4 / 16.6

``flow/pdn.tcl`` draws these from two settings, ``grid_m8_width`` (0.288 um in the base, 0.48 um in the grade) and ``grid_two_port_m5_pitch`` (none in the base, 4.18 um in the grade), and the hand-off's IR analysis takes the macros' figures from ``ir_macro_power_mw``. With the base's settings the pdn stage gives the same database as before, byte for byte. The grade's grid differs from the base's only in M5 over and beside the two-port macros, in M8 and in the vias to both. Its M9, pins, M6, M7 pads, stacked vias and rails are the same shape for shape. At the completion FIFO macros the ``VDD`` straps end under an M6 strap that overhangs the macros' top edge. That crossing gets no via, since pdngen would put a partial array of single V5 cuts there, and each strap keeps its five crossings below it.

We measured the grid before any 1 GHz layout existed. The base's final routed database had its supply wiring replaced by the grade's grid, and the hand-off's IR analysis ran on it with the 1 GHz macro figures and the workload's activity with every time divided by 1.176, so that each pin toggles as often per cycle at 1.000 ns. The same analysis of the base's own database at the base's power gave the hand-off's 2.87% and 2.90% to the digit.

.. list-table:: Worst static drop at TT, estimate on the base's routed database, 80.4 mW
   :header-rows: 1
   :widths: 40 30 30

   * - grid
     - ``VDD``
     - ``VSS``
   * - base
     - 23.6 mV (3.37%)
     - 23.8 mV (3.40%)
   * - base with the second M5 straps only
     - 19.1 mV (2.73%)
     - 19.7 mV (2.81%)
   * - grade (second M5 straps and M8 at 0.48 um)
     - 17.5 mV (2.49%)
     - 17.8 mV (2.54%)

.. list-table:: Split of the worst drop at 1 GHz, base grid and grade grid, mV
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - part of the grid
     - ``VDD`` base (``u_cpl_fifo_ram0``)
     - ``VDD`` grade (``u_cpl_fifo_ram1``)
     - ``VSS`` base (``u_cpl_fifo_ram1``)
     - ``VSS`` grade (``u_cpl_fifo_ram1``)
   * - M8 and M9 mesh, M8 to M9 vias
     - 5.8
     - 4.6
     - 8.8
     - 6.0
   * - M5 and M6 straps, vias from M5 to M8
     - 5.4
     - 3.8
     - 5.8
     - 4.2
   * - macro pin rows on M4, M1 and M2 rails, vias below M5
     - 12.4
     - 9.1
     - 9.2
     - 7.6
   * - total
     - 23.6
     - 17.5
     - 23.8
     - 17.8
   * - worst standard cell
     - 13.5 (1.93%)
     - 11.3 (1.62%)
     - 10.9 (1.56%)
     - 9.9 (1.42%)

The grade's grid leaves 3.2 mV (0.46%) on ``VSS`` and 3.5 mV (0.51%) on ``VDD``, both at ``u_cpl_fifo_ram1``. That is 1.1 mV (``VDD``) and 1.2 mV (``VSS``) above the derived totals. The M4 part for ``VSS`` is 4.8 mV against 4.5 mV derived, most likely because the two straps of a net do not share a row's current quite evenly, and M8 fell from 8.2 to 5.7 mV, less than in proportion to its width. M6 runs under M8 and is joined to it every 0.96 um, so the two share the current along the mesh and the split books it to whichever the steepest path follows. With the second M5 straps alone that path under ``u_cpl_fifo_ram1`` runs along M6 for 7.1 mV and along M8 for 1.2 mV. The totals do not depend on that booking.

The figures are an estimate. The cells are the base's, placed and routed for 850 MHz, with their activity scaled, and the grade's own cells, thresholds and clock tree may draw more. The signal wiring is the base's, so the new straps overlap M5 wires that the analysis of the supply nets does not see. The grade's sign-off reads the drop on its own database.

The new straps take M5 signal tracks over the two-port macros. A pair blocks about 10 of the 174 M5 tracks across a macro, 0.48 um with the 0.072 um that the kit asks beside wide metal. The grade has two pairs over each of the four macros, where the base had one or two, so about 20 fewer M5 tracks cross the four in all. The grade's global route shows whether that costs routing there.

Compact outline
===============

The compact outline ``wbm_compact`` is the base at 850 MHz on a smaller die, for a chip floorplan that gives the block less room. It places and routes the base's synthesized netlist, so its RTL, clocks, modes, ports, port budgets, macros, spare cells and scan chains are the base's. ``make GRADE=compact`` builds it in ``build/flow_compact`` from ``flow/settings_compact.tcl``, which reads the base's settings and changes the outline, the places of the south macros, the straps over the two-port macros, the placement density, the repair of late port registers and the spare grid.

Outline
-------

The rules are the base's: a rectangle at 1.4:1 with its wide edges north and south, every interface on its base edge and in its base order, and 2.16 um margins. The macros and synthesized cells take 8,754.6 + 6,290.5 = 15,045.1 um2, so the core at 65% is 23,146 um2. At 1.4:1 that is 180.02 x 128.59 um, which we round to 3,334 sites by 476 rows, 180.036 x 128.520 um (65.0%, 1.401:1). The die is 184.356 x 132.840 um, or 24,490 um2, 22.6% less than the base's 31,639 um2. One more row would give 24,540 um2, over the limit of 24,500 um2, so the outline has no room to grow.

The floorplan stage counts the synthesized netlist at 6,318.4 um2 of cells (65.1% with the macros). Once placed, with scan flops, taps, spare cells and port buffers, the same core is 69.5% full against the base's 53.8%. The floorplan check therefore takes its targets from the configuration's settings: 64% to 66% of the core for the synthesized cells and macros at the floorplan, and at most 72% once placed.

Macros
------

The macros keep their regions, orientations and pairs (section Floorplan). The core height falls from 146.61 to 128.52 um, so the descriptor pairs, 84 um tall, take two thirds of the east side and leave about 40 um below them for the drain logic and its 110 pins. The band between the south context macros and the bitmap macro, where the gate's array sits, is 44.4 um tall.

.. list-table:: Macro places (lower-left corner, um)
   :header-rows: 1
   :widths: 30 30 20 20

   * - macro
     - base
     - compact
     - orientation
   * - ``u_cmd_ctx_ram``
     - 30.942, 2.160
     - 9.342, 2.160
     - R0
   * - ``u_free_ram0``, ``u_free_ram1``
     - 55.674, 2.160
     - 34.074, 2.160
     - R0, MY
   * - ``u_cpl_ctx_ram``
     - 88.398, 2.160
     - 66.798, 2.160
     - R0
   * - ``u_cpl_fifo_ram0``, ``u_cpl_fifo_ram1``
     - 113.130, 2.160
     - 91.530, 2.160
     - R0, MY
   * - ``u_bitmap_ram``
     - 91.908, 105.840
     - 66.636, 88.560
     - R0
   * - ``u_desc_ram0`` to ``u_desc_ram3``
     - from 116.640, 62.640
     - from 91.368, 45.360
     - R0, MY, R0, MY

The M9 straps count from the core's west edge (``VSS`` at x = 6.76 um and ``VDD`` at 12.16 um on the die, then every 21.6 um), while the base places its south macros at fractions of the core width. At the base's fractions the completion FIFO pair would start at 102.5 um, 10.6 um off its base place against the straps. In the base the ``VSS`` strap and the edge of a ``VDD`` strap lie over ``u_cpl_fifo_ram0``, and there it would have none. Each two-port pair therefore stays exactly one M9 period (21.6 um) west of its base place, and its context macro moves with it. The free-slot pair then starts 31.9 um from the core's west edge, and the command context stands 7.2 um from it, its pins facing the admission logic at the west edge.

Pins
----

The pin regions follow the base's rules (section Pins) on the smaller die. On the west edge the command pins take 5.3 to 58.5 um, the clock, reset and test controls 62.4 to 70.4 um, and the write data 74.4 to 127.5 um. On the north edge the AW and W pins take 5.5 to 52.6 um, 47.1 um for 324 pins at two M5 tracks each (31.1 um), and the B pins 54.6 to 64.6 um. On the south edge the completions start 2 um east of the completion FIFO, at 110.3 um, followed by the register port and the scan ports. On the east edge the drain pins take 5.3 to 41.4 um, 36.1 um for 110 pins at two M4 tracks each (31.7 um).

The top's bus keeps every third M7 track over the block, 961 tracks on the narrower die.

Power grid
----------

The grid keeps the base's rails, the M5 and M6 straps at 5.4 um, the M8 straps at 10.8 um and the M9 straps and supply pins at 21.6 um, so the chip's mesh lands on the same pattern. It takes the grade's two M5 straps of each net over each two-port macro (4.18 um pitch of a net, section 1 GHz grade, Power grid), since the base's worst drop lies at the completion FIFO's entry and does not shrink with the die. With the pairs on their base places against the M9 straps, the grid at global route drops 17.2 mV (``VDD``) and 18.1 mV (``VSS``) at the completion FIFO macros on OpenSTA's default activity, against 20.6 and 21.1 mV for the base's grid on the same measure. M8 therefore keeps the base's 0.288 um.

Placement and routing
---------------------

With the one-site padding and the pins' share, the cells need 73% of the free rows, and the placer falls back to uniform density below that. The compact outline places at a density of 0.74. The layers, the router's layer adjustments and the halos are the base's. At global route the trial used 59% of M2, 52% of M3, 40% of M4, 17% of M5 and 26% of M6 with no overflow, and the busiest 10 um squares lie along the write-data pins, over the gate's array and above the completion FIFO (run record Compact outline: trial at global route).

Clock tree and spare cells
--------------------------

The registers on port paths must lie within 58.8 ps of the mean arrival at SS, as in the base. In the trial the latest port register set the window, so the compact outline moves port registers more than 30 ps late up one level of the tree, as the 1 GHz grade does. On the smaller die the AW buffer's entries hang on gated branches close to the clock pin, and in the first full run one clock buffer each still left them up to 83.0 ps early after extraction. A port register that stays more than 30 ps early therefore takes further buffers in series, measured again after each, up to four (``port_early_rounds``). The grade's clock-gate placement was not taken, since the trial's gate enables had the base's slack.

Spare cells keep the base's kinds. The 43 general clusters lie on a grid of 14.9 um by 16.2 um, which places the base's count outside the macro halos of the smaller core (a single pitch gives 42 or 44). The flush priority's field follows the placed cells of its 52 sites, as in the base.

Model checking
==============

The ordering rules were model-checked in Murphi before the gate and landing RTL was written (``make model``, outside CI). Both models run at the smallest sizes at which requests collide.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - messages (``model/murphi/wbm_messages.m``)
     - 2 tags, 1 flush entry, 1 namespace, 1 or 2 chunks, 3 slots, limit 3
     - 225,672
     - 7 s
   * - landing pipeline (``model/murphi/wbm_landing.m``)
     - 3 tags, 1 flush entry, 1 namespace, 1 or 2 chunks, 3 slots, a clear queue of 1 with a wait of 2 cycles
     - 704,710
     - 48 s
   * - landing pipeline, flush accounting (the same file, resized by ``make model``)
     - 2 tags, 2 flush entries, 2 namespaces, 1 or 2 chunks, 3 slots
     - 636,908
     - 37 s

The message model holds commands, chunks, bursts, responses, descriptors, program-done and completions, and treats any message that a state does not expect as an error. It checks that no completion leaves before its data is safe, that no entry is granted twice, that no slot is freed twice or while live, that the committed count never passes the limit, and that no state is a trap. The landing model runs the landing pipeline cycle by cycle with the bitmap's single port, its forwarding, the per-namespace counters and the flush counts. It checks that a flush's count reaches zero exactly when every earlier write of its namespace has landed, and that the landed flag and the bitmap word never lose an update. The landing model also checks that no landing reads a bitmap word whose clear is still queued, and that the clear queue never overflows. The message model is also built with three planted faults and the landing model with six, and ``make model`` requires each of them to fail an assertion, an invariant or a liveness property. The times are at two threads.

The models settled these rules, which the sections above use:

* ``HOLDUP_LIMIT`` lies between 64 and 1,024. Above the slot count a chunk can start with the free-slot FIFO empty.
* Program-done takes the FUA bit from the descriptor, because a plain write's tag can be reused while its slots still wait for NAND.
* An error response counts a FUA write down. Without that, the write never completes.
* Flush sequence numbers count modulo twice the flush entries (5 bits for 16), a flush counts as later when it lies 1 to 16 ahead, and a landing decrements only a flush whose count is not zero.
* A flush admitted in the cycle in which a write of its namespace lands loads its count after that landing's decrement.
* The write-back of the merge goes first on the macro port, then a landing read, then the admission clear. A clear that has waited 8 cycles at the head of its queue goes ahead of the landing reads, though still after a write-back. Without that, landings of other writes can hold a clear until its own write's first landing has read the old word. Admission keeps the queue of 8 from overflowing through ``cmd_ready``. A landing of the same tag as the youngest event in flight takes that event's merged word and needs no read, so it issues even when the port is taken, and only the last of such a run writes back.

.. list-table:: Counterexamples of the planted faults, and the runs that cover them
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - failing sequence
     - covered by
   * - M1
     - a plain write's tag is reused by a FUA write while the old slot's program-done is still due, and that program-done counts the new write down
     - ``test=fua``: six tags, each reused by a FUA write while the old plain write's program-done is held back, with and without an error response
   * - M2
     - a FUA write with an error response never completes
     - ``test=fua``
   * - M3
     - a limit above the slot count lets a chunk start with no free slot
     - ``test=registers`` (a write of 1,025 is ignored)
   * - L1
     - two responses of one write in consecutive cycles lose a chunk bit
     - every run, since the DRAM model returns responses in any order and delay
   * - L2
     - a flush admitted in the cycle of a landing waits forever
     - ``test=flush`` (48 flushes admitted around a landing)
   * - L3
     - a flush with count zero is decremented below zero by a later write
     - ``test=flush``: 16 flushes of the namespace are admitted after the waiting flush and 15 complete ahead of it, the most that the rotating grant allows, before a later write lands
   * - L4
     - sequence numbers modulo 3 let a later write decrement an earlier flush
     - ``test=flush`` (14 flushes of one namespace behind a stalled write)
   * - L5
     - a follower that merges over the macro's word instead of the forward register loses the first of two responses of one write in consecutive cycles
     - ``test=latency``, back-to-back cases, and ``test=ooo``, ``test=backpressure`` and ``test=errors``, which fail on it
   * - L6
     - a merge that skips its write-back whenever the data stage is full loses the first of two landings of different writes back to back
     - ``test=ooo``, ``test=backpressure`` and ``test=errors``, which fail on it
   * - L7
     - a clear that never becomes urgent is held off by two other writes' landings until its own write's first landing has read the old word
     - ``test=backpressure``: with the urgent clear taken out, its landing windows hold ``cmd_ready`` low for 483 cycles against the interface's 14

The message model leaves out cycle timing, the beats within a chunk, the order of the free-slot FIFO, the drain queue, the rotating grant, dropped commands, the register port and resets. The landing model holds at most two chunks a write, so a run of followers has one follower, and it takes namespaces as a symmetric set. Three tags with two flush entries run past five minutes, so the port order, the clear queue and the admission limit are checked at three tags and the flush accounting at two. Its clear queue holds one clear with a wait of 2 cycles, and a write's first descriptor comes at least 2 cycles after its admission, which puts the first landing read one cycle past the clear's bound of 5 cycles. At these sizes the design passes even without that delay, so the planted fault that never makes a clear urgent is what shows the check at work. The model leaves out error responses, program-done and the drain, the hold-up limit and the other conditions of ``cmd_ready``, the admission of flushes through stages A and B, the four descriptor banks, the completion path after the grant, and two outside events in one cycle.

Reference model
===============

``model/wbm_model.py`` holds the block's behaviour at transaction level, and ``model/check_log.py`` checks a testbench log (the ``LOG`` lines of a ``+log`` run) against it and exits nonzero on any violation. Because a log comes from a real run, the checker judges legality and not one fixed order: every event must be allowed at its time, every obligation must be met by the end of the log, and the latency bound is applied where the log shows no contention.

It checks the tag, opcode and hold-up rules at each admission, the free slot and address of each burst, the order and length of bursts, each response against an open burst, each descriptor's fields and CRC and the landing order of descriptors, each program-done against a sent descriptor, each completion's eligibility, fields and status, one completion for each admitted command, and the register values. A completion counts as uncontended when every earlier completion had left by the time it became eligible, and its latency is taken from that time.

The checker allows for what the log cannot show:

* Register accesses act somewhere in the 200 ``core_clk`` cycles before their ``LOG`` line (20 ``reg_clk`` cycles), and counters follow their port event within 16 cycles, so a register read is checked against the range of values it could have sampled.
* A new ``DRAM_BASE`` may be missed by bursts already in ingress, so a burst may carry any base in effect in the 300 cycles before its address.
* ``ERR_DATA`` is checked from below only, because a misplaced ``wdat_last`` counts in it and is not in the log.
* Events of one cycle are taken in a fixed order: commands first, then data, bursts, responses, descriptors, program-done and completions. A command never benefits from a response in its own cycle, because ``cmd_ready`` is a flop.

It does not check cycle timing inside the block, the choice among eligible entries, which free slot is taken, ``FLUSH_WAIT`` from below, the readiness of any port (ready and valid are not in the log), or a register write cut off by ``reg_rst_n``. Its own tests run hand-written logs from ``tests/cases/``, good ones and ones that must fail.
