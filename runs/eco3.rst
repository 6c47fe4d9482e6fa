ECO 3
=====

ECO 3 makes release 1.4 from release 1.3. It mends one fault of the RTL and times two sets of paths that the constraints left untimed, with new cells placed among the locked cells of release 1.3's final database (``flow/eco3.tcl``) and the touched nets routed by the held routing of ECO 2. It was built twice. The first database came from ``make ECO=eco3 build/eco3/flow/6_final.odb`` on 8 threads at commit 045ca23, after ``make final`` and ``make ECO=eco2 build/eco2/flow/6_final.odb`` from an empty build folder at commit 1723529 with the constraints of 30f7d7c. Its review and its sign-off run found that ``cfg_ack`` fell ahead of ``cfg_rdata``, and the second database, at commit d41996c, is release 1.4.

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

The 12 failing endpoints are the ones that the waiver hid: ``u_regs.u_req_sync.meta`` and ``u_regs.write``, ``address[5:0]`` and ``wdata[3:0]``, each one flop from its ``cfg_clk`` launch.

Sign-off's timing alone confirms both, ``signoff run signoff/dxu.toml --only slack`` and the same for ``dxu_eco2``, at commit 54065b6 with the lock compared:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (``dxu``)
     - release 1.3 (``dxu_eco2``)
   * - ``output_setup/func/SS``
     - -3.199 ns at ``cfg_ack``, 6 of 194 endpoints miss
     - -3.199 ns at ``cfg_ack``, 6 of 194 endpoints miss
   * - ``output_setup/func/TT`` and ``FF``
     - -3.077 and -3.010 ns, 1 of 194
     - -3.077 and -3.010 ns, 1 of 194
   * - ``hold/shift/SS``, ``TT``, ``FF``
     - -147.5, -115.2, -100.9 ps, 12 of 17,977
     - -148.6, -116.2, -101.8 ps, 12 of 17,978

mbist repeats func. At SS the six endpoints are ``cfg_ack`` and the five gated core outputs (``iss_ready[1]`` at -93.1 ps). Releases 1.2 and 1.3 are therefore not signed off under the corrected constraints, and ``signoff/pending`` lists these items with their figures.

The change
----------

- ``cfg_rdata[15:0]``: each inverter from a read-data register's QN becomes NOR2(QN, register-port reset asserted high), the reset taken by a new buffer from the net of ``cfg_ack``'s NOR2. Bits 16 to 31 stay tied.
- ``cfg_ack``: its NOR2 takes the reset from two BUFx2 behind the read data's buffer, so that it falls after every read-data bit (second database only, below).
- The gated core outputs: two new buffers at the roots of the core reset, the OAI21 that gives ``core_rst_n`` and the OA21 that gives the reset asserted high, feed the AND2s of ``iss_ready[1:0]`` and ``fil_ready`` and the NOR2s of ``cmp_valid`` and ``stq_valid`` in place of the tree's leaves.
- The crossing's hold in shift: ``repair_timing -hold`` with the shift SDC at both corners and the routed ECO stage's 10 ps margin, every other hold path set aside in that session. It inserted 110 hold buffers::

    Hold repaired, shift mode, corner slow: setup WNS 743.5 ps, TNS 0.0 ps, hold WNS 81.5 ps
    Hold repaired, shift mode, corner fast: setup WNS 963.5 ps, TNS 0.0 ps, hold WNS 10.0 ps

- 131 cells added (110 hold buffers, 16 NOR2, three BUFx4f, two BUFx2) and 16 inverters removed, legalized with every release cell locked and a site of padding, then filled again. 188 nets lose their wires. The first database had 129 cells and 186 nets, without the two BUFx2.

Held routing
------------

Routed with every other net held, the hold buffers that sit under a held net's M2 wire could not be reached. On release 1.2's routed database, in a trial of the script, the scratch session's router left 8 M2 shorts between the new buffers' nets and held nets, one of them a clock leaf, and ran past 30 passes without clearing them. Released with their wires kept, the same nets kept the same shorts in rounds 2 and 3 of the first run of the stage. The round now stops the scratch router after ten passes and reroutes each net that a marker names from no wires. In that first run round 1 named three signal nets and two clock leaves, ``clknet_2_2__leaf_u_mbist.gated_clk_split3`` and ``clknet_leaf_17_clk_east8748``, and round 2 three more signal nets.

