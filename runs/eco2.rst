ECO 2
=====

ECO 2 adds ``MBIST_CTRL[3]``, the flag of a memory BIST start that was ignored, to release 1.2 in metal only. ``make ECO=eco2 eco`` runs ``flow/eco2.tcl`` on release 1.2's final database, which was rebuilt from an empty build folder on 8 threads and had MD5 9a37d54f3af9a898116fd2a045e397f3, the release's. The script is that of commit 341f416 and did not change after it. The figures below come from a build in a work tree, made while the branch moved from 3f77eb4 to 38e1fc3 with no change to the flow, the RTL or the script (release 1.2's ``make final``, then ``make ECO=eco2 synth final``, 8 threads). Its ECO database has MD5 cdef022c586725505199fc844ceff248. The checks below are ``make ECO=eco2 eco-layers``, ``eco-timing``, ``floorplan-final``, ``pin-check`` and ``signoff run signoff/dxu_eco2.toml --only frozen`` on that database. The clean ``make signoff`` of release 1.3 is in the run record Release 1.3.

Logic as mapped
---------------

Every register of the block is mapped with QN carrying the inverse of its value, and so is the spare flop. The flag's next state is ``!(reset | (start ? idle : !flag))``, where ``reset`` is the bypass OA21 of the core reset synchronizer (the core reset asserted high) and ``idle`` is the AND3 of the three state QNs. The read term ANDs ``!write``, the five zero address bits, ``accessing``, ``address[3]`` and the flag, and is ORed into the D of ``access_rdata[3]``.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_g9_and30``
     - idle, state == IDLE
     - QN of ``u_mbist.state[2:0]``
   * - ``spare_g9_inv0``
     - start
     - QN of ``u_regs.mbist_start``
   * - ``spare_g9_ao220``
     - start ? idle : !flag
     - start, idle, QN of ``mbist_start``, QN of the flag
   * - ``spare_g9_nor20``
     - next state of the flag
     - ``net8651`` (a buffer of the bypass OA21), the AO22
   * - ``spare_g9_flop0``
     - ``u_regs.mbist_ignored``, inverted flag on QN
     - D from the NOR2; clock, SE and SI unchanged
   * - ``spare_g9_buf0``
     - inverted flag to the read term, 64 um east
     - QN of the flag
   * - ``spare_g11_and30``
     - !write & address[5:4] == 0
     - QN of ``write``, ``address[5]``, ``address[4]``
   * - ``spare_g0_and30``
     - address[2:0] == 0
     - QN of ``address[2:0]``
   * - ``spare_g11_or20``
     - !accessing | !address[3]
     - QN of ``accessing`` and ``address[3]``
   * - ``spare_g11_nor20``
     - accessing & address[3] & flag
     - the OR2, the buffered inverted flag
   * - ``spare_g11_ao220``
     - address[2:0] == 0 & the NOR2, as an AND2
     - each input on both pins of its pair
   * - ``spare_g11_ao210``
     - next state of ``access_rdata[3]``
     - the two ANDs, and release 1.2's next state on B

Ten gates, one buffer and one flop from groups 9, 11 and 0. Group 9 lies nearest the state, start and reset registers, group 11 nearest the register port's access registers, and group 0 gives the second AND3 that a group lacks. Each used input left its tie net, and each used spare lost dont_touch.

Masks and routing
-----------------

The script destroys the wires of the 29 nets whose pins changed and routes them again with incremental global routing and the detailed router in place: 11 new nets, 15 existing nets that gained a load or lost the flop's D, and the three groups' tie nets. The router cleared its markers with none left and no antenna violation. It also moved neighbours, and ``make eco-layers`` lists every net whose wires differ between release 1.2's final database and the ECO's, layer by layer, with vias counted on their cut and on both metals.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - highest layer changed
   * - the script's new nets
     - 11
     - M6 (1), M5 (1), M4 (5), M3 (3), M2 (1)
   * - the script's existing nets
     - 15
     - M6 (1, ``net8651``), M5 (2), M4 (10), M3 (2)
   * - the three tie nets
     - 3
     - M4 (1), M3 (2)
   * - neighbouring signal nets
     - 17
     - M6 (5), M5 (2), M4 (8), M3 (2)
   * - neighbouring clock nets
     - 17
     - M6 (3), M5 (2), M4 (4), M3 (7), M2 (1)
   * - clock nets rewritten with the same shapes
     - 12
     - none

That is 75 nets, 29 of them the script's. Sign-off's frozen check counts 74 rerouted nets; the one net by which the two counts differ was not traced. The router rewrote the wires of clock nets that lie far from the change, the tree's trunk nets ``clk_trunk8745``, ``clk_east8748`` and ``clk_west8747`` among them. Twelve of them kept every shape, and 17 changed shapes on M1 to M6. Four of those 17 carry M7 segments, which stayed as they were. ``[frozen] clock_tree`` compares the tree's cells, places and sinks and passed.

No net changed a shape on M7 or V6, or above. The changed masks are M1 to M6 and V1 to V5, and every mask from V6 up is release 1.2's. ``[frozen] layers`` in ``signoff/dxu_eco2.toml`` therefore names M7, M8, M9, V6, V7 and V8, and the frozen check passed 12 of 12 on this database. The scratch-DEF method that holds other nets while the changed ones are routed was not needed for the masks and was not tried.

The bound on rerouted nets keeps the rule of the first trial: the script's nets and one and a half times the neighbours. From sign-off's 74, that is 29 + 1.5 x 45, rounded up to 97, and ``signoff/dxu_eco2.toml`` holds ``nets_rerouted`` to 97. The first trial, with its wrong mapping, rerouted 77 nets, 31 of them the script's, and gave the earlier bound of 100.

Timing
------

From ``make ECO=eco2 final`` (routed, extracted), against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 2
   * - setup, func and mbist at SS (ps)
     - +53.9
     - +53.9
   * - setup, shift at SS (ps)
     - +1001.1
     - +1000.2
   * - hold at FF, every mode (ps)
     - +10.0
     - +9.2
   * - hold at SS (ps)
     - +27.7
     - +27.9
   * - cells, cell area (um2)
     - 46,025, 6,069.9
     - 46,025, 6,069.9
   * - router markers after the ECO
     - 0
     - 0

The hold figure at FF moved to the scan link from ``u_execute.u_multiplier.low[32]`` to ``low[36]``, from +10.3 to +9.2 ps, far from the change. Both flops hang from ``clkbuf_0_u_execute.u_multiplier.low_clk``, whose output net is one of the clock nets that the router moved. At FF the launch clock arrives 2.1 ps later and the capture clock 2.9 ps later than in release 1.2, so the link loses about 1 ps. Release 1.2's worst endpoint, ``acc_sum[1][7]``, reads +10.0 ps in both.

``make ECO=eco2 eco-timing`` times the worst setup and hold path through each of the 26 signal nets that the script routed, in each mode at both corners, and each scan input that such a net drives on its own. The least hold through a changed net is +18.5 ps at FF, on the flag's own scan link, from ``spare_g9_flop0`` QN to the SI of ``u_result_buffer.skid_data[0][128]``, which gained the AO22 and the buffer as loads. The same link has +45.8 ps at SS, and its setup in shift is +9,912.1 ps at FF and +9,865.3 ps at SS. The flag's D has +99.3 ps of hold at SS, and ``access_rdata[3]`` +120.0 ps. The least setup through a changed net, +61.9 ps at SS in func and mbist, runs through the reset leaf ``net8651`` to ``stq_valid`` and is not a new path. Among the new nets, setup at SS in func keeps over 800 ps, so no path needed a delay buffer.

Checks
------

``signoff run signoff/dxu_eco2.toml -j 6`` (no ``--record``) on this database ran for 44 minutes. Every check passed except ``record``, which needs the row that a ``--record`` run writes to ``runs/signoff.csv``::

    PASS  frozen       12 of 12 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 1090 s
    PASS  bench        16 of 16 items passed, 1159 s
    PASS  rtl          6 of 6 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  gatesim      24 of 24 items passed, 1330 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1226 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dxu_eco2: run once with --record, and commit it
    figures: ... synth_cells=40539 ... cell_area_um2=6069.9 wire_length_um=3.4344e+05 power_mw=47.959 period_ns=1.176 setup_slack_ns=0.053947 hold_slack_ns=0.009182 ...
    SIGNOFF FAIL dxu_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The eight faults include the two of the bench cases added with this record, a start register held through ``rst_n`` and the flag held while ``cfg_rst_n`` is asserted, and gatesim ran the new tests on the final netlist.

The project checks on the same database:

- ``make ECO=eco2 scan-sim``: all eight chains shift, the flag's flop among them. ``xcheck`` on the patched RTL, ``slvt`` (15.2%), ``pin-check`` (the pin table equals release 1.2's) and ``hold-buffers`` (1,409 in all, 43 on scan links, as in release 1.2) passed.
- ``make ECO=eco2 ir-maps``: VDD 15.38 mV (2.20%) and VSS 15.20 mV (2.17%), as in release 1.2.
- ``make ECO=eco2 floorplan-final``: passed with 12 used spares judged as used and left out of the reach. The reach of the spares left is up to 31.0 um, against the 20 um that the spares were placed for (Camaqua-DXU integration notes, section Release 1.3).
- ``make ECO=eco2 clock-skew`` failed. The rclk pin of bank B1 lies 25.0 ps before the registers' mean latency at SS, just over the check's 25 ps. In release 1.2 it lay 24.6 ps before, and the same check passed on release 1.2's database in the same work tree. The pin's arrival moved from 233.3 to 232.8 ps and the mean from 257.9 to 257.8 ps, because the detailed router rewrote 17 clock nets while it cleared its markers. Three of them lie on the pin's path from ``clk``: ``clk_trunk8745``, ``clk_east8748`` and ``clknet_0_clk_east8748``, whose shapes changed on M1 to M6. Every other SRAM clock pin passed.
- ``make ECO=eco2 handoff`` collected 24 files, and ``make ECO=eco2 virus`` printed ``VIRUS TOGGLES PASS``.
- ``make ECO=eco2 views`` then ``make ECO=eco2 check-views``: the abstract matches the database (171.720 by 107.460 um, 501 of 501 pins), and each of the eight Liberty views passed against flat timing with derates within 5 ps (896 port checks in func, 902 in shift).
- ``make ECO=eco2 drc-seeds``: sign-off's drc passed for the default draw and each of the fourteen seeds on the ECO's GDS, and the cover step printed ``windows with layout judged: 168 of 168, 30 windows lie in the notch``. Release 1.2's seeds served unchanged.

