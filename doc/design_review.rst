Camaqua-DXU design review
=========================

The plan was reviewed twice from the requirements and the plan alone, a later change to the issue lanes was reviewed the same way from the specification and the RTL, release 1.1's counter rule from the interface document and its patch, and the plan and the changed documents of release 1.2 from themselves alone. Each review worked concrete cases through the design step by step. Every row below gives the failing case, its severity, the fix now in the specification (Camaqua-DXU specification and Camaqua-DXU interface), and the bench run or script that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With one issue lane, thread 1 cannot send an MP or DP in a cycle in which thread 0 sends an add, so the virus cannot offer an add every cycle.
     - serious
     - One issue lane and queue per thread. Each long operation still takes one read and one write slot from the adds.
     - ``virus`` (add acceptance rate, cycles without a bank read or a result write), ``add_stream``
   * - 2
     - Back-to-back results with ``stq_ready`` high. A registered ``stq_ready`` moves one beat every two cycles, and the result buffer fills after about 128 adds.
     - serious
     - ``stq_ready`` loads the output register and a two-entry skid buffer directly. The bank read runs ahead on the skid buffer's registered count.
     - ``store`` (``stq_ready`` held high and random), ``add_stream``
   * - 3
     - A loop leaves a slot valid, the slot is refilled for a new instruction, and that instruction is selected before the fill arrives, so it reads the old operand.
     - serious
     - A half is refilled only after the instruction that released it has completed. RELEASE frees halves without reading. A fill to a valid half is written and counted in ``ERR_FILL``.
     - ``slots`` (reuse after a loop, fill to a valid half read back from ``ERR_FILL``)
   * - 4
     - A DP's finish cycle depends on its data, so it cannot book the write slot five cycles ahead, and its late write meets an add in the write stage.
     - moderate
     - DP holds its result and books a gap when done. MP books ahead and wins a tie. The DP bound of 330 cycles counts the wait.
     - ``long_tie`` (MP and DP finishing together under an add stream), ``mul_div``
   * - 5
     - An MBIST start under traffic switches the bank multiplexers under live data and clears valid bits that queued instructions wait for.
     - serious
     - The start stays pending until the queues, the pipeline, both units and the drain are empty. Valid bits are cleared at the end of the run.
     - ``mbist`` (start under traffic, every earlier result checked)
   * - 6
     - ZAP with a text operand 1 raised a data exception, and MP without enough leading zeros wrote a truncated product with overflow.
     - serious
     - Checks follow each opcode. ZAP checks operand 2 only. The MP leading-zero rule is a data exception, MP and DP length errors are specification exceptions, and only AP, SP, ZAP and CP set the condition code.
     - ``exceptions``
   * - 7
     - ``rst_n`` falls mid-cycle with both handshakes high. Registered ready outputs stay high until the next edge, so one issue and one fill are taken and dropped.
     - moderate
     - The synchronizer output, asserted asynchronously, forces every ready and valid output low at once, under the one-period bound.
     - ``resets``
   * - 8
     - Thread 1 releases a slot ahead of a thread 0 AP that reads it and waits behind a busy DP, so the AP waits forever.
     - moderate
     - A half is released only when no other issued, uncompleted instruction reads it. The bench keeps this rule as the issue unit.
     - ``slots`` (release across threads)
   * - 9
     - ``scan_en`` held at 1 in shift leaves the ``scan_en`` net and capture untimed, and gated flops see no clock in timing, so they miss shift hold repair.
     - moderate
     - ``scan_en`` is left free in the shift mode and in the flow's SDC.
     - sign-off timing in shift, scan shift simulation
   * - 10
     - ``scan_in[7]`` and ``scan_out[7]`` were budgeted on ``clk`` while chain 7 runs on ``cfg_clk``, which made them crossings.
     - moderate
     - Both are timed against ``cfg_clk`` in shift.
     - sign-off timing in shift
   * - 11
     - The kit's SRAM Liberty charges about 4.7 mW per macro at 850 MHz and sign-off adds 3 mW, so each macro counts 7.7 mW.
     - serious
     - Sign-off reads a copy of that Liberty without internal and leakage power and with its timing unchanged, so each macro counts 3 mW.
     - sign-off power (every macro at 3 mW), sign-off ir
   * - 12
     - ``cfg_*`` inputs that arrive 4 ns after ``cfg_clk`` and are captured in the core domain miss the 1.176 ns crossing bound by about 2.9 ns.
     - moderate
     - Every ``cfg_*`` input is captured, and every ``cfg_*`` output driven, by ``cfg_clk`` flops. Crossings run flop to flop.
     - sign-off timing and crossings, ``registers``
   * - 13
     - With the bump grid at the southwest corner plus 25 um, the east VSS bump at x = 175 um lies over the L only from W = 183 um. At the planned 179 um VSS has two bumps, both in the west half.
     - moderate
     - The bump list per rail is derived from the outline at the first synthesis and checked at RTL freeze. The grid origin moved as in second-review case 5.
     - the first IR map, sign-off ir

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An AP waits at its queue head for an operand 2 fill when MBIST is started. ``fil_ready`` falls, so the fill never arrives, the queue never empties and the run never starts.
     - serious
     - A pending start drops only ``iss_ready`` and keeps taking fills until both issue queues are empty. Then ``fil_ready`` falls, the last fill is written and the drain completes.
     - ``mbist`` (start with a queued instruction still waiting for its fill)
   * - 2
     - With ``stq_ready`` low, the issue unit reuses a result slot at completion. The second result overwrites the undrained first one, and the slot drains twice.
     - serious
     - A result slot stays allocated until its store beat transfer, or until completion when nothing is written. The issue unit tracks this.
     - ``store`` (long store stall with all 64 result slots waiting)
   * - 3
     - A DP with a zero divisor or quotient overflow writes its result slot with undefined data and sends a store beat, because only data and specification exceptions were said to suppress the write.
     - serious
     - A divide exception suppresses the result write and the store beat.
     - ``exceptions`` (no store transfer after divide by zero or quotient overflow)
   * - 4
     - Two operands share one slot, one in each half. A read of one with ``rel1`` set clears the whole slot, and a later reader of the other waits forever. Read the other way, whole-slot refills count as protocol errors.
     - serious
     - ``rel1``, ``rel2`` and RELEASE clear only the halves that their field touches.
     - ``slots`` (two operands in one slot)
   * - 5
     - With W = 179 um and the origin at 25 um, VSS has one bump in the long leg, at x = 75 um. The east end hangs 104 um from it, for about 4.3 times the drop of the 50 um reach between bumps.
     - moderate
     - The grid's origin is chosen from the outline so that each rail has a bump near both ends of the long leg. At the first synthesis (W = 170.586 um) the origin is (10.5, 25) um, with VSS at x = 10.5, 60.5 and 160.5 um and VDD at x = 10.5, 60.5 and 110.5 um. The list is recomputed whenever W changes.
     - the first IR map, sign-off ir

