Release 1.3 (not signed off)
============================

Release 1.3 is release 1.2 with ECO 2, the ignored-start flag ``MBIST_CTRL[3]`` made in metal only on release 1.2's spare cells (``runs/eco2.rst``). It is not signed off. This record gives the runs that were made towards it on 2026-12-23, what each showed and what is left.

The clean make signoff, release part
------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of 016a539 with an empty build folder, in a folder where the locked limits are compared, from 05:06 to 08:37. The machine ran the ECO trials below beside it, so its stages took about twice as long as release 1.2's clean run. It built release 1.2 from the RTL, and its final database is byte for byte release 1.2's::

    9a37d54f3af9a898116fd2a045e397f3  build/flow/6_final.odb

Its sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  crossings    10 of 10 items passed, 405 s
    PASS  electrical   19 of 19 items passed, 676 s
    PASS  parasitics   3 of 3 items passed, 679 s
    PASS  slack        66 of 66 items passed, 684 s
    PASS  corners      14 of 14 items passed, 684 s
    PASS  bench        16 of 16 items passed, 1078 s
    PASS  macros       7 of 7 items passed, 1182 s
    PASS  routing      6 of 6 items passed, 1457 s
    PASS  rtl          6 of 6 items passed, 1500 s
    PASS  coverage     3 of 3 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  gatesim      24 of 24 items passed, 1567 s
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  power        4 of 4 items passed, 1591 s
    PASS  clocks       24 of 24 items passed, 1645 s
    PASS  constrained  26 of 26 items passed, 1645 s
    PASS  exceptions   3 of 3 items passed, 1645 s
    PASS  sdc          33 of 33 items passed, 1647 s
    PASS  ir           2 of 2 items passed, 1724 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 123 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=40520 ... cell_area_um2=6069.9 wire_length_um=3.4325e+05 power_mw=47.957 period_ns=1.176 setup_slack_ns=0.053916 hold_slack_ns=0.009995 ...
    SIGNOFF PASS dxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``--record`` wrote the ``dxu`` rows of ``runs/signoff.csv`` with the same figures as release 1.2's, so the file did not change. The project checks on the final database then passed: ``SCAN SHIFT PASS: 8 chains shift``, ``XCHECK PASS``, ``SLVT PASS: 15.2% of 46025 standard cells``, ``CLOCK SKEW CHECK PASSED`` (bank B1's ``rclk`` 24.6 ps before the registers' mean at SS), VDD 15.38 mV (2.20%) and VSS 15.20 mV (2.17%) in ``make ir-maps``, 1,409 hold buffers and 43 on scan links, the pin table equal to ``doc/integration_pins.rst``, and ``FLOORPLAN CHECK PASSED``.

While the release part ran, sign-off's drc on the ECO database of 016a539's held routing found corner-to-corner spacing markers (``runs/eco2.rst``, Masks and routing), so the ECO part of that commit could only fail. The run was stopped as its ECO part began, at 08:37, and no ``--release`` run was made.

The ECO part
------------

The ECO part ran in a work tree at 3c4c6e2, on release 1.2's final database of the same MD5, rebuilt from an empty build folder on 8 threads in the previous record: ``make ECO=eco2 signoff-eco NUM_CORES=8 SIGNOFF_FLAGS=--record``, the ECO part of ``make signoff``. It used the third held routing, in which ``_24689_`` and ``_24291_`` are released (ECO database MD5 d9a04308c6d36483bdba2505bd43af40)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  frozen       12 of 12 items passed, 215 s
    PASS  macros       7 of 7 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 283 s
    PASS  electrical   19 of 19 items passed, 284 s
    PASS  corners      14 of 14 items passed, 287 s
    PASS  slack        66 of 66 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  crossings    10 of 10 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 760 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  exceptions   3 of 3 items passed, 925 s
    PASS  constrained  26 of 26 items passed, 926 s
    PASS  clocks       24 of 24 items passed, 926 s
    PASS  sdc          33 of 33 items passed, 927 s
    PASS  bench        16 of 16 items passed, 1027 s
    PASS  power        4 of 4 items passed, 1037 s
    PASS  rtl          6 of 6 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1205 s
    PASS  mutants      2 of 2 items passed, 1223 s
    FAIL  routing      5 of 8 items passed, 1288 s
            fail rules/Corner_Spacing/M2: 2 ...: _00136_ and _29855_ at 168.005 17.919 um, _02405_ and _29087_ at 96.386 17.991 um
            fail rules/Corner_Spacing/M3: 3 ...: _00139_ and _29290_ at 162.423 11.406 um, _37090_ and net8651 at 117.099 19.338 um, _37213_ and eco2_flag_n_far at 100.071 17.759 um
            fail rules/Corner_Spacing/M5: 2 ...: _23627_ and net8651 at 123.540 19.571 um, _23694_ and net8651 at 127.908 19.573 um
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1744 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=40539 ... cell_area_um2=6069.9 wire_length_um=3.4345e+05 power_mw=47.957 period_ns=1.176 setup_slack_ns=0.054053 hold_slack_ns=0.009995 ...
    SIGNOFF FAIL dxu_eco2 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, record