Rerouting a clock leaf moves its wires, which ECO 2 avoided. The two leaves lie beside the register port's hold buffers at the east end of the long leg.

First database
--------------

The first stage ended at 11:38 after four rounds (MD5 52ace6730fc16bba91cea0bb33ea9701). Its own timing gave +68.4 ps at SS on the reset bound to the core's outputs and +8.7 ps at FF on the crossing's hold in shift. ``signoff run signoff/dxu_eco3.toml -j 8 --record`` at commit 54065b6, with ``[frozen] layers`` changed as below, took 30 minutes and gave ``SIGNOFF OPEN dxu_eco3 (not signed off): 29 passed; open: slack``. Only the bound from ``cfg_rst_n`` failed, with 17 of 194 endpoints missing in func and mbist at SS, TT and FF, which are ``cfg_ack`` and ``cfg_rdata[15:0]``.

Two faults showed in the review of the change (design review, Review of ECO 3) and in that run:

- ``[frozen] layers`` held M7 and V6, and ``make ECO=eco3 eco-layers`` named one net there: ``_18342_``, a leaf of the core reset that reached the west output gates on M6 and M7, before M1 to M7 and after M1 to M5. Those gates now take the reset from their own buffer, so the net cannot keep its M7 wire. The configuration now holds M8, M9, V7 and V8, and frozen passed 9 of 9 items.
- ``cfg_ack`` fell ahead of ``cfg_rdata``. Its NOR2 took the reset straight from the net that feeds the read data's buffer, so at SS ``cfg_ack`` fell 384.2 ps after ``cfg_rst_n`` and the read-data bits 431.3 to 458.5 ps after it. A requester edge in that window saw ``cfg_ack`` low with the read value on ``cfg_rdata``. The new check ``make reset-order ECO=eco3`` failed on this database in all four sessions::

      FAIL func slow: cfg_ack falls -74.3 ps after cfg_rdata[0], less than 10.0 ps
      FAIL func fast: cfg_ack falls -34.9 ps after cfg_rdata[0], less than 10.0 ps

``make views`` also stopped on the first database with ``no flat max path from cfg_rst_n to cfg_ack (rise)``. With the clear arcs timed, the timing model writes a fall arc from each reset to its gated outputs, and ``flow/view_arcs.tcl`` timed every combinational arc on both edges and at both path delays. It now times the edges that the model wrote and gives a reset arc, which the timer follows on late paths only, its late value in the early view (commit 817649e).

Release 1.4
-----------

The second stage, ``make ECO=eco3 build/eco3/flow/6_final.odb NUM_CORES=8`` at commit d41996c from release 1.3's database, took 68 minutes. The hold repair was the first one's (110 buffers, shift hold +10.0 ps at FF in the repair view). Round 1 named four signal nets and one clock leaf, ``clknet_2_2__leaf_u_mbist.gated_clk_split3``, which round 2 rerouted; the router's check named 10 neighbours after round 2 and 4 after round 3, and round 4 was clean. The database has MD5 f92709c8a5921a74ce66c6fb91a5cd51. ``make ECO=eco3 eco-layers``::

    Nets whose wires differ: 196 (115 new, 81 rerouted)
    Layer M1: shapes of 191 nets differ
    Layer M2: shapes of 193 nets differ
    Layer M3: shapes of 193 nets differ
    Layer M4: shapes of 82 nets differ
    Layer M5: shapes of 14 nets differ
    Layer M6: shapes of 5 nets differ
    Layer M7: shapes of 1 nets differ
    Layer V1: shapes of 191 nets differ
    Layer V2: shapes of 190 nets differ
    Layer V3: shapes of 82 nets differ
    Layer V4: shapes of 14 nets differ
    Layer V5: shapes of 5 nets differ
    Layer V6: shapes of 1 nets differ

The M7 and V6 net is ``_18342_`` again. One clock leaf was rerouted, where the first database rerouted two.

