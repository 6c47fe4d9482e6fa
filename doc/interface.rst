Camaqua-DXU interface
=====================

The unit is seen through six interfaces: issue and completion on the west edge, L1 fill and store on the south edge, and the register port and test pins on the east edge. Every output is driven by a flip-flop. The ready and valid outputs of each clock domain are also forced low, without waiting for a clock edge, while that domain's reset is asserted. A transfer takes place at a rising edge of ``clk`` at which both valid and ready are high. Inputs are sampled only at such edges, so they may change freely between them.

All cycle counts below are rising edges of ``clk``. "Cycle n" of an instruction is counted from its issue transfer, which is cycle 0.

Data formats
------------

Operands are IBM-style packed decimal, big-endian. An operand of L bytes (1 to 16) holds 2L-1 digits and a sign in the low nibble of its last byte.

.. list-table::
   :header-rows: 1

   * - nibble
     - meaning
   * - 0 to 9
     - digit
   * - A, C, E, F
     - plus sign
   * - B, D
     - minus sign

A digit nibble above 9, or a sign nibble below A, is invalid and raises a data exception. Results always carry the preferred signs, C for plus and D for minus.

A slot of an operand buffer holds 32 bytes, byte 0 first. Half 0 is bytes 0 to 15 and half 1 bytes 16 to 31. On every 128-bit bus (``fil_data``, ``stq_data``) byte i of the beat lies in bits ``[127-8i : 120-8i]``, so the first byte is the most significant one and a packed-decimal number reads as an ordinary hexadecimal literal. Bit j of ``stq_mask`` covers bits ``[8j+7 : 8j]`` of ``stq_data``.

A field is given by a slot, a byte offset ``off`` (0 to 31) and a length code ``len`` (0 to 15, for L = len + 1 bytes). It is bytes ``off`` to ``off + L - 1`` of the slot and must satisfy off + L <= 32. The unit reads a field right-aligned into a 16-byte operand, with zero bytes to its left.

Ports
-----

Thread t of a per-thread field occupies bits ``[t*W + W-1 : t*W]``, so thread 1 is in the upper half. All ports are synchronous to ``clk`` unless stated.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assert
   * - ``iss_valid``
     - in
     - 2
     - issue request, one bit per thread
   * - ``iss_ready``
     - out
     - 2
     - issue lane can accept, one bit per thread
   * - ``iss_opcode``
     - in
     - 2 x 3
     - opcode (table below)
   * - ``iss_len1``, ``iss_len2``
     - in
     - 2 x 4
     - length codes of operands 1 and 2
   * - ``iss_slot1``, ``iss_slot2``
     - in
     - 2 x 6
     - operand slots in buffer A (operand 1) and buffer B (operand 2)
   * - ``iss_off1``, ``iss_off2``
     - in
     - 2 x 5
     - byte offsets of the fields in their slots
   * - ``iss_rel1``, ``iss_rel2``
     - in
     - 2 x 1
     - release the halves that the field touches
   * - ``iss_rslot``
     - in
     - 2 x 6
     - result slot
   * - ``iss_tag``
     - in
     - 2 x 6
     - instruction tag, returned at completion
   * - ``cmp_valid``
     - out
     - 1
     - one instruction completes (no ready: completion always accepts)
   * - ``cmp_thread``
     - out
     - 1
     - its thread
   * - ``cmp_tag``
     - out
     - 6
     - its tag
   * - ``cmp_cc_valid``
     - out
     - 1
     - ``cmp_cc`` is to be set
   * - ``cmp_cc``
     - out
     - 2
     - condition code
   * - ``cmp_overflow``
     - out
     - 1
     - decimal overflow
   * - ``cmp_data_exc``
     - out
     - 1
     - data exception
   * - ``cmp_spec_exc``
     - out
     - 1
     - specification exception
   * - ``cmp_divide_exc``
     - out
     - 1
     - decimal divide exception
   * - ``cmp_exception``
     - out
     - 1
     - one of the four conditions above is enabled in ``EXC_MASK``
   * - ``fil_valid``
     - in
     - 1
     - fill beat offered
   * - ``fil_ready``
     - out
     - 1
     - fill beat can be accepted
   * - ``fil_operand``
     - in
     - 1
     - 0 for buffer A (operand 1), 1 for buffer B (operand 2)
   * - ``fil_slot``
     - in
     - 6
     - slot
   * - ``fil_half``
     - in
     - 1
     - half of the slot
   * - ``fil_data``
     - in
     - 128
     - the 16 bytes of the half
   * - ``stq_valid``
     - out
     - 1
     - store beat offered
   * - ``stq_ready``
     - in
     - 1
     - store queue takes the beat
   * - ``stq_rslot``
     - out
     - 6
     - result slot of the beat
   * - ``stq_mask``
     - out
     - 16
     - bytes of the result
   * - ``stq_data``
     - out
     - 128
     - result, right-aligned
   * - ``cfg_clk``
     - in
     - 1
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous assert
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - request, and write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 6
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use; 1 bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; chain 7 is clocked by ``cfg_clk``, chains 0 to 6 by ``clk``

