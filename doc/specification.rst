Camaqua-DXU specification
=========================

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of one core of an eight-core server processor. It executes decoded AP, SP, ZAP, CP, MP and DP instructions for two threads, plus a RELEASE opcode that frees operand slots. The L1 data cache fills two operand buffers, and the unit reads its operands from them as fields of 1 to 16 bytes. Results go into a result buffer that drains to the store queue, and every instruction reports to completion with its condition code, decimal overflow and exceptions.

The block is one flat level with the top module ``dxu``. We harden it in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) and sign it off for static IR drop under a power virus. What is seen at the ports and registers is specified in Camaqua-DXU interface. This document gives the design behind it and does not repeat that document's tables.

The block contains these units, in data-flow order:

- Issue. An input register, a capture register and a four-entry queue per thread, the operand valid bits and the select stage.
- Operand buffers A (operand 1) and B (operand 2). Four SRAM banks each, the fill write path, a byte rotator and a length mask.
- Execute. Digit checkers, the 31-digit compound BCD carry-lookahead adder and the sign-magnitude sequencer.
- Multiplier and divider, each with its own adder.
- Result buffer. Two SRAM banks, the drain queue and the store output register with its skid buffer.
- Register port, memory BIST engine and the reset synchronizers of both clock domains.

Targets
-------

The last column gives what the first synthesis and placement measured (commit 59147aa, first placement). Figures that rest on the SRAM's typical-only model remain estimates.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - measured by
     - first placement (commit 59147aa)
   * - core clock ``clk``
     - 1.176 ns (850 MHz) at SS, 0.63 V, 100 C in func and mbist
     - sign-off timing
     - WNS -1.7 ps, TNS -1.7 ps in func and mbist, ideal clocks
   * - register-port clock ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - sign-off timing and crossings
     - met in func, ideal clocks
   * - scan shift
     - 10 ns on both clocks
     - sign-off timing in shift
     - WNS +993.7 ps, worst hold -20.1 ps before hold repair
   * - uncertainty and derates
     - 35 ps setup, 8 ps hold, 5% OCV, 10% on the SRAM's typical-only view
     - sign-off timing
     - applied in the placed timing
   * - size
     - about 50,000 cells (estimate) and ten ``fakeregfile_64x64`` macros
     - sign-off size, project cell count
     - 39,947 cells at synthesis, 10 of them macros, at d = 2
   * - add rate
     - one add per cycle
     - bench ``add_interval_cycles`` at most 1.0
     - not in this run
   * - add latency
     - 8 cycles with operands resident, at most 10
     - bench ``add_latency_cycles``
     - not in this run
   * - multiply
     - 8 + ceil(31/d) cycles busy, 24 at d = 2
     - bench ``mul_busy_cycles``
     - not in this run
   * - divide
     - completion within 330 cycles of issue, 319 at worst by the count in Divider
     - bench run ``mul_div``
     - not in this run
   * - power virus
     - 20,000 cycles
     - bench ``virus_cycles``
     - not in this run
   * - IR drop
     - 3% per rail at 1.25 times the virus power, held as 2.4% (16.8 mV) at the virus power
     - sign-off ir
     - not in this run
   * - SRAM power
     - 3 mW per macro
     - sign-off power
     - not in this run
   * - SLVT share
     - at most 28% of cells
     - project script
     - 14.9% of placed cells
   * - utilization
     - 53% of the L-shaped core
     - project floorplan check
     - 53.1% at floorplan, 53.8% after global placement
   * - outline
     - 1.6:1 rectangle less its northeast corner (W/3 by H/2), no pins on the notch
     - project floorplan check
     - 170.586 x 106.380 um, notch 56.862 x 53.190 um, no pins on the notch
   * - layers
     - signals on M1 to M7, M8 and M9 for power only
     - sign-off routing
     - not in this run
   * - bumps
     - VDD and VSS alternating at 50 um pitch over the outline
     - first IR map, sign-off ir
     - three VDD and three VSS bumps over the L
   * - memory BIST
     - all ten macros, shown on the final netlist
     - bench runs ``mbist`` and ``mbist_fault`` on the netlist
     - not in this run
   * - scan
     - full scan in eight chains
     - scan shift simulation
     - eight chains stitched, 5,547 scan flops

Instructions
------------

Every operand is read as a right-aligned field of up to 16 bytes, so the datapath works on 31 digits and a sign. The data formats, the result layout and the order in which exceptions are reported are in Camaqua-DXU interface (sections Data formats, Results and Exceptions). The table below says how each opcode uses the units.

.. list-table::
   :header-rows: 1

   * - opcode
     - unit
     - operands read and checked
     - condition code
     - result written
   * - AP, SP
     - add pipeline
     - 1 and 2
     - set, 3 on overflow
     - L1 bytes, truncated on overflow
   * - ZAP
     - add pipeline
     - 2 only
     - set, 3 on overflow
     - L1 bytes, truncated on overflow
   * - CP
     - add pipeline
     - 1 and 2
     - set, never 3
     - none
   * - MP
     - multiplier
     - 1 and 2, and the leading zero bytes of 1
     - unchanged
     - product in 2 L1 - 1 digits
   * - DP
     - divider
     - 1 and 2
     - unchanged
     - quotient and remainder
   * - RELEASE
     - add pipeline, no computation
     - none
     - unchanged
     - none
   * - 7 (reserved)
     - add pipeline, no computation
     - none
     - unchanged
     - none

AP and SP
   The check stage decodes both signs and forms the effective operation. It is a subtraction when the signs differ for AP, or agree for SP. For an effective subtraction we replace operand 2 by its nines' complement. The compound adder returns the sum and the sum plus one in one cycle. An effective addition takes the sum. An effective subtraction takes the sum plus one when that carries out, because operand 1 is then not the smaller, and the result keeps the sign of operand 1. Otherwise it takes the nines' complement of the sum with the opposite sign, so no second addition is needed. A zero result is plus. When the exact value has more than 2 L1 - 1 digits, the low 2 L1 - 1 digits are written with the sign of the exact value, the condition code is 3 and ``cmp_overflow`` is set. Otherwise the condition code is 0, 1 or 2 for a zero, negative or positive result. Decimal overflow is not an exception and the truncated result is written.

ZAP
   ZAP runs the AP path with operand 1 forced to zero. It neither reads nor checks operand 1, and it waits for no half of buffer A.

CP
   CP runs the SP path and writes nothing. The condition code comes from the sign of the exact difference and is 0 for equal operands, 1 when operand 1 is low and 2 when it is high. Plus and minus zero compare equal. CP never reports overflow.

MP
   The multiplicand is the magnitude of operand 1 and the multiplier that of operand 2. The product sign follows the rules of algebra, also for a zero product. L2 above 8, or L2 not below L1, is a specification exception. Fewer than L2 leading zero bytes in operand 1 is a data exception. Together these rules make the product fit in 2 L1 - 1 digits, so MP never overflows. The condition code is left unchanged (``cmp_cc_valid`` low).

DP
   The dividend is operand 1 and the divisor operand 2, with the same length rules as MP. The quotient sign follows the rules of algebra and the remainder takes the dividend's sign, both also when zero. A zero divisor or a quotient of more than 2 (L1 - L2) - 1 digits is a divide exception. The condition code is left unchanged.

RELEASE
   RELEASE reads nothing and computes nothing. It clears the valid bits that its fields name (see Issue and select), passes down the add pipeline and completes at edge 8 with every completion flag clear. It never waits for a valid half.

We find the exceptions in three places:

- Specification exceptions (reserved opcode, a field beyond the slot, MP and DP lengths) are found from the instruction fields at select. Such an instruction reads nothing, waits for no valid half, releases nothing and passes down the add pipeline without using its own unit.
- Data exceptions, including the MP leading-zero rule, are found in the check stage. An MP or DP with a data exception leaves its unit unused and completes at edge 8 through the add pipeline, since the write slot of its own select cycle is still free.
- Divide exceptions are found by the divider, which tests for a zero divisor and for quotient overflow before its digit loop. The DP then completes through a booked write slot like any other DP.

A specification, data or divide exception suppresses the result write and the store beat, and clears ``cmp_cc_valid`` and ``cmp_overflow``. A data or divide exception still releases the halves that the instruction's release bits name. The completion stage forms ``cmp_exception`` from the four flags and ``EXC_MASK``, and pulses the matching error counter.

