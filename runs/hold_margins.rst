Hold margins by stage
=====================

Release 1.1 carries 6,410 hold buffers, 4,909 of them on scan links. The clock tree stage inserted 6,315 of them with its 25 ps margin, global route 94 with 20 ps and the ECO one with 10 ps (logs of the fourth clean make signoff). Each margin was the largest loss seen on any endpoint, and the tree's had never been measured. We measured the hold loss of each stage's view against sign-off at FF, by class of endpoint, and derived the margins from it.

Method
------

One netlist is timed with each stage's way of estimating parasitics, so that later repair cannot confound the comparison. ``scripts/hold_loss.tcl`` loads a database as the stages do (``load_stage``), with the FF corner alone, because with both corners loaded the FF arcs of some RVT XOR2, XNOR2 and HA cells are dropped. It reads a mode SDC and writes the hold slack of every endpoint, with the clock leaf of both flops, and the data path of every endpoint under 60 ps. The views are:

- clock tree: ``estimate_parasitics -placement``, as ``flow/cts.tcl`` times
- global route: fillers removed, the routing layers and adjustments of ``flow/global_route.tcl``, ``pin_access``, ``global_route`` and ``estimate_parasitics -global_routing``
- ECO: the routed database ``6_route.odb`` with its extraction ``eco/6_route.spef``, as ``flow/eco.tcl`` reads it
- sign-off: the final database with ``6_final.spef``, read as ``flow/final.tcl`` reads it.

Loss is the view's slack less the sign-off view's, so a positive loss means that the view was optimistic. ``scripts/hold_loss.py`` counts the endpoints under 40 ps of hold slack at sign-off and sorts them into classes: scan links within one clock leaf (SI pin whose launching flop hangs on the same leaf buffer), scan links across leaves, functional pins, SRAM inputs (macro pins) and paths from input ports. Port paths are a class of their own, because their budgets count from the register nearest the mean clock arrival, which moves with each view's clock estimate. Scan classes come from the shift mode (``scan_en`` free), the others from func. Removal checks of the resets are left out.

The tree and global-route views were timed on release 1.1's final database (``build/eco1/flow``). The sign-off view matched the sign-off timing of ``dxu_eco1`` on every hold endpoint at FF, within 0.0005 ps (18,061 endpoints in shift, 12,395 in func). The ECO view needs release 1.0's routed database, so it was compared with release 1.0's final database, only on endpoints whose data path (pins, cells and the pins of each net) the ECO left unchanged. As a cross-check, the tree view was also timed on release 1.0's stage database ``5_cts.odb`` and compared on endpoints whose data path is unchanged to the end. That comparison also carries what legalisation, routing and later repair did to those paths. A session takes under a minute, except global route (8 minutes on two threads, most of it pin access)::

    make hold-loss LOSS_DB=build/eco1/flow/6_final.odb LOSS_SPEF=build/eco1/flow/6_final.spef LOSS_MODE=shift
    make hold-loss LOSS_DB=build/flow/6_route.odb LOSS_SPEF=build/flow/eco/6_route.spef LOSS_RENAME=1 LOSS_MODE=func
    make hold-loss LOSS_DB=build/flow/5_cts.odb LOSS_VIEW=placement LOSS_MODE=shift
    python3 scripts/hold_loss.py --unchanged --func ROUTE_FUNC FINAL_FUNC --shift ROUTE_SHIFT FINAL_SHIFT

Loss by stage and class
-----------------------

Loss in ps over the endpoints under 40 ps at sign-off. Percentiles are interpolated.

.. list-table::
   :header-rows: 1

   * - view
     - class
     - endpoints
     - median
     - 95th
     - 99th
     - largest
   * - clock tree, final netlist
     - scan, one leaf
     - 4,650
     - 0.1
     - 1.0
     - 2.0
     - 8.4
   * -
     - scan, across leaves
     - 329
     - 0.3
     - 3.5
     - 6.3
     - 8.1
   * -
     - functional
     - 2,770
     - 0.1
     - 3.0
     - 7.7
     - 18.0
   * -
     - SRAM input
     - 175
     - 2.1
     - 7.1
     - 9.4
     - 11.6
   * -
     - from an input port
     - 236
     - -3.1
     - 5.2
     - 9.1
     - 30.9
   * - clock tree, stage database, unchanged paths
     - scan, one leaf
     - 4,624
     - 0.0
     - 1.0
     - 1.9
     - 8.2
   * -
     - scan, across leaves
     - 325
     - 0.3
     - 3.5
     - 6.4
     - 9.2
   * -
     - functional
     - 2,680
     - 0.1
     - 8.1
     - 11.5
     - 18.4
   * -
     - SRAM input
     - 159
     - -4.9
     - 0.0
     - 4.2
     - 4.6
   * -
     - from an input port
     - 190
     - 4.2
     - 10.1
     - 14.0
     - 17.9
   * - global route, final netlist
     - scan, one leaf
     - 4,650
     - 1.0
     - 2.2
     - 3.1
     - 7.0
   * -
     - scan, across leaves
     - 329
     - 0.8
     - 3.3
     - 5.0
     - 10.5
   * -
     - functional
     - 2,770
     - 1.2
     - 3.0
     - 4.7
     - 11.9
   * -
     - SRAM input
     - 175
     - 0.5
     - 3.8
     - 5.1
     - 6.3
   * -
     - from an input port
     - 236
     - -3.6
     - 4.2
     - 8.6
     - 19.0
   * - ECO, unchanged paths
     - scan, one leaf
     - 4,666
     - 0.0
     - 0.0
     - 0.2
     - 2.0
   * -
     - scan, across leaves
     - 331
     - 0.0
     - 0.3
     - 1.3
     - 4.5
   * -
     - functional
     - 2,765
     - 0.0
     - 0.1
     - 0.9
     - 4.3
   * -
     - SRAM input
     - 162
     - -0.6
     - 0.4
     - 0.5
     - 0.6
   * -
     - from an input port
     - 231
     - 0.2
     - 0.2
     - 0.4
     - 0.4