In functional use ``test_mode`` and ``scan_en`` are held at 0. With ``test_mode`` high the reset synchronizers are bypassed, so the functional flops follow ``rst_n`` and ``cfg_rst_n`` directly and the ready outputs return at the first or second edge after the release. ``scan_out`` is 0 in the RTL, where the chains do not yet exist.

Opcodes
-------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - operation
     - reads
     - result (L1 bytes)
     - condition code
   * - 0
     - AP
     - op1 + op2
     - 1, 2
     - sum
     - yes
   * - 1
     - SP
     - op1 - op2
     - 1, 2
     - difference
     - yes
   * - 2
     - ZAP
     - op2
     - 2
     - op2 with preferred sign
     - yes
   * - 3
     - CP
     - compare op1 with op2
     - 1, 2
     - none
     - yes
   * - 4
     - MP
     - op1 x op2
     - 1, 2
     - product
     - no
   * - 5
     - DP
     - op1 / op2
     - 1, 2
     - quotient, then remainder
     - no
   * - 6
     - RELEASE
     - release fields, no computation
     - none
     - none
     - no
   * - 7
     - (reserved)
     - specification exception
     - none
     - none
     - no

ZAP does not read or check operand 1. ``iss_slot1``, ``iss_off1`` and ``iss_rel1`` are ignored for it, and only ``iss_len1`` is used, as the result length.

Results
-------

Results are computed from the signed values of the operands and written right-aligned into result slot ``rslot``. The store beat then carries the L1 result bytes in its last L1 bytes, with ``stq_mask[L1-1:0]`` set and the other mask bits clear. Bytes outside the mask are undefined.

AP, SP and ZAP
   The result is the exact value when it has at most 2 L1 - 1 digits. A zero result is plus. Otherwise decimal overflow occurs: the low 2 L1 - 1 digits are written with the sign of the exact value, the condition code is 3 and ``cmp_overflow`` is set. Otherwise the condition code is 0 for zero, 1 for less than zero and 2 for greater than zero.

CP
   Condition code 0 when the operands are equal, 1 when operand 1 is low, 2 when it is high. Plus and minus zero are equal. Nothing is written.

MP
   The product is written as 2 L1 - 1 digits with the sign given by the rules of algebra, also when it is zero. It always fits, because of the checks below. The condition code is not set.

DP
   With dividend op1 and divisor op2, the quotient is written in the leftmost L1 - L2 bytes (2 (L1 - L2) - 1 digits) and the remainder in the rightmost L2 bytes (2 L2 - 1 digits). The quotient sign follows the rules of algebra and the remainder has the dividend's sign, both also when zero. The magnitude of the remainder is less than that of the divisor. The condition code is not set.