``signoff run signoff/dxu_eco3.toml -j 8 --out build/signoff/dxu_eco3 --record`` at commit d41996c took 32 minutes::

    OPEN  slack        60 of 66 items passed, 426 s
          fail output_setup/func/SS: -3.334 ns (at least 0), cfg_rst_n to cfg_ack; 17 of 194 endpoints miss, by 55.54 ns in all [open: ...]
          fail output_setup/func/FF: -3.0749 ns (at least 0), cfg_rst_n to cfg_ack; 17 of 194 endpoints miss, by 51.7 ns in all [open: ...]
    PASS  frozen       9 of 9 items passed, 323 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 510 s
    figures: ... cell_area_um2=6079.1 ... power_mw=47.958 period_ns=1.176 setup_slack_ns=-3.334 hold_slack_ns=0.008632 ...
    SIGNOFF OPEN dxu_eco3 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, record

Every other check passed, drc, lvs, ir, equiv, rtl, gatesim, crossings and the bench among them. The 17 missing endpoints are the 17 ports that the bound from ``cfg_rst_n`` reaches, each of which must miss, since the required time is -2824 ps, so no other output misses. Hold is +8.6 ps in the worst mode and corner, the crossing in shift at FF (``u_regs.address[1]``), below the repair's 10 ps margin and above 0.

Timing of the final database, one session per mode and corner on its SPEF (``make final``'s reports, and ``report_checks`` from ``rst_n`` to each gated output in a session of our own for the delays):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2 or 1.3
     - release 1.4
   * - ``rst_n`` to ``iss_ready[1]``, func, SS
     - 679.1 ps, -93.1 ps
     - 517.6 ps, +68.4 ps
   * - ``rst_n`` to ``iss_ready[0]``, ``cmp_valid``, ``fil_ready``, ``stq_valid``, func, SS
     - -90.9, -53.0, -3.1, -86.4 ps
     - 515.2, 496.2, 460.2, 519.9 ps; +70.8, +89.8, +185.8, +186.1 ps
   * - crossing hold in shift, FF
     - -101.8 ps
     - +8.6 ps (``u_regs.address[1]``)
   * - ``cfg_rst_n`` to ``cfg_ack``, func, SS and FF
     - 375.0 ps at SS
     - 510.0 and 250.9 ps, required -2824 ps
   * - ``cfg_rst_n`` to the last ``cfg_rdata`` bit, func, SS and FF
     - not gated
     - 458.8 and 225.1 ps (``cfg_rdata[0]``)

``make reset-order ECO=eco3``::

    func slow: cfg_ack falls 51.2 ps after cfg_rdata[0], the latest read-data bit
    func fast: cfg_ack falls 25.9 ps after cfg_rdata[0], the latest read-data bit
    RESET ORDER CHECK PASSED

and the same in mbist. The project checks on the final database all pass: the scan shift simulation (eight chains), the four-state check, SLVT 15.1% of 46,140 standard cells, the clock check (bank B1's ``rclk`` 24.6 ps before the registers' mean at SS), the IR maps (VDD 15.38 mV, 2.20%; VSS 15.20 mV, 2.17%), 1,519 hold buffers in all and 43 on scan links, the pin table unchanged, and the floorplan check with ECO 2's list of used spares.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cell area
     - 6,070 um2
     - 6,079.1 um2
   * - standard cells
     - 46,025
     - 46,140
   * - hold buffers
     - 1,409
     - 1,519
   * - virus power at TT
     - 47.96 mW
     - 47.96 mW
   * - worst hold
     - -101.8 ps (shift, FF), +10.0 ps before the corrected constraints
     - +8.6 ps (shift, FF)

Not run
-------

Release 1.4 is not signed off, since the bound from ``cfg_rst_n`` to the register port's outputs cannot be met under the locked limits (``signoff/pending``). ``signoff run --release`` was not run, since it fails on an open item. No clean ``make signoff`` of the release commit from an empty build folder was run: the second ECO stage started from release 1.3's database of the first build, and sign-off and the project checks ran on its result in the same build folder. ``make drc-seeds ECO=eco3`` at commit ea93866 was stopped for time after 9 of its 15 draws (the default and seeds 98345, 127941, 18117, 4303, 143013, 84, 13314 and 86974). Each of the 9 passed drc, and together they judged 151 of the 168 windows with layout; the 17 others (0/1 0/8 0/10 1/8 3/3 3/9 3/10 8/0 8/3 9/0 9/4 10/4 11/0 14/5 15/4 15/5 17/5 by ``scripts/drc_windows.py --cover``) were not judged on release 1.4's GDS. ``dxu`` and ``dxu_eco2`` were run for slack alone.
