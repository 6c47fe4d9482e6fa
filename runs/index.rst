Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `First synthesis <first_synthesis.rst>`_
     - 59147aa
     - synthesis
     -
     -
     -
     -
     -
     - 4,974 (d = 2), 4,819 (d = 1)
   * - `First placement <first_placement.rst>`_
     - 59147aa
     - detailed placement
     - -1.7
     - -1.7
     - -6.6
     - not routed
     - not run
     - 5,726 (8,067 with macros)

   * - `Resynthesis after the reset fix <reset_fix_resynthesis.rst>`_
     - 9605e47
     - global placement
     -
     -
     -
     -
     -
     - 5,475 with scan flops
   * - `First route attempt <first_route_attempt.rst>`_
     - 6cecce4
     - detailed routing, not converged
     - -15.8
     - -627.4
     - -2.2
     - 0
     - 13,559 router markers after the first iteration
     - 8,421 with macros after the clock tree
   * - `First full pass <first_full_pass.rst>`_
     - 3d3cde7
     - GDS and the whole sign-off
     - +5.3
     - 0.0
     - -11.8 (FF)
     - 0
     - 0 router markers, 0 DRC violations
     - 6,112 (8,453 with macros)
   * - `ECO attempts <eco_attempts.rst>`_
     - 78988fa to 540dc47
     - ECO and final views; partial sign-off
     - -26.4 after the ECO (+10.4 before, func SDC)
     - -64.2 after the ECO
     - met after the ECO (-1.7 at FF before)
     - 0
     - 0 router markers after the ECO
     -
   * - `IR grid experiment <ir_grid_experiment.rst>`_
     - 0078e84
     - power grid redrawn on the routed database of the first full pass
     -
     -
     -
     -
     - 0 DRC violations (40 windows)
     -
   * - `IR grid experiment, second round <ir_grid_experiment.rst>`_
     - e81449c
     - power grid variants redrawn on the routed database of the first full pass
     -
     -
     -
     -
     - not run
     -
   * - `First clean make signoff <clean_rebuild.rst>`_
     - 83427a7, final views with 40da377
     - GDS, views and the whole sign-off, from a clean checkout
     - +4.3
     - 0.0
     - -1.8 (FF)
     - 0
     - 0 router markers; 28 markers of M9.W.5
     - 6,550 (8,890 with macros)
   * - `IR grid experiment, third round <ir_grid_experiment.rst>`_
     - dabdda9
     - power grid variants with legal M9 redrawn on the routed database of the first clean make signoff
     -
     -
     -
     -
     - not run
     -
   * - `Second clean make signoff <second_clean_rebuild.rst>`_
     - 95a8c87, ECO onward with 37ca931
     - GDS, views and the whole sign-off, from a clean checkout
     - -5.6
     - -5.6
     - -0.47 (FF)
     - 0
     - 0 router markers; 0 DRC violations (40 windows)
     - 6,573 (8,914 with macros)
   * - `Virus run <virus_run.rst>`_
     - 93cc2d6, RTL of 37ca931
     - RTL virus run and its VCD, with power by unit from the second clean make signoff
     -
     -
     -
     -
     -
     -
   * - `Flow and sign-off timing <flow_signoff_timing.rst>`_
     - database of 37ca931
     - final timing of the second clean make signoff's database, one session a corner
     - -5.6, as sign-off
     - -5.6
     - -0.47 (FF), as sign-off
     -
     -
     -
   * - `Hold buffers on scan links <scan_link_hold.rst>`_
     - 39927c3, from the placed database of the second clean make signoff
     - global route
     - -85.5 (flow SDC, scan_en to SE)
     - -15,665.2
     - -42.2 (FF)
     - 0
     - not run
     - 8,824 with macros after global route
   * - `IR grid experiment, fourth round <ir_grid_experiment.rst>`_
     - b42a2b4
     - core M7 variants redrawn on the routed database of the second clean make signoff
     -
     -
     -
     -
     - 0 DRC violations with the old strap positions kept, 46 where new straps cross the run's signal wires (40 windows)
     -
   * - `ECO pin access <eco_pin_access.rst>`_
     - 17871d0
     - first ECO detailed-route iteration, on the routed database of the second clean make signoff
     -
     -
     -
     -
     - 830 router markers after the first iteration
     -
   * - `Third clean make signoff <third_clean_rebuild.rst>`_
     - 4a774de, ECO onward with ed303fd
     - GDS and the whole sign-off, from a clean checkout; fails equivalence, the final-netlist benches, power, IR, clock and signal slew
     - +37.9
     - 0
     - +11.5 (FF)
     - 0
     - 0 router markers; 0 DRC violations (40 windows)
     - 6,406 (8,747 with macros)
   * - `Bank row crossings and clock leaf taps <bank_row_crossings.rst>`_
     - e574dfd and 84ba003, on the databases of the third clean make signoff
     - global route with repair; the ECO's long-route cut on the routed database
     - +5.0
     - 0
     - +15.3 (FF)
     - 0
     - not run
     -
   * - `Fourth clean make signoff <fourth_clean_rebuild.rst>`_
     - 84deb7e
     - GDS and the whole sign-off, from a clean checkout; every check passed, the verdict failed only on stale pending rows
     - +30.9
     - 0
     - +11.2 (FF)
     - 0
     - 0 router markers; 0 DRC violations (40 windows)
     - 6,370 (8,711 with macros)
   * - `Release 1.0 <release_1_0.rst>`_
     - 8331e38
     - clean make signoff and ``signoff run --release``: SIGNOFF PASS, pending list empty
     - +30.9
     - 0
     - +11.2 (FF)
     - 0
     - 0 router markers; 0 DRC violations (40 windows)
     - 6,370 (8,711 with macros)
   * - `ECO 1 <eco1.rst>`_, trials 1 to 4
     - f7027ca to 46610ea, on release 1.0's final database
     - the ECO of release 1.1 to GDS and its sign-off; trial 2 failed signal slew (0.4029 ns at a new gate), trial 3 stopped in repair (RSZ-3006), trial 4 SIGNOFF PASS at ``dxu_eco1``
     - +29.0
     - 0
     - +11.2 (FF)
     - 0
     - 0 router markers; 0 DRC violations (40 windows)
     - 6,376 (8,717 with macros)
   * - `Release 1.1 <release_1_1.rst>`_
     - 46610ea
     - clean make signoff of release 1.0 and the ECO, and ``signoff run --release``: SIGNOFF PASS at ``dxu`` and ``dxu_eco1``, pending list empty
     - +29.0
     - 0
     - +11.2 (FF)
     - 0
     - 0 router markers; 0 DRC violations (198 windows, `DRC of the whole die <drc_whole_die.rst>`_)
     - 6,376 (8,717 with macros)
   * - `Hold margins by stage <hold_margins.rst>`_
     - final databases of release 1.0 and 1.1, and release 1.0's stage databases
     - hold at FF of each repair stage's view against sign-off, by class of endpoint; no build
     -
     -
     - +11.2 (FF), as sign-off
     -
     -
     -
   * - `Release 1.2 <release_1_2.rst>`_
     - 08617b1
     - clean make signoff and ``signoff run --release``: SIGNOFF PASS at ``dxu``, pending list empty; 1,409 hold buffers (43 on scan links), 57 spare groups
     - +53.9
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; 0 DRC violations (all 168 windows with layout, ``make drc-seeds``)
     - 6,070 (8,410 with macros)
   * - `ECO 2 <eco2.rst>`_
     - 9d2910e (script of 341f416)
     - metal-only ECO on release 1.2's database, routed in place: 10 spare gates, a spare buffer and flop; whole sign-off passes all but ``record``; ``make clock-skew`` fails, bank B1's clock pin 25.0 ps early against 25 ps, since the router moved 46 neighbours, 29 of them clock nets
     - +53.9
     - 0
     - +9.2 (FF)
     - 0
     - 0 router markers; sign-off drc passes (default draw)
     - 6,070 (8,410 with macros)
   * - `ECO 2 <eco2.rst>`_, held routing
     - 016a539 to e9998ad
     - the change's nets routed with every other net held: 29 nets, no clock net moved, clock check passes; sign-off's drc and routing find corner-to-corner spacing violations against held neighbours, which are released by name (2, 9, 10)
     - +54.1
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; 7 corner-spacing violations at sign-off's routing check with 2 released, 1 with 9
     - 6,070 (8,410 with macros)
   * - `ECO 2 <eco2.rst>`_, held routing in rounds
     - 9c9e96d
     - the router's check on the whole database names held neighbours beside the change, which are released round by round: clean in four rounds with 15 released; 35 nets differ from release 1.2, no clock net; clock check passes (B1 23.9 ps)
     - +52.0
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; sign-off routing, drc and frozen pass
     - 6,070 (8,410 with macros)
   * - `Release 1.3 <release_1_3.rst>`_
     - 9c9e96d
     - clean make signoff (ECO part run again after a stop for memory): SIGNOFF PASS at ``dxu`` and ``dxu_eco2``, pending list empty, every project check passes; ``--release`` passes on both
     - +52.0
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; 0 DRC violations (all 168 windows with layout, ``make drc-seeds ECO=eco2``)
     - 6,070 (8,410 with macros)
   * - `ECO 3 <eco3.rst>`_, first database
     - 045ca23
     - base-layer ECO on release 1.3's database: 129 cells added, 16 removed, held routing clean in four rounds; sign-off OPEN on the ``cfg_rst_n`` bound, ``cfg_ack`` falling ahead of ``cfg_rdata`` (``make reset-order`` fails)
     - +68.4 but the ``cfg_rst_n`` bound, -3282.5
     -
     - +8.7 (FF, shift crossing)
     - 0
     - 0 router markers; sign-off routing and drc pass
     - 6,079.1 (sign-off)
   * - `ECO 3 <eco3.rst>`_, release 1.4
     - d41996c
     - the same with ``cfg_ack`` behind two more buffers: 131 cells added, 16 removed, clean in four rounds; SIGNOFF OPEN at ``dxu_eco3``, only the ``cfg_rst_n`` bound open, every project check passes
     - +68.4 but the ``cfg_rst_n`` bound, -3334.0
     -
     - +8.6 (FF, shift crossing)
     - 0
     - 0 router markers; sign-off routing, drc and frozen pass
     - 6,079.1 (sign-off)
   * - `Release 1.4 <release_1_4.rst>`_, sign-off
     - cfad385
     - the same database with ``cfg_ack`` and ``cfg_rdata`` bounded from ``cfg_rst_n`` at the pins by ``make reset-order``: SIGNOFF PASS at ``dxu_eco3``
     - +68.4
     - 0
     - +8.6 (FF, shift crossing)
     - 0
     - sign-off routing, drc and frozen pass
     - 6,079.1 (sign-off)
   * - `Release 1.4 <release_1_4.rst>`_, clean make signoff
     - cfad385, 805ba39, a5cfce3
     - clean make signoff in two parts in one build folder: all three final databases rebuilt to the byte, SIGNOFF PASS at ``dxu_eco3``, ``dxu`` and ``dxu_eco2`` open only on the rows of ``signoff/pending``, every project check passes
     - +68.4
     - 0
     - +8.6 (FF, shift crossing)
     - 0
     - sign-off routing, drc and frozen pass
     - 6,079.1 (sign-off)

WNS, TNS and hold are at SS unless a corner is named: the func mode with ideal clocks for the first placement, the flow's SDC on global routes for the route attempt, the sign-off run on the extracted final database for the first full pass and the clean make signoff runs, and the flow's SDC on global routes for the scan restitch and the bank row crossings. The first full pass's cell area is the sign-off placement figure, without fill, taps and macros.

The project checks, each seen failing once on a bad input, are listed in `Project checks seen failing <checks_seen_failing.rst>`_.

The repair of the IR hot spots, from the first full pass to the fourth clean make signoff, is traced with the maps before and after in `Hot-spot repair <hot_spot_repair.rst>`_.
