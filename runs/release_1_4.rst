Release 1.4
===========

Release 1.4 is ECO 3 on release 1.3 (``runs/eco3.rst``). Its final database is the one that ECO 3's build at d41996c wrote, MD5 ``f92709c8a5921a74ce66c6fb91a5cd51``. This record gives the runs of 2026-12-24 on that database that took the last open item out of its sign-off, at commit cfad385.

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

The five outputs are ``iss_ready[1]`` (-93.1 ps), ``iss_ready[0]`` (-90.9), ``stq_valid`` (-86.4), ``cmp_valid`` (-53.0) and ``fil_ready`` (-3.1) in release 1.2. Release 1.3 misses the same five, ``iss_ready[1]`` by 93.2 ps, and the crossing's hold by 148.6, 116.2 and 101.8 ps at SS, TT and FF. The rows of ``signoff/pending`` for both now name only these items, output setup at SS alone and hold in shift at every corner. No other check of theirs was run again.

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

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at 22:54 on a fresh clone of cfad385 with an empty build folder, in a folder where the locked limits are compared. Release 1.2's flow took 2 hours 48 minutes to its final database, which is byte for byte the release's::

    9a37d54f3af9a898116fd2a045e397f3  build/flow/6_final.odb

Its views would have stopped as above, so the clone was brought to 805ba39 at 01:21, before the run reached them. That commit changes ``flow/views.tcl`` alone among the files that the run reads, and no stage before the views reads it. The eight views were written at 805ba39's code. Sign-off at ``dxu`` then ran, and by 02:29 its slack was open on the five items that ``signoff/pending`` lists for release 1.2 and 25 other checks had passed. The run's later parts, the project checks of release 1.2 and the build and sign-off of ECO 2 and ECO 3, had not run when this record was made. From its stage times so far we estimate the whole run at about eight hours on this machine.

Not run
-------

- The clean ``make signoff`` did not finish (above), so release 1.4 is not signed off by the project's rule.
- Windows 8/0 and 15/5 of release 1.4's GDS are not judged by sign-off's DRC.
- The project checks other than ``make reset-order`` were not run again on this database. They passed on it in ECO 3's run, and the change of this record reaches none of them.