RELEASE
   Completes with every completion flag clear.

Exceptions
----------

The checks are made in this order, and only the first that applies is reported.

.. list-table::
   :header-rows: 1

   * - order
     - condition
     - applies to
     - flag
   * - 1
     - reserved opcode 7
     - 7
     - ``cmp_spec_exc``
   * - 2
     - a field that is read has off + L > 32
     - AP, SP, ZAP, CP, MP, DP
     - ``cmp_spec_exc``
   * - 3
     - L2 > 8, or L2 >= L1
     - MP, DP
     - ``cmp_spec_exc``
   * - 4
     - an invalid digit or sign in a field that is read
     - AP, SP, ZAP, CP, MP, DP
     - ``cmp_data_exc``
   * - 5
     - the leftmost L2 bytes of operand 1 are not all zero digits
     - MP
     - ``cmp_data_exc``
   * - 6
     - the divisor is zero, or the quotient does not fit in 2 (L1 - L2) - 1 digits
     - DP
     - ``cmp_divide_exc``

A specification, data or divide exception suppresses the result: nothing is written, no store beat follows, ``cmp_cc_valid`` is low and ``cmp_overflow`` is low. An instruction with a specification exception reads no operand, waits for no operand valid bit, and releases nothing. A data or divide exception still releases what the instruction's release bits name. Decimal overflow is not an exception in this sense: the truncated result is written.

``cmp_exception`` is the OR of each of ``cmp_overflow``, ``cmp_data_exc``, ``cmp_spec_exc`` and ``cmp_divide_exc`` with its enable bit in ``EXC_MASK``.

Issue
-----

Each thread has its own lane, made of an input register, a capture register and a four-entry queue, so up to six accepted instructions can wait in one thread. The issue unit may raise ``iss_valid[t]`` in any cycle, and then holds it and the fields until the transfer. ``iss_ready[t]`` is low while the lane is full, during either phase of an MBIST run, and while ``rst_n`` is asserted. Both lanes can transfer at one edge. While a queue drains at one instruction per cycle its ready stays high, so one thread can issue an add at every edge. A queue entry freed by a selection takes the capture register's instruction at the next edge, and the input register's instruction moves up at that edge, so a full lane whose head is selected in cycle n accepts again at edge n + 1.

Within a thread, instructions leave the queue in issue order. The head of a queue is selected when every half that its fields touch is valid and its execution unit is free: the add pipeline for AP, SP, ZAP, CP and RELEASE, the multiplier for MP, the divider for DP. RELEASE and instructions with a specification exception need no valid half, and an MP or DP with a specification exception does not wait for its unit but completes through the add pipeline. When both heads can go, the thread that lost the last contest wins, and the other waits one cycle. Thread 0 wins the first contest after reset. MP and DP hold only their own unit, so later adds of the same thread are selected while they run, and completion order can differ from issue order within a thread. ``cmp_tag`` identifies the instruction.

With its operands resident and no contention, an AP, SP, ZAP, CP or RELEASE issued at edge 0 completes with ``cmp_valid`` high at edge 8, and any instruction completes within 10 cycles of issue apart from MP and DP. An MP holds the multiplier for 8 + ceil(31/d) cycles, where d is ``DIGITS_PER_CYCLE`` (24 cycles at the default d = 2), so MPs issued back to back complete 24 cycles apart. A DP takes at most 10 cycles per quotient digit, and completes within 330 cycles of its issue when nothing else is running.

A long operation takes one read cycle from the add pipeline at its selection and one write cycle at its completion. The select stage leaves that write cycle empty for it, so an add that has been selected never stalls. When an MP and a DP want the same write cycle, the MP goes first and the DP waits a cycle.

Operand buffers and fill
------------------------

Each operand buffer holds a valid bit for each half of each of its 64 slots. After reset all are clear.

