ECO attempts
============

The ECO stage (``flow/eco.tcl``) repairs what the routed database leaves: hold at FF, the tie-cell slew, bare ports and slew with margin. It has been started three times on routed databases and has not yet written one. Each attempt changed the script.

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

With the neighbour rule the ECO routes 27,065 of the 47,235 nets again, because the 543 tie cells, 74 port buffers and 316 repair buffers are spread over the whole die. Its detailed route had not finished when this record was written, so the stage has no result yet. Placing the tie cells and port buffers before routing, in the placement stage, would leave the ECO only the hold buffers.
