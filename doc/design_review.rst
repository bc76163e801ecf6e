=============================
Bowerbird-WBM design review
=============================

The plan was reviewed before any design work by readers who had only the requirements and the plan. A second set of cases came later from a reading of the plan and the requirements alone. Each row gives the failing case, its severity, the fix that is now in the design and the run that covers it. Bench runs are named by their plusargs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A stream of flushes, each needing an admission write and a grant read of the single-port completion context, completes at one every two cycles.
     - serious
     - The 16 flush entries keep CID and SQID in flops, so the macro serves writes only.
     - ``test=workload``, flush-stream burst of ``completion_rate_permille``
   * - DR-2
     - With the hold-up limit at 64, data for a command still held by admission reads a stale context, takes an unreserved slot and never completes.
     - serious
     - The ``cmd_`` handshake is the admission. Data follows the handshake, and a chunk for an unknown tag is dropped and counted.
     - ``test=holdup``
   * - DR-3
     - A registered ready input repeats a W beat, a completion or a descriptor, or halves the rate.
     - serious
     - The four ready inputs reach only a two-entry output buffer at the pins.
     - ``test=backpressure``, ``beat_rate_permille`` of ``test=workload``
   * - DR-4
     - A handshake completes at the edge where a reset is applied, so the partner retires a transfer that the block drops.
     - serious
     - Every ready and valid output is gated by the asynchronously asserted reset synchroniser output.
     - ``test=core_reset``, ``test=reg_reset``, with the bench's assertion that no handshake completes in reset
   * - DR-5
     - A ``core_clk`` reset alone leaves the DRAM controller and NAND scheduler with stale beats, responses and program-done messages.
     - serious
     - A ``core_clk`` reset is a reset of the whole domain with its partners (integration notes, Resets).
     - ``test=core_reset``, which resets the partner models with the block
   * - DR-6
     - An AXI error response counts as landed and the write completes with success.
     - serious
     - An error marks the chunk, sets the error flag, frees the slot without draining it and counts a FUA write down.
     - ``test=errors``, ``test=fua``
   * - DR-7
     - The late change needs a wait count in every flush entry, beyond the ECO's gate budget.
     - serious
     - The base keeps a saturating wait count in each flush entry for ``FLUSH_WAIT``, and one gate delay of slack on the grant loop.
     - ``test=registers`` (``FLUSH_WAIT``). The ECO's gate count and bench come with the ECO.
   * - DR-8
     - A grant register in the restructured arbiter only delays ``cpl_valid`` by a cycle and breaks the trace comparison.
     - minor
     - The grant register is in the functional form too. The restructuring changes only logic within the cycle.
     - ``make trace`` over every bench run
   * - DR-9
     - Sizing from the synthesized cell count overshoots the placed size by the hold buffers, tree and repair.
     - minor
     - ``N_ENTRIES`` is set from a trial placement with repair.
     - sizing record in ``runs/``
   * - DR-10
     - The hold-up check counts reserved slots twice, so commands wait below the limit.
     - minor
     - One committed-slot counter.
     - ``test=holdup``, which fills exactly to the limit
   * - DR-11
     - A global flush sequence number wraps during a long stall, and a later flush then waits forever.
     - minor
     - Sequence numbers by namespace, too wide to wrap while a write is unlanded.
     - landing-pipeline model, ``test=flush``
   * - DR-12
     - A B response reads its descriptor before ingress has written it.
     - minor
     - Ingress writes have priority and finish no later than the WLAST handshake.
     - ``test=errors`` and every run, since the DRAM model may answer in the first cycle after WLAST

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With ``drn_ready`` held low, landed slots have nowhere to wait, so landing stalls and plain writes and flushes wait for NAND.
     - serious
     - Landed slots are linked in landing order through a next field in their descriptors, and the drain reads descriptors itself. Landing never waits for the drain.
     - ``test=backpressure`` (long ``drn_ready`` stalls), ``test=holdup`` (all 1,024 slots committed)
   * - R2-2
     - A ``core_clk`` reset after power-up discards landed slots that the host has seen completed.
     - serious
     - No design fix is possible without a record of dirty slots that survives reset. The integration notes allow the reset only once ``COMMITTED`` reads 0.
     - ``test=registers`` (``COMMITTED`` reads 0 when idle)
   * - R2-3
     - A FUA write with one error response never completes, because only program-done counts FUA slots down.
     - serious
     - Landing counts the FUA write down itself when it frees an errored slot.
     - ``test=fua``
   * - R2-4
     - ``cmd_ready`` falls a cycle too late, so a second command is taken without room.
     - serious
     - ``cmd_ready`` runs free only with room for two worst-case commands, and otherwise pulses once per checked command.
     - ``test=holdup`` (limit 1024 with 960 committed)
   * - R2-5
     - The register port acknowledges a read with reset data while the ``core_clk`` domain is in reset.
     - serious
     - The core reset enters ``reg_clk`` as a flag. While it is set the port ignores acknowledges, and the access is reissued after release.
     - ``test=core_reset``