A fill beat writes one half. It is accepted at the edge where ``fil_valid`` and ``fil_ready`` are high, written into the buffer one cycle later, and its valid bit is seen by the select stage in the cycle after that. An instruction whose field touches that half can therefore be selected two cycles after the fill transfer at the earliest. ``fil_ready`` is high except while ``rst_n`` is asserted and during the MBIST drain and run described below, so a fill beat can be taken at every edge. The L1 holds ``fil_valid`` and the fill fields until the transfer.

A half is released, and its valid bit cleared, when an instruction with ``rel1`` (or ``rel2``) set is selected, for the halves of operand 1 (or 2) that its field touches, and by RELEASE in the same way. A field touches half 0 when ``off`` is below 16 and half 1 when off + L is above 16. RELEASE reads nothing, so a RELEASE field with off + L > 32 is no exception and touches half 1. A read without its release bit leaves the halves valid, so resident operands can be reused. A read with a specification exception releases nothing.

The issue unit keeps these rules:

- It refills a half only after the instruction that released it has completed.
- It releases a half only when no other issued, uncompleted instruction reads it.
- It issues a read of a half only when a fill of that half, sent before, at or after the read's issue edge, follows the half's last release, reset or MBIST run. The read waits at its queue head until the half is valid.
- It issues a RELEASE of a half only two cycles or more after that half's fill transfer, when the fill has been written.

A fill of a half whose valid bit is set is a protocol error. The data is written all the same, the bit stays set, and ``ERR_FILL`` counts the event.

Result buffer and store
-----------------------

A result is written into its result slot in the cycle before its completion. Every written slot then enters the drain queue in completion order, and the store port sends one beat per slot in that order. The result slot stays allocated from issue until the transfer of its store beat, and the issue unit does not issue another instruction with the same ``rslot`` before that transfer. An instruction that writes no result (CP, RELEASE, or any instruction with an exception other than overflow) frees its slot at completion and sends no beat. The drain queue holds 64 entries, so no more than 64 results can wait.

``stq_valid`` and the beat are held until ``stq_ready`` is high at an edge. ``stq_ready`` loads the output register directly, without a register stage, so with ``stq_ready`` held high the port sends a beat at every edge while results are waiting. A slot's beat can be sent at the earliest two cycles after its completion.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack`` is high. It then lowers ``cfg_req`` and waits for ``cfg_ack`` to fall before the next request. The access is made in the core domain, so ``cfg_ack`` rises a few ``cfg_clk`` cycles after the request, not at a fixed time. ``cfg_clk`` may stop at any time, also inside a handshake, which then completes once the clock runs again. For a read, ``cfg_rdata`` holds the value while ``cfg_ack`` is high. It is 0 after a write and while ``cfg_ack`` is low. Unmapped addresses, and bits of a register that the table does not list, read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``EXC_MASK``
     - read, write
     - 0xF
     - [0] overflow, [1] data, [2] specification, [3] divide enable ``cmp_exception``
   * - 0x01
     - ``ERR_FILL``
     - read, write clears
     - 0
     - [15:0] fills of a valid half
   * - 0x02
     - ``ERR_DATA``
     - read, write clears
     - 0
     - [15:0] completions with ``cmp_data_exc``
   * - 0x03
     - ``ERR_SPEC``
     - read, write clears
     - 0
     - [15:0] completions with ``cmp_spec_exc``
   * - 0x04
     - ``ERR_DIVIDE``
     - read, write clears
     - 0
     - [15:0] completions with ``cmp_divide_exc``
   * - 0x05
     - ``ERR_OVERFLOW``
     - read, write clears
     - 0
     - [15:0] completions with ``cmp_overflow``
   * - 0x08
     - ``MBIST_CTRL``
     - read, write
     - 0
     - write [0] = 1 starts a run; read [0] pending, [1] running, [2] done, [3] ignored (read only, 0 in release 1.2)
   * - 0x09
     - ``MBIST_FAIL``
     - read
     - 0
     - [9:0] fail bit per macro: A0 to A3, B0 to B3, R0, R1

