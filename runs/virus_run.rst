Virus run
=========

``make virus NUM_CORES=2`` builds the bench on the RTL with Verilator, runs ``+test=virus`` with the plusargs and seed of the sign-off bench runs (``+verilator+seed+1 +test=virus +period_ns=1.176``), and writes the activity of the virus window to ``build/virus/dxu_virus.vcd`` for the hand-off. The figures below come from ``make virus NUM_CORES=3`` and ``make virus-power`` in the clone of the fourth clean make signoff (commit 84deb7e), the final run, on its RTL (add latency 8 cycles) and its sign-off power report. The first version of this record, at commit 93cc2d6 on the RTL of the second clean make signoff (add latency 7 cycles), is kept in the history; its figures are given where they differ.

The power check does not read a VCD or SAIF file. It simulates the bench on the final netlist itself, counts every pin's toggles between the bench's ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` lines (the ``from_ns`` and ``to_ns`` of the ``[power]`` table), and annotates the database directly. ``make virus`` takes the same window from the same lines. A first run finds it, and a second run of the same binary dumps from its first edge. The two runs must print the same lines. The bench itself writes no file, so the dump is started by a module bound into it (``tb/dxu_tb_dump.sv``), and a Verilator configuration (``tb/dxu_virus.vlt``) keeps the bench's own variables out of the dump. Verilator ignores ``$dumpoff``, so the dump is cut after the window's last edge. ``tb/dxu_tb.sv`` is not changed.

From the run::

    FIGURE virus_cycles 20000
    FIGURE virus_start_ns 547.428
    FIGURE virus_end_ns 24067.428
    virus: add thread accepted 18036 of 20000 offered in 20000 cycles, rate 0.902
    virus: 19018 completions, 19018 store beats, 20000 fills
    virus: cycles with no completion 982, no store beat 982, no fill 0, no add offered 0
    BENCH PASS

The dump is 291 MB with 2,653 variables under the scope ``dxu_tb.dut``, in picoseconds from 547,428 to 24,067,428. OpenROAD's ``read_vcd`` takes it with the scope ``dxu_tb/dut``.

Rates
-----

``scripts/virus_toggles.py`` reads the dump and the run's log, samples each net just ahead of every rising edge of ``clk`` in the window, and checks that the dump spans exactly the window and its 20,000 edges.

.. list-table::
   :header-rows: 1

   * - per cycle of the window
     - cycles
     - rate
   * - adds accepted on thread 0
     - 18,036
     - 0.902
   * - multiplies started (``u_execute.mul_start``)
     - 798
     - 0.040
   * - divides started (``u_execute.div_start``)
     - 184
     - 0.009
   * - each operand bank read, A0 to A3 and B0 to B3
     - 19,018
     - 0.951
   * - R0 and R1 read for the store drain
     - 19,018
     - 0.951
   * - all ten macros read in the same cycle
     - 18,036
     - 0.902
   * - fill write, any operand bank
     - 20,000
     - 1.000
   * - each operand bank written
     - 5,000
     - 0.250
   * - result write, R0 and R1
     - 19,018
     - 0.951

A fill writes two banks of one buffer, so one fill a cycle writes each of the eight operand banks in a quarter of the cycles. The statement of work asks for every bank to be read each cycle with fill and result writes every cycle. The fills meet that. The bank reads and result writes miss it in 982 cycles, exactly one per multiply or divide (798 + 184), and the add rate 0.902 is 1 - 2N/T with N = 982 and T = 20,000 (989 cycles and 0.901 on the seven-cycle RTL). This is the gap that every long operation leaves in the select stage for its result write (Camaqua-DXU specification, Pipeline), not a fault of the bench, so no change was made. Note that the bench itself checks only that an add is offered in every cycle. The bank and write counts come from this dump alone.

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
     - 6,319
     - 9,937
   * - ``sum1``
     - 124
     - 0
     - 1,898
     - 9,631
   * - ``carry_in0`` (carry into each digit of a + b)
     - 30
     - 0
     - 9,553
     - 9,615
   * - ``carry_in1`` (carry into each digit of a + b + 1)
     - 30
     - 0
     - 8,190
     - 8,940
   * - ``carry0``, ``carry1`` (carries out)
     - 2
     - 0
     - 8,940
     - 9,615
   * - ``a``, ``b`` (inputs, not judged)
     - 248
     - 0
     - 6,746
     - 10,757

Every sum and carry bit toggles, so the bench's digits (all nines, all sixes, one and all threes, with every fifth operation a subtract) do what the statement of work asks. ``carry_in0[0]`` and ``carry_in1[0]`` are the constant carries into digit 0 (0 and 1 in the RTL) and are not counted. ``make virus-fault`` runs the script on a four-cycle dump from ``tests/cases/virus_stuck_bit.py`` in which ``sum0[37]`` stays at 0, and it stops::

    FAIL dxu_tb.dut.u_execute.u_adder.sum0[37] never toggles
    VIRUS TOGGLES FAIL

Power by unit
-------------

The power figures are from the ``signoff run signoff/dxu.toml --record`` of the fourth clean make signoff (commit 84deb7e, see its run record). The power check computed them on the final netlist with the TT corner's Liberty and parasitics over the same virus window (``power_mw`` 48.39, ``macro_power_mw`` 30.46, ``clock_power_mw`` 4.45). Its report gives a figure for each instance (``power/instances.tsv``) but none for each unit. The netlist is flat, and only flops, clock gates and macros keep their RTL path. ``make virus-power`` (``scripts/virus_power_split.py``) therefore gives every other cell the unit that most of its loads belong to, through buffers and logic up to the next named cell, and failing that (output port buffers) the unit of its drivers. Clock buffers form their own row, gated branches included. The sum of the rows is the check's own total.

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
     - 0.457
     - 30.457
     - 62.9%
   * - clock tree
     - 802
     - 2.090
     - 2.336
     - 4.430
     - 9.2%
   * - ``u_execute``, add pipeline and booking
     - 6,171
     - 1.645
     - 1.056
     - 2.709
     - 5.6%
   * - ``u_result_buffer``
     - 8,176
     - 1.652
     - 0.810
     - 2.472
     - 5.1%
   * - ``u_buffer_b``
     - 4,185
     - 0.720
     - 1.061
     - 1.789
     - 3.7%
   * - ``u_execute.u_multiplier``
     - 10,857
     - 1.029
     - 0.346
     - 1.404
     - 2.9%
   * - ``u_buffer_a``
     - 3,933
     - 0.613
     - 0.672
     - 1.292
     - 2.7%
   * - ``u_execute.u_divider``
     - 4,902
     - 0.600
     - 0.294
     - 0.913
     - 1.9%
   * - ``g_thread[0].u_issue_queue``
     - 2,875
     - 0.617
     - 0.261
     - 0.881
     - 1.8%
   * - ``g_thread[1].u_issue_queue``
     - 2,893
     - 0.634
     - 0.234
     - 0.872
     - 1.8%
   * - ``u_scoreboard``
     - 3,227
     - 0.603
     - 0.184
     - 0.792
     - 1.6%
   * - ``u_select``
     - 922
     - 0.126
     - 0.076
     - 0.203
     - 0.4%
   * - ``u_regs``, ``u_completion``, ``u_cfg_port``, ``u_mbist``, both reset synchronizers
     - 1,407
     - 0.159
     - 0.019
     - 0.180
     - 0.4%
   * - all
     - 50,384 standard cells, 10 macros and 196,602 fill, tap and edge cells
     -
     -
     - 48.394
     - 100%

``u_execute`` with its multiplier and divider draws 5.03 mW (5.01 mW in the second clean make signoff). Leakage, 0.10 mW in all, is in the totals only. 34 cells reach no named cell either way and draw less than 1 uW together. The last row of units sums six rows of the script's output (0.130, 0.041, 0.006, 0.002, 0.001 and 0.000 mW), each rounded, so its internal and switching columns are the sums of rounded figures.

.. list-table::
   :header-rows: 1

   * - macro
     - pins (mW)
     - total (mW)
   * - ``u_buffer_a.banks.u_bank_a0.u_sram``
     - 0.021
     - 3.021
   * - ``u_buffer_a.banks.u_bank_a1.u_sram``
     - 0.021
     - 3.021
   * - ``u_buffer_a.banks.u_bank_a2.u_sram``
     - 0.029
     - 3.029
   * - ``u_buffer_a.banks.u_bank_a3.u_sram``
     - 0.033
     - 3.033
   * - ``u_buffer_b.banks.u_bank_b0.u_sram``
     - 0.031
     - 3.031
   * - ``u_buffer_b.banks.u_bank_b1.u_sram``
     - 0.024
     - 3.024
   * - ``u_buffer_b.banks.u_bank_b2.u_sram``
     - 0.023
     - 3.023
   * - ``u_buffer_b.banks.u_bank_b3.u_sram``
     - 0.024
     - 3.024
   * - ``u_result_buffer.u_bank_r0.u_sram``
     - 0.143
     - 3.143
   * - ``u_result_buffer.u_bank_r1.u_sram``
     - 0.109
     - 3.109

The 3 mW of each macro is the figure that the statement of work fixes, added by the power check to a timing view without internal power. The macro figures are estimates for that reason, and the pin figures rest on the typical-only SRAM model.

The RTL dump of the second clean make signoff's RTL was also read into that run's ``6_final.odb`` with ``read_vcd`` at the same corner (``make virus-vcd-power``, ``scripts/virus_vcd_power.tcl``). It matches only the ports::

    Annotated 499 pin activities.
    vcd           499
    unannotated 179321

Every other pin then takes OpenSTA's default activity, and the cells come to 26.6 mW against the check's 17.6 mW. Synthesis renames the logic between the flops, so an RTL dump cannot annotate this flat netlist, and the table above rests on the power check's gate-level activity instead.

Not checked
-----------

- The dump comes from the RTL and does not feed sign-off, whose power and IR drop rest on its own simulation of the final netlist. No gate-level dump was written.
- The split of cells without an RTL path is an attribution by connectivity, not a measurement. Logic that feeds several units counts for the one with most loads.
- ``make virus-fault`` is not part of ``make ci``.
- ``make virus-vcd-power`` was not run again on the final database, so its result above is from the second clean make signoff.
