Hold buffers on scan links
==========================

The one hold miss of the second clean make signoff is a scan link, from ``u_execute.add_a[36]$_SDFF_PP0_/QN`` to ``g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI``, two flops 4.9 um apart. We measured every scan link of that run with ``scripts/scan_link_hold.tcl``, which reads the database, traces each SI pin back through buffers to the flop that drives it, and times the links in the shift mode at FF. It reports and judges nothing. It stops on a missing database or parasitics file, and on a database without a clock tree (seen on ``4_place.odb``).

Measurement
-----------

On ``6_final.odb`` with ``6_final.spef`` there are 5,539 links from flop to flop and 9,054 hold buffers. Of those, 6,133 reach only scan inputs, 1,520 reach both scan and functional pins, and 1,401 reach only functional pins. Traced from the SI pins, 7,643 hold buffers sit on scan links. The links were stitched by location at global placement, before the tree existed, and 3,882 of them join flops on different leaf buffers. For 1,575 of these the flops share nothing below the root buffer, because one hangs on a clock gate and the other on a free branch, or each on another region's branch.

The mean clock arrivals at both ends agree within 10 ps on 5,298 links, so skew between mean arrivals is not what the buffers pay for. The hold check takes the launch clock early and the capture clock late, with credit only for the common path. The 5% derates on the tree below the shared driver then cost a link that shares only the root buffer about 17 ps more than a link within one leaf, and repair paid for that in buffers. The columns below give the links by the number of tree levels up to the first driver that both flops share, and the clock term of the hold check (capture late arrival plus the 8 ps uncertainty, less the common path credit, less launch early arrival).

.. list-table::
   :header-rows: 1

   * - levels to the shared driver
     - links
     - hold buffers
     - buffers a link
     - clock term (ps)
   * - 0 (one leaf)
     - 1,657
     - 1,455
     - 0.88
     - 8.4
   * - 1
     - 1,739
     - 1,803
     - 1.04
     - 12.6
   * - 2 and 3
     - 582
     - 750
     - 1.29
     - 16.6
   * - 4 to 7
     - 1,561
     - 3,635
     - 2.33
     - 25.0
   * - root buffer only (any level)
     - 1,575
     - 3,647
     - 2.32
     - 24.8

The miss itself is one of these far links::

    13.93   11.91   22.84  133.86 ^ clkbuf_leaf_1_u_execute.add_clk/Y (BUFx12f_ASAP7_75t_L)
    15.99   13.30   21.15  160.16 ^ clkbuf_leaf_56_clk_short8617/Y (BUFx12f_ASAP7_75t_L)
                    -6.46  163.37   clock reconvergence pessimism
                            -0.47   slack (VIOLATED)

The launch flop sits below the add stage's clock gate and the capture flop below the short leg's branch. Their clock term is 27.9 ps, against 8.4 ps on one leaf, and the link has no hold buffer.

Fix
---

The chains are now stitched again once the tree is built, in ``scan_restitch`` of ``flow/scan.tcl``, called from ``flow/cts.tcl`` after the SRAM clock balance and ahead of timing repair. Chains 0 to 6 are traced from their ports, and their flops are ordered by a walk down the clock tree. At each driver its own flops come first, nearest first, and then the branch whose registers lie nearest. The order is cut into the old chain lengths (785 and 786 flops), each chain keeps its scan_in net and its path to scan_out, and the rule that no chain ends on a synchronizer's first stage is applied as before. Chain 7 stays as stitched at global placement. Buffers that served only the old links are removed, and the chain report is written again for the scan shift simulation.

Results
-------

The clock tree and global route stages ran again from the ``4_place.odb`` of that run with the new scripts, on two threads. The tree came out the same as before up to the restitch (same leaves, splits and balance rounds). Counts of links and buffers come from ``scan_link_hold.tcl`` at FF on placement parasitics, and the slack figures from ``5_cts.log`` and ``5_grt.log``. The links are the same at every stage of one run, since only the tree stage stitches after placement.