Review of the ECO revision
==========================

The flush priority change was reviewed against the requirements, the specification's section Flush priority, the interface's section ECO revision and the three ECO patches. The cases were traced through the patched ``wbm_gate`` and both forms of ``wbm_grant_arb`` in simulation, with cycle e as the first cycle in which the flush is eligible. The fixes in this table are now in the patches, and the last two columns say what was done and which run covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - Writes at tags 0 to 69 are landed, the pointer stands at tag 0 and a flush in entry 176 becomes eligible in cycle e. The rotation grants tags 0 to 63 in cycles e to e+63, so the flush has waited 64 eligible cycles and its count reads 64 in cycle e+64. The rotation still grants write tag 64 in that cycle, and priority takes effect only in e+65. The requirement has flushes take every grant once a flush has waited 64 eligible cycles, so every episode that starts behind writes breaks it by one grant. The specification cannot accept that cycle on the customer's behalf.
     - serious
     - Writes are held by ``flush_hold``, the OR over the flush entries of eligible AND (count at 64 OR ``flush_priority``), and the flop is loaded with the same term. The gating stays on the write groups' any terms, the nets that the base keeps by name, so on the path from the flush entries' flops it adds two levels to the loop instead of one. The bench and the reference model dropped their allowance of one cycle. Timing has not been run.
     - ``test=flush``, backlog case (two flushes, each with more than 64 writes ahead of it in the rotation), and an assertion in ``wbm_gate`` in every run that no write is granted while ``flush_hold`` is true. It fails on the former patch. ``make eco-trace`` matches in all 13 runs.
   * - ECO-2
     - In the case of ECO-1 the flush is granted in e+65. In e+66 the flop is still set, no flush is eligible, five writes are eligible and nothing is granted. With exactly 64 writes ahead, the rotation grants the flush itself in e+64 at count 64, the flop is set anyway and e+65 gives no grant, so the episode costs a cycle without granting anything under priority. While a backlog of writes lasts, a flush that becomes eligible again in e+66 and repeats this loses one grant in 66 cycles (985 per 1,000). The requirement asks for one completion per cycle and does not ask for the idle cycle.
     - minor
     - Fixed with ECO-1. ``flush_hold`` is false once no flush is eligible, so the rotation grants in that cycle. The specification's rule for the last waiting flush and the interface's idle cycle are gone.
     - ``test=flush``, backlog case (a flush eligible again 66 cycles after the last, more than 64 writes waiting), and an assertion in ``wbm_gate`` in every run that every cycle with an eligible entry and grants enabled gives a grant. It fails on the former patch in the flush run, ahead of the priority cases.
   * - ECO-3
     - Tags 0 to 150 are granted, so the pointer stands after tag 150. Write tag 150 lands again, then tags 151 to 175 and 0 to 99, and they are granted until the completion FIFO fills with the pointer after tag 99. While the port is stopped a flush in entry 176 saturates and tags 0 to 99 land again. When grants resume, the flush is granted under priority, the pointer moves into the flush pool and the rotation starts again at tag 0. Tag 150 is granted after 225 grants outside priority, against the interface's bound of ``N_ENTRIES`` (192). The base grants it first after the stall. The bench's count of later entries that pass a write would fail this legal case.
     - minor
     - No RTL fix fits the budget. Keeping the write position across an episode needs another pointer of at least 8 flops, and holding the pointer still under priority would let low flush entries pass a high one without limit. The specification and the interface now state that each episode restarts the rotation at tag 0, that the bound of ``N_ENTRIES`` grants applies before the first episode and again after each one, and that a write's wait has no limit while flushes keep becoming eligible. The bench restarts a write's pass count when a flush that may have been granted under priority completes.
     - ``test=flush``, rotation restart case, and the bench's pass count in every run. The pointer stands above tag 150 when it lands, tags 0 to 149 land after it, and the tags freed before the flush's grant land again, so tag 150 completes after 235 grants outside priority (149 before the flush and 86 after it). The tags differ from the failing case because a tag whose completion waits in the stopped FIFO cannot land again. The case fails without the pass-count restart, at the 192nd pass. ``make eco-trace`` matches in all 13 runs.

