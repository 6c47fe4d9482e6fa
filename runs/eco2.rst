ECO 2
=====

ECO 2 adds ``MBIST_CTRL[3]``, the flag of a memory BIST start that was ignored, to release 1.2 in metal only. ``make ECO=eco2 eco`` runs ``flow/eco2.tcl`` on release 1.2's final database, which was rebuilt from an empty build folder on 8 threads and had MD5 9a37d54f3af9a898116fd2a045e397f3, the release's. The script's logic is that of commit 341f416. Commit 016a539 changed how the script's nets are routed: they are routed in a scratch session in which every other net holds its wires, and the in-place routing of the earlier records is kept below as a failed trial with its figures. Commit 9c9e96d made the held routing release, round by round, each held neighbour that the router's own check names beside the change. The figures of the held routing come from ``make ECO=eco2 synth final`` at 9c9e96d on 8 threads, whose ECO database has MD5 43f86eedb11d744c20181c9fd0f56605, and from ``make ECO=eco2 eco-layers``, ``eco-timing`` and ``clock-skew`` on that database, unless a held routing is named. The runs towards release 1.3 are in the run record Release 1.3.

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

The script destroys the wires of the 29 nets whose pins changed: 11 new nets, 15 existing nets that gained a load or lost the flop's D, and the three groups' tie nets. It then writes the edited database and its DEF without routing them. ``scripts/eco_held_route.py`` reads that DEF in a scratch session, turns every other signal and clock net into a special net whose segments, patches and vias are special wires, and runs the global and the detailed router there, so that only the 29 nets, and the neighbours released so far, can be routed. It fails if any of them is left without wires or if the router leaves a marker. ``flow/eco_splice.tcl`` reads the routed nets' entries of the scratch session's DEF into the edited database with ``read_def -floorplan_initialize``, which replaces those nets' wires and reads no other net. ``scripts/eco_splice_nets.py compare`` then checks each spliced net of the database, connections and wiring, against the scratch session's DEF, and the antenna check runs on the spliced database. The held nets are never written back, so they keep release 1.2's wires exactly.

The nets are routed on M2 to M6 only. In the first held run they could use M7, and the flag's long net from group 9 to the read term in group 11, ``eco2_flag_n_far``, took an M7 segment and a V6 via. Kept to M6, it routed clean, and the masks from V6 up are release 1.2's.

In the scratch session the detailed router keeps a new wire clear of a held special shape by its spacing rules, but not by corner-to-corner spacing or end-of-line keep-out, and its own report stays empty. Sign-off's routing check, the router's check on the whole database with every net regular, and sign-off's drc (M2.S.6 and M3.S.6) then found such violations between the change and held neighbours. So the splice session now runs the router's check, ``drt::check_drc``, on the whole spliced database. The check also reports 637 markers on release 1.2's own database, on which sign-off's routing check passed; ``flow/eco_release_drc.tcl`` writes those once, before the first round, and a marker that release 1.2's database has too, with the same type, sources and box, is left alone. Each held signal net that a new marker names beside a spliced net is released: the Makefile routes the change again from the edited DEF, with those nets regular and free to move, and checks again, for at most eight rounds. A new marker that no release can cure, with no spliced net, between spliced nets only, or beside a clock net, a special net, an instance or a port, stops the stage. Over a box round the change the check left out markers that lay inside the box, so it judges the whole database, in 95 s on 8 threads and 45 GB of memory; a first run beside another sign-off was stopped by the kernel for lack of memory, and the stage failed as it should. ``build/eco2/flow/reports/eco_rounds.txt`` records the rounds:

.. list-table::
   :header-rows: 1

   * - round
     - released before the round
     - new markers, all corner spacing or end-of-line keep-out between a spliced net and a held one
     - held neighbours named
   * - 1
     - none
     - 11
     - ``_02951_``, ``_02958_``, ``_18391_``, ``_23627_``, ``_23694_``, ``_24291_``, ``_24689_``, ``_29087_``, ``_29290_``, ``_29855_``, ``_37090_``
   * - 2
     - 11
     - 2
     - ``_24558_`` (against ``eco2_flag_n_far`` on M3), ``_37545_``
   * - 3
     - 13
     - 4
     - ``_23238_``, ``_24450_``
   * - 4
     - 15
     - 0
     -

The fourth round leaves only release 1.2's 637 markers. Each round took about five and a half minutes on 8 threads, and the stage 24 minutes with the edit and the release check. The splice comparison found all 44 spliced nets equal and the antenna check found no violation. On the ECO's final database sign-off's routing, drc and frozen checks passed (``signoff run signoff/dxu_eco2.toml --only routing,drc,frozen``). The second round's marker between ``_23627_`` and ``_23694_``, two released nets, was also on release 1.2's database, and before release 1.2's markers were written apart it stopped the stage as a marker between spliced nets only.

