Hot-spot repair
===============

The first full pass (commit 3d3cde7) read a static drop of 8.91% on VDD and 6.82% on VSS under the virus workload, against the 2.4% that sign-off holds at virus power. Two changes to the power grid and a move of the SRAM clock buffers, which the three rounds of the IR grid experiment chose on routed databases, brought the second clean make signoff (commit 95a8c87, ECO onward 37ca931) to 1.85% and 2.08%. The fourth round then gave a third of the core M7 straps back to signals, and the fourth clean make signoff (commit 84deb7e), the final run, read 2.10% and 2.22%. This record follows each hot spot of the maps before repair to the change that cleared it and to the drop at the same place afterward.

From the analysis log of each rail in the ir check of each run, and from the sign-off report of the second clean make signoff::

    first full pass, VDD   Total power      : 4.72e-02 W
                           Average IR drop  : 3.03e-02 V
                           Worstcase IR drop: 6.23e-02 V
                           Percentage drop  : 8.91 %
    first full pass, VSS   Average IR drop  : 1.75e-02 V
                           Worstcase IR drop: 4.77e-02 V
                           Percentage drop  : 6.82 %
    second clean, VDD      Total power      : 4.80e-02 W
                           Average IR drop  : 4.45e-03 V
                           Worstcase IR drop: 1.30e-02 V
                           Percentage drop  : 1.85 %
    second clean, VSS      Average IR drop  : 4.92e-03 V
                           Worstcase IR drop: 1.46e-02 V
                           Percentage drop  : 2.08 %

    fourth clean, VDD      Total power      : 4.84e-02 W
                           Average IR drop  : 4.82e-03 V
                           Worstcase IR drop: 1.47e-02 V
                           Percentage drop  : 2.10 %
    fourth clean, VSS      Average IR drop  : 5.24e-03 V
                           Worstcase IR drop: 1.56e-02 V
                           Percentage drop  : 2.22 %

    second clean  drop/VDD  pass  1.8511 % (at most 2.4), 13 mV at u_buffer_b.banks.u_bank_b3.u_sram (162.56, 38.544)
    second clean  drop/VSS  pass  2.0849 % (at most 2.4), 14.6 mV at clkbuf_leaf_27_clk_short8617 (91.962, 92.34)
    fourth clean  drop/VDD  2.0973 % (at most 2.4), 14.7 mV at _71348_ (156.438, 35.91)
    fourth clean  drop/VSS  2.2223 % (at most 2.4), 15.6 mV at load_slew8805 (92.502, 104.22)

The fourth run's items are quoted from its ``report.json``, which gives no status word in the item text. Both passed.

Maps
----

The maps before repair are those of the first full pass, the maps after are those of the fourth clean make signoff, the final run. All four are drawn by ``make ir-maps`` with the same scale: the worst pin of each 2 um bin, in ten steps of 1.68 mV from 0 to the 16.8 mV limit, and magenta above it. ``scripts/ir_map.py`` has not changed since the first full pass, so the before maps were not drawn again. The scale ends at the limit, so the before maps show where the drop was over the limit but not by how much. The table below gives those figures.

.. image:: ir_before_VDD.png
   :width: 45%
.. image:: ir_after_VDD.png
   :width: 45%
.. image:: ir_before_VSS.png
   :width: 45%
.. image:: ir_after_VSS.png
   :width: 45%

Before the repair, 3,248 of the 3,256 bins of VDD and 1,491 of VSS were over the limit. After it, no bin of either rail is.

Hot spots and their causes
--------------------------

VDD was over the limit everywhere, with no pin under 15.5 mV, so its hot spots are the places where it was worst rather than islands. VSS had the expected lateral shape, low beside its bumps and over the limit in a band from the north edge of the short leg down through the inner corner of the L to the long leg between its bumps at (61, 25) and (161, 25) um.

- **Top of the grid (both rails, everywhere).** M9 met M8 only where their straps crossed, and with the M8 straps of a rail 21.6 um apart each M9 strap had about five via arrays to M8 (62 on VDD and 70 on VSS in the whole database). Two of the three VDD bumps fed M9 about 11 um along the strap from the nearest M8 VDD strap, through about 7 squares of M9, while the VSS bumps happened to sit over M8 VSS straps. This set VDD's floor of 15.5 mV and most of its drop.
- **East end of the long leg (VDD).** Bank B3 and the B2 to B3 channel are 50 um from the nearest VDD bump at (111, 25) um and were worst, 62.3 mV at B3.
- **North edge of the short leg (VSS).** The R banks lie 60 to 80 um from the VSS bumps at (11, 75) and (61, 25) um. The R0 to R1 channel was worst, 47.7 mV, with R1 at 45.1 mV.
- **SRAM clock buffers (both rails).** Each bank's clock buffer sat at the bank's clock pins, off the channel's strap. In every one of the five bank channels the worst pin of both rails was such a buffer, and the buffers read 2 to 6.5 mV above the pins 3 to 6 um around them. The hold buffers of the macro inputs share those channels.
- **Clock leaf buffers (VSS).** Away from the banks the worst pin of a region is often a leaf buffer of the clock tree (36.7 mV at ``clkbuf_leaf_40_clk_short8056`` in the inner corner of the L).

