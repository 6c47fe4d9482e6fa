Release 1.2
===========

Release 1.2 is commit 08617b1. It implements release 1.1's function anew in release 1.1's outline, pins, bumps and grid: the RTL, model and bench are release 1.1's, folded in from ``eco/eco1.patch``, and the flow repairs hold to the measured loss of each stage (``runs/hold_margins.rst``), places 57 groups of spare cells after global placement, and writes late and early Liberty views with the sign-off derates.

The build before the release
----------------------------

We built the design once before the release, from a clone of 1d7f4aa (margins and spares in, the views and the later checks not yet): synthesis, floorplan and grid on 4 threads, and from global placement to the final timing on 8 threads in 78 minutes. Then we ran the whole sign-off on it. An earlier try in the same clone, without spares and with margins of 5 and 8 ps at the tree and global route, put 804 and 220 hold buffers there and left the global-route view at -8.1 ps of hold after its repair. We took the margins from the measured loss instead (specification, Timing closure) and did not route that try. Every check passed except ``record``, which compared the figures with release 1.0's row of ``runs/signoff.csv``::

    FAIL  record       19 of 21 items passed, 0 s
            fail cell_area_um2: 6069.9, recorded as 6370.1 (within 127)
            fail wire_length_um: 3.4325e+05, recorded as 3.5867e+05 (within 7.17e+03)
    SIGNOFF FAIL dxu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The stages up to the final database did not change between 1d7f4aa and 08617b1, and the clean run below, on the same 8 threads, wrote a global-route database equal byte for byte to this build's. The DRC seeds were chosen on this build's GDS, and ``make drc-seeds`` judged it (section DRC of the whole die).

The clean make signoff
----------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of 08617b1 with an empty build folder, in a folder where the locked limits are compared, on 2026-12-22 from 05:02 to 06:51 (109 minutes). The flow took 85 minutes to its final timing: synthesis and the floorplan 2, global placement with the spares and the stitch 7, the clock tree 3, global routing 5, detailed routing 35, extraction and the ECO 25, the final stage with its timing 6. The eight Liberty views took 5 minutes four at a time, sign-off 14 and the project checks 4. The final database is byte for byte the earlier build's::

    9a37d54f3af9a898116fd2a045e397f3  build/flow/6_final.odb

and so is the GDS once the dates in its headers are set aside. ``--record`` rewrote release 1.0's row of ``runs/signoff.csv`` with these figures, and release 1.1's ``dxu_eco1`` row stays as it was. Nothing else in the clone changed.

Its sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  macros       7 of 7 items passed, 161 s
    PASS  crossings    10 of 10 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        66 of 66 items passed, 220 s
    PASS  corners      14 of 14 items passed, 220 s
    PASS  routing      6 of 6 items passed, 517 s
    PASS  coverage     3 of 3 items passed, 554 s
    PASS  bench        16 of 16 items passed, 563 s
    PASS  power        4 of 4 items passed, 622 s
    PASS  rtl          6 of 6 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 658 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 693 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  clocks       24 of 24 items passed, 826 s
    PASS  constrained  26 of 26 items passed, 827 s
    PASS  exceptions   3 of 3 items passed, 827 s
    PASS  sdc          33 of 33 items passed, 828 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 68 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_add_interval_cycles=1 bench_add_latency_cycles=8 bench_mul_busy_cycles=24 bench_virus_cycles=20000 bench_virus_start_ns=547.43 bench_virus_end_ns=24067 synth_cells=40520 die_area_um2=18453 core_area_um2=17855 cell_area_um2=6069.9 wire_length_um=3.4325e+05 power_mw=47.957 period_ns=1.176 setup_slack_ns=0.053916 hold_slack_ns=0.009995 timed_endpoints=42974 exceptions=15 excepted_endpoints=198 max_delays_ns=1.176
    SIGNOFF PASS dxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project checks that ``make signoff`` runs after it::

    SCAN SHIFT PASS: 8 chains shift
    XCHECK PASS: no control output unknown in 400 cycles after reset
    SLVT PASS: 15.2% of 46025 standard cells, limit 28%
    CLOCK SKEW CHECK PASSED
    VDD: worst 15.38 mV (2.20% of 0.7 V) at FILLER_128_2881 (156.71, 35.91) um, 0 of 3256 bins over 16.8 mV, map in build/checks/ir/VDD.png
    VSS: worst 15.20 mV (2.17% of 0.7 V) at _62968_ (92.53, 102.60) um, 0 of 3256 bins over 16.8 mV, map in build/checks/ir/VSS.png
    Links across leaves: 389 of 5694; hold buffers on links: 43
    PASS hold buffers in all: 1409, bound 2500
    PASS hold buffers on scan links: 43, bound 1000
    pin table of build/flow/6_final.odb equals doc/integration_pins.rst

