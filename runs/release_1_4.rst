Release 1.4
===========

Release 1.4 is ECO 3 on release 1.3 (``runs/eco3.rst``). Its final database is the one that ECO 3's build at d41996c wrote, MD5 ``f92709c8a5921a74ce66c6fb91a5cd51``. This record gives the runs of 2026-12-24 on that database that took the last open item out of its sign-off, at commit cfad385, and the clean make signoff that ended on 2026-12-25.

The bound from cfg_rst_n at the pins
------------------------------------

ECO 3's sign-off was open on one item only. The func and mbist SDCs bound every path from both reset pins by ``set_max_delay 1176``, and with the clear arcs enabled that bound reaches ``cfg_ack`` and ``cfg_rdata[15:0]``, which carry the register port's 4 ns output delay. OpenSTA subtracts the output delay from the bound, so the required time is -2824 ps however fast the path::

    1176.00 1176.00   max_delay
   -4000.00 -2824.00   output external delay
            -2824.00   data required time
            -510.05   data arrival time
            -3334.05   slack (VIOLATED)

The fall that ``cfg_rst_n`` causes is launched by no ``cfg_clk`` edge, so the port's budget has no meaning on it. The bound that the documents need is one core period from the ``cfg_rst_n`` pin to each output pin. A bound that ends at the output buffers' inputs instead would leave the ports' own clocked paths without an endpoint, so we took the 17 paths out of the timer's bound with one exception in each of func and mbist, and hold the bound in a project check:

- ``set_false_path -setup -from [get_ports cfg_rst_n] -fall_to [get_ports {cfg_ack cfg_rdata[*]}]``, with its reason above it. In a session with it, no path from ``cfg_rst_n`` to ``cfg_ack`` is found, and the clocked path from the synchronizer's flop to ``cfg_rdata[3]`` is still timed against its budget (+5660.6 ps). No rising path from ``cfg_rst_n`` reaches those ports, even unconstrained.
- ``scripts/reset_order.tcl`` removes that exception with ``unset_path_exceptions`` in its own session, and fails any of the 17 falls above the period of ``clk``, besides the order check that it made before. An exception that it did not remove would leave it no path, which it reports as a failure.

``make reset-order ECO=eco3`` at cfad385::

    func  slow  cfg_ack           510.0 ps
    func slow: the latest fall, 510.0 ps, leaves 666.0 ps of the bound of 1176.0 ps
    func slow: cfg_ack falls 51.2 ps after cfg_rdata[0], the latest read-data bit
    func  fast  cfg_ack           250.9 ps
    func fast: the latest fall, 250.9 ps, leaves 925.1 ps of the bound of 1176.0 ps
    func fast: cfg_ack falls 25.9 ps after cfg_rdata[0], the latest read-data bit

and the same in mbist, each session ending in ``RESET ORDER CHECK PASSED``. ``make reset-order-fault ECO=eco3`` puts 24 delay cells ahead of ``cfg_ack``'s output buffer in a copy of the database, and the check fails on it::

    FAIL cfg_ack falls 3160.2 ps after cfg_rst_n, above the bound of 1176.0 ps
    RESET ORDER CHECK FAILED: 1 faults

Sign-off
--------

``signoff run signoff/dxu_eco3.toml --record -j 4`` on the final database, with the constraints and ``signoff/pending`` of cfad385, the locked limits compared, took 72 minutes beside other runs::

    PASS  slack        66 of 66 items passed, 1542 s
    PASS  exceptions   3 of 3 items passed, 2429 s
    PASS  constrained  26 of 26 items passed, 2429 s
    PASS  sdc          33 of 33 items passed, 2431 s
    PASS  drc          3 of 3 items passed, 2500 s
    PASS  faults       2 of 2 items passed, 1683 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dxu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed as well (frozen, lvs, ir, gatesim, equiv, bench, mutants among them). Worst setup is +68.4 ps at SS (``rst_n`` to ``iss_ready[1]``) and worst hold +8.6 ps at FF in shift, as in ECO 3's run. The record counts 19 exceptions over 2,511 endpoints, against 17 over 2,477 before: the new exception once in each of the two modes, each over the 17 ports.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 3's run (d41996c)
     - this run (cfad385)
   * - verdict
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF PASS, 30 passed
   * - output setup, func and mbist
     - 17 of 194 endpoints miss, -3334.0 ps
     - every endpoint meets
   * - setup slack (record)
     - -3.334 ns
     - +0.068 ns
   * - exceptions, excepted endpoints
     - 17, 2,477
     - 19, 2,511
   * - rows in ``signoff/pending``
     - 8
     - 6, none for ``dxu_eco3``