Cases worked without a fault:

* A new flush that becomes eligible while priority holds, including one of another namespace, is granted under priority, as the requirement asks. A flush that becomes eligible in the cycle after the idle cycle finds the flop clear and takes its turn in the rotation. Among flushes under priority, an eligible flush waits for at most 15 other flush grants.
* Writes can wait for as long as flushes keep becoming eligible, which is what the requirement asks, and the specification says so in the rule for new flushes. There is no deadlock, because a flush becomes eligible on landing alone and never waits for a write's grant.
* The restructured arbiter and the plain form gave the same grant and index in every cycle of 2,000,000 random cycles, with dense and sparse eligible patterns, the pointer in a write group and in the flush group, wrap-around, the grant stopped, and priority set in about a third of the cycles.
* A ``core_clk`` reset clears the flop with the entries and wait counts at the first edge, and the pointer restarts at entry 0. A ``reg_clk`` reset reaches nothing in the grant path. ``FLUSH_WAIT`` counts at least one flush for each episode, since the flush that starts it stays at 64 until it is granted. ``ID`` stays at 0x57424D01 in both revisions, since the value is folded into the register read logic and has no net of its own to change on the routed database.
* Counted by hand, the patch needs one flop and about 60 gates: 16 AND and 5 OR gates for ``flush_overdue``, 5 for ``flush_waiting`` (none if the flush group's any term is reused), two for the flop's input and reset, 22 AND gates on the any terms, about three buffers for the fan-out of ``flush_priority``. The form of ECO-1 needs about 40. Both fit the budget of 150 gates and 4 flops. This assumes that the any terms survive synthesis as nets, which has not been checked on the routed database. Later checked: in the base's synthesized netlist each of the 24 any-term nets is driven by a cell of the any-term module, and the edit of the routed base adds 51 gates and one flop (run records ECO revision: flush priority on the base layout, and ECO revision: detailed routing on the routed database).

Review of the spare-cell and metal-only plan
============================================

The plan for spare cells and a metal-only form of the flush priority was reviewed against the requirements and the plan, with cases worked through on the release 1.1 design. Its faults and fixes are SP-1 to SP-5. The spare design as built was then reviewed again, with trial bindings on the placed and clock-tree databases of the first build with spares, which gave SR-1 to SR-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - Every spare dont_touch. The scan stitcher reconnects each flop's SI and the tree builder each flop's CLK, and both stop on a dont_touch flop (ODB-0370). The scan and tree stages remove every unloaded buffer, so spare buffers stop the stage or vanish. The functional ECO marks nets for rerouting by reconnecting their first pin, which can be a spare's tied input.
     - serious
     - Spare flops are not dont_touch and are added before stitching. The unloaded-buffer sweeps in ``flow/scan.tcl`` and ``flow/scan_order.tcl`` skip dont_touch cells. ``flow/eco.tcl`` never picks a dont_touch cell's pin to reconnect. Spares get their supplies before they become dont_touch, since ``global_connect`` skips dont_touch cells.
     - The floorplan check (``spares.kept``, ``spares.dont_touch``, ``spares.flops``, ``spares.supplies``) in CI, with planted faults in its self-test. The base and the functional ECO rebuilt with spares.
   * - SP-2
     - A metal-only patch made by synthesising the changed registers' cones rebuilds the whole arbiter (192 eligible flops, grant index, wait counts), as when 543 registers failed equivalence.
     - serious
     - The metal-only netlist is the functional ECO's own edit (``flow/eco_netlist.tcl``), each cell bound to the nearest free spare of its own cell by a fixed rule, written to ``eco_metal_spares.txt``.
     - ``equiv`` and ``rtl`` of the metal-only revision against the patched RTL.
   * - SP-3
     - The grant loop through fixed spares. The functional ECO's +45 ps needed SLVT gates placed at the flops and any-term cells. The same edit in LVT was 65 ps slower, and a 22 um shift of the terms cost 34 ps.
     - serious
     - The loop's spares are SLVT, of the edit's own cells, and sized from the edit's own places. A trial binding on the new base's databases before it was routed.
     - The trials in the run record of the base with spares, and the metal-only revision's sign-off with its loop slack in its record.
   * - SP-4
     - A used spare's output pin has no wiring in the base route, so untouched M1, V1 and M2 wiring may cover it, and a metal-only change has no new cells from which to find such nets.
     - serious
     - The stage reroutes every untouched net whose M1, V1 or M2 wiring lies over a used spare, with the nets whose pins changed.
     - Sign-off's routing check of the metal-only revision.
   * - SP-5
     - A 20 um grid alone is about 1.5% of the cells, and two of each of the change's cells within 15 um of its places needs about 50 more clusters.
     - minor
     - The field is sized from the edit's own places, one spare of its cell within 8 um of each place when the field is built. The total is counted in the specification.
     - The floorplan check's ``spares.count`` and ``spares.field``, and the outline goal.
   * - SR-1
     - The priority flop bound to a general-grid flop 13.7 um from its place drives its scan link and about 10 um of wire to the priority buffer, so its clock-to-output grows from 105.6 to 134.0 ps, and the loop path from it to ``u_gate.eligible[120]`` reads -10.9 ps after the tree, against +41.5 ps for the functional edit. A metal-only change cannot resize or swap the flop afterwards.
     - serious
     - A priority cluster (scan flop, AND2 and NAND2 in RVT) at the centre of the flush entries' flops, and the flop's place among the field's sites.
     - The trial on the rebuilt placed database (+23.2 ps through the spare masks against +26.8 ps for the functional edit) and the metal-only revision's sign-off.
   * - SR-2
     - The NAND2 that joins the two NOR2 outputs was left to the general grid. The grid's NAND2 lay about 24 um from the first NOR2, and that stub on the loop nets cost 11.7 ps. The AND2 bound 16.3 um from its place, beyond the reach, and nothing checked it.
     - moderate
     - The NAND2 and AND2 are in the priority cluster and among the field's sites, so the floorplan check holds them to 15 um.
     - ``spares.field`` (52 sites, 11.5 um at most).
   * - SR-3
     - The spares are checked only on the placed database, the metal-only stage had no distance limit, and the self-test planted no fault for ``spares.field`` or ``spares.flops``.
     - minor
     - The metal-only stage stops when a cell's spare lies beyond 15 um. The self-test moves the field's OR4 cells away and unties a spare flop.
     - ``check-floorplan-selftest`` in CI, and the binding table of the metal-only run.
   * - SR-4
     - "A spare draws only leakage" is wrong. The spare flops are clock sinks (about 50 uW at SS with default activity on the placed database), and the 189 SLVT spares leak about 24 uW at SS there, 14% of the standard cells' leakage.
     - minor
     - The specification states both and counts them against the hold-up energy. The field is not cut further, since the loop's spares must be of its own cells within reach.
     - Sign-off's power check of the base with spares.
   * - SR-5
     - The specification gave chain lengths and threshold counts from before the spares, described only the functional ECO, and had no section on the metal-only revision.
     - minor
     - The figures were renewed from the build with spares, and the section Flush priority describes the metal-only revision.
     - This document set at the release commit.

The metal-only revision's first sign-offs found one more fault, in the stage rather than in the plan. The stage compared each untouched net's wire after the route with its own through ``dbWirePathItr``, which returns no patches. A patch that the router had added to ``net4319`` therefore went unseen, and it lay 40 nm from the line end of ``net4630``, which sign-off's routing check marked four times. The stage now gives every untouched net its own wire back. Sign-off's routing check of the metal-only revision covers it (run record "Metal-only ECO: the flush priority on the spares", section "The markers' cause").

Review of the 1 GHz grade plan
==============================

The plan for the 1 GHz grade ``wbm_1g`` was reviewed against the requirements, the plan, the grade's limits and the built 850 MHz design, with cases worked through on that design. Its faults are G-1 to G-5. The grade's sign-off passed on its second full run, and the release run of release 3.0 signed off all four configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The clock changes cannot give the time counted on them. At 1 GHz every register-to-register path loses 176 ps, so the worst paths (the admission gate's enable at +29.8 ps, a descriptor RAM input at +34.0 ps, ``u_land.data_nsid[0]`` at +39.2 ps) need about 140 ps and the grant loop about 100 ps. The 5% derate acts only below the point where launch and capture part, so 150 ps less insertion saves about 15 ps. The delay buffers on the ungated branch are also the repeaters over the 105 um from the west-edge pin, and the admission gate's flops lie at both ends of the die, so that gate cannot stand beside all of them.
     - serious
     - A placed and clocked trial at 1 GHz came first and gave the gain needed by each kind of path. Repair after the tree brought every kind to within 1.4 ps of met with 1.4% SLVT cells, so thresholds are left to repair. Clock gates are cloned per group of flops within 60 um, and the delay buffers stay where the tree builder puts them.
     - Run record "1 GHz grade: trial and plan" (``runs/grade-1g.rst``), which holds the trial and the plan.
   * - G-2
     - The port registers must lie within 50 ps of the mean arrival at 1 GHz, and every tree built for the base was wider (64.5 to 52.8 ps). The tree's repair only delayed registers that were early by a fixed 30 ps, and dropping the delay chain would remove what balanced the ungated flops, the port registers among them.
     - serious
     - Late port registers move up the tree behind a buffer of their own and early ones get a clock buffer, both at 30 ps from the mean, derived from a 45 ps window (``flow/settings_1g.tcl``). The project's own port-skew check holds the repaired tree to 45 ps, and the grade's global route waits for it. On the grade's placement the port registers came to 28.9 ps before the route.
     - The own port-skew check on the grade's repaired tree before its global route, and sign-off's clocks check in the sign-off of ``wbm_1g``, which failed clock slew at TT on the first full run and passed on the second, with the port registers 32.9 ps from the mean at SS (``runs/grade-1g.rst``).
   * - G-3
     - The grid's extra current lands where straps do not help. At the completion FIFO macros the ``VDD`` drop of 20.07 mV becomes about 23.5 mV, of which the macro entry (M4 pin row and V4 cuts) is 12.4 mV and the M8 mesh 4.7 mV. Wider M5 and M6 gain about 1.4 mV, and a wider M9 changes the supply pins and the block's face to the chip.
     - serious
     - M9, the supply pins and the places of the M7 via stacks stay as in the base. Each two-port macro gets a second M5 strap of each net across it (4.18 um pitch there), and M8 grows from 0.288 to 0.48 um, both from a split derived before the measurement.
     - The specification's section 1 GHz grade, Power grid, whose estimate on the base's routed database gives 2.49% on ``VDD`` and 2.54% on ``VSS``, and sign-off's ir check in the sign-off of ``wbm_1g``, 2.49% on ``VDD`` and 2.54% on ``VSS`` (``runs/grade-1g.rst``).
   * - G-4
     - The grade's period does not reach sign-off. ``signoff`` reads no make variable, so the SDC falls back to 1,176 ps, above the limit of 1.000 ns. With the base's design file the bench and workload run at 1.176 ns while the SDC says 1.000 ns, which fails the power check's period match. A first run also fails ``record``, as the metal-only revision's did. Budgets computed from shares round below the limits (544.2 against 545 ps).
     - serious
     - ``signoff/wbm_1g.toml`` gives each mode ``WBM_PERIOD_PS = 1000`` and names the grade's own design file (``designs/wbm_1g.json``), whose bench takes its period as a plusarg and runs at 1.000 ns. The SDC types in each grade's budgets and bounds the crossings to one period. A ``[frozen]`` table holds the outline, pins, pin order and ports to the base's final database. The grade's first sign-off is to run with ``--record`` (``make signoff-1g SIGNOFF_FLAGS=--record``), so that its rows join ``runs/signoff.csv``.
     - ``signoff/wbm_1g.toml`` and the grade's first passing sign-off, run with ``--record`` (``SIGNOFF PASS wbm_1g: 29 passed``, ``runs/grade-1g.rst``). Its first full run's power and IR checks did not run, because the configuration named the workload without the grade's period, and now it names ``test=workload,period_ns=1.000``.
   * - G-5
     - One ``make signoff`` builds four configurations. The grade is a second build from the RTL, about 90 to 105 minutes with a detailed route of 59 minutes and up to 22 GB, and its trial binding adds an ECO route. Run after the rest, the release run grows from 197 to about 310 minutes. Two detailed routes side by side need about 44 GB of the machine's 48 GB, which paused a route in release 1.1.
     - minor
     - No two detailed routes run at once. ``make signoff`` runs ``signoff-1g`` after the ECO routes, and the release run is planned at about five hours.
     - The release run of release 3.0, one ``make signoff`` from a clean clone of 4f998bf (run record Releases of wbm, section Release 3.0): 5 h 1 min, with the grade's detailed route from 14:06 to 15:08, after the metal-only stage, and no two of its own detailed routes at once. A trial binding run beside it overlapped its base's route for 16 minutes, at 37.7 GB for the two when read.

Review of the compact outline plan
==================================

The plan for the compact outline ``wbm_compact`` was reviewed against the requirements, the whole plan and the built design, with its budgets recomputed. The pin counts against the shorter edges, the 960 reserved M7 tracks, the 58.8 ps port-register window, the macros' fit and the room for hold buffers held. Its faults are C-1 to C-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The outline fails the floorplan check and cannot grow. The 65% counts synthesized cells, while the check reads the placed database with scan flops (about +700 um2), taps, spares and port buffers, about 69.9% against its fixed ceiling of 65%, and its utilization setting allows only 45% to 55%. One more row makes the die 24,540 um2, over the limit of 24,500 um2.
     - major
     - The check takes its targets from the configuration's settings: 64% to 66% of the core for the synthesized cells and macros at the floorplan (from the floorplan stage's report), and a ceiling on the placed figure (72% for the compact outline, 65% for the base and the grade). The specification states that the outline has no room to grow.
     - The floorplan check on the compact outline's placement, in CI and in its sign-off runs (run record Compact outline: full runs and sign-off): 65.1% at the floorplan and 69.5% placed, with the check's bad-settings test now also refusing an outline whose floorplan utilization misses the setting.
   * - C-2
     - The base's placement density cannot be kept. The cells at global placement need about 0.67 of the free rows against the base's 0.50, and the placer falls back to uniform density with only a warning.
     - major
     - The compact outline's own density near 0.70, with the layers, padding and halos as the levers.
     - The trial at global route (run record Compact outline: trial at global route). The placer refused 0.70 and fell back to uniform 0.73, since the pins' share and the spare and port cells had been left out of the estimate, so the outline places at 0.74. Global route had no overflow with the base's layers and halos.
   * - C-3
     - The release run's five and a half hours rest on an unmeasured route, and five builds at 7 threads each would oversubscribe 15 cores.
     - major
     - At most two builds side by side, every route under one lock, and the run planned from the trial's measured route time. If five configurations do not fit, separate clean runs of the same commit.
     - Not yet. ``make signoff`` runs two lanes under the route lock, and the compact outline's detailed route took 65 min in its first full run (the base's 50 min on the same machine). The release run of release 4.0 has not been run.
   * - C-4
     - The completion FIFO macros lose the M9 straps of their own nets, because the M9 pattern counts from the core's west edge while the macros are placed at fractions of the core width. The trial as planned reads no IR.
     - major
     - Each two-port pair is placed one M9 period west of its base place, so the straps over it are the base's, with the grade's two M5 straps of each net over each two-port macro. M8 takes 0.48 um only if the drop calls for it. The trial reads static IR on its grid.
     - The trial's grid IR reading (17.2 and 18.1 mV at the completion FIFO macros against the base's 20.6 and 21.1 mV on the same measure) and sign-off's ir check on the compact outline's first full run, 2.38% on ``VDD`` and 2.47% on ``VSS``, with M8 at the base's 0.288 um.