The floorplan check on the final database (``make floorplan-final``) came after 08617b1, from the review of release 1.2, and ran on the clean run's final database with the head's scripts::

    Utilization 57.5% of the L-shaped core (8503.0 of 14779.2 um2)
    Scan chains: lengths 807 808 808 807 808 808 808 48, 5702 of 5702 scan flops stitched
    Spare cells: 57 groups, 570 spares and their tie cells, farthest register from each kind (um): ao21 18.5, and3 18.3, or2 18.4, nand2 18.7, nor2 18.7, inv 19.1, ao22 18.2, buf 18.2, flop 18.2
    FLOORPLAN CHECK PASSED

Its planted fault, ``cmp_valid`` given a wire on M8 in a copy of that database, failed it::

    FAIL net cmp_valid is routed on M8

The release run
---------------

``signoff run signoff/dxu.toml --release -j 6`` then ran on that build, in the same clone, for 16 minutes. Its last lines::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 67 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dxu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The fault of the main configuration, release 1.0's counter rule patched into the RTL, failed the bench as it must. ``make virus`` then wrote the virus activity (``VIRUS TOGGLES PASS``), and ``make handoff`` collected 24 files, with the manifest naming commit 08617b1 and a clean tree.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 margin
     - release 1.1 hold buffers
     - release 1.2 margin
     - release 1.2 hold buffers
     - release 1.2 hold after repair at FF, in the stage's view
   * - clock tree
     - 25 ps
     - 6,315
     - 12 ps
     - 1,203 at 542 endpoints
     - +7.6 ps
   * - global route
     - 20 ps
     - 94
     - 9 ps
     - 99 at 90 endpoints
     - +1.4 ps
   * - ECO on the extracted routed database
     - 10 ps
     - 1
     - 10 ps
     - 107 at 103 endpoints
     - +10.0 ps at sign-off
   * - final database (``make hold-buffers``)
     -
     - 6,410, 4,909 on scan links
     -
     - 1,409, 43 on scan links
     -

Release 1.1's counts are release 1.0's stage logs (fourth clean make signoff), with the ECO of release 1.1 adding none. The tree's repair found 542 endpoints under 12 ps where it had found 5,429 under 25 ps. The scan links within one leaf now carry no hold buffer (5,305 links, none buffered, against 4,538 buffers on 5,254 links in release 1.1). The links across leaves carry the 43 buffers::

    levels  links with hold hold bufs   a link all bufs mean um    skew ps   check ps
    0        5305         0         0     0.00        1     1.9        0.0        8.4
    1         339        23        24     0.07       26     6.3        0.0       12.4
    2          29         4         5     0.17        8    14.5       -0.1       14.6
    3           6         1         1     0.17        1     5.4       -4.4       14.0
    4           1         0         0     0.00        0    18.5      -19.5        4.7
    5          10         7         9     0.90        9    20.7       -0.4       25.2
    7           4         3         4     1.00        4     5.0        2.2       26.6
    Links across leaves: 389 of 5694; hold buffers on links: 43
    PASS hold buffers in all: 1409, bound 2500
    PASS hold buffers on scan links: 43, bound 1000

