IR grid experiment
==================

The first full pass read a static drop of 8.91% on VDD and 6.82% on VSS, against 2.4%. The VDD map was above the limit even beside its bumps, with no pin under 15.5 mV. The cause is in the top of the grid. M9 meets M8 only where their straps cross, and with the M8 straps of each rail 21.6 um apart every M9 strap has five vias to M8. Two of the three VDD bumps feed M9 about 11 um along the strap from the nearest M8 VDD strap, through about 7 squares of M9.

To judge a denser top grid without a new placement and route, the grid was drawn again on the routed database of the first full pass. M8 and M9 carry no signal, and M1 to M7 came out as before, so the signal wires did not move. The sign-off command then ran its power, ir, routing, grid, lvs and drc checks on that copy, with the bump feed points that the new M9 straps give. Nothing of this run is in the flow yet.

.. list-table::
   :header-rows: 1

   * - layer
     - first full pass
     - experiment
   * - M8 straps
     - 1.6 um wide, 21.6 um pitch
     - 1.6 um wide, 5.4 um pitch (1.1 um apart, the LEF asks 1.0 um beside straps this wide)
   * - M9 straps
     - 1.6 um wide, 10.8 um pitch
     - 4.0 um wide, 10.8 um pitch (1.4 um apart)
   * - VDD drop
     - 8.91% (62.3 mV) at bank B3
     - 2.65% (18.6 mV) at bank B3
   * - VSS drop
     - 6.82% (47.7 mV) at the north edge of the short leg
     - 3.32% (23.2 mV) at the same place
   * - pins over 16.8 mV (2 um bins)
     - 3,248 of 3,256 (VDD), 1,491 (VSS)
     - 5 (VDD), 101 (VSS)

From the sign-off command on the copy::

    fail drop/VDD: 2.6531 % (at most 2.4), 18.6 mV at u_buffer_b.banks.u_bank_b3.u_sram (162.56, 38.544)
    fail drop/VSS: 3.3187 % (at most 2.4), 23.2 mV at clk_sram8088_buffer (92.178, 104.22)
    PASS  routing      6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
        note: the deck ran on 40 of the die's 198 windows; --seed draws others
        note: 34101 markers lie in 15 rules that stock blocks break too, and are not judged

With the denser grid the VSS map has the shape of a lateral gradient, from 1.7 mV at the bumps to about 12 mV in the middle of the short leg, with local peaks of 15 to 23 mV in the channels between the A and R banks, where the SRAM clock buffers and the hold buffers of the macro inputs sit beside the macros' own 3 mW. VDD is left with five bins over the limit, at bank B3.

What follows for the next run:

- The grid change goes into ``flow/pdn.tcl``, and with it the bump feed points in ``signoff/dxu.toml``. It takes a new placement, since the grid is built before it.
- The lateral part needs more conductance on M8 and M9, close to what the LEF allows (M8 at most 2.0 um wide).
- The channel peaks need the macro grid to carry more of the banks' current on M5 and M6, and the clock and hold buffers of those channels spread out.

The wide straps raise the markers of the classes that stock blocks also break, and that the drc check does not judge, from 20,282 to 34,101 in the same 40 windows.

Not checked: timing and the electrical checks, since the signal wires and cells did not change, and DRC beyond the deck's sampled windows.

Second round
------------

The same method, at commit e81449c, chose the grid of the next run. Each variant was drawn again on the routed database of the first full pass and judged by ``signoff run --only power,ir`` with the feed points that its M9 straps give. Variants that add straps on M5 to M7 overlap signal wires there, so their figures are estimates of the grid alone, and no DRC or routing check ran on them.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - M8 1.7 um at 5.4 um, M9 4.4 um at 10.8 um
     - 2.53% (17.7 mV) at bank B3
     - 3.11% (21.8 mV) in the R0 to R1 channel
   * - and the banks' own M5 (1.08 um), M6 and M7 (2.7 um) straps
     - 2.15% (15.1 mV)
     - 2.87% (20.1 mV), same place
   * - and core M7 at 5.4 um instead of 10.8 um
     - 2.21% (15.5 mV)
     - 2.81% (19.7 mV), same place
   * - banks' straps, core M6 0.544 um instead of 0.288 um
     - 2.12% (14.8 mV)
     - 2.81% (19.7 mV), same place
   * - banks' straps, bank grid halo 0 instead of 1 um
     - under 2.4%
     - 2.85% (19.9 mV), same place
   * - banks' straps, M9 4.0 um instead of 4.4 um
     - under 2.4%
     - 3.02% (21.1 mV), same place