Review of the issue input register
----------------------------------

The change places an input register ahead of each lane's capture register, so that no ``iss_*`` path runs through the valid-bit lookup. Decode and lookup move to the cycle in which the instruction enters the capture register, and add latency goes from 7 to 8 cycles. We worked the cases below through the RTL edge by edge, with edge 0 as the issue transfer, and ran each one as a directed simulation of the whole block.

The lane logic held in every case. The faults are sentences of the specification that the RTL did not follow, and the specification now reads as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Adds are offered on thread 0 at every edge when an MBIST start is taken at edge s. The hold is high from edge s, but ``iss_ready[0]`` is a register and falls only at edge s + 1, so one more add is accepted at edge s + 1 while the start is pending. Issue and select says that ``iss_ready`` is low while a start is pending. The add drains and completes before the run, so the drain is correct and only the sentence is wrong. The lag was already there before this change.
     - minor
     - Issue and select says that ``iss_ready[t]`` falls at the first edge after the start is taken, so each lane can accept one more transfer in the first cycle of the pending phase, and that this instruction drains with the others before the run.
     - ``mbist``, which takes a start at edge s while both threads offer adds at every edge and checks that no transfer is accepted after edge s + 1 until the run ends, that every accepted add completes once with its result before the March run, and that an AP issued after the run, with its fills, completes.
   * - 2
     - Issue and select says that every input is registered before a decision is taken from it, with ``stq_ready`` as the one exception. ``iss_valid[t]`` also decides the next ``iss_ready[t]``. With three queued instructions, one in the capture register and one in the input register, a transfer at edge n leaves ``iss_ready`` low after edge n, and no transfer would leave it high. The path runs through the transfer term and a few gates into the valid and ready flops of the input register. The plan's rule had the same unstated exception before this change.
     - minor
     - Issue and select names ``iss_valid`` as the second exception and the gates it passes. The next timing run reports the slack of the ``iss_valid`` paths. A ready that ignores ``iss_valid`` would cost the lane one entry, so the logic stays as it is.
     - sign-off timing (input paths from ``iss_valid``), ``full_lane`` in ``issue_edges`` (``iss_ready`` checked at every edge of a full lane)
   * - 3
     - Issue and select says that the lane decodes the held instruction and looks up its valid bits in the cycle after the transfer. When the capture register is not free, the instruction waits in the input register instead. In a full lane the sixth instruction is accepted at edge 23 and enters the capture register at edge 35, so its decode and lookup take place in cycle 35. The outcome is the same because the lookup reads the live valid bits.
     - minor
     - The sentence reads "In the cycle in which the held instruction moves into the capture register, which is the cycle after the transfer unless the lane is full, the lane decodes it".
     - ``slots`` and ``full_lane`` in ``issue_edges`` (a head that waits for a fill with six instructions accepted behind it)

