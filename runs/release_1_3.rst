Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2, the ignored-start flag ``MBIST_CTRL[3]`` made in metal only on release 1.2's spare cells (``runs/eco2.rst``). This record gives the runs of 2026-12-23 that signed it off, at commit 9c9e96d, and the earlier runs towards it.

The clean make signoff
----------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of 9c9e96d with an empty build folder, in a folder where the locked limits are compared, from 13:33. It built release 1.2 from the RTL, and its final database is byte for byte release 1.2's::

    9a37d54f3af9a898116fd2a045e397f3  build/flow/6_final.odb

Its sign-off at ``dxu``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    10 of 10 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 97 s
    PASS  macros       7 of 7 items passed, 196 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 249 s
    PASS  slack        66 of 66 items passed, 250 s
    PASS  corners      14 of 14 items passed, 250 s
    PASS  bench        16 of 16 items passed, 317 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  rtl          6 of 6 items passed, 439 s
    PASS  constrained  26 of 26 items passed, 444 s
    PASS  clocks       24 of 24 items passed, 444 s
    PASS  exceptions   3 of 3 items passed, 444 s
    PASS  sdc          33 of 33 items passed, 445 s
    PASS  drc          3 of 3 items passed, 457 s
    PASS  power        4 of 4 items passed, 478 s
    PASS  gatesim      24 of 24 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  ir           2 of 2 items passed, 538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 46 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=40520 ... cell_area_um2=6069.9 wire_length_um=3.4325e+05 power_mw=47.957 period_ns=1.176 setup_slack_ns=0.053916 hold_slack_ns=0.009995 ...
    SIGNOFF PASS dxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``--record`` left the ``dxu`` rows of ``runs/signoff.csv`` as they were. The project checks on release 1.2's final database then passed: ``SCAN SHIFT PASS: 8 chains shift``, ``XCHECK PASS``, ``SLVT PASS: 15.2% of 46025 standard cells``, ``CLOCK SKEW CHECK PASSED`` (bank B1's ``rclk`` 24.6 ps before the registers' mean at SS), VDD 15.38 mV (2.20%) and VSS 15.20 mV (2.17%) in ``make ir-maps``, 1,409 hold buffers and 43 on scan links, the pin table equal to ``doc/integration_pins.rst``, and ``FLOORPLAN CHECK PASSED``.

In its ECO part's second round of the held routing the kernel stopped the router's check for lack of memory, at 15:02, since ``signoff run signoff/dxu.toml --release`` (below) had been started beside it, and the run ended with status 2 there. The check takes about 45 GB on its own (``runs/eco2.rst``). Once the ``--release`` run had ended, the ECO part ran again in the same clone and build folder, alone: ``make ECO=eco2 signoff-eco NUM_CORES=8 SIGNOFF_FLAGS=--record``, the command that ``make signoff`` runs for each ECO, from 15:13. Its stages up to the patched synthesis were up to date, and the ECO stage ran again from release 1.2's final database:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  crossings    10 of 10 items passed, 132 s
    PASS  frozen       12 of 12 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 155 s
    PASS  slack        66 of 66 items passed, 157 s
    PASS  corners      14 of 14 items passed, 159 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  macros       7 of 7 items passed, 247 s
    PASS  bench        16 of 16 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  constrained  26 of 26 items passed, 414 s
    PASS  clocks       24 of 24 items passed, 414 s
    PASS  exceptions   3 of 3 items passed, 414 s
    PASS  power        4 of 4 items passed, 415 s
    PASS  sdc          33 of 33 items passed, 416 s
    PASS  rtl          6 of 6 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 555 s
    PASS  ir           2 of 2 items passed, 555 s
    PASS  equiv        6 of 6 items passed, 572 s
    PASS  drc          3 of 3 items passed, 575 s
    PASS  routing      6 of 6 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       8 of 8 items passed, 746 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=40539 ... cell_area_um2=6069.9 wire_length_um=3.4345e+05 power_mw=47.958 period_ns=1.176 setup_slack_ns=0.052031 hold_slack_ns=0.009995 ...
    SIGNOFF PASS dxu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``--record`` wrote the 19 ``dxu_eco2`` rows of ``runs/signoff.csv``. The held routing took four rounds, as in ``runs/eco2.rst``, and the ECO's database has MD5 43f86eedb11d744c20181c9fd0f56605, equal to the one that ``runs/eco2.rst`` reads. The run ended at 16:12 with status 0, and the project checks on release 1.3's database passed: ``SCAN SHIFT PASS: 8 chains shift`` on the ECO's netlist, ``XCHECK PASS`` on the patched RTL, ``SLVT PASS: 15.2% of 46025 standard cells``, ``CLOCK SKEW CHECK PASSED`` (bank B1's ``rclk`` 23.9 ps before the registers' mean at SS), VDD 15.38 mV (2.20%) and VSS 15.20 mV (2.17%) in ``make ir-maps``, 1,409 hold buffers and 43 on scan links, the pin table equal to ``doc/integration_pins.rst``, and ``FLOORPLAN CHECK PASSED`` with the 12 used spares (``SPARES_USED``); after them the farthest register from a spare of each kind left is 31.0 um (buffer), as ``doc/integration_spares.rst`` lists.

