First clean make signoff
========================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 83427a7 with an empty build folder. It built every stage from synthesis to the ECO and the final views in 2 h 31 min, then stopped at the first mode's timing report::

    Error: final.tcl, 38 invoked "return" outside of a proc.

The per-mode sessions of ``flow/final.tcl`` and ``flow/views.tcl`` ended with ``return``, which a script run by ``openroad -exit`` cannot do. Both now end with ``exit`` (commit 40da377). ``make signoff`` was then started again in the same clone. The content stamps kept every stage up to the ECO, the final stage ran again on the unchanged ECO database, and the timing reports, the hand-off views, the whole ``signoff run signoff/dxu.toml --record`` and the project checks followed in 27 min. The figures below come from that run. It wrote ``runs/signoff.csv``.

This run is the first with the grid of the second IR round (commit 0ba5dfa), the SRAM clock buffers on the channel straps (83427a7), and port buffers, tie cells and a 25 ps hold margin in the stages before routing (e81449c).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 248 input and 194 output port buffers (``BUFx2_ASAP7_75t_R``), 527 TIEHI and 16 TIELO cells, setup met on placement estimates
   * - clock tree
     - setup -1.9 ps at SS, hold -12.4 ps at FF after repair, 19 delay buffers for branch balance; each SRAM clock buffer 2.0 to 6.0 um from its pins, on its channel strap
   * - global route
     - no overflow, 443,049 um; -122.3 ps at SS after repair, all on ``scan_en`` to SE paths, which the flow's SDC times at the core period
   * - detailed route
     - 13,198, 1,934, 1,092, 17, 6, 6, 0 markers, 57 min on 12 threads
   * - ECO
     - 48 slew and 2 capacitance misses (20% margin) took 73 buffers, setup repair 7 resizes and 16 clones, no hold miss; 19,034 nets routed again, 13,097 to 0 markers in 40 min
   * - final
     - 360,787 um of wire, no signal above M7, 0 antenna violations

Sign-off
--------

From ``signoff run signoff/dxu.toml --record``::

    FAIL  electrical   16 of 20 items passed, 264 s
            fail slew/func/SS: 4 pins over; worst _42683_/A 0.3293 ns (at most 0.32), _56487_/A 0.3228 ns (at most 0.32)
    OPEN  slack        63 of 66 items passed, 267 s
            fail hold/func/FF: -0.001809 ns (at least 0), u_execute.add_a[52]$_SDFF_PP0_/QN to u_buffer_a.field[127]$_SDFFCE_PN0P_/SI; 1 of 12005 endpoints miss, by 0.001809 ns in all
    FAIL  clocks       21 of 24 items passed, 659 s
            fail slew/func/TT: 92.983 ps (at most 60), u_execute.add_subtract$_DFF_P_/CLK; 3 of 5551 pins over
    FAIL  drc          3 of 4 items passed, 692 s
            fail rule/M9.W.5: 28 of 'Max. width of M9 : 2000nm' at (13.88, 53.73) in dxu, (19.28, 53.73) in dxu, (30.08, 53.73) in dxu and 25 more; stock blocks have none
            note: 43382 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  ir           2 of 4 items passed, 801 s
            fail pending/drop/VDD: nothing fails under the pending row dxu:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row dxu:ir:drop/VSS: remove the row
    SIGNOFF FAIL dxu (not signed off): 22 passed; failed: ir, drc, clocks, electrical, record; open: slack

The ``ir`` and ``record`` failures are pending rows that nothing fails under any more, and the port-buffer item of ``electrical`` passed too. The other 22 checks passed, among them bench, coverage, mutants, gatesim on both netlists, equiv, structure, crossings, placement, macros, grid, routing, lvs, power, corners, parasitics, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - setup, func and mbist at SS
     - +5.3 ps
     - +4.3 ps
   * - hold at FF
     - -11.8 ps, 15 endpoints
     - -1.8 ps, 1 endpoint
   * - VDD drop
     - 8.91% (62.3 mV)
     - 1.54% (10.8 mV) at bank B3
   * - VSS drop
     - 6.82% (47.7 mV)
     - 2.37% (16.6 mV) at a clock leaf buffer in the R0 to R1 channel
   * - reset synchronizer slew
     - 14.63 ns
     - within limits
   * - ports without a buffer
     - 66
     - 0
   * - power at TT, virus window
     - 47.2 mW
     - 47.8 mW
   * - standard cells, SLVT share
     - 46,575, 13.9%
     - 53,248, 12.1%
   * - wire
     - 347,915 um
     - 360,787 um

Project checks, all passed: the scan shift simulation (eight chains on ``6_final.v``), the four-state Icarus run, the SLVT share, the clock check (insertion delay 228.3 to 291.5 ps at SS, every SRAM clock pin within 12 ps of the registers' mean) and the IR maps, which are committed as ``runs/ir_after_VDD.png`` and ``runs/ir_after_VSS.png``.

Causes and next steps
---------------------

- M9.W.5: the KLayout deck allows M9 up to 2.0 um wide, and the 4.4 um straps that brought IR within the limit break it. The LEF gives M9 no maximum width, so the grid experiments, whose DRC runs sampled other windows, did not show it. The IR figures above therefore rest on a grid that is not clean. The grid was drawn again on this run's routed database with M9 at 2.0 um on a 6.0 um pitch, which puts two or three straps of each rail under every bump. The first attempts lost almost every M9 strap without a message, because the redraw kept the old grid's M9 pin shapes; with those removed too, the sign-off ir check read::

      fail drop/VSS: 2.4936 % (at most 2.4), 17.5 mV at clkbuf_leaf_27_clk_short8617 (91.962, 92.34)

  and VDD 2.14%. Two more legal redraws did worse on VSS: M8 at 1.99 um on a 5.98 um pitch with that M9 read 2.53%, and M9 at 0.99 um on a 2.98 um pitch, five straps of each rail under every bump, read 2.63%. A legal M9 therefore leaves VSS at least 0.65 mV over the limit on this placement, at a clock leaf buffer in the R0 to R1 channel. No DRC ran on these redraws. This is the next grid work.
- Clock slew: the add stage's gated clock has a leaf net 52 um wide (x 101.9 to 153.8 um) over the B banks, with 13 flops, and the tree builder left it at 93 ps at TT. The flow has no clock slew target below Liberty's, so neither the tree builder nor repair saw it. The next run needs a clock transition limit in the flow's SDC and a smaller sink cluster diameter.
- Hold and signal slew: the ECO rerouted 19,034 nets for about a hundred changed cells and repaired before that reroute, with a hold margin of 5 ps. The final database has one SI pin 1.8 ps short at FF and four pins up to 9 ps over the slew limit. Whether those pins lie on rerouted nets was not looked up. The ECO now repairs hold with a 10 ps margin, times setup with ``scan_en`` and ``test_mode`` at 0, and routes again only the nets within 1 um of a changed cell (commit 0c8269e). That version was started on this run's routed database (7,568 nets to route again, 4 hold and 73 slew buffers) and had not finished detailed routing when this record was committed, so it has no sign-off figure yet.
- The flow's SDC times ``scan_en`` at the core period. Repair builds a chain of 18 BUFx16f on it, and the global route and ECO stages spend their setup repair there. No sign-off mode times it so.

Not checked in this run: DRC outside the deck's 40 sampled windows, and any timing with other than the typical-only SRAM model.