``make ECO=eco2 eco-layers`` lists every net whose wires differ between release 1.2's final database and the ECO's, layer by layer, with vias counted on their cut and on both metals:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - layers changed
   * - the script's new nets
     - 11
     - M1 to M6 and V1 to V5
   * - the script's existing nets and tie nets
     - 18
     - M1 to M6 and V1 to V5
   * - released neighbours whose wires changed
     - 6
     - ``_24291_`` M1 to M6 and V1 to V5, ``_23694_`` M4 to M6 and V5, ``_24689_`` and ``_37090_`` M3, ``_29290_`` M2, ``_24450_`` its wire's encoding only, with the same shapes
   * - any other net, and every clock net
     - 0
     -

Of the 15 released nets the router left nine as they were. Shapes changed on M1 to M6 and V1 to V5 only, no clock net is among the 35, and ``[frozen] layers`` stays at M7, M8, M9, V6, V7 and V8. The bound on rerouted nets keeps its rule, the script's nets and one and a half times the neighbours that the router may move: ``signoff/dxu_eco2.toml`` holds ``nets_rerouted`` to 29 + 1.5 x 15, rounded up to 52. The in-place trial counted 74 with a bound of 97, and the first trial's mapping 77 with a bound of 100, by the same rule.

Before the rounds we made five held routings that released neighbours by name, each built with ``make ECO=eco2 synth final`` on 8 threads:

.. list-table::
   :header-rows: 1

   * - held routing
     - commit
     - nets that differ from release 1.2
     - what sign-off found
   * - every other net held, vias held as via objects
     - 016a539
     - 29
     - drc M3.S.6 at (153.03, 19.61) and (114.44, 17.85) in the default draw, (114.44, 17.85) at seed 98345
   * - the same with vias held as the plain rectangles of their metals and cut (not committed)
     -
     - 29
     - drc M3.S.6 at (114.44, 17.85), and three M2.S.6 at seed 98345
   * - ``_24689_`` and ``_24291_`` released
     - 54a6a84
     - 31
     - routing: seven corner-spacing violations on M2, M3 and M5 in the whole sign-off (run record Release 1.3); drc M3.S.6 at (100.07, 17.76) at seed 98345
   * - and the seven neighbours that those named
     - 3c41990
     - 34
     - routing: one, ``_24558_`` against ``eco2_flag_n_far`` on M3 at (135.351, 17.454)
   * - and ``_24558_``
     - e9998ad
     - 34
     - routing: four, ``_24450_`` on M2 and end-of-line keep-out against ``_23238_`` on M4

Held as plain rectangles, the vias gave more markers, not fewer, so the cause lies in how the router judges corners against special wiring, not in the via objects. Released one sign-off at a time, the neighbours led the long net ``eco2_flag_n_far`` beside other held nets each time; the rounds reach the same nets, ``_24558_``, ``_24450_`` and ``_23238_`` among them, and release them together.

Timing
------

From ``make ECO=eco2 final`` (routed, extracted), against release 1.2 and the in-place trial, the held column from the ECO's database of 9c9e96d:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - in place (failed trial)
     - held
   * - setup, func and mbist at SS (ps)
     - +53.9
     - +53.9
     - +52.0
   * - setup, shift at SS (ps)
     - +1001.1
     - +1000.2
     - +1000.3
   * - hold at FF, every mode (ps)
     - +10.0
     - +9.2
     - +10.0
   * - hold at SS (ps)
     - +27.7
     - +27.9
     - +29.8
   * - bank B1 ``rclk`` against the registers' mean at SS (ps)
     - -24.6
     - -25.0
     - -23.9
   * - cells, cell area (um2)
     - 46,025, 6,069.9
     - 46,025, 6,069.9
     - 46,025, 6,069.9
   * - nets whose wires differ (``make eco-layers``)
     -
     - 75
     - 35
   * - router markers after the ECO
     - 0
     - 0
     - 0

With the clock nets held, the hold figure at FF is release 1.2's endpoint again, ``acc_sum[1][7]`` at +10.0 ps, and the multiplier's scan link from ``low[32]`` to ``low[36]`` reads +10.3 ps as in release 1.2.

No clock net is rewritten, yet the registers' mean clock arrival at SS moved from 257.9 to 258.2 ps and bank B1's ``rclk`` from 233.3 to 234.3 ps, so that B1 lies 23.9 ps before the mean instead of 24.6. The cause is coupling in extraction, not a moved wire: in the ECO's SPEF the tree's trunk ``clk_trunk8745`` carries 42.80 fF against release 1.2's 42.10 (+0.70 fF), and ``clknet_leaf_18_clk_east8748`` 3.43 against 3.19 fF, since new and moved signal wires now run beside the held clock wires. 18 of the 502 clock nets changed their total capacitance, none by more than those two. We did not trace the setup figure's 1.9 ps against release 1.2.