Issue and select
----------------

Each thread has its own issue lane, made of an input register, a capture register and a four-entry queue. One thread can therefore issue an add at every edge while the other issues multiplies and divides, and up to six accepted instructions can wait in one thread. Instructions leave a lane in issue order.

``iss_ready[t]`` is a register. It is high when the input register will be free at the next edge, because it is empty or because its instruction moves into the capture register at that edge. That move happens whenever the capture register is free, which is when it is empty or its instruction moves into the queue or is selected at that edge. ``iss_ready[t]`` falls at the first edge after an MBIST start is taken and stays low while the start is pending and the run is under way. An instruction accepted at the edge that takes the start drains with the others before the run, since instructions already accepted still move on. Acceptance depends only on ``iss_valid[t]`` and that register. The input register takes the raw ``iss_*`` fields at every edge at which ready is high, so every ``iss_*`` pin reaches exactly one flop and ``iss_valid`` only the valid flop and the ready logic.

In the cycle in which the held instruction moves into the capture register, which is the cycle after the transfer unless the lane is full, the lane decodes it: its specification exceptions (rules 1 to 3 of the interface's Exceptions), the halves it reads and releases, and whether it needs the multiplier or the divider. In the same cycle it looks up, by the held ``slot1`` and ``slot2``, the valid bits of the halves the instruction reads, and stores them with it. The lookup reads the live valid bits, so every fill and release up to the edge before already counts. A fill or release at the edge that loads the capture register is matched against the held slots and applied to the stored bits one cycle later. From then on every entry keeps its own valid bits current. The readiness and unit of the head that the queue will have after each edge are registered, so the select stage reads one flop per thread for a queued head, and a few gates of flops when the queue is empty and the capture register is the head.

Every input is registered before any decision is taken from it, with two exceptions. ``stq_ready`` drives the store port's load enables (see Result buffer and store), and ``iss_valid[t]`` joins the ready register in the next value of ``iss_ready[t]``, as in any registered-ready handshake without a skid entry. An earlier version looked the valid bits up straight from the ``iss_*`` pins at the transfer. That path through the 2 x 64 x 2 lookup was the worst setup path of the block and failed sign-off by 5.6 ps at SS in the second clean make signoff, so the input register was added. It costs one cycle of add latency.

The select stage picks at most one queue head per cycle. A head can go when every half that its fields read is valid, when its unit is free and when no gap is booked for the cycle. The add pipeline is free in every cycle without a gap. The multiplier and divider report one cycle ahead whether an instruction selected now will find them free. When both heads can go, the thread that lost the last contest wins. Thread 0 wins the first contest after reset. An MP or DP holds only its own unit, so later adds of the same thread go ahead of it.

The bank read enables do not wait for the valid bits. A buffer is read whenever a head that is otherwise eligible reads it, at the slot of the preferred head unless that head cannot go, and a read that is not selected is dropped. At the first placement the path from the head's flops to the read address of B3 has 204 ps of slack.

A field of length L at offset ``off`` touches half 0 when off is at most 15, and half 1 when off + L is at least 17. Each operand buffer keeps one valid bit per half, 2 x 64 x 2 bits in all.

- A fill sets the bit in the cycle of its bank write, one cycle after the fill transfer. The select stage sees it in the next cycle.
- An instruction with ``rel1`` or ``rel2`` set clears, in its select cycle, the bits of the halves that the named field touches. Other halves of the slot stay valid, so two operands can share one slot.
- RELEASE clears the halves of the fields that its ``rel1`` and ``rel2`` name, by the same rule. It reads nothing, so a RELEASE field that reaches past byte 31 is not a specification exception, and the rule above still decides which halves it releases.
- The end of an MBIST run and a core reset clear every bit.
- A fill written to a valid half leaves the bit set and pulses the ``ERR_FILL`` counter. When a fill write and a release meet on one half in one cycle, the fill wins and the half stays valid. This can only happen when the issue unit breaks its refill rule.

The block trusts the issue unit to keep these rules. The bench, acting as the issue unit, keeps them in every run.

- A half is refilled only after the instruction that released it has completed.
- A half is released only when no other issued, uncompleted instruction reads it.
- A read of a half is issued only when a fill of that half, sent before, at or after the read's issue edge, follows the half's last release, reset or MBIST run. The read waits at its queue head until the half is valid.
- A RELEASE of a half is issued two cycles or more after that half's fill transfer, when the fill has been written.
- A result slot stays allocated from issue until the transfer of its store beat, or until completion for an instruction that writes no result. No other instruction is issued with that ``rslot`` in the meantime.

Pipeline
--------

Edge 0 is the issue transfer, and cycle n is the clock period that ends at edge n. An AP, SP, ZAP, CP or RELEASE with its operands resident and no contention completes at edge 8, against the required 10.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - edge 0
     - issue
     - raw fields captured in the thread's input register
   * - 1
     - capture
     - fields decoded and captured in the thread's capture register, with the valid bits of the halves they read
   * - 2
     - select
     - pick a head, clear released halves, drive the read addresses of all four banks of each buffer that is read (sampled at edge 2)
   * - 3
     - read
     - SRAM data, 32-byte rotator, length mask, right-aligned operand registers at edge 3
   * - 4
     - check
     - digit and sign checks, sign decode, effective operation, nines' complement of operand 2
   * - 5
     - add
     - 31-digit compound BCD carry-lookahead adder, sum and sum plus one
   * - 6
     - sequence
     - sum or recomplement, result sign, overflow, condition code, byte mask, write registers at edge 6
   * - 7
     - write
     - result bank write and completion register, both at edge 7
   * - edge 8
     - completion
     - ``cmp_valid`` seen by the issue unit

The select stage drives the bank addresses directly, so its logic must settle 50 ps plus the uncertainty before edge 2. The read stage leaves about 850 ps after the derated 240 ps SRAM access for the rotator and the length mask. The whole 31-digit compound adder sits in cycle 5. Each stage's registers are clock gated on that stage's valid bit.

MP and DP share cycles 1 to 4 with the adds and start their own unit in cycle 5. The result-write and completion slot of cycle 7 is a single resource, owned by the sequencer. A long operation reserves it by asking the select stage for a gap, an empty select cycle, which reaches the write stage five cycles later. An add that has been selected therefore never stalls.

- An MP knows its finish cycle and asks for the gap four cycles before the multiplier is done.
- A DP holds its result when the divider is done and asks for the gap in the next cycle.
- When an MP and a DP ask for the same gap, the MP takes it and the DP takes the next cycle.

.. list-table::
   :header-rows: 1

   * - event
     - MP at d = 2
     - DP, worst case
   * - selected
     - cycle 2
     - cycle 2
   * - unit started
     - cycle 5
     - cycle 5
   * - unit done
     - cycle 29
     - cycle 311
   * - gap in select
     - cycle 25
     - cycle 313 (312, and one more for a tie lost to an MP)
   * - result written
     - cycle 30
     - cycle 318
   * - ``cmp_valid`` seen
     - edge 31
     - edge 319

Each long operation takes two select cycles from the adds, its own read cycle and its gap. Under the power virus the add thread therefore accepts about 1 - 2N/T adds per cycle over T cycles with N long operations. Each long operation also leaves one cycle with no bank read (its gap) and one cycle with no result write (its own select cycle reaching stage 7). The virus run reports both counts.

Multiplier
----------

The multiplier follows method 1 of Hardware-Software Co-Design for Decimal Multiplication (R. Mian, M. Shintani and M. Inoue, Computers 10(2), 2021), Sections 1 and 3. Method 1 is the most area-efficient of that paper's methods. It does its additions in decimal hardware and accumulates sequentially, while its fastest method replaces the sequential accumulation by a parallel multiplier at a large cost in area. We take the multiples-and-adder scheme and that trade of speed against area, and none of the paper's floating-point formats. We speed the scheme up by taking d multiplier digits per cycle, where d is the parameter ``DIGITS_PER_CYCLE``.

- In the start cycle the multiplicand (operand 1, 31 digits) is loaded as 1X and doubled digit by digit into 2X. A doubled digit is even, so the carry of one from the digit below never ripples on, and 2X needs no carry chain.
- In the next seven cycles a 31-digit compound carry-lookahead adder of the multiplier's own builds 3X to 9X, each as kX = (k - 1)X + X. Each new multiple enters row 9 and the rows below it move down one place, so rows 2 to 9 hold 2X to 9X after the seventh addition.
- The rows hold 31 digits. Only the low 31 product digits are written, and the operand rules make the product fit in them, so the product is kept modulo 10^31 and every multiple, sum and carry above digit 30 is dropped. Carries only move upward, so the low digits are exact.
- The multiplier digits are decoded one cycle ahead into registered one-hot select lines, nine for each of the d digits of a cycle. A zero digit selects nothing. Each line gates one 31-digit row, 124 bits.
- The accumulator is carry-save. Each of its 31 - d positions holds a sum digit (0 to 9) and a small carry (0 to 2). Every cycle each position adds its sum digit, its carry and the d selected digits that fall on it, at most 29 in all, and splits the total into a digit and a carry of 0 to 2 for the position above. The d lowest positions settle with a short carry across those d digits and leave as finished product digits, and the rest move down d places. The loop from the select registers through the row multiplexers and the digit adders back to the accumulator therefore holds no carry-propagate adder.
- The multiplier always steps through all 31 multiplier digits, least significant first. The busy time is fixed at 1 + 7 + ceil(31/d) = 8 + ceil(31/d) cycles, 24 at d = 2, and MPs issued back to back complete 24 cycles apart. At d = 2 the last step finishes the 32nd digit. The low 31 digits form the product, and what is left in the accumulator lies above digit 30 and is dropped.
- The multiplicand, the table, the select lines, the accumulator, the finished digits and the product each sit behind a clock gate of their own.

.. list-table::
   :header-rows: 1

   * - d
     - busy cycles
     - multiples selected per cycle
     - cells at synthesis
     - area with macros
     - status
   * - 1
     - 39
     - 1
     - 38,635
     - 7,112 um2
     - trial only, misses the 24-cycle goal
   * - 2
     - 24
     - 2
     - 39,947
     - 7,267 um2
     - built

The counts come from the first synthesis (commit 59147aa), run once at each d with the same flow, and count the macros at their Liberty area. The choice of d sets most of the multiplier's area. Each added digit per cycle adds nine select lines of 124 bits and one more selected digit to every position of the accumulator. Neither value reaches the estimated 50,000 cells. d = 2 comes nearest and meets the 24-cycle multiply, so we build it, and we add no logic to approach the estimate.

The accumulate must close in one cycle at any d, so neither the select fanout nor the accumulator feedback can be pipelined. At the first placement the worst multiplier path, from a select flop to a finished product digit, has 228 ps of slack at SS. The multiplier is the busiest logic under the virus.

Divider
-------

The divider is nonrestoring and retires one quotient digit at a time with its own 31-digit compound carry-lookahead adder. A subtraction adds the nines' complement of the divisor and takes the sum plus one.

- The start cycle loads the dividend as the partial remainder and the divisor one digit up. The divisor then moves up two digits per cycle for L1 - L2 - 1 cycles, which puts it at 10^(2(L1 - L2) - 1), one position above the top quotient digit.
- The first step subtracts the divisor there. The remainder stays nonnegative exactly when the divisor is zero or the quotient would need more than 2 (L1 - L2) - 1 digits, so this one trial subtraction makes both divide-exception checks. In that case the divider finishes at once with ``divide_exc``.
- Otherwise the remainder is now negative, and the divider moves the divisor down one digit for each quotient digit. At each position it either adds while the remainder is negative, counting the digit down from 9, or subtracts while the remainder is nonnegative, counting up from 0. The digit is done when the sign changes, so a digit takes 1 to 10 cycles.
- The first quotient digit is formed by adding, and the direction alternates from digit to digit. The quotient has an odd number of digits, so the last one is formed by adding too and leaves a nonnegative remainder. No correcting step is needed, and the partial remainder is the remainder.

With n = L1 - L2, a DP takes at most 1 + (n - 1) + 1 + 10 (2n - 1) = 21n - 9 cycles from its start to ``done``: the start, the alignment, the trial subtraction and ten cycles for each quotient digit. A legal DP has n at most 15 (L1 = 16, L2 = 1), which gives 29 quotient digits and 306 cycles. A divide exception is found by the trial subtraction and reported n + 1 cycles after the start.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - worst edge or cycle
   * - issue
     -
     - edge 0
   * - capture, select, read, check
     - 4
     - cycle 4
   * - divider start
     - 1
     - cycle 5
   * - 14 alignment cycles, the trial subtraction, 29 digits at 10 cycles each
     - 305
     - last step in cycle 310
   * - ``done``
     - 1
     - cycle 311
   * - held result books a gap in the next select cycle
     - 1
     - cycle 312
   * - tie lost to an MP
     - 1
     - cycle 313
   * - gap reaches the write stage
     - 5
     - written in cycle 318
   * - completion register
     - 1
     - ``cmp_valid`` seen at edge 319

The worst case is 319 cycles from issue, inside the 330-cycle bound, for a DP that finds the divider free. A DP that waits for a busy divider adds that wait. The divider sits behind its own clock gate.

Result buffer and store
-----------------------

The write stage writes the L1 result bytes right-aligned into result slot ``rslot`` of R0 (bytes 0 to 7) and R1 (bytes 8 to 15), with the byte mask expanded to bits. Each completion that wrote a result pushes its ``rslot`` and L1 into a 64-entry drain queue, so slots drain in completion order.

The drain reads R0 and R1 at the queue head and loads the store output register. It reads a slot no earlier than the cycle after its write, because a read in the same cycle returns the old word. ``stq_ready`` drives the load enable of the output register and of a two-entry skid buffer directly, without a register stage, and the bank read runs ahead on the skid buffer's registered count. With ``stq_ready`` held high the port sends one beat every cycle, and a slot's beat can go two cycles after its completion at the earliest. The drain queue cannot overflow, because a slot stays allocated until its beat.

Memories
--------

The ten SRAMs are ``fakeregfile_64x64`` macros, 64 words of 64 bits with one read port, one write port and a bit write mask. Each sits in its own ``dxu_bank`` wrapper with the MBIST input multiplexer and compare.

.. list-table::
   :header-rows: 1

   * - property
     - figure
   * - size
     - 8.36 x 28 um, pins on the west edge on M4, obstruction on M1 to M4
   * - views
     - typical only, so every SRAM figure here is an estimate and its timing carries a 10% derate
   * - read
     - synchronous, clock to data 218 ps typical and 240 ps derated
   * - setup and hold
     - 50 ps on every input
   * - read and write of one address in one cycle
     - the read returns the old word
   * - behavioural model
     - the project's own, with the LEF's ports, because the kit's model has other ports

.. list-table::
   :header-rows: 1

   * - buffer
     - macros
     - word address
     - word contents
     - write port
     - read port
   * - operand buffer A (operand 1)
     - A0 to A3 (``u_bank_a0`` to ``u_bank_a3``)
     - slot
     - bank k holds bytes 8k to 8k + 7
     - fill, half h to banks 2h and 2h + 1
     - select
   * - operand buffer B (operand 2)
     - B0 to B3 (``u_bank_b0`` to ``u_bank_b3``)
     - slot
     - bank k holds bytes 8k to 8k + 7
     - fill, half h to banks 2h and 2h + 1
     - select
   * - result buffer
     - R0, R1 (``u_bank_r0``, ``u_bank_r1``)
     - result slot
     - R0 holds bytes 0 to 7, R1 bytes 8 to 15
     - write stage, byte mask
     - drain

The first byte of a word sits in its top bits, as on the 128-bit buses. A fill is registered at its transfer and written one cycle later, so the wire from the fill registers to a bank in either leg has a whole cycle. Every SRAM input needs hold buffers for the 50 ps hold, and they are placed in the channel between facing macros.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. All ``cfg_*`` inputs are captured in ``cfg_clk`` flops at the east edge, and ``cfg_ack`` and ``cfg_rdata`` come from ``cfg_clk`` flops, so the 4 ns port budgets close inside ``cfg_clk``. The request level crosses to the core through a ``dxu_sync`` synchronizer, and the acknowledge level crosses back through another. Address, write data and read data are held in registers and sampled only when qualified by the synchronized level, so every crossing runs flop to flop. The registers themselves live in the core domain. An access takes a few ``cfg_clk`` cycles, mostly in the two synchronizers.

Clocks and modes
----------------

``clk`` and ``cfg_clk`` are asynchronous to each other. Only the register port crosses between them. We time the block in three modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``cfg_clk``
     - case analysis
   * - func
     - 1.176 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 0
   * - shift
     - 10 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` free
   * - mbist
     - 1.176 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 1

- Uncertainty is 35 ps for setup and 8 ps for hold on every clock in every mode, with 5% derates on cells and nets and 10% on the SRAM.
- In shift we leave ``scan_en`` free, so that shift, capture and the ``scan_en`` net itself are all timed. The flow's own SDC leaves it free too, so that shift paths get hold repair.
- Func and mbist differ only in the BIST select, which is a register inside the block. Between them they time both inputs of every bank multiplexer at the core period.
- Each crossing of the register port and each asynchronous reset input gets ``set_max_delay -ignore_clock_latency`` of one core period (1.176 ns). The bound keeps the synchronizer's settling time. In func and mbist, where ``clk`` and ``cfg_clk`` are asynchronous, the crossing and the resets also get ``set_false_path -hold``. In shift the two clocks are one test clock, so the crossing is timed for hold like any other path.
- Each reset reaches its domain's gated outputs only through its synchronizer's asynchronous clear. OpenSTA follows preset and clear arcs only with ``sta_preset_clear_arcs_enabled`` set, and the func and mbist SDCs set it, so the one-period bound covers the path from each reset pin to those outputs. On the core's gated outputs the bound counts each output's budget. The fall of ``cfg_ack`` and ``cfg_rdata`` that ``cfg_rst_n`` causes is launched by no ``cfg_clk`` edge, so the register port's output budget does not apply to it. The SDCs take those 17 paths out of the bound, and ``make reset-order`` times each of them against one core period from pin to pin, at SS and FF in func and mbist. Release 1.4 meets both bounds (Camaqua-DXU integration notes, section Resets).

Port budgets are external delays against the mean clock arrival at the port registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget in func and mbist
   * - ``iss_*``, ``cmp_*``
     - west
     - ``clk``
     - 590 ps in and out
   * - ``fil_*``
     - south
     - ``clk``
     - 530 ps in and out
   * - ``stq_*``
     - south
     - ``clk``
     - 470 ps in and out
   * - ``cfg_*``
     - east
     - ``cfg_clk``
     - 4 ns (40% of 10 ns) in and out
   * - ``scan_*``, ``test_*``
     - east
     - ``clk``, and ``cfg_clk`` for ``scan_in[7]`` and ``scan_out[7]``
     - 40% of the clock's period in and out, 470 ps on ``clk`` and 4 ns on ``cfg_clk``

In shift every port gets 40% of the 10 ns period, and the two reset pins are timed as inputs on their own clocks. ``stq_ready`` must reach the load enables of the output register and the skid buffer (about 450 flops) in the 670 ps that its budget and the uncertainty leave. At the first placement (commit 59147aa) the fifteen worst input paths on ``clk`` all start at ``iss_*`` pins, so ``stq_ready`` has at least 136 ps of slack. Those paths ran through the valid-bit lookup, which has since moved behind the input register (see Issue and select).

Resets
------

Each domain has its own reset, ``rst_n`` for the core and ``cfg_rst_n`` for the register port, both active low. A ``dxu_reset_sync`` per domain asserts its output at once and releases it two edges after the pin. Functional flops use the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The same output also gates the domain's ready and valid outputs and the register port's read data (``iss_ready``, ``fil_ready``, ``cmp_valid``, ``stq_valid`` for the core, ``cfg_ack`` and ``cfg_rdata`` for the register port), so they fall without waiting for an edge. With ``test_mode`` high both synchronizers are bypassed, so the functional flops follow ``rst_n`` and ``cfg_rst_n`` directly in scan test.

``rst_n`` alone
   The whole core domain returns to its reset state. That covers the issue queues, every operand valid bit, the pipeline, the multiplier and divider, the drain queue, the MBIST engine and every register of the register map. Instructions, fills and results in flight are lost, and no completion or store beat follows for them. The ``cfg_clk`` flops of the register port are not reset. ``iss_ready`` and ``fil_ready`` are high at the fourth rising edge of ``clk`` after ``rst_n`` rises, or at the fifth when the rise falls within the synchronizer's setup and hold window of an edge. A transfer in the first cycle with ready high is taken normally.

``cfg_rst_n`` alone
   Only the ``cfg_clk`` flops of the register port are cleared. ``cfg_ack`` and ``cfg_rdata`` fall to 0 at once and ``cfg_req`` is ignored while the reset is asserted. The registers keep their values and the core's traffic goes on.

A transfer caught by ``rst_n``
   A transfer needs ready and valid high at an edge, and the gated outputs are low from the moment the synchronizer clears. In the netlist that fall trails the pin by the delay through the pin's buffers, the synchronizer's clear, the reset's buffers and the output gate. Sign-off bounds it by one core period with each output's budget counted, and Camaqua-DXU integration notes, section Resets, gives its delays. A reset that asserts less than that delay before an edge can still show a ready or valid high at that edge. Such a transfer counts as one made just before the reset. An issue or fill taken then is lost with the rest of the core state, and a store beat or completion sent then has already reached its receiver.

A register-port handshake caught by ``rst_n``
   A request that arrives during the reset waits, and the core serves it after the release. A request that the core has served but the requester has not yet withdrawn is served again after the release, because the core's record of it is cleared while the synchronized request is still high. ``cfg_ack`` falls and rises again in that case, a write is repeated and a read returns the value after reset.

A register-port handshake caught by ``cfg_rst_n``
   The handshake is abandoned. The request level to the core falls at the first ``cfg_clk`` edge in reset, and the core then finishes its side and lowers its acknowledge. A write that the core had already seen takes effect, otherwise it does not. The synchronizer keeps the ``cfg_clk`` side in reset for at least one more ``cfg_clk`` period, about eight core cycles. That is ample for the core to see the request fall and lower its acknowledge, so a stale acknowledge never ends the first request after the release.

The resets run tests each reset alone in mid-traffic, asserted in the middle of a cycle with both handshakes high, with a register-port handshake caught half way, and with an access in the first cycle after it ends. The registers run also holds an acknowledged read across a ``cfg_rst_n`` pulse of 3 ns and across one of five ``cfg_clk`` periods, and the bench checks ``cfg_rdata`` at every ``cfg_clk`` edge with ``cfg_ack`` low, in reset too.

Scan and clock gating
---------------------

The block has full scan in eight chains. Chain 7 holds the ``cfg_clk`` flops and chains 0 to 6 the ``clk`` flops, balanced to within one flop, so no chain crosses a clock domain. ``scan_in[7]`` and ``scan_out[7]`` are timed against ``cfg_clk`` and the other scan ports against ``clk``. The reset synchronizer flops stay off the chains.

Scan is inserted after synthesis by the project's own OpenDB script, because the flow's scan commands fail on ASAP7. The script swaps every functional flop for its SDFH scan twin before the floorplan is sized, and stitches the chains after global placement along a serpentine of 10 um bands, so that neighbors in a chain are neighbors on the die. Synthesis keeps ``DFFHQx4`` out so that every flop has such a twin. At the first placement (commit 59147aa) 5,547 flops were swapped, and chains 0 to 6 hold 785 or 786 flops each and chain 7 holds 48. The other four flops are the reset synchronizers, whose asynchronous reset has no scan twin. The RTL declares the scan ports and ties ``scan_out`` to 0. A scan shift simulation on the netlist shifts a pattern through every chain.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind the ``dxu_clock_gate`` wrapper, with the test enable on ``scan_en`` so every gated flop shifts. The first synthesis has 13 of them, gating these groups:

- the multiplier, in six groups (multiplicand, table, select lines, accumulator, finished digits, product),
- the divider,
- the add stage, sequence stage and write registers of the add pipeline,
- the details of a running MP and of a running DP, held for their completion,
- the MBIST engine.

Memory BIST
-----------

The MBIST engine runs March C- on all ten macros in parallel at the core clock. A write of 1 to ``MBIST_CTRL[0]`` starts it through the phases below. A pending start drops only ``iss_ready`` at first, and keeps taking fills until both issue queues are empty. An accepted instruction that still waits for its operand can then get its fill and leave the queue. Each drain phase waits three cycles after its hold rises before it trusts the idle signals, because the holds reach the ports through the ready registers and a transfer can still land a cycle or two later.

.. list-table::
   :header-rows: 1

   * - phase
     - ends when
     - ``iss_ready``
     - ``fil_ready``
     - bank select
   * - pending, queues
     - both issue queues, their capture registers and their input registers are empty
     - low
     - high
     - functional
   * - pending, drain
     - the last fill is written and the pipeline, multiplier, divider and drain queue are empty
     - low
     - low
     - functional
   * - running
     - March C- is complete
     - low
     - low
     - BIST
   * - end
     - one cycle
     - low
     - low
     - functional

The run applies the six March C- elements (write 0, then read 0 and write 1 upward, read 1 and write 0 upward, read 0 and write 1 downward, read 1 and write 0 downward, and read 0) with all-zero and all-one words and a full write mask. That is 640 operations on each macro.

The read and the write of an element's (r, w) pair go to the macro's two ports in the same cycle, and a read of the address being written returns the old word, so each element takes one cycle per address. The run is 6 x 64 = 384 cycles, with each read compared one cycle later, and it ends within 400 cycles after the drain, its tail and the clearing cycle included. The 392 cycles for which ``fil_ready`` is low on an idle block are three settling cycles and one idle check of the fill drain, the 384 March cycles, three tail cycles and the clearing cycle. A miscompare sets the macro's bit in ``MBIST_FAIL``. At the end every operand valid bit is cleared, the buffers' contents are lost, ``done`` is set and both ready outputs rise again. The drain needs ``stq_ready``, so a store queue that never accepts keeps the start pending.

The register block turns a write of ``MBIST_CTRL`` with bit 0 set into a one-cycle start pulse, registered from the write strobe, so it reaches the engine in the core cycle after the access. The engine takes it only when idle. In any other phase of the table the pulse is dropped, and release 1.3 records that in the flag read as ``MBIST_CTRL[3]``. In a cycle with a pulse the flag takes the engine's own test, 1 when the engine is out of idle, and in any other cycle it keeps its value. The synchronized ``rst_n`` clears it. A pulse in the end cycle, at whose edge ``done`` is set and the engine returns to idle, is therefore ignored and sets the flag, and a pulse in the cycle after it is taken and clears the flag. A pulse in the last cycle of the drain, at whose edge the bank select switches, is ignored as well and the run goes on. The flag lives in the core domain, so ``cfg_rst_n`` leaves it alone. Release 1.2 drops the same pulses and records nothing, so its bit 3 reads 0.

The mbist run starts a run under traffic, with a queued instruction still waiting for its fill, and again while both threads offer adds at every edge, and checks every result accepted before the run, the one transfer a lane can take at the edge after the start is taken included. The mbist_fault run plants a fault in the macro model of each macro in turn and checks its fail bit. Both runs are repeated on the final netlist.

Release 1.3's bench adds runs for the flag, each checked against the model. A start while a run is pending and while it runs reads the flag as 1, and a taken start after it reads 0. A write of bit 0 clear leaves the flag as it was. A start is placed in the end cycle of a run and in the last cycle of the drain. ``rst_n`` alone in mid-run with the flag set clears it, ``cfg_rst_n`` alone keeps it and the first request after the release is served normally, and ``MBIST_CTRL`` is read in the first cycle after each reset ends. A start is placed in mid-run in the cycle before the edge at which the core reset is applied, at that edge and in the cycle after it, and a start on an idle engine is caught by ``cfg_rst_n`` at each of the first five ``cfg_clk`` edges of its handshake. Each outcome that the interface allows is accepted, and the flag and status are checked against it. Every write in these runs is checked to return 0 as its data. Release 1.2's RTL fails the runs in which the flag reads 1, and a planted fault in the patched RTL fails each of the others.

Floorplan
---------

The outline is a rectangle of width W and height H with W = 1.6 H, less its northeast corner of W/3 by H/2, where the fixed-point unit's register file sits. The long leg is the full-width south half and the short leg is the west two thirds of the north half. The core is the L drawn in by a margin m = 1.08 um (four rows) from every edge, the notch's edges included, so its area is (W - 2m)(H - 2m) - (W/3)(H/2).

We size the core so that cells and macros fill 53% of the L-shaped core. The floorplan script takes both areas from the synthesized netlist once its flops are swapped for their scan twins. At the first placement (commit 59147aa) they were:

- Standard cells take 4,973.9 um2 as synthesized and 5,378.3 um2 with scan flops. The macros take 2,340.8 um2 (10 x 8.36 x 28 um), their LEF footprint, against the 2,293.2 um2 of Liberty area that synthesis reports. Together that is 7,719.1 um2, so the core must be 7,719.1 / 0.53 = 14,564.3 um2.
- With H = W / 1.6 the core area is 0.5208 W^2 - 3.51 W + 4.67 um2, which gives W = 170.60 um and H = 106.62 um.
- W is rounded to a multiple of three sites (0.162 um) and H to a multiple of two rows (0.54 um), so the notch corner (2W/3, H/2) lies on the site and row grid. That gives W = 170.586 um (1,053 x 0.162) and H = 106.380 um (197 x 0.54), a ratio of 1.604.
- The L-shaped core is then 14,528.9 um2 and its utilization 7,719.1 / 14,528.9 = 53.1%.

.. list-table::
   :header-rows: 1

   * - item
     - first placement (commit 59147aa)
   * - W x H
     - 170.586 x 106.380 um, a bounding box of 18,146.9 um2
   * - long leg
     - 170.586 x 53.190 um
   * - short leg
     - 113.724 x 53.190 um
   * - notch
     - 56.862 x 53.190 um, inner corner at (113.724, 53.190) um
   * - area of the L
     - 15,122.4 um2
   * - L-shaped core, 1.08 um margin
     - 14,528.9 um2
   * - utilization of the L-shaped core
     - 53.1% at floorplan, 53.8% after global placement with tap and end cells, 55.5% (8,067 um2) after repair
   * - macro pair (two macros and an 8 um channel)
     - 24.72 x 28 um
   * - global placement target density
     - 0.62

The notch carries a placement blockage and an obstruction on every routing layer, so no cell, signal or power wire of this block enters it.

The banks sit in facing pairs. The left macro of each pair is mirrored (MY), so both pin edges face an 8 um channel that holds the SRAM inputs' hold buffers. Two pairs in one row stand back to back, pinless edge against pinless edge. A 1 um halo around every macro keeps tap cells and the cell rails clear of it. Each row hangs from a core edge that carries no pins. When snapping a macro's pins to the tracks would lift it past that edge, the script lowers it by one M4 pitch (0.048 um), which is why the rows end 0.02 um below the core edge.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - x (um)
     - y (um)
   * - A
     - A0 (MY), A1, A2 (MY), A3
     - 12.236 to 61.676
     - 77.280 to 105.280
   * - R
     - R0 (MY), R1
     - 76.768 to 101.488
     - 77.280 to 105.280
   * - B
     - B0 (MY), B1, B2 (MY), B3
     - 116.355 to 165.795
     - 24.096 to 52.096

- A0 to A3 hang from the north edge of the short leg, starting a tenth of the short leg's core width (11.16 um) in from the west core edge. Rotator 1 lies under them.
- R0 and R1 hang from the same edge at the east end of the short leg, 11.16 um short of the notch, above the write stage. A 15.09 um gap separates A3 from R0.
- B0 to B3 hang from the notch's south edge, centered on it, with 3.71 um of core left at each end of the row. Rotator 2 lies under them.
- The A and R rows leave 24.1 um of the short leg below them, and the B row leaves 23.0 um of the long leg below it. Fill reaches banks in both legs, and the store path starts at R0 and R1 in the short leg.

Global placement runs timing-driven and has no regions or fences, so the macros and pins alone steer the units. The table gives where the named cells (flops and clock gates) of the main units landed at the first placement, as their mean position and the span of their middle 80%.

.. list-table::
   :header-rows: 1

   * - unit
     - named cells
     - mean (um)
     - x span (um)
     - y span (um)
   * - issue queues
     - 660
     - (21, 45)
     - 4 to 41
     - 35 to 56
   * - select
     - 65
     - (51, 47)
     - 42 to 59
     - 40 to 50
   * - multiplier
     - 1,690
     - (56, 28)
     - 22 to 103
     - 9 to 69
   * - divider
     - 380
     - (83, 43)
     - 67 to 106
     - 24 to 70
   * - MBIST engine
     - 44
     - (142, 41)
     - 114 to 155
     - 16 to 51
   * - registers
     - 116
     - (154, 13)
     - 142 to 163
     - 10 to 16
   * - register port (``cfg_clk`` side)
     - 48
     - (167, 14)
     - 165 to 168
     - 7 to 19

The issue queues lie along the west edge next to the ``iss_*`` pins, with select just east of them. The multiplier spreads over the west and middle of the long leg and up into the short leg, between the fill pins and the inner corner. The divider was meant for the short leg, and most of its flops sit just below it at the inner corner. The registers and the ``cfg_clk`` side of the register port sit at the east end of the long leg by their pins, and the MBIST engine under and among the B banks.

The sketch below is drawn at the measured size.

::

   y = 106.38 +-------------------------------------------+
              |  A0 A1 A2 A3          R0 R1               |
   iss_*      |  rotator 1            write stage         |   notch 56.86 x 53.19
              | issue                                     |   (fixed-point register file)
   y =  53.19 | select     divider, check, adder          +---------------------+
              |                                            B0 B1 B2 B3          |  scan_*
   cmp_*      |      multiplier                            rotator 2, MBIST     |
              |                                            register port        |  cfg_*
   y =   0    +-----------------------------------------------------------------+
                           fil_*         clk, rst_n               stq_*
            x = 0                                    x = 113.72             x = 170.59

The pins go by edge and interface. Each group is spread evenly over its stretch of edge, 2 um clear of the corners, on the edge layer's 48 nm track grid. No pin sits on the north edge of the short leg or on either notch edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order along the edge
     - stretch
     - mean spacing
     - layer
   * - west, south to north
     - 114: ``cmp_*`` 16 from y = 2 to 31.9 um, ``iss_*`` 98 from 31.9 to 104.4 um
     - 102.4 of 106.38 um
     - 1.87 um (``cmp_*``), 0.74 um (``iss_*``)
     - M4
   * - south, west to east
     - 292: ``fil_*`` 138 from x = 2 to 78.5 um, ``clk`` and ``rst_n`` to 85.3 um, ``stq_*`` 152 to 168.6 um
     - 166.6 of 170.586 um
     - 0.55 um
     - M5
   * - east, south to north
     - 93: ``cfg_*`` 75 from y = 2 to 29.3 um, ``scan_*`` and ``test_mode`` 18 from 29.3 to 51.2 um
     - 49.2 of 53.19 um
     - 0.36 um (``cfg_*``), 1.22 um (``scan_*``)
     - M4

The tightest group, ``cfg_*``, still gives each pin about seven M4 tracks. The east pins run along the whole east edge of the long leg, so about 32 of them lie beside B3, whose pinless east edge is 4.8 um from the die edge, and their nets leave through that strip or above M4. Signals route on M1 to M7, and M8 and M9 carry power only.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a small logic change can be made in the metal layers alone. The mix follows the changes that the block has needed. Release 1.1's change, written by hand, takes at each changed bit one AO21, or an AND3 and an OR2, and a buffer at the driver of each input that comes from across the die. A change to one register also needs a NAND2, a NOR2, an inverter, a two-input multiplexer and a flop. The kit has no MUX2, so an AO22 with the group's inverter on its select stands in for one. Each group holds ten spares and one tie cell.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 2
   * - AND3, OR2
     - ``AND3x1_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
   * - NAND2, NOR2, inverter
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
     - 1 each
   * - multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - buffer
     - ``BUFx4f_ASAP7_75t_R``
     - 1
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1

The gates are RVT, the block's most common flavour, at x1, or x2 for the OR2, whose smallest size in the kit is x2. The buffer is the one that release 1.1 put at its long inputs. The flop is the block's own scan flop, so it can stand in for a register with the same timing. No spare is SLVT, so the SLVT share can only fall.

Every register must lie within 20 um of a spare of each kind, measured between cell centres along x and y, because a rewire runs that far in metal. The groups are placed after global placement and before the scan stitch, on a staggered lattice: rows 16 um apart, points 32 um apart along a row, and every other row shifted by 16 um. Every point then lies within 16 um of a lattice point, which is the 20 um reach less 3 um for legalization and for the group's own extent (2.05 by 0.81 um), and less 1 um for snapping to the site grid. A lattice point in a macro, its 1 um halo, a bank channel or the notch moves to the nearest free site. The channels keep their rows for the SRAM inputs' hold buffers, but the placer also puts registers there, up to 17 um from the nearest free site. Each such register gets a group within 1 um of the nearest site that it can have, beside its row or at the channel's mouth. Groups that no register needs are then dropped, and the place stage legalizes the rest.

The inputs of a group share its tie cell. The gates, the tie cell and its net are dont_touch, so repair neither sizes nor removes them, and the place stage's ``repair_tie_fanout`` leaves that tie as it is. The spare flop is not dont_touch, because the clock tree builder stops on a dont_touch sink (ODB-0370). Only its D is tied. CLK is on ``clk`` below no clock gate, SE is on ``scan_en``, and SI and QN lie in one of chains 0 to 6, through the stitch at global placement and the restitch after the tree. A change that uses the flop rewires D and the new load of QN, and leaves the clock and the chain as they are.

The floorplan check holds the rule at global placement and again on the final database (``make floorplan-final`` in ``make signoff``): every group has its mix at its masters, every spare input is tied, the gates are dont_touch, every spare flop is on a ``clk`` chain, and every register lies within 20 um of a spare of each kind. ``make flow-faults`` plants a copy with the group that most registers lie near removed, one spare input untied and one spare flop's SI tied, and the check names each of them.

In release 1.2 (run record Release 1.2) the lattice gave 47 points, 30 groups were added at registers that it left beyond the step and 20 dropped, so the block holds 57 groups, 627 cells with their tie cells (1.4% of its 46,025 standard cells) and 69.8 um2. On the final database the farthest register lies 19.1 um from a spare inverter, and 18.2 to 18.7 um from the nearest spare of each other kind. The 57 spare flops draw 60.9 uW of clock power under the virus, and the gates 61 nW of leakage.

The spares were first tried on release 1.0's synthesis (the spare-cell run), whose figures follow.

That run, commit 186e7cf, went from release 1.0's synthesis through detailed routing. The same check ran on the databases of global placement, placement, the clock tree and detailed routing. The ECO stage and sign-off's timing were not run on it.

.. list-table::
   :header-rows: 1

   * - item
     - spare-cell run (commit 186e7cf)
   * - groups
     - 52, of which 26 in the long leg and 26 in the short leg: 47 lattice points, 23 groups added at registers that the lattice left beyond the step, most of them in bank channels, and 18 dropped
   * - cells added
     - 520 spares, 1.03% of release 1.1's 50,450 standard cells, and 52 tie cells, together 63.7 um2
   * - farthest register from a spare of the worst kind
     - 18.8 um (NOR2) at global placement, after legalization, after the clock tree and after detailed routing
   * - legalization
     - spares moved 0.37 um on average and 3.19 um at most from global placement to the clock tree, and 4 of them by up to 0.81 um in global routing's legalization
   * - chains
     - 807 flops in each of chains 0 to 6, 48 in chain 7
   * - later stages
     - every spare kept its master and stayed in its group through detailed routing; the 52 tie cells were left alone by ``repair_tie_fanout``, and the tree builder clocks every spare flop from a leaf buffer
   * - scan and sign-off
     - the scan shift simulation shifts all eight chains of a netlist written from the clock tree's database; sign-off's structure, equiv, rtl, crossings, grid, placement and macros checks pass on that database
   * - timing after global routing and repair
     - setup +23.4 ps at SS and hold +14.8 ps at FF, against +5.0 ps and +15.3 ps at the same stage of release 1.0
   * - detailed routing
     - no violation, no antenna violation

The group sites and the layers that a metal-only change touches are given in the integration notes, section Release 1.2 spare cells.

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2 with the ignored-start flag of ``MBIST_CTRL[3]`` (Memory BIST), made in the metal layers alone on the spare cells. No cell is added, removed, moved or resized, and every base layer is release 1.2's. The logic is mapped by hand on the spares from existing registers, with ``mbist_ignored`` as the flag:

- The flag's next state is ``core_rst_n & (mbist_start ? mbist_busy : mbist_ignored)``, where ``mbist_busy`` is the engine's state out of idle, the same test by which the engine drops a start. The spare flop has only a QN output. As synthesis maps every register of the block, D takes the next state and QN gives the inverse of the flag, and every existing register's QN likewise carries the inverse of its value. The mapping therefore reads the idle test as an AND3 of the three state QNs, and the reset from the bypass OA21, which gives the core reset asserted high.
- The read term ``accessing & !write & (address == 0x08) & mbist_ignored`` is ORed into the next state of ``access_rdata[3]``. The decode of 0x08 takes the six address registers, from their QNs, which give the inverted address bits directly.
- The flag's reset is ``core_rst_n``, the core reset synchronizer's output after the ``test_mode`` bypass, never the port ``rst_n``. The port's raw asynchronous assert on a D input would be an unsynchronized reset crossing, and it would not match the RTL register's synchronous reset in the equivalence check.

The read data register ``access_rdata`` is loaded only in the cycle of an access, loads 0 for a write, and holds its value until the next access while the ``cfg_clk`` side samples it. For a read of ``MBIST_CTRL`` release 1.2's next state of bit 3 is 0, so the read term puts the flag there and leaves every other access and every held cycle as it was. A term of ``(address == 0x08) & mbist_ignored`` alone would set bit 3 two cycles after a write of ``MBIST_CTRL`` that set the flag. The write's acknowledge would then carry a 1 where the write's data must read 0, and the held data would change while the ``cfg_clk`` side samples it.

The flop keeps its clock on ``clk``, its SE on ``scan_en`` and its SI in its chain. Its D is rewired, and its QN, which drives the next flop's SI, gains the new loads, so that scan link is routed and timed again.

Release 1.4
~~~~~~~~~~~

Release 1.4 is release 1.3 with ``cfg_rdata`` gated by the register-port reset and with two sets of paths timed that the constraints had left out (Timing). The change adds cells, so unlike release 1.3 it is not metal-only:

- Each inverter from a ``cfg_rdata[15:0]`` register's QN becomes NOR2 of that QN and the register-port reset asserted high, which a new buffer takes from the net of ``cfg_ack``'s gate.
- ``cfg_ack``'s gate takes that reset from two further buffers behind the read data's buffer, so that every read-data bit falls ahead of ``cfg_ack`` when ``cfg_rst_n`` asserts (Camaqua-DXU interface, section Resets).
- The gates of ``iss_ready[1:0]``, ``fil_ready``, ``cmp_valid`` and ``stq_valid`` take the core reset from two new buffers at the roots of its tree, the OAI21 that gives ``core_rst_n`` and the OA21 that gives the reset asserted high, instead of from its leaves. Through the leaves ``rst_n`` reached ``iss_ready[1]`` 93.1 ps after the bound at SS.
- Hold buffers on the 12 paths from ``cfg_clk`` to ``clk`` registers of the register port's crossing, which shift times for hold.

Every other cell of release 1.3 keeps its place and master, and the new cells are placed among them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M1, M2
     - along the rows
     - cell rails 0.018 um wide at 0.54 um pitch, as in the stock platform
   * - M5
     - vertical
     - 0.12 um wide at 5.4 um pitch, VDD and VSS 0.192 um apart, crossing every macro to reach its M4 rails
   * - M6
     - horizontal
     - 0.288 um wide at 5.4 um pitch, VDD and VSS 0.384 um apart
   * - M7
     - vertical
     - 0.544 um wide at 4.05 um pitch, VDD and VSS 2.025 um apart, which keeps two VSS straps in the channel between R0 and R1
   * - M8
     - horizontal
     - 1.7 um wide at 5.4 um pitch, VDD and VSS 2.7 um apart, power only
   * - M9
     - vertical
     - 2.0 um wide at 6.25 um pitch, VDD and VSS 3.0 um apart, power only, a VSS strap centred under every VSS bump
   * - M5 over the banks
     - vertical
     - 0.12 um wide at 1.08 um pitch, VDD and VSS 0.54 um apart
   * - M6 and M7 over the banks
     - horizontal and vertical
     - 0.288 um (M6) and 0.544 um (M7) wide at 2.7 um pitch, VDD and VSS 1.35 um apart

The grid covers the L-shaped core and stays out of the notch. M9 is 2.0 um wide, the most that the DRC deck allows (M9.W.5; the LEF sets no maximum), and 1.0 um apart, the LEF's spacing beside wide metal. Its 6.25 um pitch divides the 50 um bump pitch, so every bump sees the same straps. The grid script takes the M9 offset from the bump list so that a VSS strap lies centred under each VSS bump, which puts three VSS straps and two VDD straps under every 16 um landing; the script stops if a bump gets fewer. M8 stays below the 1.805 um width from which the LEF asks for two cuts in every via. The core's M7 has the banks' pitch of 2.7 um, because the short leg's northeast corner lies 60 to 80 um from the nearest VSS bumps and the denser M7 lowered the drop there more than any legal change to M8 or M9 (runs, IR grid experiment, third round). Two via arrays are set in the grid script. The V6 cuts are 0.34 by 0.08 um apart, because the default array puts them 34 nm apart against the deck's 45 nm, and the V8 cuts 0.114 um apart, because the default array breaks the deck's wire rules.

Each bank draws its 3 mW through eighteen M4 rails of each net, 8.4 um long. The core's M5 pitch crosses a bank with only one or two straps of a net, so the banks have a macro grid of their own, with a 1 um halo: M5 straps every 1.08 um joined to every M4 rail, then M6 and M7 straps every 2.7 um up to the core's M8.

At the first placement (commit 59147aa) every shape of VDD and VSS is connected. Over R1 one M5 VSS strap falls on the macro's west edge, at x = 93.22 um, and gets no via to the M4 rail beneath (19 warnings). R1's VSS rail is fed through the next VSS strap that crosses it.

Hot spots in the first IR map are cleared by added straps and vias and by spreading clock buffers. Setup and hold in every mode are timed again afterward. The wider M8 and M9 straps and the banks' own grid came from that map. A channel between two facing banks holds one core M5 strap pair, since the banks' halo cuts the others, and the cells of the channel reach it along the M1 and M2 rails. The clock buffer of each bank is therefore placed on that strap rather than at the bank's clock pins, with the two buffers of a channel four rows apart.

Bumps
-----

VDD and VSS bumps lie on a 50 um grid. Bump (i, j) is at (x0 + 50 i, y0 + 50 j) from the outline's southwest corner. It is VDD when i + j is even and VSS otherwise. Each bump is a 16 um square landing on M9 over the straps of its own rail, and it belongs to the block only when the whole landing lies over the L.

The requirement fixes the pitch and the alternation but not the origin, so the grid script chooses x0 from the outline and keeps y0 = 25 um. It tries x0 from 8 um to 58 um in 0.5 um steps. It keeps the origin that brings a bump of each rail nearest to both ends of the long leg, then the one with the most bumps, then the one nearest 25 um. At W = 170.586 um a fourth column fits only for x0 up to 12.6 um, and the two ends balance when x0 + 50 = W - (x0 + 100), at x0 = 10.3 um. The 0.5 um step gives x0 = 10.5 um.

.. list-table::
   :header-rows: 1

   * - origin
     - VDD bumps
     - VSS bumps
     - farthest end of the long leg from a bump of each rail
   * - (25, 25), first proposed
     - (25, 25), (125, 25), (75, 75)
     - (75, 25), (25, 75)
     - 95.6 um
   * - (15, 25)
     - (15, 25), (115, 25), (65, 75)
     - (65, 25), (15, 75)
     - 105.6 um
   * - (10.5, 25), built
     - (10.5, 25), (110.5, 25), (60.5, 75)
     - (60.5, 25), (160.5, 25), (10.5, 75)
     - 60.5 um

The last row is the bump list of the first placement (commit 59147aa), and the other two are derived here at the same outline. The origin of (15, 25) um, chosen before synthesis for an estimated W of 178.85 um, keeps its east VSS bump only for W of 173 um or more, so at the measured outline it would do worse than (25, 25). With the built origin each rail has three bumps. The long leg's west end lies 60.5 um from its nearest VSS bump in the long leg, and its east end 60.1 um from the VDD bump at x = 110.5 um. For a uniform load on equal straps the drop grows with the square of that reach, about (60.5/50)^2 = 1.5 times the drop of the 50 um reach between bumps, against (95.6/50)^2 = 3.7 times at (25, 25).

At the first placement the bumps at x = 10.5 and 60.5 um lay over one M9 strap of their rail, and those at x = 110.5 and 160.5 um over two. At the frozen outline (origin (11, 25) um) with the 2.0 um M9 straps at 6.25 um pitch, every VSS bump lies over three straps of its rail and every VDD bump over two. A landing joins each of those straps over its whole 16 um, so each strap gets eight feed points, 2 um squares centred 1, 3, 5 and 7 um above and below the bump's y, which tile the landing's length. Earlier grids were fed at three points 6 um apart; on the same routed database the finer feed lowered the VSS drop from 2.49% to 2.46%. These points are the IR sources of their rails. The grid script writes them out with the bump list, and the flow fails when the sources in the sign-off configuration differ from them. The list is recomputed whenever the outline changes and checked again at RTL freeze, when the outline is fixed.

IR drop budget
--------------

The requirement is a static drop of at most 3% per rail at 1.25 times the virus power. Static drop scales with current, so sign-off holds the drop at the virus power itself to 3% / 1.25 = 2.4%. That is 16.8 mV of the 0.7 V typical supply at which the ir check runs. The block is flat, so that whole budget is its own.

- The power comes from the ``+test=virus`` activity on the final netlist with extracted parasitics, at the signed-off period. The virus offers an add every cycle on one thread and multiplies and divides back to back on the other, with a fill every cycle and digits that toggle every adder bit.
- Each SRAM counts exactly 3 mW. The kit's Liberty charges 1.345 pJ per edge of each of the macro's two clocks, about 4.7 mW per macro at 850 MHz, and sign-off adds ``macro_mw`` on top. The build therefore makes a copy of that Liberty with its internal and leakage power removed and its timing unchanged, and sign-off adds the 3 mW.
- The drop figures rest on that SRAM model and are estimates.
- The first places to read in the IR map are the long leg's ends, 60 um from the nearest bump of one rail. The east end, 60.1 um from VDD, holds the B banks, rotator 2, the register port and MBIST. The west end, 60.5 um from VSS in the long leg, holds the fill registers and the west part of the multiplier, the busiest logic under the virus.

Timing closure
--------------

Timing is repaired at three stages: after the clock tree on placement parasitics, on global routes, and in the ECO stage on the extracted routed database. Each stage loads both corners and the flow's SDC, with ``scan_en`` free, so that shift paths get hold repair. Sign-off times one mode and one corner a session, and the stages' views lose some slack against it. Each margin below is set from that loss.

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - hold margin
   * - clock tree
     - 0 ps
     - 12 ps
   * - global route
     - 10 ps
     - 9 ps
   * - ECO
     - 15 ps
     - 10 ps

The setup margins cover the largest setup loss of the endpoints within 60 ps of failing in the second clean make signoff (6.8 ps on global routes, 13.7 ps in the ECO), all of them port paths.

Hold was first repaired with 25, 20 and 10 ps, each the largest loss seen on any endpoint, and the tree's margin was never measured. Applied to every endpoint, 25 ps at the tree bought a buffer for nearly every scan link, so release 1.1 carried 6,410 hold buffers, 4,909 of them on scan links. We measured the loss of each stage's view on release 1.1's final netlist and on release 1.0's stage databases, by class of endpoint (runs, Hold margins by stage). The 99th percentiles, in ps, over the endpoints under 40 ps of hold at sign-off:

.. list-table::
   :header-rows: 1

   * - view
     - scan link, one leaf
     - scan link, across leaves
     - functional
     - SRAM input
     - from an input port
   * - clock tree
     - 1.9
     - 6.4
     - 11.5
     - 4.2
     - 14.0
   * - global route
     - 3.1
     - 5.0
     - 4.7
     - 5.1
     - 8.6
   * - ECO, largest
     - 2.0
     - 4.5
     - 4.3
     - 0.6
     - 0.4

The tree and global-route margins cover the 99th percentile of their own view's loss in every class, except the tree's port paths, whose budgets move with each view's clock estimate and which global routing sees within 9 ps. The largest single losses of the tree's view lie above its margin (18.4 ps on a functional pin, 17.9 ps on a port path), and global routing, whose own largest loss is 11.9 ps, sees those endpoints with its estimate and repairs them there or leaves them to the ECO. What the earlier stages leave is caught by the ECO on extracted parasitics. Its margin covers three measured terms: its own largest loss on paths it leaves unchanged (4.5 ps), about 2.3 ps from the FF arcs of some RVT XOR2, XNOR2 and HA cells that are dropped with both corners loaded, and up to 3.0 ps on nets that its own repair changes. The stage estimates every net from placement first and then reads the extraction over that estimate. A net that repair changes afterwards (a net split by slew repair, or the nets of a new hold buffer) loses its extraction and is timed on the placement estimate, while every other net keeps its extraction. Measured on release 1.0's routed database, the endpoints behind the 15 nets that slew repair split read between 3.0 ps under and 0.4 ps over sign-off, where their stale extraction had read them 18.5 to 44.3 ps optimistic. One margin a stage serves every class, because the number of scan-link buffers is set by the slack that a link has before any buffer, not by its loss. In the tree's view no link within one leaf has less than 14.8 ps (median 20.1 ps), so the 12 ps margin leaves them alone, where 25 ps buffered nearly all of them.

The scan chains are stitched again along the clock tree after it is built, so most links join flops on one leaf, whose hold check carries only the 8 ps uncertainty. In release 1.1, 383 of the 5,637 links crossed leaves.

Release 1.2 holds the final database to at most 2,500 hold buffers in all and at most 1,000 on scan links, counted at FF by ``make hold-buffers``. A link within one leaf has about 18 ps of hold at sign-off before any buffer and a link one level up about 14 ps, while the loss of the global-route view has a median of 1.0 ps and a 95th percentile of 7.5 ps. Most of the 5,637 links of release 1.1 (5,694 in release 1.2) therefore need no buffer once the margins follow the loss. In release 1.1 (``make hold-buffers`` on its final database) 4,909 hold buffers lay on the links as traced from each scan input, 371 of them on the 383 links across leaves, and 1,495 reached only functional pins or SRAM inputs, 135 of them SRAM inputs. Sorted by what each buffer's output reaches, 3,879 reached scan inputs only and 1,036 both scan and functional pins, 6 more than the traced links hold. The tracing leaves out the eight links from the ``scan_in`` ports, which may hold them, but this was not checked. Lower margins need fewer of both, so 2,500 leaves room for the functional paths and 1,000 for the links.

Measured and estimated figures
------------------------------

The first synthesis and placement (commit 59147aa) measured the cell counts and areas, the outline, the macro and pin positions, the bump list, the utilization and the SLVT share given in this document. The synthesized netlist has 39,947 cells: 34,373 combinational cells (3,177 of them buffers and ties), 5,551 flops, 13 clock gates and 10 macros. Of the placed cells 14.9% are SLVT, against the 28% ceiling.

The placed timing below is at SS with ideal clocks, scan flops, clock gates, derates and uncertainty. It comes before the clock tree and before hold repair, so its hold figures are not results yet.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS
     - TNS
     - worst hold
   * - func
     - -1.7 ps
     - -1.7 ps
     - -6.6 ps
   * - mbist
     - -1.7 ps
     - -1.7 ps
     - -6.6 ps
   * - shift
     - +993.7 ps
     - 0 ps
     - -20.1 ps

The one failing path in func and mbist ran through the valid-bit lookup at issue, which has since moved behind an input register (see Issue and select).

Every SRAM timing and power figure rests on a typical-only model and is an estimate, and so is every IR drop figure. The divider bound and the multiply schedule are derived here from the RTL and are measured by the bench.

The first full pass (see the run records) routed the design and ran the whole sign-off. Setup closes at SS in every mode (+5.3 ps in func and mbist), the virus workload draws 47.2 mW at TT, 30.4 mW of it in the macros, and the static drop is 8.91% on VDD and 6.82% on VSS. The power grid described above is therefore not yet the final one.

RTL freeze
----------

The RTL is frozen at commit bf5799e. The first full pass called for no RTL change: its failures are in the power grid, the hold repair, the tie cells and the port buffers, all of them in the flow. From here on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason.