Releases 1.2 and 1.3 under these constraints
--------------------------------------------

``signoff run --only slack`` on ``dxu`` and ``dxu_eco2`` with the same constraints. The ``cfg_rst_n`` misses are gone from both, and what is left is what ECO 3 mends::

    OPEN  slack        61 of 66 items passed, 946 s
          fail output_setup/func/SS: -0.093118 ns (at least 0), rst_n to iss_ready[1]; 5 of 194 endpoints miss
          fail hold/shift/SS: -0.14749 ns (at least 0), u_cfg_port.access_req$_SDFFE_PN0P_/QN to u_regs.u_req_sync.meta$_SDFF_PN0_/D; 12 of 17977 endpoints miss
          fail hold/shift/TT: -0.11516 ns
          fail hold/shift/FF: -0.10088 ns
          fail output_setup/mbist/SS: -0.093118 ns

The five outputs are ``iss_ready[1]`` (-93.1 ps), ``iss_ready[0]`` (-90.9), ``stq_valid`` (-86.4), ``cmp_valid`` (-53.0) and ``fil_ready`` (-3.1) in release 1.2. Release 1.3 misses the same five, ``iss_ready[1]`` by 93.2 ps, and the crossing's hold by 148.6, 116.2 and 101.8 ps at SS, TT and FF. The rows of ``signoff/pending`` for both now name only these items, output setup at SS alone and hold in shift at every corner. No other check of theirs was run again in these runs, and the clean make signoff below ran them all.

The release run
---------------

``signoff run signoff/dxu_eco3.toml --release -j 4`` on the same database, in the same tree with the record written above, took 81 minutes beside other runs::

    PASS  faults       2 of 2 items passed, 1889 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dxu_eco3: 31 passed; not applicable: antenna, rebuilt, levels

DRC of the whole die
--------------------

ECO 3's record stopped ``make drc-seeds ECO=eco3`` after 9 of its 15 draws. The other six (seeds 135278, 12, 21548, 168340, 73 and 40620) ran here, two at a time on 4 threads, each in 14 to 17 minutes, and each passed (``PASS  drc  3 of 3 items passed``). The cover step over all fifteen::

    windows with layout judged: 166 of 168, 30 windows lie in the notch
    not judged: 8/0 15/5

The same fifteen draws judged every window on release 1.3's GDS, so ECO 3's wiring has moved the draw's weights. To find a seed for the two windows we started the drc check for seeds 1 to 49, stopped each once its 40 clips were written (about two minutes each), and read the windows from the clips with ``scripts/drc_windows.py``, as for release 1.2's seeds. None of the 49 drew 8/0 or 15/5. Window 8/0 lies on the south edge at x = 76.3 to 85.9 um, and 15/5 reaches into the notch at its southern edge, so both hold little wiring. They stay unjudged on release 1.4's GDS, and ``make drc-seeds ECO=eco3`` fails on them.

Views and hand-off
------------------

``make -j 4 NUM_CORES=2 ECO=eco3 views`` at cfad385 stopped in both func sessions::

    Error: views.tcl, 65 no flat max path from cfg_rst_n to cfg_ack (fall)

The func views carry the fall arc from ``cfg_rst_n`` to ``cfg_ack`` and fill it from flat timing, and the new exception had removed that path from the session. At 805ba39 ``flow/views.tcl`` removes the exception after reading the SDC, as ``make reset-order`` does. ``make ECO=eco3 check-views`` then passed: the abstract matches the database, and every Liberty view of func and shift at both corners lies within 5 ps of flat timing on every port check it times (func at SS: output setup within 2.3 ps on ``iss_ready[1]``). ``make handoff ECO=eco3`` at 0275e51, with the tree clean, wrote the 24 files of release 1.4's hand-off.

The clean make signoff
----------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in two parts in one build folder, which was empty when it began, in a folder where the locked limits are compared. The flow redoes a stage only when the content of what it reads has changed, so the second part took up where the first had stopped.