Faults of the released RTL
==========================

Three faults were found in the RTL of every released configuration after release 3.0, from the interface and the requirements with cases worked through the RTL. Their mends were checked with the landing model and the bench runs below, and each landing change was traced through the landing model with a planted fault of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A lone write of 16 chunks whose DRAM controller holds the responses and returns them one a cycle completes 24 cycles after the last B handshake, against 12. The single-port bitmap macro took one landing every two cycles, and flush counts and error responses waited the same way.
     - serious
     - A landing of the same tag as the youngest event in flight merges into that event's word from the forward register without a read, and only the last of such a run writes back, so one write's responses land one a cycle.
     - ``test=latency``, back-to-back cases of 2 to 64 chunks with errors and flushes among them: 12 cycles at worst over seeds 1 to 40, 24 to 25 on the release RTL.
   * - R-2
     - A core reset asserted in the sampling window of the ``reg_clk`` edge that takes a read's acknowledge can leave ``csr_ack`` high with a ``csr_rdata`` that no access returned, because the reset flag, asserted asynchronously, was a term of the next state of 34 ``reg_clk`` flops.
     - serious
     - The flag reaches the ``reg_clk`` state only through a two-flop synchroniser, and holds ``csr_ack`` low directly, as does its synchronised copy, because a reset shorter than two ``reg_clk`` cycles would otherwise let an acknowledge taken during it through.
     - ``own_reset_flag`` on the placed and final databases (34 flops on the release netlist, none now), and the pending-access sweep of ``test=core_reset`` (also run alone as ``test=pending_access``), which found the short-reset case in the first form of the fix.
   * - R-3
     - A lone write whose last response is taken in the second cycle of a run of 16 write commands taken one a cycle completes 24 cycles after that response, and 136 cycles in a run of 128. Admission's clear of a new bitmap word took the macro port ahead of a landing read, so every command taken while the landing waited added a cycle, and flush counts and error responses waited the same way.
     - serious
     - A landing read goes ahead of the clears, which wait in a queue of 8. A clear that has waited 8 cycles at the head goes first, so it is done before its own write's first landing, and ``cmd_ready`` keeps the queue from overflowing, low for at most 14 cycles at a time.
     - ``test=latency``, a lone write of 1 to 8 chunks whose last response is taken at the start or in the middle of a run of 1 to 128 commands: 12 cycles at worst, 137 on the RTL of 7ae9ce9. ``test=backpressure``, landings of different writes back to back while commands are offered every cycle: ``cmd_ready`` low for at most 10 cycles.