The error counters saturate at 0xFFFF. A write of any value to a counter clears it. An event in the same core cycle as the clearing write is counted after the clear, so the counter then holds 1, also when it was saturated. Release 1.0 loses such an event and leaves the counter at 0. A write to one counter leaves the other counters and their events alone, and ``rst_n`` clears them all.

A read and a write are made in one core cycle, the same number of ``clk`` edges after the synchronized request. A read returns the count before that cycle's event, and a clearing write keeps that cycle's event. Seen at the ports, a clearing write keeps exactly the events that a read made in its place would not have counted. ``done`` and the fail bits hold until the next start, which clears them.

A start is a write of ``MBIST_CTRL`` with bit 0 set. It reaches the MBIST engine one core cycle after the write is made, and is taken when the engine is idle in that cycle. When a run is then pending or running the start is ignored and sets ``ignored`` (``MBIST_CTRL[3]``). ``ignored`` stays set until a start is taken, which clears it, or until ``rst_n``. A write of ``MBIST_CTRL`` with bit 0 clear, an access to any other register and ``cfg_rst_n`` leave it alone. A read returns it as it stands before the core cycle of the read, like every other bit. A read made after the start's handshake has ended therefore tells which way the start went, because ``ignored`` then reads 1 for an ignored start and 0 for a taken one, unless ``rst_n`` came between. Release 1.2 ignores the same starts but records nothing, and its bit 3 always reads 0.

The engine leaves idle when it takes a start and returns to it at the edge at which ``done`` is set, or at ``rst_n``. Two boundaries follow from that:

- A start that reaches the engine in the last cycle of a run, at whose end ``done`` is set, is ignored. The run ends normally, and ``MBIST_CTRL`` then reads ``done`` and ``ignored`` both set. A start that reaches the engine one cycle later is taken. ``iss_ready`` is then high at exactly one edge between the two runs.
- A start that reaches the engine in the last cycle of the drain, at whose end the run begins, is ignored, and the run goes on to its end.

The requester cannot place a start in a given core cycle, so a start made near the end of a run may go either way, and ``ignored`` shows which.

Memory BIST
-----------

A start (a write of 1 to ``MBIST_CTRL[0]``) taken while the engine is idle makes a run pending. From then on ``iss_ready`` is low. Fills are still taken until both issue queues are empty, so instructions already accepted that wait for an operand can finish. Then ``fil_ready`` falls, three cycles after the last select cycle of the accepted instructions and no sooner than four cycles after ``iss_ready``. The last accepted fill is written, and the run waits until the pipeline, the multiplier, the divider and the drain queue are empty. The drain needs ``stq_ready``. Only then does the bank select switch and the run start.

The run applies March C- to the ten macros in parallel, with all-zero and all-one words. Each macro has a read and a write port, so the read and the write of one element at one address take one cycle together. A macro whose read data ever differ from the expected word sets its fail bit. At the end every operand valid bit is cleared, the buffers' contents are lost, ``done`` is set, and ``iss_ready`` and ``fil_ready`` rise again. March C- is ten operations per word, 640 per macro in 384 cycles. On an idle block ``fil_ready`` falls four cycles after ``iss_ready``, stays low for 392 cycles, and rises at the same edge as ``iss_ready``.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer.

``rst_n`` alone
   Clears the whole core domain: the issue queues, every operand valid bit, the pipeline, the multiplier and divider, the drain queue, the MBIST engine and all registers of the register map, which return to their reset values. Instructions, fills and results in flight are lost, and no completion or store beat is sent for them. ``iss_ready``, ``fil_ready``, ``cmp_valid`` and ``stq_valid`` fall as soon as ``rst_n`` falls, so no transfer is accepted or offered while the core is in reset. An edge that comes less than the reset-to-output delay after ``rst_n`` falls (Camaqua-DXU integration notes, section Resets) can still see a ready or valid high. ``iss_ready`` and ``fil_ready`` are high at the fourth rising edge of ``clk`` after ``rst_n`` rises, or at the fifth when the rise falls within the synchronizer's setup and hold window of an edge. A transfer offered in the first cycle in which a ready is high is taken normally. The ``cfg_clk`` side of the register port is not reset.