Changes
-------

The grid changes were first judged by drawing the grid again on a routed database and running the power and ir checks (IR grid experiment). The buffer move followed from the second round of that experiment. Each change was then built by a clean make signoff.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - aimed at
   * - 0ba5dfa
     - M8 from 1.6 um at 21.6 um pitch to 1.7 um at 5.4 um, M9 from 1.6 um to 4.4 um at 10.8 um, and the banks' own straps (M5 every 1.08 um, M6 and M7 every 2.7 um). M8 to M9 via arrays rose from 62 to 413 on VDD and from 70 to 450 on VSS, M7 to M8 from 62 to 918 and from 70 to 962 (final databases of the first full pass and of the second clean make signoff)
     - the top of the grid, and the current of the banks on M4 to M7
   * - 83427a7
     - each SRAM clock buffer placed on its channel's core M5 strap, level with the clock pins, with the two buffers of a channel four rows apart, instead of at the pins
     - the channel peaks, which the second grid round left as the only VSS pins over the limit (19.9 mV at R1's buffer against 13.9 to 15.5 mV in the rows around it)
   * - 92b384c
     - M9 at 2.0 um on a 6.25 um pitch that divides the bump pitch, so that three VSS straps (one centred) and two VDD straps lie under every landing; core M7 from a pair every 10.8 um to a pair every 2.7 um; eight feed points a strap over the whole 16 um landing instead of three
     - a grid within the deck's 2.0 um M9 width that still holds VSS, since the 4.4 um M9 broke M9.W.5 (28 markers) and a legal M9 on the old pitch read VSS 2.49%. Of the VSS gain in the third grid round, the M7 pitch of 2.7 um in place of 10.8 um gave 0.27 points, the third VSS strap 0.11 and the eight feed points 0.03
   * - f1894c3
     - clock leaves wider than 40 um split between two copies of their buffer (15 splits)
     - clock slew (93 ps at TT against 60 ps), not IR drop. It spreads the buffers of nine leaves, but its share of the drop after repair was not separated from that of 92b384c
   * - f29a36e
     - core M7 from a pair every 2.7 um to a pair every 4.05 um, chosen in the fourth round of the IR grid experiment as the widest pitch that keeps two VSS straps in the R0 to R1 channel
     - not IR drop: it gives a third of the core M7 tracks back to signals and cuts the stock-class V7 markers. It costs drop, VSS 2.08% to 2.15% on the redraw of the second run's routing and 2.22% in the final run
   * - e574dfd
     - each clock leaf buffer more than 10 um from its registers' centroid moved there (23 leaves in the final run, up to 36.3 um)
     - clock slew (116.8 ps at TT in the third run), not IR drop. It moves leaf buffers of the write-stage gate and the multiplier into the logic they clock

The east end of the long leg got no change of its own. In the first grid round, denser M8 and wider M9 alone took B3 from 62.3 to 18.6 mV, and with the banks' own straps of the second round VDD was under the limit (2.15%).

Before and after
----------------

Each figure is the worst pin of the region (fill and tap cells left out), in mV, with the limit at 16.8 mV. The first clean make signoff (commit 83427a7) had 0ba5dfa and 83427a7 but a 4.4 um M9 that breaks the deck, the second clean make signoff has the first four changes, and the fourth clean make signoff all six. The fourth run's figures were read from the voltage files of its ir check by a short query that is not committed: the worst pin of each bank, and of each channel between the banks' edges over the banks' height, and of the boxes named in the place column.

.. list-table::
   :header-rows: 1

   * - rail
     - place
     - first full pass, before
     - first clean make signoff
     - second clean make signoff
     - fourth clean make signoff, after
   * - VDD
     - bank B3, east end of the long leg
     - 62.34 at B3 (162.56, 38.54)
     - 10.81
     - 12.96, same pin (the rail's worst)
     - 13.52, same pin
   * - VDD
     - B2 to B3 channel
     - 61.78 at ``clk_sram8086_buffer`` (156.8, 50.0)
     - 10.66
     - 12.87
     - 14.68 at ``_71348_`` (156.44, 35.91), the rail's worst
   * - VDD
     - long leg south of the B banks
     - 53.33 at (166.4, 23.5)
     - 9.50
     - 11.60
     - 11.74 at ``clkbuf_leaf_12_clk_east8934`` (161.24, 21.87), in x 113 to 171.7 and y 0 to 24.6 um
   * - VDD
     - B0 to B1 channel
     - 50.93 at ``clk_sram8083_buffer`` (127.3, 50.0)
     - 8.72
     - 10.48
     - 11.07 at ``clkbuf_leaf_11_u_execute.add_clk`` (127.28, 49.41)
   * - VDD
     - A0 to A1 channel
     - 45.21 at ``clk_sram8080_buffer`` (27.1, 104.0)
     - 10.42
     - 9.57
     - 10.31 at ``wire7552`` (27.27, 103.95)
   * - VDD
     - bank R1
     - 43.57 at R1 (98.0, 92.3)
     - 8.37
     - 8.22
     - 8.90
   * - VDD
     - lowest pin on the die, fill cells included
     - 15.5, beside a bump
     - 0.7
     - 0.2
     - 0.44
   * - VSS
     - R0 to R1 channel, north edge of the short leg
     - 47.74 at ``clk_sram8088_buffer`` (92.18, 104.22)
     - 16.62 at ``clkbuf_leaf_27_clk_short8617`` (91.96, 92.34)
     - 14.59, same pin (the rail's worst)
     - 15.56 at ``load_slew8805`` (92.50, 104.22) and two other logic pins on the same row, the rail's worst
   * - VSS
     - bank R1
     - 45.08 at R1 (98.0, 92.3)
     - 14.99
     - 12.92
     - 13.83
   * - VSS
     - A2 to A3 channel
     - 39.07 at ``clk_sram8081_buffer`` (47.0, 104.2)
     - 12.25
     - 10.92
     - 11.54 at ``clk_sram_buffer8968`` (50.49, 105.30)
   * - VSS
     - inner corner of the L, below the R banks
     - 36.71 at ``clkbuf_leaf_40_clk_short8056`` (98.2, 75.6)
     - 14.54
     - 11.81
     - 13.66 at ``u_result_buffer.queue_len1[21][1]`` (91.99, 78.30), in x 85 to 113 and y 60 to 78.3 um
   * - VSS
     - bank B0
     - 30.13 at B0 (121.5, 38.5)
     - 10.45
     - 8.37
     - 8.34
   * - VSS
     - long leg between the bumps at x = 61 and 161 um
     - 28.53 at ``clkbuf_leaf_8_u_execute.seq_clk`` (106.9, 53.5)
     - 12.09
     - 10.15
     - 10.70 at ``_42242_`` (126.98, 49.68), in x 61 to 161 and y 0 to 60 um
   * - VSS
     - B0 to B1 channel
     - 27.43 at ``clk_sram8083_buffer`` (127.3, 50.2)
     - 12.21
     - 10.02
     - 10.70, same pin as the row above

After the move, the SRAM clock buffers of the R0 to R1 channel read 13.6 to 13.7 mV on VSS, 1.2 mV above the pins around them, against 2.0 and 6.1 mV before. The worst VSS pin is now a clock leaf buffer in that channel, 2.2 mV under the limit. VDD rose from the first clean make signoff to the second at the B banks (10.81 to 12.96 mV at B3), because the M9 straps became narrower, and it stays 3.8 mV under the limit.

From the second clean make signoff to the fourth every region rose by 0.1 to 1.9 mV, but for bank B0 on VSS. Two changes came between them: the core M7 pairs went from every 2.7 um to every 4.05 um (f29a36e), and the placement, tree and routing are those of a later RTL and flow. The fourth round of the IR grid experiment had measured the first alone on the second run's routing, VSS 14.59 to 15.0 mV at the R0 to R1 channel and 2.15% for the rail; the final run reads 15.56 mV there, on the top row of that channel, 1.2 mV under the limit. The rise beyond the redraw's was not split between the new placement and the grid. VDD's worst moved from bank B3 to a logic pin in the B2 to B3 channel, 14.68 mV, 2.1 mV under the limit.

The figures of the first full pass were read again from the voltage files of its ir check, which were still at hand outside the repository. Their worst pins and bin counts agree with the first full pass record. The via counts come from its final database, which was also still at hand. The redraws of the IR grid experiment are known only from their record.

Timing after repair
-------------------

The requirement is that setup and hold in every mode still close after the repair. Setup and hold of the fourth clean make signoff, the final run, from its sign-off run on the extracted final database (ps, worst endpoint, register and input paths, then output ports):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - output setup
     - hold
     - output hold
   * - func, mbist
     - SS
     - +30.9
     - +37.5
     - +27.8
     - +93.8
   * - func, mbist
     - TT
     - +281.6
     - +159.6
     - +22.2
     - +62.3
   * - func, mbist
     - FF
     - +368.6
     - +229.9
     - +11.2
     - +43.2
   * - shift
     - SS
     - +970.3
     - +1,300.7
     - +27.8
     - +93.8
   * - shift
     - TT
     - +1,038.0
     - +1,495.4
     - +22.2
     - +62.3
   * - shift
     - FF
     - +1,075.0
     - +1,603.3
     - +11.2
     - +43.2

Every check of that run passed, timing, slew and IR drop among them (Fourth clean make signoff). The second clean make signoff, the first with the whole grid repair, had left one setup endpoint at -5.6 ps and one hold endpoint at -0.47 ps; both were closed at their causes after it, in the RTL and the scan stitching, not in the grid.

Not checked: which of 92b384c and f1894c3 gave which part of the VSS gain at the clock leaf buffers. Every drop here rests on the typical-only SRAM model and the specified 3 mW a macro, so it is an estimate.
