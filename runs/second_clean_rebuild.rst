Second clean make signoff
=========================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 95a8c87 with an empty build folder. It built synthesis, floorplan, grid, placement, the clock tree, global routing and detailed routing, then stopped in the ECO. There the router stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_execute.u_multiplier.multiple\[0\]\[522\]$_DFF_P_/SE does not have access point

The ECO of that commit gave the pin's net (``net8525``, a ``scan_en`` buffer net) up and called ``detailed_route`` again in the same session. That second call ran all 64 iterations and ended with 4,175 markers that no iteration changed, so the run was stopped before its final views were used. The ECO now writes the net to a list and stops with status 3, and make runs the ECO again in a new session that gives the listed nets up with the others before routing (commit 37ca931). ``make signoff`` was then started again in the same clone at 37ca931. The content stamps kept every stage up to detailed routing; the ECO ran twice (the first session stopped on the same pin, the second routed clean), and the final stage, the timing reports, the hand-off views, the whole ``signoff run signoff/dxu.toml --record`` and the project checks followed, 97 min in all. The figures below come from that run. It wrote ``runs/signoff.csv``.

This run is the first with the legal M9 grid, M7 every 1.35 um and the bump-aligned M9 pitch (commit 92b384c), the clock leaf split (f1894c3) and the 15% slew margin at global route (f27fc9d).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 248 input and 194 output port buffers, 527 TIEHI and 16 TIELO cells, as in the first clean make signoff
   * - clock tree
     - 15 leaf splits (9 leaves wider than 40 um), 19 delay buffers for branch balance; after repair setup +5.6 ps at SS, hold +15.9 ps at FF
   * - global route
     - no overflow, 443,943 um; -124.6 ps at SS after repair, on ``scan_en`` to SE paths as before
   * - detailed route
     - 13,517, 1,878, 1,108, 17, 4, 4, 0 markers, 50 min on 12 threads
   * - ECO
     - 36 slew and 3 capacitance misses (20% margin) took 45 buffers and 3 resizes, 2 hold buffers (10 ps margin), no setup miss with ``scan_en`` and ``test_mode`` at 0; 5,499 nets routed again in the second session, 7,237, 360, 213, 3, 1, 1, 0 markers in 41 min
   * - final
     - 363,371 um of wire, no signal above M7, 0 antenna violations

Sign-off
--------

From ``signoff run signoff/dxu.toml --record``::

    FAIL  electrical   19 of 20 items passed, 243 s
            fail pending/slew/*: nothing fails under the pending row dxu:electrical:slew/*: remove the row
    FAIL  slack        61 of 66 items passed, 246 s
            fail setup/func/SS: -0.005558 ns (at least 0), iss_slot2[7] to g_thread[1].u_issue_queue.capture_have[2]$_DFF_P_/D; 1 of 12007 endpoints miss, by 0.005558 ns in all
            fail setup/mbist/SS: -0.005558 ns (at least 0), iss_slot2[7] to g_thread[1].u_issue_queue.capture_have[2]$_DFF_P_/D; 1 of 11890 endpoints miss, by 0.005558 ns in all
            fail hold/func/FF: -0.000467 ns (at least 0), u_execute.add_a[36]$_SDFF_PP0_/QN to g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI; 1 of 12005 endpoints miss, by 0.000467 ns in all
    FAIL  drc          3 of 4 items passed, 674 s
            fail pending/rule/M9.W.5: nothing fails under the pending row dxu:drc:rule/M9.W.5: remove the row
            note: 92252 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 716 s
            note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 72 points of power.sources
    FAIL  clocks       24 of 25 items passed, 744 s
            fail pending/slew/*: nothing fails under the pending row dxu:clocks:slew/*: remove the row
    SIGNOFF FAIL dxu (not signed off): 23 passed; failed: drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold lines of shift and mbist at FF repeat the func line. The electrical, drc and clocks failures are pending rows that nothing fails under any more: the M9 width, the signal slew and the clock slew of the first clean make signoff are gone, and those rows are removed. The one setup and the one hold endpoint are the only misses left, and they now stand in ``signoff/pending``. The other 23 checks passed, among them bench, coverage, mutants, gatesim on both netlists, equiv, structure, crossings, placement, macros, grid, routing, lvs, power, ir, corners, parasitics, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - first clean make signoff
     - this run
   * - setup, func and mbist at SS
     - +4.3 ps
     - -5.6 ps, 1 endpoint (input port ``iss_slot2[7]``)
   * - hold at FF
     - -1.8 ps, 1 endpoint
     - -0.47 ps, 1 endpoint (an SI pin)
   * - VDD drop
     - 1.54% (10.8 mV) at bank B3
     - 1.85% (13.0 mV) at bank B3
   * - VSS drop
     - 2.37% (16.6 mV), on 4.4 um M9 that breaks M9.W.5
     - 2.08% (14.6 mV) at clkbuf_leaf_27_clk_short8617 (91.96, 92.34), legal M9
   * - M9.W.5 markers
     - 28
     - 0
   * - clock slew at TT
     - 92.98 ps on 3 pins (limit 60)
     - within the limit
   * - signal slew at SS
     - 4 pins up to 0.3293 ns (limit 0.32)
     - within the limit
   * - power at TT, virus window
     - 47.8 mW
     - 48.0 mW
   * - standard cells, SLVT share
     - 53,248, 12.1%
     - 53,512, 12.0%
   * - cell area (with macros), over the L-shaped core
     - 6,549.6 um2 (8,890.4), 60.2%
     - 6,573.4 um2 (8,914.2), 60.3%
   * - wire
     - 360,787 um
     - 363,371 um
   * - stock-class DRC markers, 40 sampled windows (not judged)
     - 43,382
     - 92,252

Project checks, all passed: the scan shift simulation (eight chains on ``6_final.v``), the four-state Icarus run (400 cycles after reset), the SLVT share (12.0% of 53,512), the clock check (every SRAM clock pin within 14.6 ps of the registers' mean latency at SS and 8.6 ps at FF, against 25 ps) and the IR maps, committed as ``runs/ir_after_VDD.png`` and ``runs/ir_after_VSS.png`` (no 2 um bin of either rail over 16.8 mV). ``runs/routed.png`` is drawn from this run's final DEF.

Causes and next steps
---------------------

- Setup, -5.6 ps: the path starts at the input port ``iss_slot2[7]``, whose budget puts it at 0.878 ns of the 1.176 ns period, and reaches the issue queue's ``capture_have[2]`` through the valid-bit lookup that reads the pins (an open item since the first placement). The flow's own report of the final database read -1.9 ps on a configuration-port path instead, so the two extractions disagree by a few ps here. A scripted ECO on the final database (a resize or Vt swap on that path, one delay cell at the SI pin) is the next step; it was not run.
- Hold, -0.47 ps at FF, on a scan path into an SI pin. The ECO repaired hold to a 10 ps margin on its own extraction of the routed database, so this pin lost at least 10 ps between that estimate and sign-off. Whether the ECO's reroute or the difference between the two extractions took it was not looked up.
- Stock-class DRC markers rose from 43,382 to 92,252 in the 40 sampled windows, most likely from the core M7 straps every 1.35 um. The drc check does not judge those rules; which rules grew was not looked up.
- The router's DRT-1231 stop now costs one extra ECO session (about 25 min here). Which new cell took the pin's access point was not looked up.

Not checked in this run: DRC outside the deck's 40 sampled windows, and any timing with other than the typical-only SRAM model.