These cases were worked through and held. Cycle numbers are those of the directed runs.

- A fill of the half that an add reads, written at edge 0, 1, 2 or 3, gives selection at edge 2, 2, 3 or 4 and completion at edge 8, 8, 9 or 10. Covered by ``fill_edges`` in ``issue_edges``, which writes the fill one edge before, at, and one and two edges after the issue on every half of both buffers and expects ``cmp_valid`` at each exact edge.
- The other thread's RELEASE of that half is selected at edge 0, at edge 1, or at edge 2 while the reader waits in the capture register. The same thread's earlier instruction releases it at edge 0, 1 or 2. In every one of these the reader is not selected before the half is refilled, and then completes once. A release of the slot's other half at edge 1 leaves the reader's half valid, and the reader goes at edge 2. Covered by ``release_edges`` in ``issue_edges``, for the other-half case and for the half being read.
- Both threads issue at every edge, adds on thread 0 and back-to-back MPs on thread 1. 400 adds are accepted in 421 cycles with 12 MPs (1 - 2N/T gives 0.943, measured 0.950). Each MP leaves two adds behind in the lane, so the lane fills and ``iss_ready[0]`` falls for single cycles, 21 in all. No transfer is lost and every instruction completes once. Covered by ``dual_issue`` in ``issue_edges``, ``virus`` and ``add_stream``.
- In a full lane whose head waits for its operand, six instructions are accepted at edges 18 to 23 and ``iss_ready`` is low from cycle 24. The fill is written at edge 33, the head is selected at edge 34 and ``iss_ready`` is high again in cycle 35. The two waiting offers are taken at edges 35 and 36, and all eight are selected at one per edge and complete once. Covered by ``slots`` and ``full_lane`` in ``issue_edges``.
- ``rst_n`` is asserted 0.4 ns after edge 22 with ``iss_valid`` and ``iss_ready`` high and instructions in the input register, the capture register and the queue. ``iss_ready`` falls at once and none of the five accepted instructions completes. After the release the offered add is taken at the fourth edge, with its fills sent from that same cycle, and completes once. Covered by ``resets`` and ``reset_issue`` in ``issue_edges``.
- An MBIST start arrives while the sixth instruction of a full lane sits in the input register. The start stays pending, the missing fill is still taken, all six complete and only then does the bank select switch. The valid bits are clear after the run, and an AP issued in the first cycle after it, with its fills, completes once. Covered by ``mbist`` with the addition in case 1.
- The ``iss_*`` fields are unknown whenever ``iss_valid`` is low in every run above, and no unknown reaches ``cmp_valid``, ``stq_valid``, either ready, the selection or the read and check stage valid bits. The four-state simulation after reset passes. The lane's two assertions never fired in these runs, nor in the bench runs, which evaluate them.