On the stage database 202 endpoints under 40 ps had a changed path (56 within a leaf, 93 functional, 44 from ports) and are left out. The 30.9 ps in the first block is the port link from ``scan_in[3]`` to ``u_execute.u_multiplier.acc_sum[1][20]``, and the 18.0 ps is ``u_result_buffer.stq_data[127]/D``, whose launch and capture leaves lie on the west and east branches. Scan links within one leaf, the bulk of the hold buffers, lose at most 8.4 ps in the tree view, and 2.0 ps in the 99th percentile.

The ECO left 25 endpoints under 40 ps with a changed path. On 20 of them the routed view read 24.8 to 45.0 ps more than sign-off, for example::

    u_execute.div_tag[1]$_DFF_P_/D    from u_execute.add_tag[1]$_DFF_P_/QN   routed 53.6 ps, final 11.2 ps
    u_buffer_a.banks.u_bank_a3.bist_fail$_SDFF_PN0_/SI                        routed 67.8 ps, final 22.8 ps

The first is sign-off's worst hold endpoint of release 1.0 and 1.1. These are the split nets below, and the ECO's session saw them correctly.

Nets split by the ECO's slew repair
-----------------------------------

In the second clean make signoff seven SI pins lost 25 to 40 ps, because the ECO's slew repair split the nets at their launching flops and its hold repair still saw the old extracted wires. ``flow/eco.tcl`` now runs ``estimate_parasitics -placement`` ahead of ``read_spef``, so that repair has a source to estimate changed nets from. ``scripts/eco_split_nets.tcl`` repeats the ECO's session on release 1.0's ``6_route.odb`` up to its hold repair (both corners, flow SDC, nets renamed, fillers removed, both ``repair_design`` calls, no routing), and lists every endpoint whose launching flop's output net repair changed, with its slack before and after. It was run once as the ECO does it and once with the extracted wires alone (``SPLIT_ESTIMATE_FIRST=0``), by ``openroad -exit scripts/eco_split_nets.tcl`` with the environment of make's stages (``DXU_BUILD`` at ``build/flow``)::

    [INFO RSZ-0038] Inserted 73 buffers in 45 nets.
    Split nets: 51 endpoints launched from a net that repair_design changed

    endpoint                        net      load at FF   before   after   sign-off
    estimate first, as flow/eco.tcl
    u_execute.div_tag[1]/D          _03690_   2.63 fF      53.6     10.9    11.2
    u_execute.add_b[1]/SI           _03679_   2.50 fF      58.0     19.3    19.7
    extracted wires alone
    u_execute.div_tag[1]/D          _03690_  18.98 fF      53.6     52.5    11.2
    u_execute.add_b[1]/SI           _03679_  16.07 fF      58.0     51.4    19.7

The repair matches the ECO's own log (73 buffers in 45 nets). Over the 19 endpoints under 40 ps launched from the 15 split nets, the ECO's view after ``repair_design`` now reads between 3.0 ps under and 0.4 ps over sign-off. With the extracted wires alone it kept 16 to 19 fF on the split nets (EST-0027, wire load models for the new ones) and read 18.5 to 44.3 ps over sign-off. No change of ``flow/eco.tcl`` is needed. The line that fixes it is ``estimate_parasitics -placement`` ahead of ``read_spef`` in its EXTRACTED TIMING section, and its order must be kept.

Margins
-------

Each stage repairs what the later stages will not see, and the ECO repairs the tail on extracted parasitics with a margin that covers its own loss. Every later view sees every endpoint, so the tree and global-route margins need to cover the bulk of their loss, not its extreme, and the next stage repairs the rest.