``make hold-buffers-fault`` planted a buffer on 1,001 scan links of a copy of the release's final database, and the count failed::

    FAIL hold buffers on scan links: 1044, bound 1000

The restitch along the tree leaves 389 of the 5,694 links across leaves (383 of 5,637 in release 1.1). They cost 43 hold buffers, 13 of them on the 14 links whose flops share a driver only five or more levels up, where the clock term of the hold check is about 25 ps.

The ECO now inserts 107 hold buffers where it inserted one. We measured its loss again at that count, on this release's routed database with its extraction against the final database, on the endpoints whose path the ECO left unchanged (``make hold-loss``, then ``scripts/hold_loss.py --unchanged``)::

    class                   count  median     p95     p99     max     min  changed
    scan, one leaf           5107     0.0     0.0     0.1     2.6    -1.9       18
    scan, across leaves       367     0.0     0.1     0.6     1.6    -1.5        5
    functional               2624     0.0     0.2     0.9     1.5    -2.4       10
    SRAM input                249     1.3     1.4     1.8     3.1     0.9        0
    from an input port        151    -0.4     0.1     0.8     1.7    -1.2      100

Its largest loss is 3.1 ps, against 4.5 ps before, and the 133 endpoints that it changed sign off at +10.0 ps or more, since the worst hold slack of the final database is +9.995 ps at FF. It gave 345 nets to the router, whose detailed routing took 17 to 19 minutes in the two builds (release 1.0's ECO: 14 minutes, 12 threads).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of its clean make signoff (``runs/release_1_1.rst``) and of ``make hold-buffers`` on its final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - hold buffers in all
     - 6,410
     - 1,409
   * - hold buffers on scan links (traced from each SI)
     - 4,909
     - 43
   * - hold buffers that reach scan inputs only, scan and functional pins, SRAM inputs, functional pins only
     - 3,879, 1,036, 135, 1,360
     - 37, 7, 125, 1,240
   * - standard cells
     - 50,450
     - 46,025
   * - spare cells with their tie cells
     - none
     - 627 in 57 groups
   * - cell area (sign-off)
     - 6,376.2 um2
     - 6,069.9 um2
   * - power under the virus at TT
     - 48.399 mW
     - 47.957 mW
   * - clock, internal, switching power
     - 4.446, 10.491, 7.806 mW
     - 4.499, 10.301, 7.554 mW
   * - power of the hold buffers
     - 0.757 mW
     - 0.343 mW
   * - static drop at virus power, VDD and VSS
     - 2.10% (14.7 mV), 2.22% (15.6 mV)
     - 2.20% (15.4 mV), 2.17% (15.2 mV)
   * - setup at SS, func and mbist, shift
     - +29.0 ps, +966.0 ps
     - +53.9 ps, +1001.1 ps
   * - setup at FF, func and mbist, shift
     - +228.7 ps, +1073.0 ps
     - +254.4 ps, +1087.5 ps
   * - hold at SS, every mode
     - +27.8 ps
     - +27.7 ps
   * - hold at FF, every mode
     - +11.2 ps
     - +10.0 ps
   * - clock insertion of ``clk``, mean at SS and FF
     - 268.7 ps, 158.2 ps
     - 257.9 ps, 149.1 ps
   * - wire length, vias
     - 359,686 um, 531,335
     - 343,254 um, 505,915
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 13.5%
     - 15.2%
   * - flow to the final stage, threads
     - 64 minutes for release 1.0, 12 threads
     - 85 minutes, 8 threads

The clock power rose by 0.05 mW with the 57 spare flops (60.9 uW under the virus), and the switching and internal power fell with the hold buffers and the shorter wiring. The drop on VDD rose by 0.7 mV in the channel between banks B2 and B3, where release 1.1's worst cell also lay, and the drop on VSS fell by 0.4 mV. Both stay under the 2.22% goal and the 2.4% limit.

Goals
-----

The release's configuration holds three goals against release 1.1's sign-off figures. Release 1.1's 6,410 hold buffers took 467.3 um2 and drew 0.757 mW under the virus (sign-off's table of instances). At the bound of 2,500 they would take at most 182.3 um2 and 0.295 mW, 285.0 um2 and 0.462 mW less. The 57 spare groups add 69.8 um2, and their 57 flops about 1.07 uW each of clock power, the median of the block's scan flops.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
     - release 1.2
   * - ``cell_area_um2``
     - at most 6,161
     - 6,376.2 - 285.0 + 69.8
     - 6,069.9
   * - ``power_mw``
     - at most 48.2
     - 48.399 - 0.462 + 0.06, and 0.2 mW for a new placement's wiring
     - 47.957
   * - ``ir_drop_pct``
     - at most 2.22
     - release 1.1's figure
     - 2.197

