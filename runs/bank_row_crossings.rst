Bank row crossings and clock leaf taps
======================================

The third clean make signoff failed two slew limits. Signal slew reached 0.4865 ns at SS against 0.32 on the scan enable net ``net8929`` and 0.371 ns on two logic nets, and clock slew reached 116.8 ps at TT against 60 on 28 register clock pins of the write-stage clock gate. Each of these nets was routed at two to four times its span. We read the routed nets, their global-route guides and the placement of their drivers in that run's databases, and found two causes.

Signals across the B row
------------------------

The four banks of operand buffer B form one row from x = 117 to 167 um and y = 24.6 to 52.6 um, with their pins in the two channels between the pairs. The banks block M1 to M4, so a horizontal wire can cross the row only on M6, where the banks' own grid puts four straps in every 5.4 um and the core grid two more. With the platform's adjustment of 0.25 on M5 to M7, global routing had room for about 190 nets over bank B0. It routed 186 there, and 638 more through the band south of the row. A net from one channel to the logic west of the row that found M6 full went down to the south band and back, on M5, for example::

    net8929  driver wire8930 (154.0, 46.2), 5 loads in a 75.2 x 47.5 um box
             guides: M6 east to x = 169.9, M5 down to y = 24.5, M4 west along y = 3, M5 up at x = 103
             routed: M2 9.4, M3 55.4, M4 89.3, M5 56.5, M6 44.1, M7 30.3 um, 284.9 um in all
    _36977_  driver _71425_ (153.8, 39.1), 2 loads at x = 112.5, 41.4 um apart, routed 165.8 um

Of the nets of up to eight pins with over 60 um of guides, 207 had more than twice their half perimeter. The repair after global routing cannot mend such a net: it buffers along a Steiner tree of the pins, which is short, and the drivers were already at full size.

Over a bank there are no pins to reach, so the detailed router does not need the reserve that the adjustment keeps for pin access. ``flow/global_route.tcl`` now keeps 90% of the tracks on M5 to M7 (adjustment 0.1), and 0.25 on M4. A region adjustment over the banks alone was tried on the same database and needed more congestion iterations than the old setting (22 and still running, against 10), so it was stopped.

Clock leaves on far taps
------------------------

The tree builder hangs each cluster of registers on the nearest tap of the tree that it builds below a clock gate, and for the write-stage gate, whose registers run along the banks of the short leg, the taps lay in the channels between the banks. In the third run ``clkbuf_4_12__f_u_execute.u_gate_write.gated_clk`` stood at (72.2, 84.0) um, 31.4 um from the middle of its nine registers, which lie east of bank R1. Its leaf net crossed R0 and R1 and was routed with 110.8 um of wire for a 34 by 4 um box of registers. The span check that splits wide leaves looked at the registers only, not at the driver. Twenty-three leaves had their buffer more than 10 um from their registers, up to 36.3 um.

``flow/cts.tcl`` now moves a leaf buffer that lies more than 10 um from the middle of its registers to that middle, with the builder's dummy loads, before the wide leaves are split. The distance is then carried by the level above. On the third run's placement, 23 leaf buffers moved, and after legalization no leaf buffer lay further than 8.9 um from its registers.

Results at global route
-----------------------

Both changes were run together on the placement of the third clean make signoff (same netlist and placement, commit 26f23c0), through clock tree synthesis and global routing at commit e574dfd on 10 and 6 threads.

.. list-table::
   :header-rows: 1

   * -
     - third clean make signoff
     - this run
   * - extra congestion iterations
     - 21
     - 10
   * - global-route wire (um)
     - 462,604
     - 440,696
   * - M6 resource in the congestion report
     - 250,065
     - 321,644
   * - nets over bank B0 on M6
     - 186
     - 205
   * - nets of up to 8 pins routed over twice their span
     - 207
     - 135
   * - slew misses found by the repair
     - 133
     - 74
   * - setup WNS at SS after repair (ps)
     - -35.8
     - +5.0
   * - hold WNS at FF after repair (ps)
     - -0.5
     - +15.3
   * - slew misses after the last incremental route
     - not reported
     - 2 (324.0 ps on ``_36941_``)
   * - ``net8929`` guides (um)
     - 282.7
     - 123.1
   * - ``_36977_`` guides (um)
     - 165.9
     - 127.7
   * - leaf buffers more than 10 um from their registers
     - 23 (up to 36.3 um)
     - 0 (up to 8.9 um)

Detours remain. ``_36941_``, from a weak AO21x1 in the B2/B3 channel to two gates west of the row, still goes round by the south band, and the ECO has to size its driver. The crossing demand comes from the floorplan of operand buffer B. We did not move the banks or thin their M6 straps, since either would need the floorplan and the IR analysis redone.

Long routes in the ECO
----------------------

Some detours will stay, so the ECO now mends the nets that they leave over the limit. After its repair, every net with a load still above 288 ps (90% of the 320 ps limit) at either corner is cut by a buffer half way along its routed wire from the driver to that load, moved on along the wire past any bank. The buffer is of the driver's size where the driver is a buffer, and ``BUFx6f_ASAP7_75t_R`` otherwise, and it drives the loads beyond the cut. The new nets are routed with the ECO's other changes, and a second repair pass sizes them on placement estimates.

We ran that part of the ECO on the routed database and extracted parasitics of the third clean make signoff, at commit 84ba003, without routing afterwards::

    ECO: net8929 cut at (113.93, 2.89) um, 119.1 um along its 238.2 um to scan_en_region7548/A (480.7 ps), 4 loads beyond
    ECO: _36977_ cut at (149.12, 13.52) um, 82.7 um along its 165.5 um to _71426_/B (371.3 ps), 2 loads beyond
    ...
    ECO: 13 long routes cut

After the second repair pass no load was over 288 ps. The halves were timed on placement estimates there, so the routed figures come from the next full run.