The second row went into ``flow/pdn.tcl``. Denser M7 and wider M6 gained less than 0.1 point each and cost signal tracks, so they were left out. Two further ideas could not be judged in this round. Separate VDD and VSS straps of different widths (``add_pdn_stripe -nets``) left M8 or M9 out of the grid altogether, and an M9 pitch of 8.333 um, which would have put two straps of each rail under every bump, lost most of its M9 straps. The redraw removed the old grid's wires but kept its M9 pin shapes, which is the likely cause of the second: once the pins were removed too, an M9 of 2.0 um on a 6.0 um pitch was drawn in full (see the first clean make signoff). Neither idea was tried again.

With the second row, every pin of VSS above 16.8 mV lies in one row of the channel between R0 and R1, at y = 104.2 um::

    fail drop/VSS: 2.8479 % (at most 2.4), 19.9 mV at clk_sram8088_buffer (92.178, 104.22)

That row reads 15.9 mV at the channel's one core M5 strap pair (x = 87.7 um) and rises to 19.9 mV at R1's clock buffer, 4.5 um along the rails, while the rows above and below read 13.9 to 15.5 mV. The buffers of the banks' clocks had been placed at the clock pins. The clock tree stage now places each on its channel's core M5 strap, level with the pins, with the two buffers of a channel four rows apart (commit 83427a7).

Third round
-----------

The same method, at commit dabdda9, on the routed database of the first clean make signoff (commit 83427a7), looked for a grid with M9 within the deck's 2.0 um that holds both rails under 2.4%. Each variant was drawn again and judged by ``signoff run --only power,ir``; all keep M8 at 1.7 um on a 5.4 um pitch and the banks' own straps. The M7 straps overlap signal wires on that database, so the M7 rows are estimates of the grid alone, and no DRC or routing check ran on them.

The legal redraw of the first clean make signoff (M9 2.0 um at 6.0 um, core M7 every 10.8 um, three feed points a strap) read VDD 2.14% and VSS 2.49%. The VSS map is a lateral gradient: about 3 mV beside the bumps and 15 to 17.5 mV over the whole northeast corner of the short leg (x 60 to 114 um, y 60 to 107 um), 60 to 80 um from the VSS bumps at (61, 25) and (11, 75) um. The peak is a clock leaf buffer there, not a local spike, so the fix is conductance between those bumps and that corner.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - M9 2.0 um at 6.0 um, M7 every 10.8 um, eight feed points a strap
     - 1.98%
     - 2.46% (17.2 mV) at clkbuf_leaf_27_clk_short8617 (91.96, 92.34)
   * - M9 2.0 um at 6.25 um, two VSS straps under each VSS bump, M7 every 10.8 um
     - 1.86%
     - 2.53% (17.7 mV), same place
   * - M9 2.0 um at 6.0 um, M7 every 5.4 um
     - 2.03%
     - 2.37% (16.6 mV)
   * - M9 2.0 um at 6.25 um, two VSS straps under each VSS bump, M7 every 5.4 um
     - 1.94%
     - 2.43% (17.0 mV), same place
   * - M9 2.0 um at 6.25 um, three VSS straps under each VSS bump, M7 every 5.4 um
     - 2.05%
     - 2.26% (15.8 mV)
   * - M9 2.0 um at 6.0 um, M7 every 2.7 um
     - 1.89%
     - 2.19% (15.4 mV)
   * - M9 2.0 um at 6.25 um, three VSS straps under each VSS bump, M7 every 2.7 um
     - 1.84% (12.9 mV) at bank B3
     - 2.08% (14.6 mV) at (91.80, 92.34)