``make ECO=eco2 eco-timing`` times the worst setup and hold path through each of the 26 signal nets that the script routed, in each mode at both corners, and each scan input that such a net drives on its own. The least hold through a changed net is +19.1 ps at FF, on the flag's own scan link, from ``spare_g9_flop0`` QN to the SI of ``u_result_buffer.skid_data[0][128]``, which gained the AO22 and the buffer as loads. The same link has +46.9 ps at SS, and its setup in shift is +9,863.6 ps at SS. The least setup through a changed net, +61.8 ps at SS in func and mbist, runs through ``net8651`` to ``stq_valid`` and is not a new path; the next, through ``_00134_``, has +428.3 ps. No path needed a delay buffer.

``make ECO=eco2 clock-skew`` passed on the ECO's database: bank B1's ``rclk`` lies 23.9 ps before the registers' mean at SS, within the check's 25 ps, and every SRAM clock pin is within it.

Checks
------

The whole sign-off and the project checks of the ECO's database are in the run record Release 1.3, with those of the earlier held routings.

``make ECO=eco2 eco-held-faults`` shows three steps failing on planted faults. A copy of the routed nets' DEF with one point moved by one database unit fails the splice comparison on ``scan_spare_g9_flop0``; a list of nets to route that adds ``clk``, which has its wires, stops the scratch session with ``net clk to route still has wires``; and the reading of the router's check (``drc_neighbours`` in ``flow/eco_wires.tcl``) handles seven planted reports (``tests/cases/eco_neighbour_reports.tcl``): it names the held signal net of a new marker, leaves alone the same marker when release 1.2's report holds it, returns as not curable a marker beside a clock net, one between spliced nets only and a new one with no spliced net, and stops on an unparsed line and on a marker without its sources.

Trials that failed
------------------

The in-place routing (the script of 341f416, ECO database MD5 cdef022c586725505199fc844ceff248) destroyed the same 29 nets' wires and routed them with incremental global routing and the detailed router on the whole database. It left no marker and no antenna violation, and its whole ``signoff run signoff/dxu_eco2.toml`` passed every check but ``record``. But the router also rewrote 46 nets that the change does not touch, and ``make ECO=eco2 clock-skew`` failed on it.

.. list-table::
   :header-rows: 1

   * - nets rewritten by the in-place routing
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

The rewritten clock nets lie far from the change, the tree's trunks ``clk_trunk8745``, ``clk_east8748`` and ``clk_west8747`` among them. Three lie on bank B1's clock path, ``clk_trunk8745``, ``clk_east8748`` and ``clknet_0_clk_east8748``, and the pin's arrival at SS moved from 233.3 to 232.8 ps while the registers' mean moved from 257.9 to 257.8 ps, so ``rclk`` lay 25.0 ps before the mean, over the check's 25 ps. The multiplier's scan link from ``low[32]`` to ``low[36]`` hangs from ``clknet_0_u_execute.u_multiplier.low_clk``, which the router also moved. Its launch clock arrived 2.1 ps and its capture clock 2.9 ps later at FF, and the link fell from +10.3 to +9.2 ps, the ECO's worst hold. The flag's scan link read +18.5 ps at FF. A metal-only change that rewrites the clock trunk is not one to hand off, and we kept the check's bound.

The in-place trial's count differed by one net between ``make ECO=eco2 eco-layers`` (75) and sign-off's frozen check (74). A comparison of the two databases' DEFs, connections and wiring net by net, names the same 75 nets as ``eco-layers``. To find the one that sign-off leaves out, we restored release 1.2's wiring of six subsets of the 46 neighbours in copies of the in-place database, each subset the neighbours whose index, 1 to 46, has one given bit set, and ran ``signoff run --only frozen`` on each. The six counts (51, 51, 52, 51, 59 and 59 for subsets of 23, 23, 23, 23, 16 and 15 nets) place the net at index 20, ``clk_short8746``, one of the 12 clock nets rewritten with the same shapes. Its only change is the ``TAPER`` keyword that the router dropped from two pairs of vias, VIA12 and VIA23, on the tree's non-default rule, and the frozen check does not count that as a rerouted net. The first held routing rewrote no such net, and both counts read 29 on it.


The first mapping took each register's QN as its value and the bypass OA21 as ``core_rst_n``. It routed clean with 31 nets and timed as above, but equiv failed 356 registers and rtl 13. Release 1.2's own database against the patched RTL failed with the same counts, and the corrected mapping passes both, so every one of those failures followed from the flag. The patched RTL's synthesis showed QN as the inverse of each register and the OA21 as the reset asserted high, so the mapping was written again on that polarity. Renaming the spare flop to the RTL register's name did not help and is not needed; equiv pairs them unaided once the logic agrees. A resynthesis with ``busy`` taken as ``pending | running`` in the register port instead of the engine's ``state != IDLE`` was tried. It decodes the unused state codes 6 and 7 apart, so its flag would need three more gates, and it was dropped.
