ECO 3
=====

ECO 3 makes release 1.4 from release 1.3. It mends one fault of the RTL and times two sets of paths that the constraints left untimed, with new cells placed among the locked cells of release 1.3's final database (``flow/eco3.tcl``) and the touched nets routed by the held routing of ECO 2. The run below is ``make ECO=eco3 build/eco3/flow/6_final.odb`` on 8 threads at commit 045ca23, after ``make final`` and ``make ECO=eco2 build/eco2/flow/6_final.odb`` from an empty build folder at commit 1723529 with the constraints of 30f7d7c.

Release 1.2 rebuilt to the byte: its final database has MD5 9a37d54f3af9a898116fd2a045e397f3, the record's, although ``flow/dxu_flow.sdc`` and ``constraints/dxu_interfaces.sdc`` changed (the flow reads the same exceptions in the same order). ECO 2 on it took the record's four rounds (11, 2 and 2 neighbours released, then clean) and gave release 1.3's database with MD5 43f86eedb11d744c20181c9fd0f56605, the record's.

Faults
------

- ``cfg_rdata`` came straight from its ``cfg_clk`` register, which the register-port reset clears only at the next ``cfg_clk`` edge, while ``cfg_ack`` was gated by the synchronized reset at once. A read acknowledged and held when ``cfg_rst_n`` fell still showed its value at that edge with ``cfg_ack`` low. The top now gates ``cfg_rdata`` as it gates ``cfg_ack`` (``eco/eco3.patch``).
- OpenSTA follows no path through preset and clear arcs unless ``sta_preset_clear_arcs_enabled`` is set, so the one-period bound on ``rst_n`` and ``cfg_rst_n`` ended at the synchronizer flops' RESETN pins and never reached the gated outputs. func and mbist now set it.
- ``constraints/dxu_interfaces.sdc`` waived hold between every ``cfg_clk`` and ``clk`` register in all three modes, shift included, where the two are one test clock. The waiver now stands in func and mbist only, and in the flow's SDC.

Bench
-----

The patch adds the run ``rdata_reset`` to the registers group: a read of ``EXC_MASK`` (0x9) is acknowledged and held with ``cfg_req`` high, ``cfg_rst_n`` falls 3 ns after a ``cfg_clk`` edge for 3 ns and then for 50 ns, and ``cfg_rdata`` is checked 1 ps after the fall and at every ``cfg_clk`` edge with ``cfg_ack`` low until the port is idle. The bench's register-port monitor also judges ``cfg_rdata`` in reset now; it skipped it before, which is why the resets group missed the fault. On release 1.3's RTL with the new bench, both groups fail::

    BENCH FAIL read held across a 3 ns register-port reset: cfg_ack 0 cfg_rdata 00000009 just after cfg_rst_n asserted, expected both 0
    BENCH FAIL cfg_rdata 00000009 while cfg_ack is 0 across a register-port reset
    BENCH FAIL cfg_rdata 0000000a while cfg_ack is 0 (test resets,mbist_resets,start_meets_reset,start_meets_port_reset)

On the patched RTL all twelve runs pass, and ``make ECO=eco3 eco-bench`` passes bench (16 of 16), coverage and mutants. The top-level bench takes no ``DIGITS_PER_CYCLE`` and runs at d = 2 only; the new run uses no multiplier.

Release 1.2 and 1.3 under the corrected constraints
----------------------------------------------------

Release 1.2's final timing in func at SS (``make final``, the first report after the change) misses the bound on every gated output::

    -3199.009   cfg_ack         cfg_rst_n
      -93.118   iss_ready[1]    rst_n
      -90.921   iss_ready[0]    rst_n
      -86.416   stq_valid       rst_n
      -52.995   cmp_valid       rst_n
       -3.116   fil_ready       rst_n

The path to ``iss_ready[1]`` crosses the rst_n pin's four hold buffers (137 ps), the synchronizer's clear (84.5 ps), the core reset's OAI21, three slew buffers and three levels of its tree, 679.1 ps against 586.0. The path to ``cfg_ack`` takes 375.0 ps, but its required time is -2824 ps: the one-core-period bound less the register port's 4 ns output budget.

ECO 3's session on release 1.3's extracted database in the shift mode reads::

    Release, shift mode, corner slow: setup WNS 1000.3 ps, TNS 0.0 ps, hold WNS -148.6 ps
    Release, shift mode, corner fast: setup WNS 1087.4 ps, TNS 0.0 ps, hold WNS -101.8 ps

