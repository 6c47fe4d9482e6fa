Virus run
=========

``make virus NUM_CORES=2`` builds the bench on the RTL with Verilator, runs ``+test=virus`` with the plusargs and seed of the sign-off bench runs (``+verilator+seed+1 +test=virus +period_ns=1.176``), and writes the activity of the virus window to ``build/virus/dxu_virus.vcd`` for the hand-off. The figures below come from commit 93cc2d6, which adds these targets to main at b42a2b4. Its RTL and bench are those of commit 37ca931, the commit of the second clean make signoff. The issue latency is still seven cycles in this RTL. The final run repeats ``make virus`` and ``make virus-power`` on its own RTL and database, and its figures replace these.

The power check does not read a VCD or SAIF file. It simulates the bench on the final netlist itself, counts every pin's toggles between the bench's ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` lines (the ``from_ns`` and ``to_ns`` of the ``[power]`` table), and annotates the database directly. We take the same window from the same lines. A first run finds it, and a second run of the same binary dumps from its first edge. The two runs must print the same lines. The bench itself writes no file, so the dump is started by a module bound into it (``tb/dxu_tb_dump.sv``), and a Verilator configuration (``tb/dxu_virus.vlt``) keeps the bench's own variables out of the dump. Verilator ignores ``$dumpoff``, so the dump is cut after the window's last edge. ``tb/dxu_tb.sv`` is not changed.

From the run::

    FIGURE virus_cycles 20000
    FIGURE virus_start_ns 547.428
    FIGURE virus_end_ns 24067.428
    virus: add thread accepted 18022 of 20000 offered in 20000 cycles, rate 0.901
    virus: 19011 completions, 19011 store beats, 20000 fills
    virus: cycles with no completion 989, no store beat 989, no fill 0, no add offered 0
    BENCH PASS

The dump is 284 MB with 2,641 variables under the scope ``dxu_tb.dut``, in picoseconds from 547,428 to 24,067,428. OpenROAD's ``read_vcd`` takes it with the scope ``dxu_tb/dut``.

Rates
-----

``scripts/virus_toggles.py`` reads the dump and the run's log, samples each net just ahead of every rising edge of ``clk`` in the window, and checks that the dump spans exactly the window and its 20,000 edges.

.. list-table::
   :header-rows: 1

   * - per cycle of the window
     - cycles
     - rate
   * - adds accepted on thread 0
     - 18,022
     - 0.901
   * - multiplies started (``u_execute.mul_start``)
     - 799
     - 0.040
   * - divides started (``u_execute.div_start``)
     - 190
     - 0.0095
   * - each operand bank read, A0 to A3 and B0 to B3
     - 19,011
     - 0.951
   * - R0 and R1 read for the store drain
     - 19,011
     - 0.951
   * - all ten macros read in the same cycle
     - 18,022
     - 0.901
   * - fill write, any operand bank
     - 20,000
     - 1.000
   * - each operand bank written
     - 5,000
     - 0.250
   * - result write, R0 and R1
     - 19,011
     - 0.951

A fill writes two banks of one buffer, so one fill a cycle writes each of the eight operand banks in a quarter of the cycles. The statement of work asks for every bank to be read each cycle with fill and result writes every cycle. The fills meet that. The bank reads and result writes miss it in 989 cycles, exactly one per multiply or divide (799 + 190), and the add rate 0.901 is 1 - 2N/T with N = 989 and T = 20,000. This is the gap that every long operation leaves in the select stage for its result write (Camaqua-DXU specification, Pipeline), not a fault of the bench, so no change was made. Note that the bench itself checks only that an add is offered in every cycle. The bank and write counts come from this dump alone.

Adder toggles
-------------

The same script counts the toggles of every bit of ``dxu_tb.dut.u_execute.u_adder`` (``dxu_bcd_cla`` in the add stage) over the window. It fails and lists the bit when a sum or carry bit never toggles.

.. list-table::
   :header-rows: 1

   * - net
     - bits counted
     - bits that never toggle
     - fewest toggles
     - most toggles
   * - ``sum0``
     - 124
     - 0
     - 6,316
     - 9,758
   * - ``sum1``
     - 124
     - 0
     - 1,900
     - 9,598
   * - ``carry_in0`` (carry into each digit of a + b)
     - 30
     - 0
     - 9,755
     - 9,785
   * - ``carry_in1`` (carry into each digit of a + b + 1)
     - 30
     - 0
     - 8,119
     - 8,923
   * - ``carry0``, ``carry1`` (carries out)
     - 2
     - 0
     - 8,923
     - 9,785
   * - ``a``, ``b`` (inputs, not judged)
     - 248
     - 0
     - 6,796
     - 10,943

Every sum and carry bit toggles, so the bench's digits (all nines, all sixes, one and all threes, with every fifth operation a subtract) do what the statement of work asks. ``carry_in0[0]`` and ``carry_in1[0]`` are the constant carries into digit 0 (0 and 1 in the RTL) and are not counted. ``make virus-fault`` runs the script on a four-cycle dump from ``tests/cases/virus_stuck_bit.py`` in which ``sum0[37]`` stays at 0, and it stops::

    FAIL dxu_tb.dut.u_execute.u_adder.sum0[37] never toggles
    VIRUS TOGGLES FAIL

Power by unit
-------------

The power figures are from the ``signoff run signoff/dxu.toml --record`` of the second clean make signoff (commit 37ca931, see its run record). The power check computed them on the final netlist with the TT corner's Liberty and parasitics over the same virus window (``power_mw`` 48.03, ``macro_power_mw`` 30.42, ``clock_power_mw`` 4.40). Its report gives a figure for each instance (``power/instances.tsv``) but none for each unit. The netlist is flat, and only flops, clock gates and macros (6,090 cells) keep their RTL path. ``make virus-power`` (``scripts/virus_power_split.py``) therefore gives every other cell the unit that most of its loads belong to, through buffers and logic up to the next named cell, and failing that (output port buffers) the unit of its drivers. Clock buffers form their own row, gated branches included. The sum of the rows is the check's own total.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - ten SRAM macros (3 mW each plus pins)
     - 10
     - 30.000
     - 0.422
     - 30.422
     - 63.3%
   * - clock tree
     - 793
     - 2.069
     - 2.316
     - 4.389
     - 9.1%
   * - ``u_execute``, add pipeline and booking
     - 7,104
     - 1.725
     - 1.086
     - 2.819
     - 5.9%
   * - ``u_result_buffer``
     - 8,325
     - 1.641
     - 0.738
     - 2.390
     - 5.0%
   * - ``u_buffer_b``
     - 4,249
     - 0.716
     - 0.975
     - 1.698
     - 3.5%
   * - ``u_execute.u_multiplier``
     - 12,297
     - 1.046
     - 0.354
     - 1.427
     - 3.0%
   * - ``u_buffer_a``
     - 4,135
     - 0.651
     - 0.682
     - 1.340
     - 2.8%
   * - ``g_thread[0].u_issue_queue``
     - 2,691
     - 0.552
     - 0.254
     - 0.810
     - 1.7%
   * - ``u_scoreboard``
     - 3,426
     - 0.600
     - 0.192
     - 0.798
     - 1.7%
   * - ``g_thread[1].u_issue_queue``
     - 2,860
     - 0.542
     - 0.223
     - 0.769
     - 1.6%
   * - ``u_execute.u_divider``
     - 5,125
     - 0.528
     - 0.216
     - 0.764
     - 1.6%
   * - ``u_select``
     - 932
     - 0.128
     - 0.084
     - 0.213
     - 0.4%
   * - ``u_regs``, ``u_completion``, ``u_cfg_port``, ``u_mbist``, both reset synchronizers
     - 1,541
     - 0.166
     - 0.018
     - 0.185
     - 0.4%
   * - all
     - 53,512 cells and 10 macros, and 189,762 fill, tap and edge cells
     -
     -
     - 48.027
     - 100%

``u_execute`` with its multiplier and divider draws 5.01 mW. Leakage, 0.10 mW in all, is in the totals only. 34 cells reach no named cell either way and draw less than 1 uW together.

.. list-table::
   :header-rows: 1

   * - macro
     - pins (mW)
     - total (mW)
   * - ``u_buffer_a.banks.u_bank_a0.u_sram``
     - 0.027
     - 3.027
   * - ``u_buffer_a.banks.u_bank_a1.u_sram``
     - 0.024
     - 3.024
   * - ``u_buffer_a.banks.u_bank_a2.u_sram``
     - 0.024
     - 3.024
   * - ``u_buffer_a.banks.u_bank_a3.u_sram``
     - 0.021
     - 3.021
   * - ``u_buffer_b.banks.u_bank_b0.u_sram``
     - 0.028
     - 3.028
   * - ``u_buffer_b.banks.u_bank_b1.u_sram``
     - 0.030
     - 3.030
   * - ``u_buffer_b.banks.u_bank_b2.u_sram``
     - 0.026
     - 3.026
   * - ``u_buffer_b.banks.u_bank_b3.u_sram``
     - 0.021
     - 3.021
   * - ``u_result_buffer.u_bank_r0.u_sram``
     - 0.124
     - 3.124
   * - ``u_result_buffer.u_bank_r1.u_sram``
     - 0.097
     - 3.097

The 3 mW of each macro is the figure that the statement of work fixes, added by the power check to a timing view without internal power. The macro figures are estimates for that reason, and the pin figures rest on the typical-only SRAM model.

We also read the RTL dump into that run's ``6_final.odb`` with ``read_vcd`` at the same corner (``make virus-vcd-power``, ``scripts/virus_vcd_power.tcl``). It matches only the ports::

    Annotated 499 pin activities.
    vcd           499
    unannotated 179321

Every other pin then takes OpenSTA's default activity, and the cells come to 26.6 mW against the check's 17.6 mW. Synthesis renames the logic between the flops, so an RTL dump cannot annotate this flat netlist, and the table above rests on the power check's gate-level activity instead.

Not checked
-----------

- The dump comes from the RTL and does not feed sign-off, whose power and IR drop rest on its own simulation of the final netlist. No gate-level dump was written.
- The split of cells without an RTL path is an attribution by connectivity, not a measurement. Logic that feeds several units counts for the one with most loads.
- ``make virus-fault`` is not part of ``make ci``.
- The figures were not repeated with the eight-cycle issue latency.

On the RTL of the third clean make signoff (ed303fd, add latency 8 cycles), ``make virus`` read 0.902 adds per cycle on the add thread (18,036), 798 multiplies and 184 divides started, every operand bank read and both result banks written in 95.1% of cycles, a fill write in every cycle, and every counted sum and carry bit of the adder toggling. The power split was not redone, since that run's power check did not run.
