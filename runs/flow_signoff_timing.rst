Flow and sign-off timing on one database
========================================

The final database of the second clean make signoff was timed again by the flow's final stage and compared with the sign-off run on the same database. Sign-off read -5.6 ps of setup at SS (func and mbist) and -0.47 ps of hold at FF. The flow's own final report read -1.9 ps of setup and -0.5 ps of hold. Both setup figures belong to the same path, from the input port ``iss_slot2[7]`` to ``g_thread[1].u_issue_queue.capture_have[2]/D``. The flow's setup report lists the ``path delay`` group first, whose worst path is the register-port crossing ``u_cfg_port.access_addr[2]`` to ``u_regs.address[2]`` at +988.4 ps, and that first entry was taken for the worst path in the run record.

Cause
-----

We compared each input of the two timing sessions on the same database.

- Extraction is not the cause. The flow's SPEF and sign-off's SS and FF SPEFs are identical apart from the date line, so reading one SPEF for both corners costs nothing here.
- Derates, uncertainty and propagated clocks come from the same mode SDCs, and no difference was left once each corner had a session of its own.
- Port budgets count from the register nearest the mean clock arrival. With both corners in one session, the register is chosen to suit both at once, and the flow took ``u_result_buffer.skid_data[0][142]``. Sign-off, one corner a session, took ``u_execute.u_multiplier.multiple[0][606]`` at SS and ``g_thread[0].u_issue_queue.queue[0][59]`` at FF. The mean arrivals agree (263.8 ps at SS, 151.4 ps at FF), but the flow's reference was 3.65 ps earlier at SS, so every input path read 3.65 ps better and every output path 3.65 ps worse than at sign-off.
- The platform's FF Liberty of the RVT XOR2, XNOR2 and HA cells is a newer release with an extra non-unate arc on each input. With both corners loaded, each cell is linked to its SS view, and the FF arcs that the SS view lacks are dropped::

      [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

  Hold at FF into ``u_execute.add_b[118]/D``, through an ``XNOR2x2_ASAP7_75t_R``, read 18.48 ps in the flow and 16.16 ps at sign-off.

The input path at SS, flow before the fix and sign-off::

    flow       283.9  283.9   clock network delay (propagated)
               590.0  873.9 v input external delay
                      -1.9   slack (VIOLATED)
    sign-off   0.2876 ^ u_execute.u_multiplier.multiple[0][606]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               0.5900    0.8776 v input external delay
                        -0.0056   slack (VIOLATED)

Fix
---

The final stage now times each mode at each corner in a session of its own. make runs ``flow/final.tcl`` with ``DXU_MODE`` and ``DXU_CORNER`` for every corner and joins the two summary lines into ``final_timing_MODE.rpt``. The setup and hold path reports are now sorted by slack across path groups, so that their first path is the worst. Each session also writes the 20 worst setup and hold endpoints, one path each, to ``final_timing_MODE_CORNER_setup_endpoints.rpt`` and ``_hold_endpoints.rpt``.

We hold the flow to sign-off within 0.1 ps, on the worst slack and on each of sign-off's 20 worst endpoints of every mode, corner and check. After the fix the largest difference was under 0.005 ps, and the flow's 20 worst endpoints were sign-off's 20 in every case.

.. list-table:: Worst slack (ps), and the largest difference over sign-off's 20 worst endpoints
   :header-rows: 1

   * - mode, corner, check
     - sign-off
     - flow before
     - largest difference before
     - flow after
     - largest difference after
   * - func, SS, setup
     - -5.56
     - -1.91
     - 3.65
     - -5.56
     - 0.00
   * - func, SS, hold
     - 22.34
     - 22.34
     - 0.00
     - 22.34
     - 0.00
   * - func, FF, setup
     - 249.58
     - 249.55
     - 0.03
     - 249.58
     - 0.00
   * - func, FF, hold
     - -0.47
     - -0.47
     - 2.32
     - -0.47
     - 0.00
   * - shift, SS, setup
     - 988.40
     - 988.40
     - 0.00
     - 988.40
     - 0.00
   * - shift, SS, hold
     - 22.34
     - 22.34
     - 0.00
     - 22.34
     - 0.00
   * - shift, FF, setup
     - 1081.00
     - 1081.00
     - 0.00
     - 1081.00
     - 0.00
   * - shift, FF, hold
     - -0.47
     - -0.47
     - 0.00, one endpoint outside the flow's 20
     - -0.47
     - 0.00
   * - mbist, SS, setup
     - -5.56
     - -1.91
     - 3.65
     - -5.56
     - 0.00
   * - mbist, SS, hold
     - 22.34
     - 22.34
     - 0.00
     - 22.34
     - 0.00
   * - mbist, FF, setup
     - 249.58
     - 249.55
     - 0.03
     - 249.58
     - 0.00
   * - mbist, FF, hold
     - -0.47
     - -0.47
     - 0.00, one endpoint outside the flow's 20
     - -0.47
     - 0.00

The endpoint outside the flow's 20 in shift and mbist is ``u_execute.add_b[118]/D`` (16.16 ps at sign-off, 18.48 ps in the flow before the fix). Every endpoint of the comparison is in ``runs/flow_signoff_timing.csv``, written by ``scripts/compare_final_timing.py`` from sign-off's timing folder and the two sets of flow endpoint reports. The after set is the committed final stage's. The before set came from a session that repeats the old final timing, both corners in one session, with the same endpoint listing.

Repair margins
--------------

Global routing and the ECO repair with both corners loaded and the flow's SDC, so they keep both faults above, and the routes change after them. We timed the views that the two repairs saw (the global-route estimate of the repaired database, and the extracted routed database ahead of the ECO), in their own way, and took the slack at sign-off's 400 worst hold endpoints at FF and 400 worst setup endpoints at SS. Loss is the view's slack less sign-off's, over the endpoints within 30 ps (hold) or 60 ps (setup) of failing.

.. list-table:: Loss against sign-off (ps)
   :header-rows: 1

   * - view
     - check
     - endpoints
     - median
     - 95th percentile
     - largest
   * - global route
     - hold, FF
     - 393
     - 1.0
     - 7.5
     - 18.0
   * - ECO
     - hold, FF
     - 393
     - 0.0
     - 1.8
     - 8.3
   * - global route
     - setup, SS
     - 64
     - -39.8
     - 4.3
     - 6.8
   * - ECO
     - setup, SS
     - 64
     - 3.1
     - 13.5
     - 13.7
   * - final, flow's SDC, both corners
     - setup, SS
     - 64
     - 11.8
     - 11.8
     - 11.8

Every setup endpoint within 60 ps of failing is on a port path. The flow's SDC, read with both corners loaded, counts their budgets from a register 11.8 ps earlier at SS than sign-off's, which is most of the ECO's setup loss. The global-route estimate reads these paths about 40 ps worse than sign-off, which hides the same offset there.

The hold rows leave out seven SI pins that lost 25 to 40 ps, ``g_thread[1].u_issue_queue.queue[3][44]/SI`` among them. Six are driven by ``u_execute.add_a`` flops and one by ``u_select.rd_off2[3]``. In the two that we traced, the ECO's slew repair had split the net at the launching flop's QN, so the flop drove less load and the path got shorter. The ECO's hold repair, run after the slew repair in the same session, ended with no endpoint under its 10 ps margin, so it did not see the change. From the routed database and from the final one, at FF::

    routed    8   21.09  113.28   64.71  199.37 v u_execute.add_a[36]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                                  34.78   slack (MET)
    final     2    2.39   19.91   32.61  168.09 v u_execute.add_a[36]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                                  -0.47   slack (VIOLATED)

.. list-table:: Margins (ps)
   :header-rows: 1

   * - stage
     - check
     - before
     - now
   * - global route
     - setup
     - 0
     - 10
   * - global route
     - hold
     - 25, shared with the clock tree
     - 20
   * - ECO
     - setup
     - 0
     - 15
   * - ECO
     - hold
     - 10
     - 10

Each new margin is the largest loss above, rounded up. The clock tree's hold margin stays at 25 ps.

The global-route stage was run once with the new margins on the clock-tree database of the second clean make signoff. Setup repair met its 10 ps margin with 29 resized, 6 inserted and 18 cloned cells (26, 6 and 15 before). Hold repair stopped as before after 13 hold buffers, with its worst endpoint at 3.3 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The lower hold margin therefore changed nothing there. After repair the stage read 9.7 ps of hold at FF (7.7 before) and 8,968 um2 of design area (9,003 before).

The ECO's repair was run once with the new margins on the routed database, without routing afterward. Two endpoints lay inside the 15 ps setup margin, five cells were resized, and its view then read +17.6 ps at SS, which would be about +3.9 ps at sign-off after the largest loss above (13.7 ps). Hold repair was as before (45 buffers and 3 resizes for slew, 2 hold buffers).

Not checked
-----------

- The new margins have not been through a build. No routing and no sign-off ran after them, so their cost in routing is unknown.
- The seven SI pins are not covered by any margin. The ECO has to time the nets that it changes before its hold repair, and that was not tried.
- The register-choice offset and the dropped FF arcs remain in every stage that loads both corners (clock tree, global routing, ECO). Only the final timing was changed.
- TT was not compared, and neither were the hand-off views.
- Through make, only the func mode ran (both corners). The shift and mbist modes were run by calling the final stage directly with the same variables.

Third clean make signoff
------------------------

The third clean make signoff built its database with the margins above and timed it with the final stage of one mode and one corner a session. On that database the flow and sign-off read the same worst slack in all twelve mode, corner and check combinations (setup +37.9 ps at SS and hold +11.5 ps at FF in func and mbist), and the same twenty worst endpoints of each, with no difference above 0.005 ps. ``runs/flow_signoff_timing_third.csv`` holds that comparison, written by ``scripts/compare_final_timing.py`` from the run's sign-off timing folder and its final reports. The margins held: the ECO's view read +2.5 ps of hold at FF after routing, against +11.5 ps at sign-off after the ECO, and one setup endpoint, at +7.7 ps in the ECO's view with ``scan_en`` and ``test_mode`` held at 0, was resized to +25.0 ps.