Review of release 1.1's counter rule
------------------------------------

Release 1.1 keeps the event of the clearing cycle in an error counter. The change was reviewed from the interface document and the patch alone. Each case was worked through both, and the counter logic, the model's ``counter_next`` and the bench's expectations were also run together against release 1.0's rule and two altered rules. The patched RTL gives the document's outcome in every case. The faults are in what the bench can tell apart from the ports. Bench runs are named by their ``+test`` argument, and the release 1.1 bench runs ``registers,clear_meets_event`` as one run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A clearing write to a saturated counter with no event. The patch replaced the register test's plain clear after saturation by a clear that meets a fill, so a design that cleared a saturated counter to 1 would pass.
     - minor
     - The register test saturates ``ERR_FILL`` a second time and clears it with no event, expecting 0.
     - ``registers``
   * - 2
     - The bench finds the access cycle by reads, since the ports show no write cycle. Release 1.0's rule with writes made one ``clk`` edge ahead of reads would pass every check, because the document's rule is stated per core cycle and only the sentence that reads and writes are made in the same cycle rules this out.
     - minor
     - The interface document states the rule at the ports as well: a clearing write keeps exactly the events that a read made in its place would not have counted.
     - ``clear_meets_event`` (a read search for each counter, then a clear one cycle before, in and one cycle after the event)

These cases were worked through and held.

- A clearing write in the cycle of an event leaves 1, and a clearing write with no event leaves 0, for all five counters. Covered by ``clear_meets_event``, which also checks an event one cycle before the clear (0) and one cycle after it (1).
- A clearing write to a saturated counter in the cycle of an event leaves 1, since the write comes before the saturation test. Covered by ``registers`` for ``ERR_FILL`` only.
- A write to another counter in the cycle of this counter's event leaves this counter counting. Covered by ``clear_meets_event`` for each counter with the next one written, 5 of the 20 pairs.
- A clearing write made in the first cycle after ``rst_n`` ends leaves 0, since the counter is already 0 and no fill or completion can happen in that cycle. No run of the patch places a clearing write there. ``resets`` checks the counters after each reset.
- A clearing write caught by ``cfg_rst_n`` either takes effect under the new rule or not at all, since the counter acts only on the core-side write strobe, which the patch leaves as it was. No run of the patch places a clearing write under ``cfg_rst_n``.
- A read in the cycle of an event returns the count before it. Covered by the read search of ``clear_meets_event``, whose "event one cycle before the clear" check would fail if a read saw its own cycle's event.
- A read followed by a clear still loses the events between the two accesses, a full handshake apart, in both releases. Only an access that reads and clears at once would close that gap, and none is planned.

Release 1.2 plan review
-----------------------

The plan of release 1.2 (hold buffers repaired at their cause, spare cells, late and early views) was read once by one reader from the requirements, the plan and the run records, before the work began.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``write_timing_model`` writes the late clock-to-output only and sets the derates aside, so an early view at FF would still carry the late arc, 200.6 ps optimistic on ``cmp_valid``.
     - serious
     - ``flow/view_arcs.tcl`` times every arc again flat, late and early, with the derates, at each load of the tables.
     - ``make check-views``, and its fault run with the early arc of ``cmp_valid`` 20 ps late
   * - 2
     - Sign-off draws its DRC windows by wiring, and the seeds of ``make drc-seeds`` were chosen on release 1.0's wiring, while the target only printed a count.
     - serious
     - Seeds chosen again on release 1.2's final database, and the target fails unless every window with layout was judged.
     - ``make drc-seeds``
   * - 3
     - A spare flop added after the stitch is in no chain, which the scan shift simulation rejects, and an SI driven by a tie cell stops the hold-buffer count.
     - serious
     - Spare flops are placed before the stitch, on ``clk`` with only D tied, and stitched into chains 0 to 6.
     - ``make scan-sim``, ``make hold-buffers``, ``make floorplan-final``
   * - 4
     - ``repair_timing`` takes one hold margin a call, and SI and D share a flop's clock pin, so margins by class need a stated mechanism. The tree already lost 14.6 ps on one endpoint.
     - minor
     - Margins follow each view's loss by class, one margin a stage, and the ECO catches the tail, measured again at its new count (specification, Timing closure).
     - ``runs/hold_margins.rst``, release 1.2 run record
   * - 5
     - The bench run of release 1.1's counter rule ran only under the ECO's configuration.
     - minor
     - ``registers,clear_meets_event`` joins the main configuration's bench runs.
     - sign-off bench and gatesim
   * - 6
     - Release 1.1's commit holds release 1.0's RTL, so its lock check fails beside the new lock.
     - minor
     - The README says to rebuild it with no lock beside it, or beside that release's lock.
     - README