The mend of R-3 was then reviewed against the requirements, the specification's section Latency and the interface's sections Command and Completion, with cases traced through the RTL and run in a bench of the reviewer's own. It found one fault, in the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-4
     - Three 2-chunk writes get one response each, 20 cycles apart, during a run of 128 commands offered every cycle, with no grant, few committed slots and no flush. ``cmd_ready`` falls in cycles 54 and 56 of the run, although the port was busy in only 6 of those cycles. The interface said that it falls only while landings keep the port busy. In such a run one clear enters every cycle and at most one leaves, so every cycle that a landing takes the port leaves one more clear queued until the run pauses.
     - minor
     - The interface now states the rule: the clears would overfill their queue of eight, counted with the writes in admission's two stages and a handshake in the current cycle, and a few landings of any writes during a run of commands one a cycle lower ``cmd_ready``. The bound of 14 cycles at a time stands. Traced, a low stretch starts only in a cycle after one in which no clear went, so the head has waited since then, and the true bound is 10.
     - ``test=backpressure``, landing windows: 10 cycles at the longest. The bench does not check the 10.

Cases worked without a fault, in the reviewer's bench unless a trace is named:

* A lone write of 1 or 4 chunks, its responses 1 to 3 cycles apart, with its last response at many points of runs of 1 to 128 commands, took 10 cycles at worst over 496 cases (137 on the RTL of 7ae9ce9, 469 cases over 12).
* Responses of four other writes in rotation ending 25 to 33 cycles before the lone write's last response, with a run of 100 commands from 60 cycles before to 40 after them, took 11 cycles at worst over 3,252 cases. The other writes' last port cycle came at most 22 cycles after their last response, against the lone write's read 28 cycles after, urgent clears included.
* A flush behind a FUA write held at program-done, and an error response as the last, took 11 cycles at worst over 612 cases each.
* A landing waited for admission one cycle at most in every run. One write's landings take the port for two cycles in a row at most (traced). A clear went within 11 cycles at the head (traced, at most 10 seen) and within 69 cycles of its admission at worst, against the bound of 88, and 126 cycles ahead of its write's first landing read at the closest. The queue never held more than 8, and with the admission limit at 8 the overflow assertion fires, so the margin is exact.
* ``cmd_ready`` fell for one cycle at most after a lone grant that met a context write.