The boundary
------------

``make pin-check`` in the clean run wrote the pin table from the final database and found it equal to ``doc/integration_pins.rst``, release 1.1's table, which gives every signal pin's edge, layer, place and size and the supply pins. ``make bumps-check`` in the flow found the bump list that the grid script writes equal to the sources of ``signoff/dxu.common.toml``, which is unchanged since release 1.1. The die and core figures of sign-off (18,453 and 17,855 um2) are release 1.1's, and sign-off's ``placement`` and ``grid`` checks passed.

The pin check was seen to fail on a copy of release 1.0's placed database with a test pin moved to the north edge (``tests/cases/bad_floorplan.tcl``): the pin table script stops on it.

Timing views
------------

``make check-views VIEWS_THREADS=3`` on the release's views passed: the abstract matches the database (501 pins, 171.720 by 107.460 um, the notch clear), and every one of the eight Liberty views lies within the 5 ps tolerance of flat timing with derates at every port that it is judged on. The largest difference was 2.3 ps, the late clock-to-output of ``iss_ready[1]`` in func at SS. Every input arc lay within 0.05 ps. The check that a view does not serve shows what a top would miss if it used one view for both checks: with the late view alone, hold at the receivers of ``stq_valid`` would read 367.0 ps optimistic at SS in func.

``make check-views-fault`` failed on each of its three planted faults::

    FAIL pin cfg_ack: LEF {M4 171.528 2.640 171.720 2.664}, database {M4 171.528 2.160 171.720 2.184}
    FAIL fil_valid setup: view slack 1044.9 ps, flat 1024.9 ps, differs by 20.0 ps
    FAIL cmp_valid hold: view slack 254.1 ps, flat 233.9 ps, differs by 20.2 ps

DRC of the whole die
--------------------

