Project checks seen failing
===========================

Every check that the project writes was run once on a bad input, to show that it stops. The sign-off command's own checks are not in this list.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``tests/model_check.py``
     - the reference model's vectors with one expected digit flipped (12000C read as 12001C)
     - ``MODEL CHECK FAIL 1 of 20021 vectors differ``, exit 1
   * - ``tests/unit/run.sh``
     - ``dxu_mbist`` with its tail wait shortened to zero cycles (the surviving mutant below)
     - ``FAIL  unit/mbist_last`` and ``0 passed, 1 failed``
   * - ``scripts/check_floorplan.tcl``
     - ``tests/cases/bad_floorplan.tcl`` on the globally placed database: ``test_mode`` moved to the north edge, bank A0 in R0, one scan input cut
     - 113 ``FAIL`` lines, among them the utilization, the pin side, the orientation of A0 and the broken chain
   * - flow checks in ``flow/checks.tcl``
     - ``tests/cases/flow_faults.tcl``: a misspelt port in the SDC, the store outputs without output delays, bank B0 moved into the notch, one VDD pin disconnected
     - ``4 of 4 planted faults caught``, for example ``get_ports stq_redy matches nothing`` and ``u_bank_b0.u_sram reaches into the notch``
   * - ``make bumps-check``
     - one bump coordinate changed in ``signoff/dxu.toml``
     - ``signoff/dxu.toml [power] sources differ from the grid's bumps``
   * - ``scripts/clock_skew.tcl``
     - ``tests/cases/late_sram_clock.tcl`` on the clock-tree database: two ``BUFx4f_ASAP7_75t_L`` ahead of bank A0's ``rclk`` and ``wclk``
     - ``FAIL`` on both A0 pins, +62.6 ps at SS and +31.4 ps at FF against the 25 ps limit, exit 1. On the placed database it stops with ``the clock tree of clk is not built``
   * - ``scripts/ir_map.py``
     - ``tests/cases/ir_bad.csv``, a VDD voltage file whose last row is cut short after the Y location
     - ``FAIL tests/cases/ir_bad.csv line 4: 5 fields where the header has 6``, exit 1 and no picture
   * - ``scripts/virus_toggles.py``
     - ``tests/cases/virus_stuck_bit.py``: a four-cycle virus dump in which ``sum0[37]`` of the add stage's adder stays at 0
     - ``FAIL dxu_tb.dut.u_execute.u_adder.sum0[37] never toggles`` and ``VIRUS TOGGLES FAIL``, exit 1
   * - ``scripts/eco_splice_nets.py compare``
     - ``tests/cases/eco_splice_moved_point.py``: ECO 2's routed nets with the first point of ``scan_spare_g9_flop0``'s wiring moved by one database unit, against the spliced database's DEF
     - ``eco_splice_nets: 1 nets differ after the splice: scan_spare_g9_flop0``, exit 1
   * - ``scripts/eco_held_route.py``
     - ECO 2's list of nets to route with ``clk``, which keeps its wires, added
     - ``eco_held_route: net clk to route still has wires``, exit 1. Its stop on a router marker or on a net left without wires has not been seen on a bad input
   * - ``drc_neighbours`` in ``flow/eco_wires.tcl``, the reading of the router's check in ECO 2's splice session
     - ``tests/cases/eco_neighbour_reports.tcl``: seven planted reports on ECO 2's database, a new marker beside a held signal net, the same marker in release 1.2's report, new markers beside a clock net, between spliced nets only and with no spliced net, an unparsed line, and a marker without its sources
     - the held net named; the marker counted as release 1.2's; three markers returned as not curable (the splice session then stops); ``unparsed line`` and ``a marker without its sources`` errors. Seen at 9c9e96d. The stage's stop on a marker that no release cures was also seen on the real database, before release 1.2's markers were written apart: ``markers that no release can cure: Corner Spacing between spliced nets only, net:_23627_ net:_23694_``
   * - ``scripts/reset_order.tcl`` (``make reset-order ECO=eco3``)
     - ECO 3's first final database (commit 045ca23), in which ``cfg_ack``'s gate took the register-port reset ahead of the read-data gates' buffer
     - ``FAIL func slow: cfg_ack falls -74.3 ps after cfg_rdata[0], less than 10.0 ps`` and the same in mbist, -34.9 ps at FF, ``RESET ORDER CHECK FAILED``, exit 1 in all four sessions
   * - the same check's bound of one core period (``make reset-order-fault ECO=eco3``)
     - ``tests/cases/slow_cfg_ack_reset.tcl``: release 1.4's final database with 24 delay cells ahead of ``cfg_ack``'s output buffer, timed in func at SS
     - ``FAIL cfg_ack falls 3160.2 ps after cfg_rst_n, above the bound of 1176.0 ps`` and ``RESET ORDER CHECK FAILED: 1 faults``, exit 1

``make flow-faults`` repeats the floorplan and flow cases on every CI run. ``make virus-fault`` repeats the virus case, ``make eco-held-faults ECO=eco2`` the three cases of the held routing on the ECO's build, ``make clock-skew-fault`` the clock case on any database with a clock tree, and ``make reset-order-fault ECO=eco3`` the reset case on release 1.4's database, since CI stops before the tree is built.

The bench is held to its own standard by the sign-off command's mutants: at commit 59147aa it caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The one survivor is ``u_mbist.wait_count[1]`` stuck at 0 in ``rtl/dxu_mbist.sv``, which shortens the MBIST engine's settle and tail waits. No top-level run sees it, because every planted fault is found long before the final reads. The engine's unit bench run ``mbist_last`` plants a miscompare on the final read and catches it. An earlier survivor, the ``test_mode`` branch of the reset synchronizer, is now caught by the ``resets`` run, which releases the core reset with ``test_mode`` high.