Review of release 1.2
---------------------

The changed sections of the specification (Timing closure, Spare cells) and of the integration notes (Liberty views, Release 1.2 spare cells) were reviewed with the plan of release 1.2 alone, by a reader who had no part in them. Seven cases were worked through them with numbers, and the public sources of OpenSTA's timing model writer and OpenROAD's parasitics estimator were read to check two claims.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The ECO's margin of 10 ps was given as 4.5 + 2.3 + 3.0 ps, with no term for the nets of its own new hold buffers, and its loss was measured where it inserted one buffer. An across-leaf link repaired to 10.0 ps would sign off at -0.5 ps if the terms stacked.
     - moderate
     - The specification names the three terms and the mechanism that times changed nets, and the ECO's loss was measured again at release 1.2's count of 107 ECO buffers. The worst hold at sign-off is +10.0 ps at FF.
     - release 1.2 run record, ECO loss at release 1.2's count
   * - 2
     - The specification said that split nets are estimated again from placement without saying how. ``estimate_parasitics -placement`` alone would turn the whole ECO view into a placement view, 11.5 ps optimistic at the 99th percentile.
     - moderate
     - The specification says that every net is estimated first and the extraction read over it, so only nets that repair changes fall back to the estimate.
     - ``runs/hold_margins.rst``, split-net session
   * - 3
     - The tree's largest losses (14.6 ps in an earlier record, 18.4 ps in the measurement) lie above its 12 ps margin, and the specification gave percentiles only.
     - minor
     - The specification gives the largest losses and the stage that sees them.
     - ``runs/hold_margins.rst``
   * - 4
     - The global-route margin of 9 ps lies below the ECO's 10 ps, so an endpoint that global routing lifts to between 9 and 10 ps is buffered again in the ECO.
     - minor
     - None in release 1.2. In its run the ECO repaired 103 endpoints with 107 buffers, 7.6% of the 1,409 hold buffers. A global-route margin of 11 ps would move such repairs to global routing rather than remove them, and the change was left for a later implementation.
     - release 1.2 run record
   * - 5
     - The closure section gave "the 5,600 links" and buffer figures that did not add up (4,909 on links against 3,879 + 1,036 by reach).
     - minor
     - The section gives the measured link counts of both releases and says where the 6 buffers may lie.
     - ``make hold-buffers``
   * - 6
     - A one-register change that needs the multiplexer (an AO22 with an inverter on its select) and an inverter of its own needs two inverters, and a group holds one.
     - moderate
     - None in release 1.2. The group's NAND2 or NOR2 with both inputs joined serves as a second inverter, and the next group lies within 32 um. The integration notes say so.
     - ``doc/integration_spares.rst``
   * - 7
     - The 20 um reach was checked at global placement only, while legalization moved spares up to 3.19 um.
     - moderate
     - ``make floorplan-final`` holds the reach, ties and chains on the final database in ``make signoff``. Release 1.2's final database has every register within 19.1 um of a spare of each kind.
     - ``make floorplan-final``, and its fault run with a signal on M8

These cases were worked through and held.

