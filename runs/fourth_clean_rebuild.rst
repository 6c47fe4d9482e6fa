Fourth clean make signoff
=========================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 84deb7e with an empty build folder, from 14:01 to 15:31 on 12 threads. It is the first run with the restitch that cuts each chain at the pin nearest ``scan_out`` whose net carries other loads, the scan enable nets named apart from their buffers, the clock leaf buffers moved to their registers, the global-route adjustments of 0.25 on M4 and 0.1 on M5 to M7, and the ECO's cut of long routes (see Bank row crossings and clock leaf taps). An earlier start of the same commit on another machine was cut off with that machine during the ECO's detailed route. Up to there its logs gave the same figures as this run, stage by stage.

Every check of the sign-off passed. The run still ended in SIGNOFF FAIL, because ``signoff/pending`` held the seven rows of the third run, and the sign-off fails a row under which nothing fails any more. The rows were removed and this run's figures recorded in ``runs/signoff.csv`` (8331e38).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 40,505 cells
   * - floorplan
     - the frozen outline, 171.720 by 107.460 um; cells and macros 52.9% of the L-shaped core
   * - placement
     - scan enable tree of 72 leaf and 9 region buffers
   * - clock tree
     - 23 leaf buffers moved to their registers (up to 36.3 um), 6 leaf splits; chains 0 to 6 restitched, 5,597 flops; 6,315 hold buffers; after repair setup +16.5 ps at SS, hold +23.0 ps at FF
   * - global route
     - no overflow after 10 extra iterations, 440,696 um; before repair setup -12.9 ps at SS and hold +8.4 ps at FF, after repair +5.0 ps and +15.3 ps, 94 hold buffers
   * - detailed route
     - 8,527, 1,539, 1,033, 10, 1, 1, 0 markers, 27 minutes
   * - ECO
     - on the extracted routed database setup -0.3 ps at SS and hold +5.8 ps at FF; 56 slew misses took 73 buffers and 16 resizes, no net was over the long-route bar, one hold endpoint took one buffer, no setup violation; 50 cut wires and 214 nets in all routed again in one session, 1,273, 129, 77, 1, 1, 0 markers, no DRT-1231; 19 minutes
   * - final
     - 358,670 um of wire, no signal above M7; the flow's own timing read +30.9 ps setup at SS and +11.2 ps hold at FF in func and mbist, as sign-off did

Sign-off
--------

