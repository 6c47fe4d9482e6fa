Release 1.1
===========

Release 1.1 is commit 46610ea. It adds the ECO of ``runs/eco1.rst`` to release 1.0 (commit 8331e38), whose RTL, model, bench and configuration it keeps. Its design, flow and configurations are those that the fourth trial of the ECO ran, and it records that trial's figures of ``dxu_eco1`` in ``runs/signoff.csv``.

The clean make signoff
----------------------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a fresh clone of 46610ea with an empty build folder, on 2026-12-22 from 00:08 to 02:12 on 12 threads, in a folder where the locked limits could be compared. It rebuilt release 1.0 to its final database in 64 minutes, and that database came out byte for byte as in the release record, which the ECO stage writes before it starts::

    b19e4b78b1460f04cd498bce93e281bd  build/flow/6_final.odb

That is the MD5 sum of release 1.0's final database in the fourth clean make signoff, the release run, and a clean ``make signoff`` of 8dbdf61 earlier on this machine. The ECO then applied the patch, resynthesized the copy (40,520 cells), found the same five changed register inputs, the same cone of 71 gates and 82 reused inputs, the same five buffers and 172 nets to route, and cleared the router's 515 markers in six iterations. Its final database has the MD5 sum of the fourth trial's (12def34ba6c896fbb343f8ffca484750), and its GDS equals the trial's once the dates in its headers are set aside. ``--record`` wrote ``runs/signoff.csv`` byte for byte as committed, and the clone's tree stayed clean.

Release 1.0's sign-off, unchanged from its release run but for the times::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  slack        66 of 66 items passed, 92 s
    PASS  corners      14 of 14 items passed, 93 s
    PASS  crossings    10 of 10 items passed, 106 s
    PASS  macros       7 of 7 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  bench        16 of 16 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  routing      6 of 6 items passed, 356 s
    PASS  drc          3 of 3 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 385 s
    PASS  power        4 of 4 items passed, 397 s
    PASS  clocks       24 of 24 items passed, 420 s
    PASS  exceptions   3 of 3 items passed, 420 s
    PASS  constrained  26 of 26 items passed, 420 s
    PASS  sdc          33 of 33 items passed, 420 s
    PASS  ir           2 of 2 items passed, 470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_add_interval_cycles=1 bench_add_latency_cycles=8 bench_mul_busy_cycles=24 bench_virus_cycles=20000 bench_virus_start_ns=547.43 bench_virus_end_ns=24067 synth_cells=40505 die_area_um2=18453 core_area_um2=17855 cell_area_um2=6370.1 wire_length_um=3.5867e+05 power_mw=48.394 period_ns=1.176 setup_slack_ns=0.030887 hold_slack_ns=0.01121 timed_endpoints=42746 exceptions=15 excepted_endpoints=198 max_delays_ns=1.176
    SIGNOFF PASS dxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1's sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  slack        66 of 66 items passed, 110 s
    PASS  corners      14 of 14 items passed, 123 s
    PASS  crossings    10 of 10 items passed, 142 s
    PASS  macros       7 of 7 items passed, 145 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  frozen       7 of 7 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 223 s
    PASS  constrained  26 of 26 items passed, 299 s
    PASS  exceptions   3 of 3 items passed, 300 s
    PASS  clocks       24 of 24 items passed, 300 s
    PASS  sdc          33 of 33 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  rtl          6 of 6 items passed, 406 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 438 s
    PASS  drc          3 of 3 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 459 s
    PASS  power        4 of 4 items passed, 464 s
    PASS  ir           2 of 2 items passed, 538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 199 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_add_interval_cycles=1 bench_add_latency_cycles=8 bench_mul_busy_cycles=24 bench_virus_cycles=20000 bench_virus_start_ns=547.43 bench_virus_end_ns=24067 synth_cells=40520 die_area_um2=18453 core_area_um2=17855 cell_area_um2=6376.2 wire_length_um=3.5969e+05 power_mw=48.399 period_ns=1.176 setup_slack_ns=0.028976 hold_slack_ns=0.011208 timed_endpoints=42746 exceptions=15 excepted_endpoints=198 max_delays_ns=1.176
    SIGNOFF PASS dxu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's figures: 76 cells added, 10 removed, none resized or moved, 255 nets rerouted, against the goals of 153, 10 and 376.