- A scan link within one leaf has about 18 ps of hold before any buffer, above every stage's margin plus its loss, so no stage buffers it, and it signs off at about +18 ps.
- A link one level up (about 14 ps) with the largest losses measured reads 20.4, 19.0 and 18.5 ps in the three views, so no stage buffers it either.
- An SRAM input's losses (4.2, 5.1 and 0.6 ps at the 99th percentile) lie under the three margins, so at least +9.4 ps remains over its 50 ps hold check.
- A spare gate's open output cannot be observed, so equivalence holds, and the tie cell and its net are dont_touch. The gates draw leakage only (61 nW for all of them in the release 1.2 run), and the 57 spare flops draw 60.9 uW of clock power.
- A spare flop loads 0 in capture, shifts through SE and SI, is clocked by the tree builder since it is not dont_touch, and sits on its own leaf's link.
- A top that reads the early view for hold at a receiver of ``cmp_valid`` gets the early, derated arc. Derating the views again is pessimistic and the notes say how to undo it. A top that reads only the late view is optimistic on hold, as the notes say.

Review of ECO 2
---------------

The reviewer was given the ECO 2 patch to the RTL, model and testbench, the changed sections of the interface (Register port, Memory BIST, Requests that meet) and of the specification (Memory BIST, Spare cells, Release 1.3), the plan of ECO 2 and release 1.3, and the gate mapping script of the ECO. It read the register block and the MBIST engine for context, and the sign-off help on equiv and frozen. Each case below was worked cycle by cycle through the RTL and gate by gate through the sections FLAG and READ TERM of the script, with every register QN taken as the inverse of its value. The last six rows are the faults found earlier in the plan and fixed there.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - finding
     - severity
     - covered by
   * - A start in the cycle in which a run ends. No fault found. In that cycle the engine is in CLEAR, whose branch does not look at the start, so the start is dropped and the flag takes ``state != IDLE``, which is 1. In the gates the AND3 of the three state QNs gives idle at 0, the AO22 gives 0 with the start high, and the NOR2 gives 1. The interface and the specification say the same (ignored, ``done`` and ``ignored`` both read 1), and a start one cycle later finds IDLE and is taken.
     - none
     - bench runs mbist_edges ("start in the cycle in which the run ends" and "start in the cycle after the run ends"), whose planned edges are confirmed by the edge at which ``iss_ready`` rises, and equiv
   * - A start in the cycle in which the drain ends and the run starts. No fault found. The engine is in DRAIN_FILL with its idle check true, so it moves to RUN at that edge and drops the start, and the flag takes 1 by the same test. The run goes on to its end as the interface says.
     - none
     - bench run mbist_edges ("start in the cycle in which the drain ends"), equiv
   * - ``rst_n`` while the flag is set and a start is in flight in the register port. No fault found. The NOR2 takes the core reset from the bypass OA21 (asserted high), so the reset wins over a start exactly as in the RTL's if and else. A start pulse caught at the reset edge is cleared together with the flag, which the interface allows ("unless ``rst_n`` came between"). A start still held in the port is made after the release with the engine in IDLE, so it is taken and the flag reads 0. A start that took priority over ``rst_n`` in the flag alone cannot be seen at the ports. The core reset is applied at two edges at least, and the start register is cleared at the first, so a flag set there by the start is cleared at the second. No bench run failed with that change.
     - none
     - equiv for the reset priority, bench run mbist_resets for ``rst_n`` with the flag set, and bench run start_meets_reset ("start in the cycle before the core reset edge", "start at the core reset edge", "start in the cycle after the core reset edge") for a start that reaches the engine in mid-run at those edges. The requester still held ``cfg_req`` in all three, so the write was made again and acknowledged 30 to 33 edges after the release, the start was taken and ``MBIST_CTRL`` read 0x2 (running, flag 0). That run and a following start ended with the flag at 0 and ``MBIST_FAIL`` at 0. A planted fault of ``dxu_eco2`` that holds the start register through the reset reads 0xA at the reset edge and fails it.
   * - ``cfg_rst_n`` alone mid-handshake. No fault found. The flag's next state has no term from the ``cfg_clk`` side (its inputs are the start, the engine state, the flag and the core reset), so ``cfg_rst_n`` can only decide whether a start is made. Either outcome follows the rule, and a later read tells which.
     - none
     - bench runs counter_resets (a write caught at five points of the handshake) and mbist_resets (flag kept, port idle at the reset), and bench run start_meets_port_reset for a start caught at ``cfg_clk`` edges 1 to 5 of its handshake, with the engine idle, done and the flag set. At edge 1 the start was lost and ``MBIST_CTRL`` read 0xC (flag and done kept). At edges 2 to 5 it was made and taken and read 0x2 (running, flag cleared), at edge 5 after its acknowledge. A planted fault of ``dxu_eco2`` that holds the flag while ``cfg_rst_n`` is asserted reads 0xA at edge 2 and fails it. Both tests are in the bench run ``resets,mbist_resets,start_meets_reset,start_meets_port_reset``.
   * - The flag's QN polarity in its chain and in the read path. No fault found. QN carries the inverted flag, which the AO22 needs on B2 for ``!start & !flag``. The buffer keeps it inverted, and the NOR2 with ``!accessing | !address[3]`` gives ``accessing & address[3] & flag``. The spare flop was on its chain with QN to the next SI before the ECO, and the ECO changes neither, so the inversions along the chain are as before.
     - none
     - ``make scan-sim`` on the ECO's netlist, equiv, bench run mbist_ignored on the final netlist
   * - Hold on each new path at FF. No fault found. The worst slacks are +26 ps at the flag's D (most likely its own loop through the AO22 and NOR2 in one group) and +45 ps at the D of ``access_rdata[3]``. The state registers launch from the gated clock, later by the clock gate's delay, which adds hold margin. The figures leave out the next flop's SI on the flag's QN net, which gained loads and was rerouted. Its added load slows that link, and we cannot show a violation there.
     - none
     - sign-off timing of ``dxu_eco2`` (hold in every mode at both corners, scan shift included)
   * - ``equiv`` with the spare flop's name (``spare_g9_flop0``) against ``u_regs.mbist_ignored``. No fault found. Sign-off's equiv matches renamed registers, and the frozen keep list leaves out ``logic``, the only item that requires registers to keep their names. Both equiv and rtl passed on the ECO's database.
     - none
     - sign-off equiv and rtl of ``dxu_eco2``
   * - ``[frozen]`` with a used spare's tie net. No fault found. Each cut input touches the group's tie net, so the script destroys its wire and routes it again, and it counts in ``nets_rerouted``. The keep list has no netlist or logic item, so the changed pins of a tie net are judged only by ``layers``. Its dont_touch is set back before routing. If the router skipped it, the tie net would be left unrouted and the layout checks would fail, so it cannot pass unseen.
     - none
     - sign-off frozen (``layers``, ``nets_rerouted``) and the layout checks of ``dxu_eco2``
   * - A write of ``MBIST_CTRL`` that sets the flag, and the data of its acknowledge. No fault found. In the write's access cycle ``write`` is 1, so the read term is 0 and ``access_rdata`` loads 0. The start pulse follows one cycle later and the flag sets at the end of that cycle, when ``accessing`` is 0, so the read term stays 0 and ``access_rdata`` holds 0 while the acknowledge is high.
     - none
     - bench runs mbist_ignored (every write of ``MBIST_CTRL`` checked to return 0) and mbist_edges (each start's acknowledge checked), equiv
   * - The mapping takes eleven gates from three spare groups, not nine or ten from two as the plan counts. The idle test and the two halves of the 0x08 decode each need an AND3, and each group has one, so a third group is required. The script does take a third group, so the logic is right, but the nets_rerouted bound has to count three tie nets, and the spare table and reach have to treat three groups as used.
     - minor
     - frozen goal ``nets_rerouted`` of ``dxu_eco2``, ``make floorplan-final`` reading the list of used spares
   * - Plan review item 1. The rerouted-net bound could not pass as counted, since the detailed router moves neighbours.
     - serious
     - sign-off ``frozen`` and goals of ``dxu_eco2``
   * - Plan review item 2. The floorplan check failed on the ECO's database and overstated the reach.
     - serious
     - ``make floorplan-final`` on the ECO's database
   * - Plan review item 3. The read term was too small and would have put the flag in a write's acknowledge data.
     - serious
     - bench run of a start while running with the returned write data checked, and equiv
   * - Plan review item 4. The new runs could not be shown failing, and the write under ``cfg_rst_n`` could not be made.
     - serious
     - faults of ``dxu_eco2``
   * - Plan review item 5. An interface hunk in the patch would stop the build.
     - serious
     - ``make eco-build ECO=eco2`` in CI
   * - Plan review item 6. Smaller points (the flop's QN net and scan link routed and timed again, dont_touch cleared before reconnecting, reset from ``core_rst_n``).
     - minor
     - ``make scan-sim``, sign-off ``crossings`` and ``equiv`` on the ECO's netlist

Review of ECO 3
---------------

The reviewer was given the ECO 3 patch to the RTL and testbench, the changed constraints, the ECO script ``flow/eco3.tcl``, the sign-off configuration of ``dxu_eco3``, the changed sections of the interface (Register port, Resets), the specification (Resets, Release 1.4) and the integration notes (Resets, Scan, Liberty views, Release 1.4), the ECO's first final database and its timing reports. It built the patched RTL and ran the bench run rdata_reset and a directed bench of its own on it, traced the final netlist by script, and read the sign-off help. The first four rows are the faults found, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - finding
     - severity
     - covered by
   * - The rows of ``signoff/pending`` for the bound from ``cfg_rst_n`` to ``cfg_ack`` and ``cfg_rdata`` name sign-off's items ``output_setup/func/*`` and ``output_setup/mbist/*``, which cover every output port, so a later miss on another output would stand as open and not fail. The bound itself cannot be met, since the 4 ns output budget exceeds the locked one-period bound. No change to the limits or the constraints was made. The rows now give sign-off's count of missing endpoints, 17 of 194, which is exactly ``cfg_ack`` and ``cfg_rdata[15:0]``, and a change in that count shows another miss.
     - serious
     - sign-off slack of ``dxu_eco3``, ``output_setup`` in func and mbist at SS, TT and FF (17 of 194 endpoints)
   * - ``cfg_ack`` fell before ``cfg_rdata``. On the first database ``cfg_ack`` fell 384.2 ps after ``cfg_rst_n`` at SS and the read-data bits 431.3 to 458.5 ps after it, because only the data gates took the reset through the new buffer. A requester edge in that window saw ``cfg_ack`` low and the read value on ``cfg_rdata``. ``cfg_ack``'s gate now takes the reset from two more buffers behind the data gates' buffer.
     - moderate
     - ``make reset-order ECO=eco3``, which failed on the first database (``cfg_ack`` 74.3 ps ahead at SS, 34.9 ps at FF)
   * - ``[frozen] layers`` of ``dxu_eco3`` held M7 and V6, but the core reset leaf ``_18342_``, whose wire reached the west output gates on M6 and M7, loses those loads to the new buffers, so its M7 and V6 wires go. The held layers are now M8, M9, V7 and V8, and the net is named in the configuration.
     - moderate
     - sign-off frozen of ``dxu_eco3``, ``make eco-layers ECO=eco3``
   * - The documents gave 517.6 ps as the largest delay from ``rst_n`` to the core's gated outputs, where the record's own table gave 519.9 ps to ``stq_valid``, and the pending row quoted release 1.2's delay to ``cfg_ack``. The figures now come from the final database of release 1.4 and name the port and the run.
     - minor
     - reading only
   * - ``cfg_rst_n`` pulses of 0.05 to 25 ns at six phases to ``cfg_clk`` under a held read. No fault found. No edge and no instant showed ``cfg_ack`` low with ``cfg_rdata`` nonzero on the patched RTL, and the read was served again after 10 to 13 edges.
     - none
     - bench run rdata_reset
   * - The NOR2 gates' polarity and test mode. No fault found. Each gate takes its register's QN and the reset asserted high, so it gives the value gated by the synchronized reset. With ``test_mode`` high the reset net follows the pin through the bypass, as in the RTL, and each QN keeps its scan load.
     - none
     - equiv, ``make scan-sim``
   * - The core reset buffers. No fault found. The three AND2s take the buffer of ``core_rst_n`` and the two NOR2s that of the reset asserted high, the same polarities as before.
     - none
     - equiv, sign-off slack in func and mbist
   * - The moved hold waiver. No fault found. func, mbist and the flow's SDC waive the crossing's hold and shift times it, and nothing is waived twice. The hold buffers cost no setup in shift or func.
     - none
     - sign-off slack and exceptions of ``dxu_eco3``