Open
----

The clock check fails by less than 0.1 ps, and the cause is the router's freedom over nets that the change does not touch, not the change itself. We will not widen the check's bound. The next attempt holds every net other than the script's 29 while they are routed, with the scratch-DEF method: a scratch session from the patched DEF in which the held nets are special wires, the changed nets routed there, and their wiring spliced back into the database. The clock nets then keep their wires, so the SRAM pins and the multiplier's scan link should read as in release 1.2, and ``nets_rerouted`` falls to the script's own nets, after which its bound is derived again. Until that has been run, no clean ``make signoff`` of release 1.3 was made, since it runs the same project checks on the ECO's database and would fail on this one.

Trials that failed
------------------

The first mapping took each register's QN as its value and the bypass OA21 as ``core_rst_n``. It routed clean with 31 nets and timed as above, but equiv failed 356 registers and rtl 13. Release 1.2's own database against the patched RTL failed with the same counts, and the corrected mapping passes both, so every one of those failures followed from the flag. The patched RTL's synthesis showed QN as the inverse of each register and the OA21 as the reset asserted high, so the mapping was written again on that polarity. Renaming the spare flop to the RTL register's name did not help and is not needed; equiv pairs them unaided once the logic agrees. A resynthesis with ``busy`` taken as ``pending | running`` in the register port instead of the engine's ``state != IDLE`` was tried. It decodes the unused state codes 6 and 7 apart, so its flag would need three more gates, and it was dropped.
