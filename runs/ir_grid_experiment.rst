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