.. list-table::
   :header-rows: 1

   * - figure
     - second clean make signoff
     - restitched
   * - links across leaves
     - 3,882 of 5,539
     - 385 of 5,539
   * - links sharing only the root buffer
     - 1,575
     - 29
   * - hold buffers on scan links
     - 6,894
     - 4,797
   * - the same after global route
     - 7,642
     - 4,968
   * - hold buffers in all
     - 7,947
     - 6,018
   * - the same after global route
     - 9,052
     - 6,556
   * - hold buffers reaching only functional pins
     - 1,048
     - 1,218
   * - scan wire, sum of link distances
     - 18,357 um
     - 12,219 um
   * - hold repair area
     - +7.0%
     - +5.3%
   * - cell area with macros
     - 8,897 um2
     - 8,758 um2
   * - setup WNS at SS, hold WNS at FF
     - +5.6 ps, +15.9 ps
     - +5.2 ps, +16.2 ps
   * - worst hold slack on a scan input at FF
     - +15.9 ps
     - +22.3 ps
   * - after global route repair, setup WNS at SS, hold WNS at FF
     - -124.6 ps, +7.7 ps
     - -85.5 ps, -42.2 ps (26 endpoints)

Repair on functional paths took 170 more buffers after the tree and 179 more after global route, which we have not traced. The setup misses on global routes are ``scan_en`` to SE paths at the core period, as in earlier runs.

Global route ended with a hold miss that the earlier run did not have::

    Repaired on global routes, corner slow: setup WNS -85.5 ps, TNS -15665.2 ps, hold WNS -16.0 ps
    Repaired on global routes, corner fast: setup WNS 233.9 ps, TNS 0.0 ps, hold WNS -42.2 ps

Hold repair on global routes reported +25.0 ps before the incremental route and antenna repair. The worst path afterwards is functional, from ``u_buffer_b.field[38]$_SDFFCE_PN0P_`` to ``u_execute.add_b[34]$_DFF_P_/D``, and its capture clock is 94 ps later than its launch clock. Most of that is the wire into ``clkbuf_leaf_8_u_execute.add_clk`` (96 ps with the buffer). The earlier run has the same leaf at 87 ps on a net of the same shape, and its data path to that flop was padded to meet it (+29.9 ps). We have not found why repair left it short here, nor whether the ECO after detailed routing would recover it. The restitch does not touch clock nets, so the change of placement by repair is the likely link, but this is not shown. The link of the miss no longer exists: ``add_a[36]`` now sits between ``add_a[40]`` and ``add_a[39]`` on one leaf.

``make scan-sim`` passed on a netlist written from the restitched ``5_cts.odb``, with its chain report::

    chain 0: 785 flops, 129 bits shifted through
    chain 7: 48 flops, 865 bits shifted through
    SCAN SHIFT PASS: 8 chains shift

Not checked
-----------

- Detailed routing, the ECO, extraction and sign-off timing were not run on the restitched design. The final hold figure is not known, and the hold miss on global routes above must be understood before this change is taken into a full run.
- ``make scan-sim`` ran on the netlist after the tree, not on a netlist after routing.
- About 0.86 hold buffers a link remain on links within one leaf. There the clock term is the 8 ps uncertainty, and the 25 ps hold margin of the flow plus the SI hold time of about 5.5 ps exceed a clock to QN delay of about 32 ps. The margin was left as it is.

In the third clean make signoff
-------------------------------

The full run kept the restitch's gain: 386 of 5,637 links cross leaves, and 4,949 hold buffers sit on scan links at the end (7,643 in the second clean make signoff), 6,640 hold buffers in all (9,054). It also showed a fault that the counts above did not. The restitch moved each chain's tail from the first buffer after the old last flop, and where repair had put repeaters on that output which also drove functional pins, the whole branch moved with it, so equivalence failed on 13 registers. The tail is now the pin nearest ``scan_out`` whose net carries other loads (cdacf31); rerun on that run's placed database, the clock tree stage keeps those repeaters on their flops and sign-off's equivalence check on the clock-tree database passes. The run record of the third clean make signoff has the figures.
