Release 1.0
===========

Release 1.0 is commit 8331e38. Its design, flow and sign-off configuration are those of 84deb7e, the commit of the fourth clean make signoff. 8331e38 empties ``signoff/pending`` and records that run's figures in ``runs/signoff.csv``.

The clean make signoff
----------------------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a fresh clone of 8331e38 with an empty build folder, on 2026-12-21 from 15:32 to 17:11 on 12 threads, in a folder where the locked limits could be compared. Every stage gave the figures of the fourth clean make signoff (the same 23 leaf buffer moves and 6 splits, 440,696 um of global routes, 8,527 to 0 router markers in seven iterations, 56 slew misses, one hold buffer and 214 nets routed again in the ECO), and ``--record`` wrote ``runs/signoff.csv`` byte for byte as committed. The final database ``6_final.odb`` and the IR maps are byte for byte those of the fourth clean make signoff. Its sign-off lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  corners      14 of 14 items passed, 129 s
    PASS  slack        66 of 66 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  macros       7 of 7 items passed, 218 s
    PASS  crossings    10 of 10 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  bench        16 of 16 items passed, 399 s
    PASS  exceptions   3 of 3 items passed, 444 s
    PASS  constrained  26 of 26 items passed, 445 s
    PASS  clocks       24 of 24 items passed, 445 s
    PASS  sdc          33 of 33 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 526 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 551 s
    PASS  power        4 of 4 items passed, 566 s
    PASS  routing      6 of 6 items passed, 577 s
    PASS  ir           2 of 2 items passed, 657 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_add_interval_cycles=1 bench_add_latency_cycles=8 bench_mul_busy_cycles=24 bench_virus_cycles=20000 bench_virus_start_ns=547.43 bench_virus_end_ns=24067 synth_cells=40505 die_area_um2=18453 core_area_um2=17855 cell_area_um2=6370.1 wire_length_um=3.5867e+05 power_mw=48.394 period_ns=1.176 setup_slack_ns=0.030887 hold_slack_ns=0.01121 timed_endpoints=42746 exceptions=15 excepted_endpoints=198 max_delays_ns=1.176
    SIGNOFF PASS dxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks that ``make signoff`` runs after the sign-off::

    SCAN SHIFT PASS: 8 chains shift
    XCHECK PASS: no control output unknown in 400 cycles after reset
    SLVT PASS: 13.5% of 50384 standard cells, limit 28%
    CLOCK SKEW CHECK PASSED
    VDD: worst 14.68 mV (2.10% of 0.7 V) at FILLER_128_2881 (156.71, 35.91) um, 0 of 3256 bins over 16.8 mV, map in build/checks/ir/VDD.png
    VSS: worst 15.56 mV (2.22% of 0.7 V) at PHY_EDGE_ROW_382_6_Right_100 (92.72, 104.22) um, 0 of 3256 bins over 16.8 mV, map in build/checks/ir/VSS.png

The floorplan check (utilization over the L) and the bump check ran inside the flow and passed.

The release run
---------------

``signoff run signoff/dxu.toml --release -j 10 --out build/signoff/release`` then ran in the same clone on the same build, from 17:11 to 17:26. Its report gives ``"verdict": "PASS"``, ``"release": true`` and no check left out. The record check compared all 19 figures with ``runs/signoff.csv`` and found each equal to its recorded value. Its other two items found no figure missing on either side::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  macros       7 of 7 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  corners      14 of 14 items passed, 314 s
    PASS  slack        66 of 66 items passed, 315 s
    PASS  crossings    10 of 10 items passed, 324 s
    PASS  routing      6 of 6 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 544 s
    PASS  bench        16 of 16 items passed, 585 s
    PASS  rtl          6 of 6 items passed, 658 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  gatesim      24 of 24 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 691 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  constrained  26 of 26 items passed, 723 s
    PASS  exceptions   3 of 3 items passed, 723 s
    PASS  clocks       24 of 24 items passed, 723 s
    PASS  sdc          33 of 33 items passed, 724 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The N/A lines (frozen, rebuilt, antenna, levels, faults) and the notes are those of the clean run and are left out here.

Hand-off
--------

In the same clone, after the sign-off: ``make virus NUM_CORES=2`` passed (``VIRUS TOGGLES PASS``, 18,036 adds accepted in 20,000 cycles), ``make check-views`` passed (``VIEWS CHECK PASSED`` for the layout abstract and the timing views at slow and fast), and ``make handoff`` collected 18 files, its manifest headed ``commit 8331e382f669dd908f1bca00639601b4a2156fa1`` and ``tree clean``.

What release 1.0 leaves open is listed in the README under Open items and in the integration notes under Known limits: DRC outside the deck's 40 sampled windows, the typical-only SRAM model and the specified 3 mW a macro, and the small IR budget left to the levels above on VSS.