From ``signoff run signoff/dxu.toml --record`` (the line of every check but the lock's, with the notes of the ones named in the text)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 68 s
    FAIL  equiv        6 of 7 items passed, 125 s
            fail pending/registers: nothing fails under the pending row dxu:equiv:registers: remove the row
    PASS  parasitics   3 of 3 items passed, 133 s
    FAIL  electrical   19 of 20 items passed, 135 s
            fail pending/slew/*: nothing fails under the pending row dxu:electrical:slew/*: remove the row
    PASS  slack        66 of 66 items passed, 141 s
    PASS  corners      14 of 14 items passed, 146 s
    PASS  macros       7 of 7 items passed, 147 s
    PASS  crossings    10 of 10 items passed, 170 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  constrained  26 of 26 items passed, 402 s
    PASS  exceptions   3 of 3 items passed, 402 s
    FAIL  clocks       24 of 25 items passed, 402 s
            fail pending/slew/*: nothing fails under the pending row dxu:clocks:slew/*: remove the row
    PASS  sdc          33 of 33 items passed, 403 s
    FAIL  power        4 of 5 items passed, 515 s
            fail pending/*: nothing fails under the pending row dxu:power:*: remove the row
    PASS  routing      6 of 6 items passed, 515 s
    FAIL  gatesim      24 of 25 items passed, 519 s
            fail pending/*: nothing fails under the pending row dxu:gatesim:*: remove the row
    FAIL  rtl          6 of 7 items passed, 536 s
            fail pending/*: nothing fails under the pending row dxu:rtl:*: remove the row
    PASS  drc          3 of 3 items passed, 541 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 71540 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 543 s
    FAIL  ir           2 of 3 items passed, 591 s
            fail pending/*: nothing fails under the pending row dxu:ir:*: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dxu (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each FAIL line above is its check's pending row and nothing else: every other item of those checks passed. The clone sat where no locked limits could be found beside it, so the lock was not compared in this run.

From the same report (``report.json``), the items that the third run failed::

    slew/func/SS       0 pins over; worst _55759_/A 0.2708 ns (at most 0.32)
    slew/func/TT       25.837 ps (at most 60), u_execute.seq_sum1[107]$_DFF_P_/CLK; 0 of 5649 pins over
    drop/VDD           2.0973 % (at most 2.4), 14.7 mV at _71348_ (156.438, 35.91)
    drop/VSS           2.2223 % (at most 2.4), 15.6 mV at load_slew8805 (92.502, 104.22)
    total              48.39 mW on the run test=virus, mode func, corner TT
    setup/func/SS      0.030887 ns (at least 0), u_select.rd_off2[0]$_DFFE_PP_/QN to u_buffer_b.field[114]$_SDFFCE_PN0P_/D
    hold/func/FF       0.01121 ns (at least 0), u_execute.add_tag[1]$_DFF_P_/QN to u_execute.div_tag[1]$_DFF_P_/D

The first of the two slew items is the signal check (``electrical``), the second the clock check (``clocks``). Both repeat in shift and mbist.

Timing in every mode and corner
-------------------------------

From the sign-off slack check on the extracted final database, ps, worst endpoint (register and input paths, then output ports):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - output setup
     - hold
     - output hold
   * - func, mbist
     - SS
     - +30.9
     - +37.5
     - +27.8
     - +93.8
   * - func, mbist
     - TT
     - +281.6
     - +159.6
     - +22.2
     - +62.3
   * - func, mbist
     - FF
     - +368.6
     - +229.9
     - +11.2
     - +43.2
   * - shift
     - SS
     - +970.3
     - +1,300.7
     - +27.8
     - +93.8
   * - shift
     - TT
     - +1,038.0
     - +1,495.4
     - +22.2
     - +62.3
   * - shift
     - FF
     - +1,075.0
     - +1,603.3
     - +11.2
     - +43.2

The func and mbist modes read the same at every corner. Recovery and removal of the resets are met with at least +26.6 ps (removal at FF in shift). Port skew of ``clk`` is at most 22.5 ps against 58.8 in func and mbist, and the clock skew figure is 39.8 ps.

Against the third run
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third clean make signoff
     - this run
   * - verdict, apart from pending rows
     - 7 checks failed
     - every check passed
   * - setup at SS, func and mbist
     - +37.9 ps
     - +30.9 ps
   * - hold at FF, every mode
     - +11.5 ps
     - +11.2 ps
   * - signal slew, worst pin
     - 0.4865 ns at SS (scan enable net ``net8929``), 11 pins over
     - 0.2708 ns at SS, none over
   * - clock slew, worst pin at TT
     - 116.8 ps, 28 pins over
     - 25.8 ps, none over
   * - registers that differ from the synthesized netlist
     - 13 of 5,649
     - none
   * - virus power at TT
     - not measured (the final netlist failed the workload)
     - 48.39 mW, 30.46 mW of it in the ten macros
   * - IR drop at virus power
     - not judged
     - VDD 2.10%, VSS 2.22% (limit 2.4%)
   * - placed standard cells, SLVT share
     - 50,712, 13.4%
     - 50,384, 13.5%
   * - cell area (with macros), over the L-shaped core
     - 6,406.1 um2 (8,746.9), 59.2%
     - 6,370.1 um2 (8,710.9), 58.9%
   * - hold buffers, on scan links
     - 6,640, 4,949
     - 6,410, 4,909
   * - scan enable tree at the end
     - 145 buffers, 36.0 um2, 12 levels
     - 145 buffers, 36.7 um2, 10 levels, 0.8 uW leakage at SS
   * - wire
     - 379,308 um
     - 358,670 um
   * - stock-class DRC markers, 40 sampled windows (not judged)
     - 71,792
     - 71,540
   * - ECO
     - one session, 222 nets routed again
     - one session, 214 nets routed again

The hold buffer counts come from ``scripts/scan_link_hold.tcl`` on the final database at FF, and the scan enable tree from ``scripts/scan_enable_tree.tcl``, both run by hand on this run's database after the run.

What closed each miss of the third run
--------------------------------------

- Equivalence, the RTL comparison, the final-netlist benches, power and IR drop: the restitch fix of ``flow/scan.tcl``. The equiv and rtl checks proved all 5,649 registers, 203 outputs and 1,440 macro inputs equal to the synthesized netlist and to the RTL, the twelve bench runs on the final netlist (the two MBIST runs among them) passed from all four seeds, and the virus workload ran on the final netlist, which gave the power and IR checks their activity.
- Signal slew: the scan enable net that read 0.4865 ns was routed at more than twice its span around the B bank row. With more room on M5 to M7 in global routing (Bank row crossings and clock leaf taps), no pin of the block is over the limit, the worst at 0.2708 ns at SS. The ECO's long-route cut, written for that net, found no net over its bar in this run (``ECO: 0 long routes cut``), so it changed nothing here.
- Clock slew: the leaf buffers of the write-stage clock gate stood up to 36.3 um from their registers. With each leaf buffer moved to its registers before the tree is legalised, the worst clock pin reads 25.8 ps at TT against 116.8.

Project checks
--------------

``make signoff`` ran them after the sign-off, on the final database and netlist, and all passed:

- scan shift simulation: chains of 799 and 800 ``clk`` flops and one of 48 ``cfg_clk`` flops shift on ``6_final.v`` (``SCAN SHIFT PASS: 8 chains shift``)
- the four-state Icarus run: no control output unknown in 400 cycles after reset
- SLVT share: 6,802 of 50,384 standard cells, 13.5% (limit 28%)
- clock check: insertion delay of ``clk`` 250.2 to 290.0 ps (mean 268.7) at SS and 142.2 to 182.0 ps (mean 158.2) at FF, and every SRAM clock pin within 15.8 ps of the registers' mean at SS and 3.1 ps at FF (limit 25 ps)
- IR maps: VDD worst 14.68 mV (2.10%), VSS worst 15.56 mV (2.22%), no 2 um bin over the 16.8 mV limit on either rail.

The floorplan check (utilization over the L) and the bump check ran inside the flow and passed. ``.ci/run`` on a fresh clone of 84deb7e, with an empty HOME and three threads, passed its 6 steps in 10 minutes 27 seconds.

After the run, ``make picture`` drew ``runs/routed.png`` from its database, and ``make virus`` and ``make virus-power`` gave the figures of the virus run record. ``make check-views`` passed (the abstract's size and 501 pins, and each corner's Liberty view against flat timing, within 5 ps on every judged port check).

Not checked in this run: DRC outside the deck's 40 sampled windows, and the lock. Every figure that involves an SRAM rests on the kit's typical-only model and on the specified 3 mW a macro.
