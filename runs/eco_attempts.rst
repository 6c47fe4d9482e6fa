ECO attempts
============

The ECO stage (``flow/eco.tcl``) is meant to repair what the routed database leaves: hold at FF, the tie-cell slew, bare ports and slew with margin. It ran three times on routed databases. The third wrote a database, which mended those items and broke others, so no ECO result is taken into the design yet. Each attempt changed the script.

First attempt, on the routed database of the first full pass
------------------------------------------------------------

The script extracted the routed database in its own session, repaired hold (78 buffers) and routed 989 nets again. The incremental detailed route then reported::

    Completing 50% with 653274 violations.
    Completing 60% with 1047071 violations.

Extraction drops the router's patches from the database in memory, so every patched shape became a marker. The run was stopped. Since 612971e the extraction runs in a session of its own (``flow/extract.tcl``) and the ECO reads its parasitics; restarted that way, the same repair routed with no marker in the tiles that it passed. That run was stopped at 20% to free the cores, and the first full pass's final views were written from the routed database without the ECO.

Second attempt, on the second routed database
---------------------------------------------

The second routed database was built by ``make route`` from commit 78988fa (with the clock-buffer names fixed, the flow's SDC without the ``scan_en`` budget, and the SRAM clock balance). Timed with the func SDC on its extracted wires it had +10.4 ps of setup at SS and -1.7 ps of hold at FF. From ``6_eco.log``::

    ECO: 74 ports met logic and got a buffer
    [INFO RSZ-0042] Inserted 527 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 16 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0038] Inserted 78 buffers in 48 nets.
    [INFO RSZ-0032] Inserted 238 hold buffers.
    ECO: 1865 nets of changed cells to route again
    [INFO DRT-0199]   Number of violations = 2772.
    [INFO DRT-0199]   Number of violations = 182.
    [ERROR DRT-1231] Pin u_execute.wr_result\[6\]$_DFF_P_/SE does not have access point

The pin belongs to an unchanged flop beside new cells. Its old wire stayed, and a new neighbour took the access point that the wire used. Since c86d22a the ECO also routes again the nets of every cell within 2 um of a changed cell.

Third attempt
-------------

With the neighbour rule the ECO routed 27,065 of the 47,235 nets again, because the 543 tie cells, 74 port buffers and 316 repair buffers are spread over the whole die. Its detailed route converged (14,353, 1,101, 629, 25, then 0 markers, about 35 minutes on 14 threads), and ``make build/flow/6_final.odb`` wrote the final views. A partial sign-off run on them (``--only slack,electrical,routing,placement,structure,clocks``) gave::

    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 7 items passed
            fail loop: 6 combinational loops not listed ...: (_49740_), (_70644_), (_70645_), (_74199_), (_74200_) and 1 more
            fail drivers: 6 nets with drivers that can fight ...: cfg_ack, cmp_valid, fil_ready, iss_ready[0], iss_ready[1] and 1 more
    FAIL  electrical   19 of 21 items passed
            fail pending/slew/*: nothing fails under the pending row dxu:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row dxu:electrical:port_buffers: remove the row
    FAIL  slack        62 of 67 items passed
            fail setup/func/SS: -0.026444 ns (at least 0), iss_slot2[2] to g_thread[0].u_issue_queue.capture_have[3]$_DFF_P_/D; 4 of 12007 endpoints miss
            fail output_setup/func/SS: -0.026273 ns (at least 0), u_reset_core.stages[1]$_DFF_PN0_/QN to cmp_valid; 1 of 194 endpoints miss
            fail pending/hold/*: nothing fails under the pending row dxu:slack:hold/*: remove the row
    PASS  routing      6 of 6 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 61.345 ps (at most 60), u_mbist.fail[7]$_SDFFE_PP0P_/CLK; 5 of 5551 pins over

Hold, the tie-cell slew and the bare ports were repaired, and the routing stayed clean. Three things broke:

- For an output, the script moved the port onto the new net and left the old net, still named after the port, on the driver. A Verilog netlist names a port and its net alike, so the written netlist drove each of the six gated outputs twice and closed a loop through the new buffer. The script now moves the driver and the internal loads to the new net and leaves the port on its own net (not yet run).
- The buffers at ``iss_slot2`` and at the gated ``cmp_valid`` cost about 26 ps on the two tightest port paths, which repair did not win back. A port buffer on those paths needs a stronger cell, or the budget must be met in placement, where the buffer can sit beside the pin from the start.
- Rerouting half of the nets moved clock wires near the changed cells, and five MBIST flops now see a 61.3 ps clock slew at TT against 60 ps.

So the tie cells and port buffers go into the placement stage for the next run, and the ECO is left with the hold repair on a routed database, where it touches few nets.
