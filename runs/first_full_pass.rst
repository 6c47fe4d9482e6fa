First full pass
===============

The first run from synthesis to a GDS and a whole sign-off run, on the frozen RTL. Synthesis to global routing ran the stage scripts of commit 3d3cde7, detailed routing converged, and ``signoff run signoff/dxu.toml`` ran on the final database. It passed 25 checks and failed four: ``slack`` (hold only), ``electrical``, ``ir`` and ``record``. Each failure stands in ``signoff/pending`` with its figure.

Two things in this run differ from what the committed flow now does, and both are stated so that its figures are read correctly.

- The clock tree of 3d3cde7 named its delay and SRAM clock buffers like their nets, so 30 instances shared a name with a net and Yosys refused the written netlist (the power check on the globally routed database stopped on it). Commit c82dbd6 fixed the names in ``flow/cts.tcl``. In this run the 30 instances were renamed on the routed database, with nothing else changed, before the final views were written.
- The ECO stage did not run on this database. Its first version extracted the routed database in its own session and the incremental detailed route then met over a million markers, because extraction drops the router's patches (fixed in 612971e). The final views were written from the routed database directly, so the hold misses that the ECO repairs are still in the figures below.

Clock tree and routing
----------------------

From ``5_cts.log``, ``5_grt.log`` and ``6_route.log``::

    Clock tree and repair, corner slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 13.6 ps
    Clock tree and repair, corner fast: setup WNS 227.0 ps, TNS 0.0 ps, hold WNS 4.9 ps
    Total          1765647        590313           33.43%             0 /  0 /  0
    Repaired on global routes, corner slow: setup WNS -26.8 ps, TNS -1091.2 ps, hold WNS 1.0 ps
    [INFO DRT-0199]   Number of violations = 13230.
    [INFO DRT-0199]   Number of violations = 1773.
    [INFO DRT-0199]   Number of violations = 1075.
    [INFO DRT-0199]   Number of violations = 0.

Global routing with M2 at an adjustment of 0.5 and M3 at 0.4 needed seven extra congestion iterations and ended with no overflow. Every setup miss of the flow's SDC on global routes was ``scan_en`` reaching SE pins with a 470 ps budget at the core period, which no mode asks for; timed with the func SDC the same database was at -0.6 ps (commit fd35d35 removed that budget from the flow's SDC). Detailed routing converged from 13,230 markers after its first iteration to none, in about 50 minutes on 12 threads, with 347,915 um of wire and no signal above M7.

Sign-off
--------

From ``signoff run signoff/dxu.toml -j 8``::

    SIGNOFF FAIL dxu (not signed off): 25 passed; failed: ir, slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in every mode and corner: func and mbist +5.3 ps at SS, +180.3 ps at TT, +257.3 ps at FF; shift +983.1 ps at SS. Hold missed by 2.9 ps at SS, 8.1 ps at TT and 11.8 ps at FF (15 of 12,005 endpoints at FF), worst ``u_buffer_b.field[127]`` to ``u_execute.add_b[119]/SI``
   * - electrical
     - slew 14.63 ns at the SETN pins of both reset synchronizers (limit 0.32 ns): one TIEHI cell drove every constant pin of the die. 25 more pins at 0.32 to 0.35 ns at SS. 66 ports meet logic with no buffer between
   * - power
     - 47.2 mW on the virus workload (TT): 30.4 mW in the ten macros, 9.9 mW internal, 7.2 mW switching, 0.1 mW leakage, 4.3 mW of it in the clock
   * - ir
     - VDD 8.91% (62.3 mV) at bank B3, VSS 6.82% (47.7 mV) at the north edge of the short leg, against 2.4%
   * - gatesim
     - all twelve bench runs pass on the synthesized and on the final netlist, from three random starts and from all ones
   * - equiv, rtl, structure, crossings
     - pass (the final netlist against the synthesized one and the RTL, and the ten crossings of the register port and the resets)
   * - routing, drc, lvs
     - no router marker, open or short; no DRC violation beyond the classes that stock blocks break (20,282 such markers not judged); every pin on its net
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass; port skew 26.7 ps, clock latency 262.8 ps
   * - bench, coverage, mutants, goals
     - pass; add interval 1.0, latency 7, multiply 24 cycles, virus 20,000 cycles
   * - record
     - no ``runs/signoff.csv`` yet

Each macro counts 3 mW: the power report gives every ``fakeregfile_64x64`` instance zero internal and leakage power, from the project's Liberty copy, and sign-off adds the 3.0 mW of ``macro_mw`` to each. The remaining 0.4 mW of the 30.4 mW is the switching of the nets that the macros drive, 21 to 120 uW a macro.

The MBIST run on the final netlist passes, and so does ``mbist_fault``, which plants a stuck bit in every one of the ten macros and expects all ten bits of ``MBIST_FAIL`` set.

IR drop
-------

The maps are drawn by ``make ir-maps`` (``scripts/ir_map.py``) from the voltage files of this run's ir check, and committed as ``runs/ir_before_VDD.png`` and ``runs/ir_before_VSS.png``. They are the maps before hot-spot repair.

.. image:: ir_before_VDD.png
   :width: 45%
.. image:: ir_before_VSS.png
   :width: 45%

The VSS map has the expected shape: 3.9 mV beside its bumps, rising to 47.7 mV halfway between them, at the north edge of the short leg, where no VSS bump lies within 50 um. The east end of the long leg (design review, finding 13) is no longer the VSS hot spot, because the bump origin now puts a VSS bump at (161, 25) um: VSS there reads 3.9 to 18.8 mV. VDD is worst at that end, 45.1 to 62.3 mV, since its nearest bump is at (111, 25) um.

The VDD map is above the limit everywhere, and its smallest drop anywhere is 15.5 mV, beside a bump. The grid explains it. M9 meets M8 only where their straps cross, and the M8 straps of each rail are 21.6 um apart, so each M9 strap has five vias to M8. The feed points of the VDD bumps at (11, 25) and (111, 25) um lie about 11 um along M9 from the nearest M8 VDD strap, about 7 squares of M9 at 0.4 ohm a square. The VSS bumps happen to sit over M8 VSS straps. The next grid needs M8 straps much closer together and wider M9 straps, so that every feed point lies over a via array.

Project checks on this run
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim`` on ``6_final.v``
     - ``SCAN SHIFT PASS: 8 chains shift`` (seven chains of 785 or 786 flops, chain 7 of 48)
   * - ``make slvt`` on ``6_final.odb``
     - ``SLVT PASS: 13.9% of 46575 standard cells, limit 28%``
   * - ``make clock-skew`` on ``6_final.odb`` and ``6_final.spef``
     - ``CLOCK SKEW CHECK PASSED``: register insertion 245.3 to 289.5 ps at SS (mean 262.8), SRAM clock pins 21.1 ps early to 0.9 ps late
   * - ``make ir-maps``
     - both maps drawn, VDD worst 62.34 mV and VSS 47.74 mV

Not run on this database: the hand-off views (``make views``) and a recorded sign-off run.