``cfg_rst_n`` alone
   Clears only the ``cfg_clk`` flops of the register port. ``cfg_ack`` and ``cfg_rdata`` are 0 from the moment ``cfg_rst_n`` falls, and ``cfg_req`` is ignored while it is asserted. In the netlist every ``cfg_rdata`` bit falls ahead of ``cfg_ack``, so an edge that sees ``cfg_ack`` low also sees ``cfg_rdata`` at 0. The delays of these falls are given in Camaqua-DXU integration notes, section Resets. The registers of the register map, which live in the core domain, keep their values, and the core's traffic goes on. A handshake caught by the reset is abandoned, and a write that was under way may or may not have taken effect. The first request after the release is served normally. A pulse of any length acts so, and a request still held at the release is served as that first request.

Register access during a core reset
   A request made while ``rst_n`` is asserted is not acknowledged until the core has left reset. The access is then made and acknowledged, a read giving the value after reset.

Handshake caught by a core reset
   If ``rst_n`` asserts after the core has made an access but before the requester has lowered ``cfg_req``, ``cfg_ack`` may fall while ``cfg_req`` is still high. The access is then made again once the core has left reset, and ``cfg_ack`` rises again. A write is repeated, and a read gives the value after reset. A requester that has already lowered ``cfg_req`` sees the handshake end normally, and a write that it made before the reset is then cleared by the reset. The synchronizers make the boundary between these outcomes uncertain by about four ``cfg_clk`` periods: the access is repeated when ``cfg_req`` is still high 3.5 ``cfg_clk`` periods after ``rst_n`` falls, and not repeated when it fell before ``rst_n``. A core reset pulse must last at least two ``cfg_clk`` periods.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a fill and a select of the same half in one cycle
     - the select sees the half as not valid until two cycles after the fill transfer, so it reads the new data
   * - a fill and a bank read of one slot in one cycle (another half)
     - independent; the read gives the old word of the written bank, never a mixture
   * - a release and a read of one half by two instructions
     - the issue unit's rule forbids it; if it happens, the read selected first gets the data and the later one waits for a new fill
   * - a fill to a valid half
     - written, counted in ``ERR_FILL``, the half stays valid
   * - a fill write and a release of the same half in one cycle
     - the issue unit's refill rule forbids it; if it happens, the fill wins and the half ends valid
   * - a result write and the drain of the same slot in one cycle
     - cannot happen: a slot is drained only after its write, and reused only after its beat
   * - MP and DP finishing in the same cycle
     - MP completes first, DP one cycle later; neither result is lost
   * - both threads' queue heads ready at select
     - round robin: the thread that lost the last such contest goes first
   * - an MBIST start under traffic
     - accepted instructions finish and drain; then the run starts (see Memory BIST)
   * - an MBIST start while a run is pending or running
     - the start is ignored and ``MBIST_CTRL[3]`` reads 1 until a start is taken or ``rst_n`` (release 1.2: ignored, nothing recorded, bit 3 reads 0)
   * - an MBIST start that reaches the engine in the last cycle of a run or of the drain
     - ignored and recorded in ``MBIST_CTRL[3]``, like any start while a run is pending or running; a start one cycle after the last cycle of a run is taken (see Register port)
   * - a register access during either reset
     - see Resets
   * - a counter event and a write clearing that counter in one core cycle
     - the counter holds 1 after the cycle (release 1.0: the write wins, the event is lost, and the counter holds 0)
   * - the first access after either reset ends
     - taken normally as soon as the port's ready (or, for the register port, the handshake) allows