- Part one started at 22:54 on 2026-12-24 in a fresh clone of cfad385. Release 1.2's flow took 2 hours 48 minutes to its final database. Its views would have stopped as above, so the clone was brought to 805ba39 at 01:21, before the run reached them. That commit changes ``flow/views.tcl`` alone among the files that the run reads, and no stage before the views reads it. The views, the sign-off at ``dxu`` (32 minutes) and release 1.2's project checks ran at 805ba39. The part was stopped at 02:39, in ECO 2's synthesis.
- Part two started at 03:19 on 2026-12-25 in a fresh clone of a5cfce3 on the same build folder. From 805ba39 to a5cfce3 only ``README.md``, ``doc/integration.rst``, ``runs/index.rst`` and ``runs/release_1_4.rst`` change, and the run reads none of them. It ran what was left of the signoff target, ``make ECO=eco2 signoff-eco`` and then ``make ECO=eco3 signoff-eco``, with the same settings. ECO 2's synthesis ran again from its start, and every later stage ran for the first time in this folder. ECO 2 took 2 hours 14 minutes and ECO 3 2 hours 2 minutes, and the part ended at 07:35 with status 0.

Each final database is byte for byte the one released::

    9a37d54f3af9a898116fd2a045e397f3  build/flow/6_final.odb        (release 1.2)
    43f86eedb11d744c20181c9fd0f56605  build/eco2/flow/6_final.odb   (release 1.3)
    f92709c8a5921a74ce66c6fb91a5cd51  build/eco3/flow/6_final.odb   (release 1.4)

so the views checked and the hand-off written above stand for this run's database. The verdicts::

    SIGNOFF OPEN dxu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN dxu_eco2 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, record
    PASS  slack        66 of 66 items passed, 284 s
    PASS  faults       2 of 2 items passed, 1045 s
    SIGNOFF PASS dxu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

At ``dxu`` and ``dxu_eco2`` slack is open on the five items of ``signoff/pending`` for each and on nothing else, with the figures found before (release 1.2: ``iss_ready[1]`` -93.1 ps at SS, the crossing's hold in shift -147.5, -115.2 and -100.9 ps at SS, TT and FF; release 1.3: -93.2, -148.6, -116.2 and -101.8 ps). Every other check passed at both. At ``dxu_eco3`` worst setup is +68.4 ps at SS and worst hold +8.6 ps at FF in shift, as in the runs above.

The project checks passed on all three databases, ``make reset-order`` on release 1.4's among them. Release 1.4's lines::

    SCAN SHIFT PASS: 8 chains shift
    XCHECK PASS: no control output unknown in 400 cycles after reset
    SLVT PASS: 15.1% of 46140 standard cells, limit 28%
    CLOCK SKEW CHECK PASSED
    VDD: worst 15.38 mV (2.20% of 0.7 V) at FILLER_128_2881 (156.71, 35.91) um, 0 of 3256 bins over 16.8 mV
    VSS: worst 15.20 mV (2.17% of 0.7 V) at _62968_ (92.53, 102.60) um, 0 of 3256 bins over 16.8 mV
    PASS hold buffers in all: 1519, bound 2500
    PASS hold buffers on scan links: 43, bound 1000
    pin table of build/eco3/flow/6_final.odb equals doc/integration_pins.rst
    FLOORPLAN CHECK PASSED
    func slow: the latest fall, 510.0 ps, leaves 666.0 ps of the bound of 1176.0 ps
    func slow: cfg_ack falls 51.2 ps after cfg_rdata[0], the latest read-data bit
    RESET ORDER CHECK PASSED

The mbist sessions of ``make reset-order`` gave the same figures, and both modes gave 250.9 and 25.9 ps at FF. Releases 1.2 and 1.3 passed the same checks but ``make reset-order``, which runs on release 1.4 alone, with SLVT at 15.2% of 46,025 cells and 1,409 hold buffers, 43 of them on scan links. Bank B1's SRAM clock lies 24.6 ps before the registers' mean at SS in releases 1.2 and 1.4 and 23.9 ps in release 1.3, against the check's 25 ps.

``--record`` left the ``dxu_eco3`` rows of ``runs/signoff.csv`` as they were. It rewrote four rows of ``dxu_eco2`` (setup -0.093188 and hold -0.148639 ns, 19 exceptions over 2,415 endpoints, from +0.052031, +0.009995, 15 and 198 under release 1.3's constraints). The rows that part one wrote for ``dxu`` were in its clone, which was removed before part two. We wrote the same four rows from that run's ``report.json``, in the format of the rows that ``--record`` writes: setup -0.093118 and hold -0.147492 ns, 19 exceptions over 2,411 endpoints.

Not run
-------

- Windows 8/0 and 15/5 of release 1.4's GDS are not judged by sign-off's DRC (above).
- ``make check-views`` and ``make handoff`` were not run again, because the run's final database of ECO 3 is the one they ran on.