The project checks that ``make signoff`` runs after each sign-off, on release 1.0's database and then on release 1.1's::

    SCAN SHIFT PASS: 8 chains shift
    XCHECK PASS: no control output unknown in 400 cycles after reset
    SLVT PASS: 13.5% of 50384 standard cells, limit 28%
    CLOCK SKEW CHECK PASSED
    VDD: worst 14.68 mV (2.10% of 0.7 V) at FILLER_128_2881 (156.71, 35.91) um, 0 of 3256 bins over 16.8 mV, map in build/checks/ir/VDD.png
    VSS: worst 15.56 mV (2.22% of 0.7 V) at PHY_EDGE_ROW_382_6_Right_100 (92.72, 104.22) um, 0 of 3256 bins over 16.8 mV, map in build/checks/ir/VSS.png
    SCAN SHIFT PASS: 8 chains shift
    XCHECK PASS: no control output unknown in 400 cycles after reset
    SLVT PASS: 13.5% of 50450 standard cells, limit 28%
    CLOCK SKEW CHECK PASSED
    VDD: worst 14.69 mV (2.10% of 0.7 V) at _71348_ (156.44, 35.91) um, 0 of 3256 bins over 16.8 mV, map in build/eco1/checks/ir/VDD.png
    VSS: worst 15.56 mV (2.22% of 0.7 V) at PHY_EDGE_ROW_382_6_Right_100 (92.72, 104.22) um, 0 of 3256 bins over 16.8 mV, map in build/eco1/checks/ir/VSS.png

The floorplan check (utilization over the L) and the bump check ran inside the flow and passed.

The release run
---------------

``signoff run signoff/dxu_eco1.toml --release -j 10`` then ran on that build, in the same clone, for 16 minutes. Its last lines::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 435 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dxu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed as in the clean run, the record check held all 21 recorded figures to ``runs/signoff.csv``, and ``report.json`` gives release true. The release bars left nothing open.

Hand-off and views
------------------

In the same clone, ``make virus ECO=eco1`` ran the patched bench's virus run on the patched RTL (``VIRUS TOGGLES PASS``), ``make handoff ECO=eco1`` collected 18 files in ``build/eco1/handoff`` with the manifest's ``commit 46610ea8176279d6c29871fdd18735bcc13aafc6`` and ``tree clean``, and ``make check-views ECO=eco1`` passed::

    Size: LEF 171.720 107.460 um, database 171.720 107.460 um
    Pins: 501 of 501 database pins compared with 501 LEF pins
    VIEWS CHECK PASSED: layout abstract
    Mode func at slow: 896 port checks compared with flat timing without derates, tolerance 5.0 ps
    output setup   stq_mask[6]            0.3 ps   fil_ready                   38.3 ps
    output hold    cmp_valid            305.3 ps   cmp_valid                  325.6 ps
    input setup    cfg_wdata[3]           0.0 ps   stq_ready                   34.8 ps
    input hold     scan_in[3]            -0.0 ps   iss_tag[10]                 21.1 ps
    VIEWS CHECK PASSED: timing view at slow
    Mode func at fast: 896 port checks compared with flat timing without derates, tolerance 5.0 ps
    output setup   stq_mask[11]           0.3 ps   cmp_valid                   22.7 ps
    output hold    cmp_valid            200.6 ps   cmp_valid                  212.5 ps
    input setup    scan_in[7]             0.0 ps   stq_ready                   18.9 ps
    input hold     iss_valid[1]           0.0 ps   scan_in[0]                  12.2 ps
    VIEWS CHECK PASSED: timing view at fast

Release 1.1's DRC over the whole die is in ``runs/drc_whole_die.rst``.

Time
----

The clean run took 120 minutes on 12 threads: release 1.0 to its final database in 64, its views, the patched copy's synthesis and the ECO to its final database in 24 more, then both sign-offs and their project checks. The ``--release`` run took 16 minutes, its faults 7 of them.