Sign-off's deck judges 40 of the die's 198 windows, drawn by its seed and weighted by each window's wiring. Release 1.2 is placed and routed anew, so we chose the seeds again on its final database. We ran the drc check for 72 draws (the default, release 1.1's sixteen seeds, and seeds 1 to 25 and 61 to 90), stopped each once its clips were written, and read the windows from the clips with ``scripts/drc_windows.py``. A smallest set found among them, by greedy choice repeated in random order and pruned, is the default draw and fourteen seeds. With them every one of the 168 windows with layout is judged, and the 30 windows of the notch hold none.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 52 22

   * - seed
     - clips with layout
     - notch clips
     - windows that it adds (column/row from the lower left)
     - result
   * - default
     - 40
     - 0
     - 0/3 1/7 2/1 2/3 2/4 2/8 3/2 3/4 3/5 3/7 4/1 4/4 4/5 5/1 5/6 5/9 6/1 6/4 6/9 6/10 7/5 7/6 7/8 7/9 7/10 8/4 8/5 8/7 9/8 10/2 10/8 11/1 11/5 11/9 12/2 12/3 14/1 15/3 16/2 17/4
     - PASS, 70,603 stock markers
   * - 98345
     - 40
     - 0
     - 0/2 0/4 0/9 1/4 1/10 2/6 2/10 4/3 4/6 4/7 4/8 5/2 5/4 5/8 5/10 6/0 7/3 8/2 8/10 9/1 10/0 10/1 10/7 11/2 11/7 12/0 13/1 13/4
     - PASS, 70,601 stock markers
   * - 127941
     - 40
     - 0
     - 0/7 1/1 1/5 2/2 2/7 3/0 3/1 3/6 4/2 4/10 6/3 6/7 7/1 7/2 7/7 8/1 9/3 9/6 10/6 11/6 11/10 13/5 14/4 15/5 16/5 17/3
     - PASS, 65,353 stock markers
   * - 18117
     - 37
     - 3
     - 0/5 1/2 1/3 1/6 1/9 2/9 5/7 6/5 6/8 8/0 8/6 8/8 9/7 10/3 10/9 11/4 14/2 17/2
     - PASS, 65,261 stock markers
   * - 4303
     - 38
     - 2
     - 2/0 4/9 5/5 6/2 11/3 12/5 13/2 13/3 15/1 16/3 16/4
     - PASS, 67,072 stock markers
   * - 143013
     - 40
     - 0
     - 0/0 2/5 4/0 6/6 9/2 9/10 10/10 14/3 16/0 16/1 17/0
     - PASS, 69,383 stock markers
   * - 84
     - 39
     - 1
     - 0/6 3/8 12/4 13/0 15/2
     - PASS, 69,197 stock markers
   * - 13314
     - 37
     - 3
     - 1/0 7/0 8/9 10/5 12/1 14/0
     - PASS, 62,619 stock markers
   * - 86974
     - 36
     - 4
     - 5/0 5/3 7/4 9/5 9/9 11/8 15/0
     - PASS, 63,549 stock markers
   * - 135278
     - 38
     - 2
     - 3/3 10/4 14/5
     - PASS, 64,264 stock markers
   * - 12
     - 40
     - 0
     - 0/1 11/0
     - PASS, 68,757 stock markers
   * - 21548
     - 38
     - 2
     - 0/10 8/3 17/5
     - PASS, 65,420 stock markers
   * - 168340
     - 38
     - 2
     - 0/8 1/8 9/0 17/1
     - PASS, 64,910 stock markers
   * - 73
     - 39
     - 1
     - 9/4 15/4
     - PASS, 68,625 stock markers
   * - 40620
     - 40
     - 0
     - 3/9 3/10
     - PASS, 68,488 stock markers

``make -j1 drc-seeds DRC_THREADS=4`` ran on the earlier build's GDS, which equals the release's once header dates are set aside, alongside the clean run (73 minutes, two runs at a time for part of it). Every run passed, and the target's cover step printed::

    windows with layout judged: 168 of 168, 30 windows lie in the notch

The markers that sign-off leaves unjudged lie in 16 to 18 rules, depending on the draw. ``make drc-seeds`` fails unless the windows judged cover every window outside the notch (``drc_windows.py --cover``). It was seen to fail when given release 1.1's default draw and fourteen of its sixteen seed listings, and named the five windows left out (1/10 2/10 8/10 11/2 15/0).

Followed after the release commit
---------------------------------

- The unit bench of the register port still held release 1.0's counter rule, since the unit benches never ran on release 1.1's patched copy, and CI on the folded RTL failed it. Commit 5f7e425 gives it release 1.1's rule, and with release 1.0's rule patched back in it fails again. No file that the flow or sign-off reads changed.
- The review of release 1.2 (design review, Review of release 1.2) asked for the spares' reach on the final database. ``make floorplan-final`` came with 3073ca6 and joined ``make signoff`` there, and it passed on this release's database (above).
- The layout picture now draws the spare cells as their own group.

Not checked
-----------

- The ECO's loss at the new count was measured on the paths it left unchanged. For the 133 endpoints that it changed we have only their sign-off slack (+10.0 ps or more), not their slack in the ECO's own view after repair.
- The double repair of the review's fourth finding was not counted endpoint by endpoint.
- Flat timing of the block inside a chip, and a top that reads the new views, were not run. The views check times each view alone in a wrapper.
- The notch's 30 windows hold no layout and were not judged by the deck.
- TT timing was not compared between releases.
