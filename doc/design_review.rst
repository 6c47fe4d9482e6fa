Camaqua-DXU design review
=========================

The plan was reviewed twice from the requirements and the plan alone, a later change to the issue lanes was reviewed the same way from the specification and the RTL, and release 1.1's counter rule from the interface document and its patch. Each review worked concrete cases through the design step by step. Every row below gives the failing case, its severity, the fix now in the specification (Camaqua-DXU specification and Camaqua-DXU interface), and the bench run or script that covers it. Bench runs are named by their ``+test`` argument.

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