Every row uses eight feed points a strap. The last row went into ``flow/pdn.tcl`` (commit 92b384c), with the feed points in ``signoff/dxu.toml``. What each change gained on VSS, from the rows above: eight feed points in place of three, 0.03 points; M7 every 5.4 um in place of 10.8 um, 0.09; every 2.7 um, 0.27; a third VSS strap under each VSS bump, 0.11. The core M7 straps then take 0.544 um of every 1.35 um of M7, where the first clean make signoff routed 9,820 um of signal wire; whether routing stays clean was left to the next full run. The second clean make signoff then placed and routed with this grid, with no router marker and no M9.W.5 marker, and its sign-off read VDD 1.85% and VSS 2.08% (runs, second clean make signoff).

Fourth round
------------

The stock-class markers, which the drc check counts but does not judge, rose from 43,382 in the first clean make signoff to 92,252 in the second, in the 40 sampled windows, 39 of which are the same in both runs. We counted both runs' ``drc/violations.txt`` by rule. Two via rules make up 48,573 of the 48,870 added markers, and every marker of both lies on an M7 power strap.

- V7.M8.AUX.2 (V7 as wide as the M8 over it). The deck marks every V7 cut under the 1.7 um M8 straps, one marker a cut (1,848 cuts and 1,848 markers in one window).
- V6.M7.AUX.2 (V6 as wide as the M7 over it), on the V6 arrays under the M7 straps.

Away from the banks' own grid these rose from 17,249 and 672 markers to 63,183 and 2,503, close to the factor of four in core M7 straps (every 5.4 um in the first clean make signoff, every 1.35 um in the second). The banks' own grid, which did not change, had 9,044 and 9,786 V7 markers. No other rule moved by more than 176 markers, as expected from a new placement and route.