``signoff/pending`` was empty in both parts.

The release runs
----------------

In the same clone, ``signoff run signoff/dxu.toml --release -j 6 --out build/signoff/release_dxu`` took 12 minutes::

    PASS  faults       1 of 1 items passed, 47 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dxu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Then, alone, ``signoff run signoff/dxu_eco2.toml --release -j 8 --out build/signoff/release_eco2`` took 22 minutes::

    PASS  faults       8 of 8 items passed, 746 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dxu_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Records and hand-off
--------------------

The following ran on a build of 9c9e96d in the working tree, whose release database (MD5 9a37d54f...) and ECO database (MD5 43f86eedb11d744c20181c9fd0f56605) equal the clean run's:

- ``make -j 3 ECO=eco2 drc-seeds DRC_THREADS=2``: sign-off's drc on release 1.3's GDS for the default draw and the fourteen further seeds passed in each, and ``windows with layout judged: 168 of 168, 30 windows lie in the notch``. Seed 98345, which found a corner-to-corner marker on the earlier held routings, passed.
- ``make ECO=eco2 eco-held-faults``: the three planted faults of the held routing, as in ``runs/checks_seen_failing.rst``.
- ``make ECO=eco2 eco-layers``, ``eco-timing`` and ``clock-skew``: the figures of ``runs/eco2.rst``.
- ``make ECO=eco2 spare-table``: ``doc/integration_spares.rst`` came out unchanged, since the mapping and the used spares are the same.
- ``make ECO=eco2 picture``: ``runs/routed.png`` drawn again from release 1.3's database.

In the clean run's clone, after the ECO part: ``make ECO=eco2 check-views`` passed on release 1.3's views (``VIEWS CHECK PASSED`` for the layout abstract and each of the eight Liberty views), ``make ECO=eco2 virus`` wrote the virus activity of the patched RTL, and ``make ECO=eco2 handoff`` collected the hand-off, with its manifest naming the records' commit and a clean tree: 24 files, ``commit 3c88fbef277a2ba44c17716422a5fd2336de1b8a``, ``tree clean``. The clone had taken that commit, which adds only records and notes to 9c9e96d, before the hand-off, and no stage ran again.

CI
--

``.ci/run`` of 3c88fbe, from a fresh clone with an empty HOME (``env -i``) and nothing else running on the machine, passed 7 of 7 in 639 s (10.7 minutes). Since b7f0831, ``make ci`` runs the function checks (model, unit benches, four-state check, sign-off's function checks on the RTL and on ECO 2's patched sources) beside the layout checks (the flow through global placement, its checks and ``signoff run --early``), with ``make -j 2``; before, with the two in a row, CI took 27.3 and 28.8 minutes on a loaded machine and 1,730 s in the landing check of 6516fd3. b7f0831 took 8.4 minutes with the clean run of 6516fd3 beside it. Part of the gain is the machine's, not the change's: on the machine of these runs release 1.2's flow to its final database took 59 minutes, against about 110 before, so the two figures are not one comparison. We did not time the serial ``make ci`` on this machine.


Earlier runs towards release 1.3
--------------------------------

- A clean ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of 6516fd3 from an empty build folder, on the same day from 10:12 to 12:07, built release 1.2 to the byte (MD5 9a37d54f...), gave SIGNOFF PASS at ``dxu`` with every project check passing, and SIGNOFF FAIL at ``dxu_eco2`` on routing and drc alone: one corner-to-corner violation on M3 between ``_24558_`` and ``eco2_flag_n_far`` at (135.35, 17.45), the held routing that released nine neighbours by name. Every project check passed on that ECO database too. Its ``dxu_eco2`` rows of ``runs/signoff.csv`` were not kept.
- A clean ``make signoff`` of 016a539, earlier on 2026-12-23 from 05:06 to 08:37, built release 1.2 to the byte and gave SIGNOFF PASS at ``dxu``; its ECO part, at 3c4c6e2 with two neighbours released, gave SIGNOFF FAIL at ``dxu_eco2`` on routing alone (seven corner-to-corner violations), with every project check passing. ``runs/eco2.rst`` lists those held routings.