.. list-table:: Hold margins (ps)
   :header-rows: 1

   * - stage
     - now
     - proposed
     - covers
   * - clock tree
     - 25
     - 12
     - the 99th percentile of its loss on the stage database in every class but ports (1.9, 6.4, 11.5, 4.2 ps)
   * - global route
     - 20
     - 12
     - its largest loss in every class but ports (7.0, 10.5, 11.9, 6.3 ps), and their 99th percentile (8.6 ps)
   * - ECO
     - 10
     - 10
     - its largest loss on unchanged paths (4.5 ps), about 2.3 ps for the FF arcs dropped with both corners loaded, and the placement estimate of the nets that it changes (3.0 ps at the split nets)

One margin a stage serves every class. Within one leaf the loss is smallest, and what sets the scan count is the slack of those links before any buffer, not their loss. A separate pass for SI pins is therefore not needed.

The buffer count was estimated with ``scripts/hold_buffer_estimate.py``. ``scripts/hold_loss.tcl`` with ``LOSS_UNBUFFERED=1`` removed the 6,315 hold buffers of release 1.0's ``5_cts.odb`` and timed it in the tree view with the flow's SDC at FF (worst -33.2 ps, against -32.6 ps in the stage's log before its repair). The endpoints under each margin in that view:

.. list-table::
   :header-rows: 1

   * - class
     - under 25 ps
     - under 20 ps
     - under 15 ps
     - under 12 ps
   * - scan, one leaf
     - 4,142
     - 2,554
     - 6
     - 0
   * - scan, across leaves
     - 297
     - 232
     - 89
     - 23
   * - functional
     - 573
     - 298
     - 188
     - 166
   * - SRAM input
     - 126
     - 125
     - 125
     - 125
   * - from an input port
     - 277
     - 252
     - 224
     - 216

Links within one leaf read 14.8 ps at least before any buffer and 20.1 ps in the median, so a tree margin above 15 ps starts to buffer them (387 links under 16 ps, 1,115 under 18 ps). The estimate repairs each endpoint by whole buffers of 11 ps (a BUFx2 at FF in sign-off's paths) at each stage in turn, and moves its true slack by a loss drawn from its class for each view (the stage database for the tree), 20 draws. It counts each endpoint's buffers alone, so shared buffers are counted again, and it reads 6,936 for the present margins against 6,410 built.

.. list-table:: Estimated hold buffers
   :header-rows: 1

   * - margins, tree / global route / ECO (ps)
     - tree
     - global route
     - ECO
     - on scan links
     - in all
     - sign-off misses
   * - 25 / 20 / 10 (now)
     - 6,770
     - 166
     - 0
     - 4,507
     - 6,936
     - 0
   * - 18 / 12 / 10
     - 2,882
     - 59
     - 1
     - 1,309
     - 2,942
     - 0
   * - 15 / 12 / 10
     - 1,450
     - 136
     - 2
     - 103
     - 1,589
     - 0
   * - 12 / 12 / 10 (proposed)
     - 1,173
     - 243
     - 6
     - 43
     - 1,422
     - 0
   * - 10 / 10 / 10
     - 1,074
     - 214
     - 22
     - 21
     - 1,310
     - 0

With 9 ps a buffer the proposed set gives 1,690 in all and 44 on scan links. Both are within the release's targets of 2,500 hold buffers and 1,000 on scan links, with the tree margin 2.8 ps below the least slack of a link within one leaf.

Not checked
-----------

- No build ran with the proposed margins. The counts are an estimate, and the losses were measured on release 1.0 and 1.1, which the tree's 25 ps margin shaped. Global route and the ECO will see more endpoints near their margins than now.
- The losses of the three views are drawn independently in the estimate, and the ECO's loss on the nets that it changes is not drawn at all.
- The stages load both corners. The measured views have FF alone, so the dropped FF arcs of the XOR2, XNOR2 and HA cells and the port reference register chosen for both corners are not in the table. The ECO's log read +5.8 ps at ``g_thread[0].u_issue_queue.decoded[36]/D`` from ``iss_slot2[5]``, where the FF session reads +16.0 ps.
- The global-route view was not cross-checked on its stage database ``5_grt.odb``, and TT, SS and the mbist mode were not compared.
- Eight scan links from ``scan_in`` ports are in no class, since ports are taken from func.

In release 1.2
--------------

Release 1.2 built with a tree margin of 12 ps, as proposed, and a global-route margin of 9 ps, the 99th percentile of that view's loss in every class rather than its largest (Camaqua-DXU specification, Timing closure). Its stages inserted 1,203, 99 and 107 hold buffers, and its final database holds 1,409, 43 of them on scan links, against the estimate of 1,422 and 43 for 12, 12 and 10 ps. The ECO's loss, measured again at its count of 107, is in the run record Release 1.2.