We then looked for the widest core M7 pitch that keeps each rail at least 1.5 mV under the 16.8 mV limit. As before, the grid was drawn again on the routed database of the second clean make signoff with only the core M7 changed, and judged by ``signoff run --only power,ir`` with the feed points that the grid script writes (M9 and the feed points are the run's). The redraw at the run's own pitch read the run's sign-off figures to the fourth digit (VDD 1.8511%, VSS 2.0849%), so the redraw adds no error of its own. Power read 47.99 to 48.03 mW in every redraw.

.. list-table::
   :header-rows: 1

   * - core M7 straps (pitch of a pair)
     - VDD
     - VSS
     - VSS straps in the R0 to R1 channel
   * - every 1.35 um (2.7 um), as in the run
     - 1.85% (13.0 mV) at bank B3
     - 2.08% (14.6 mV) at clkbuf_leaf_27_clk_short8617 (91.96, 92.34)
     - 2
   * - every 1.8 um (3.6 um)
     - 1.92% (13.4 mV) at bank B3
     - 2.16% (15.2 mV), same place
     - 1
   * - every 2.025 um (4.05 um)
     - 2.00% (14.0 mV) at a result-buffer flop (156.36, 42.93)
     - 2.15% (15.0 mV), same place
     - 2
   * - two of every three pairs of the 2.7 um pattern (8.1 um)
     - 1.94% (13.6 mV) at bank B3
     - 2.27% (15.9 mV), same place
     - 1
   * - every 2.7 um (5.4 um)
     - 2.08% (14.6 mV) at the same flop
     - 2.26% (15.8 mV), same place
     - 1

The VSS peak stays at the same clock leaf buffer, in the 6 um of core between the halos of R0 and R1, and it follows the number of VSS straps in that channel more than the pitch. Every variant that leaves one strap there reads 15.2 mV or more, while the 4.05 um pitch keeps two and reads 15.0 mV. That pitch went into ``flow/pdn.tcl``. It leaves VSS 1.8 mV and VDD 2.8 mV under the limit and draws two thirds of the core M7 straps. The channel's strap count depends on where the banks sit, so a floorplan change must check it again.

The sign-off drc on the 4.05 um redraw::

    FAIL  drc          3 of 7 items passed, 1111 s
            fail rule/M6.AUX.3: 3 of 'M6 may not bend' at (47.80, 82.45) in dxu, (63.83, 98.65) in dxu, (63.56, 98.66) in dxu; stock blocks have none
            fail rule/M6.S.1: 6 of 'Min. vertical spacing between M6 : 32nm' at (47.65, 87.85) in dxu, (47.65, 87.84) in dxu, (48.26, 87.84) in dxu and 3 more; stock blocks have none
            fail rule/M7.AUX.3: 20 of 'M7 may not bend' at (82.33, 74.81) in dxu, (82.30, 76.83) in dxu, (85.86, 76.83) in dxu and 17 more; stock blocks have none
            fail rule/M7.S.1: 17 of 'Min. horizontal spacing between M7 : 32nm' at (90.43, 79.16) in dxu, (90.43, 79.16) in dxu, (154.68, 19.54) in dxu and 14 more; stock blocks have none
            note: 70716 markers lie in 15 rules that stock blocks break too, and are not judged

Most of the 4.05 um straps lie off the old positions, across signal wires that the run had routed between the old straps, and each of the 46 markers lies within 0.1 um of such an M6 or M7 signal wire. The flow builds the grid before placement, so the router works around it. Whether that leaves no marker is for the next full run to show.

The subset variant keeps straps only where the run had them, and its drc passed with nothing judged::

    PASS  drc          3 of 3 items passed, 1538 s
            note: 69565 markers lie in 15 rules that stock blocks break too, and are not judged

Fewer M7 straps therefore break no judged rule by themselves. Per rule, where the redraws sample the second run's windows:

.. list-table::
   :header-rows: 1

   * - rule
     - first clean make signoff (core M7 strap every 5.4 um)
     - second clean make signoff (every 1.35 um)
     - redraw, every 2.025 um
     - redraw, two of three pairs
   * - GATE.ACTIVE.S.4
     - 11
     - 11
     - 11
     - 11
   * - LIG.S.4-5
     - 1,809
     - 1,767
     - 1,767
     - 1,767
   * - M1.S.2
     - 2,026
     - 1,984
     - 1,984
     - 1,984
   * - M1.S.6
     - 123
     - 114
     - 114
     - 114
   * - M4.S.3
     - 10
     - 9
     - 9
     - 9
   * - M4.S.4
     - 8
     - 7
     - 7
     - 7
   * - M4.S.5
     - 946
     - 1,090
     - 1,090
     - 1,090
   * - M5.S.5
     - 132
     - 104
     - 104
     - 104
   * - V0.S.1
     - 4
     - 4
     - 4
     - 4
   * - V1.S.4
     - 363
     - 362
     - 362
     - 362
   * - V2.M3.AUX.2
     - 2,031
     - 2,030
     - 2,030
     - 2,030
   * - V4.M5.AUX.2
     - 5,015
     - 5,117
     - 5,117
     - 5,117
   * - V5.M6.AUX.2
     - 3,297
     - 3,473
     - 3,473
     - 3,473
   * - V6.M7.AUX.2
     - 1,314
     - 3,211
     - 2,419
     - 2,337
   * - V7.M8.AUX.2
     - 26,293
     - 72,969
     - 52,225
     - 51,156
   * - total
     - 43,382
     - 92,252
     - 70,716
     - 69,565

Not checked: routing, lvs and timing on the redraws (their signal wires are the run's), DRC outside the 40 sampled windows, and a full run with the new grid, which will route signals on the freed M7 tracks.

The third clean make signoff built the grid with core M7 every 4.05 um a pair. Its stock-class DRC markers read 71,792 in the 40 sampled windows (70,716 on the redraw), with no judged violation, so the 46 markers of the redraw did not appear once the router saw the straps. Its IR drop was not judged, since the power check had no virus activity on that run's final netlist.