Every failure is a corner-to-corner spacing violation between a net that the ECO routed and a neighbour that the scratch session held, the kind that the router does not judge against held special wiring (``runs/eco2.rst``). The default draw of sign-off's drc passed, and seed 98345 finds the M3 violation at (100.07, 17.76). Since the run failed, its ``dxu_eco2`` rows of ``runs/signoff.csv`` were not kept. The project checks on the same database all passed: eight chains shift, ``XCHECK PASS`` on the patched RTL, SLVT 15.2%, ``CLOCK SKEW CHECK PASSED`` with bank B1 at 24.6 ps, VDD 2.20% and VSS 2.17%, 1,409 and 43 hold buffers, the pin table equal, and ``FLOORPLAN CHECK PASSED`` with the 12 used spares.

Releasing the named neighbours
------------------------------

Sign-off's routing check, the router's own check on the whole database, names both nets of each violation, so the neighbours that it names can be released and the check run again with ``signoff run signoff/dxu_eco2.toml --only routing``:

.. list-table::
   :header-rows: 1

   * - released neighbours
     - commit
     - routing check
   * - ``_24689_``, ``_24291_``
     - 3c4c6e2
     - 7 corner-to-corner violations (above)
   * - and the seven named above
     - 3c41990
     - 1, ``_24558_`` and ``eco2_flag_n_far`` on M3 at (135.351, 17.454)
   * - and ``_24558_``
     - e9998ad
     - 4, ``_24450_`` and ``eco2_flag_n_far`` on M2 (corner-to-corner) at (136.649, 17.109), and ``_23238_`` and ``eco2_flag_n_far`` three times on M4 (end-of-line keep-out) at (126.147, 17.328 to 17.352)

Each round moved the long net ``eco2_flag_n_far`` beside other held nets, so releasing the nets that the check names one round at a time does not converge quickly. The flow keeps the nine of the second round, whose database left one violation (3c41990, ``ECO_RELEASED_NETS``). Releasing ``_24558_`` as well left four, so it stays held. With ten released the clock check still passed, bank B1's ``rclk`` 23.9 ps before the registers' mean at SS, and setup at SS read +52.0 ps, hold at FF +10.0 ps. 3c41990's database, built again on 8 threads (ECO database MD5 f2b558725faa7f314776c5aef8cb4d4c), gave the same single violation at the same place. On it ``make ECO=eco2 eco-layers`` lists 34 nets, the script's 29 and five of the nine released, with no shape on M7 or above, setup at SS reads +52.3 ps, hold at FF +10.0 ps, and ``make ECO=eco2 clock-skew`` passes with bank B1's ``rclk`` 23.9 ps before the registers' mean at SS.

Open
----

- A held routing that leaves no violation at sign-off's routing check. The next attempt should release at once every held signal net that lies within a few tracks of the change's first routes, not the check's named nets one round at a time, and keep ``eco2_flag_n_far`` off the crowded M2 to M4 rows where it can.
- The whole sign-off of ECO 2 on that database, its ``--record`` rows, and the two ``--release`` runs.
- A clean ``make signoff`` of the commit that carries the final held routing. This record's release part and ECO part ran at two commits; the release's final database was the same in both.
- ``make ECO=eco2 drc-seeds`` on the final ECO database. On the third held routing's database the default draw and seeds 127941, 18117 and 4303 passed and seed 98345 failed (M3 at (100.07, 17.76)); the other ten seeds were stopped unfinished when that database was superseded.
- ``make ECO=eco2 views``, ``check-views`` and ``handoff`` on the final ECO database.
