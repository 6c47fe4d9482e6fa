ECO pin access
==============

The ECO stage repairs slew, capacitance and hold on the extracted routed database, legalizes only the new and resized cells, and routes the changed nets again incrementally. In the second clean make signoff its first session stopped in the first detailed-route iteration::

    ECO: 5498 nets of changed cells and their neighbours to route again
    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_execute.u_multiplier.multiple\[0\]\[522\]$_DFF_P_/SE does not have access point

The net on that pin, ``net8525`` (a ``scan_en`` buffer net), was not touched by the ECO. Make ran the ECO again in a second session that gave the net up, and that one routed clean. We reproduced the ECO on copies of that run's ``6_route.odb`` and its extracted parasitics, and looked for the cause.

Cause
-----

No cell was placed on the pin. The ECO added 47 buffers and resized 3 cells, and moved none. The nearest changed cell to the flop is ``wire18015`` (``BUFx2_ASAP7_75t_L``), 10.6 um away, and every cell within 3 um and one row of the flop stands where it stood after routing. The router's pin access found access points on every pin, in the failing session as in the first route (``#stdCellPinNoAp = 0``).

The cause lies in the kept wire. The SE pin of ``SDFHx1_ASAP7_75t_L`` has a 1.02 um M2 shape besides its two M1 landings. Here the shape runs from x = 58.855 to 59.873 um, and the pin's preferred access point is at x = 58.869 um on M1. ``net8525`` reaches the pin on M2 and its wire ends on the M2 shape at x = 59.850 um, where the first detailed route cut it. That coordinate is a gcell line (105 times 0.57 um) and the edge of a first-iteration worker, which is 7 gcells wide.

In the first iteration of an incremental route, each worker takes the kept wires in its box and adds the pins that they end on. The worker east of x = 59.85 um finds the SE pin through the cut end of the wire, but none of the pin's access points lie in its box, and the router stops in that case. The log does not name the worker; this follows from the router's code and the geometry above. In the first route no net had a wire in that iteration, so the case cannot arise there. Across the whole routed database this is the only wire end that lies on a pin's own M2 shape at a first-iteration worker edge. 41 nets have a wire end on some gcell line inside such a pin, on the M2 pins of ``SDFHx1`` and the M4 pins of the SRAMs.

The earlier rule (commit c86d22a) gave up the wires of every net within 1 um of a changed cell, on the reading that a new neighbour took the access point. The router computes a pin's access points once for each kind of instance (master, orientation and offset to the tracks), so a neighbour changes at most which point is preferred. That rule cost 5,498 nets and did not cover the case. The stop on ``wr_result[6]/SE`` in the second ECO attempt was on the same ``SDFHx1`` pin, but it was not looked at again.

Fix
---

``flow/eco.tcl`` now decodes the kept wires of every net that has a pin with shapes above M1, and gives up the wire of each net with a wire point on a gcell line inside such a pin. Those nets are routed again from their access points, with the nets of the changed cells. The neighbour rule is gone. On this database the scan took 8 s and found 41 nets, ``net8525`` among them, and the ECO routes 126 nets in all.

Padding around new cells, locking the unchanged cells (already done) and a pin-access run ahead of routing were not taken, since none of them reaches a wire that the router keeps. The restart loop in the Makefile stays as a fallback, for a stop in a later iteration. It was not needed here.

Run
---

The ECO script ran in one session on 3 threads, on the routed database and parasitics of the second clean make signoff, at commit 17871d0::

    ECO: net8525 has a wire cut on a pin at (59850, 27585) on M2
    ECO: 41 nets with a wire cut on a pin to route again
    ECO: 126 nets to route again
    #stdCellPinNoAp        = 0
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 830.
    [INFO DRT-0195] Start 1st optimization iteration.

.. list-table::
   :header-rows: 1

   * - 
     - second clean make signoff
     - this run
   * - nets routed again
     - 5,498 (5,499 in the second session)
     - 126
   * - ECO sessions
     - 2
     - 1
   * - DRT-1231
     - first iteration, between 50% and 60% of the workers
     - none in the first iteration
   * - markers after the first iteration
     - 7,237 (second session)
     - 830
   * - pin access, first iteration
     - 2 min 50 s, 16 min 30 s on 12 threads
     - 13 min 7 s, 51 min 13 s on 3 threads

The repair was the same in both: 36 slew and 3 capacitance misses took 45 buffers and 3 resizes, and 2 hold buffers were added, with 94.6 um of total displacement.

Not checked
-----------

The run was stopped at 10% of the second iteration, so the later iterations, the antenna rounds, the ECO's database, its timing and the sign-off were not run with this change, and whether the 830 markers converge is not known. A stop in a later iteration, where the workers are shifted, is not ruled out for nets that the ECO routes itself. The run was started by hand rather than through make, to skip the extraction, which was taken from the earlier run.

In the third clean make signoff the ECO routed 222 nets again, 55 of them for wires cut on a pin, in one session with no DRT-1231: 1,427, 144, 114 and 0 markers. The restart loop in the Makefile was not needed.