The 12 failing endpoints are the ones that the waiver hid: ``u_regs.u_req_sync.meta`` and ``u_regs.write``, ``address[5:0]`` and ``wdata[3:0]``, each one flop from its ``cfg_clk`` launch. Releases 1.2 and 1.3 are therefore not signed off under the corrected constraints. Their sign-off configurations were not run again.

The change
----------

- ``cfg_rdata[15:0]``: each inverter from a read-data register's QN becomes NOR2(QN, register-port reset asserted high), the reset taken by a new buffer from the net of ``cfg_ack``'s NOR2. Bits 16 to 31 stay tied.
- The gated core outputs: two new buffers at the roots of the core reset, the OAI21 that gives ``core_rst_n`` and the OA21 that gives the reset asserted high, feed the AND2s of ``iss_ready[1:0]`` and ``fil_ready`` and the NOR2s of ``cmp_valid`` and ``stq_valid`` in place of the tree's leaves.
- The crossing's hold in shift: ``repair_timing -hold`` with the shift SDC at both corners and the routed ECO stage's 10 ps margin, every other hold path set aside in that session. It inserted 110 hold buffers::

    Hold repaired, shift mode, corner slow: setup WNS 743.5 ps, TNS 0.0 ps, hold WNS 81.5 ps
    Hold repaired, shift mode, corner fast: setup WNS 963.5 ps, TNS 0.0 ps, hold WNS 10.0 ps

- 129 cells added (110 hold buffers, 16 NOR2, three BUFx4f) and 16 inverters removed, legalized with every release cell locked and a site of padding, then filled again. 186 nets lose their wires.

Held routing
------------

Routed with every other net held, the hold buffers that sit under a held net's M2 wire could not be reached. On release 1.2's routed database, in a trial of the script, the scratch session's router left 8 M2 shorts between the new buffers' nets and held nets, one of them a clock leaf, and ran past 30 passes without clearing them. Released with their wires kept, the same nets kept the same shorts in rounds 2 and 3 of the first run of the stage. The round now stops the scratch router after ten passes and reroutes each net that a marker names from no wires. In that first run round 1 named three signal nets and two clock leaves, ``clknet_2_2__leaf_u_mbist.gated_clk_split3`` and ``clknet_leaf_17_clk_east8748``, and round 2 three more signal nets.

Rerouting a clock leaf moves its wires, which ECO 2 avoided. The two leaves lie beside the register port's hold buffers at the east end of the long leg.

Result
------

The stage ended at 11:38 after four rounds: round 1 named five held nets in the scratch session, which round 2 rerouted; the router's check then named 11 neighbours after round 2 and 3 after round 3, which were released, and round 4 was clean. The database has MD5 52ace6730fc16bba91cea0bb33ea9701. ``make ECO=eco3 eco-layers``::

    Nets whose wires differ: 193 (113 new, 80 rerouted)
    Layer M1: shapes of 189 nets differ
    Layer M4: shapes of 78 nets differ
    Layer M5: shapes of 14 nets differ
    Layer M6: shapes of 6 nets differ
    Layer M7: shapes of 1 nets differ

Timing in sessions of our own on the final database and its SPEF, one mode and corner each (not sign-off):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2 or 1.3
     - release 1.4
   * - ``rst_n`` to ``iss_ready[1]``, func, SS
     - 679.1 ps, -93.1 ps
     - 517.6 ps, +68.4 ps
   * - ``rst_n`` to ``stq_valid``, func, SS
     - -86.4 ps
     - 519.9 ps, +186.1 ps
   * - crossing hold in shift, FF
     - -101.8 ps
     - +8.7 ps (``u_regs.address[1]``)
   * - ``cfg_rst_n`` to ``cfg_rdata[0]``, func, SS
     - not gated
     - 458.5 ps, required -2824 ps

``make ECO=eco3 clock-skew`` passes, bank B1's ``rclk`` 24.6 ps before the registers' mean at SS.

Not run
-------

``signoff run signoff/dxu_eco3.toml``, the project checks other than the clock check, the views, the hand-off and the ``--release`` runs were not run on release 1.4, and ``dxu`` and ``dxu_eco2`` were not run under the corrected constraints. One net changed M7, which the configuration's ``[frozen] layers`` holds, and it was not traced. The crossing's hold at FF, +8.7 ps, lies below the 10 ps margin of repair on this view.
