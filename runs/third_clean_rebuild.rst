Third clean make signoff
========================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 4a774de with an empty build folder. It is the first run with the issue lanes' input register, the frozen outline, the flow's scan enable timed as in shift, the scan enable tree built at placement, the scan chains restitched by clock leaf, core M7 every 4.05 um a pair, the repair margins set from the measured loss to sign-off, and the ECO that reroutes cut wires instead of neighbours. Before the ECO the clone was fast-forwarded to c79593c, which changed only the ECO script, the bench and documents, so the content stamps kept every earlier stage. The ECO's first session was stopped by hand (below), the fix went in as ed303fd, and make was started again in the same clone, which reran the ECO and everything after it.

Sign-off failed. Timing closed in every mode and corner, but the restitch broke one functional connection per chain, and with it equivalence, the final-netlist benches and the virus activity that power and IR drop need. The scan enable's top net and 28 clock pins also break their slew limits.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 40,505 cells, 5,645 scan flops (98 more than before, the two input registers)
   * - floorplan
     - the frozen outline, 171.720 by 107.460 um; cells and macros 52.9% of the L-shaped core
   * - placement
     - scan enable tree of 72 leaf and 9 region buffers; after repair 103 buffers, 23.5 um2, 7 levels (second run: a chain of 129 buffers, 41.2 um2, 18 levels); setup +8.8 ps
   * - clock tree
     - 9 leaf splits; chains 0 to 6 restitched, 5,597 flops; after repair setup +17.0 ps at SS, hold +23.3 ps at FF
   * - global route
     - no overflow, 462,604 um; before repair setup -33.4 ps at SS and hold -41.2 ps at FF, after repair +14.7 ps (10 ps margin) and +20.0 ps (20 ps margin), 321 hold buffers
   * - detailed route
     - 13,693, 1,882, 1,152, 19, 2, 2, 0 markers, about 53 min on 12 threads
   * - ECO
     - 71 slew misses took 59 buffers and 13 resizes, 17 hold endpoints 15 buffers, one setup endpoint a resize; 55 cut wires and 222 nets in all routed again in one session, 1,427, 144, 114, 0 markers, no DRT-1231
   * - final
     - 379,308 um of wire, no signal above M7; the flow's own timing read +37.9 ps setup at SS and +11.5 ps hold at FF, as sign-off did

The ECO's first session printed 1,001 warnings such as::

    [WARNING STA-1652] .../eco/6_route.spef line 404955, pin scan_en_leaf7473:351 not found.

``insert_buffer`` had given each scan enable buffer and its output net the same name, and the SPEF reader took the net's internal nodes for pins of the buffer, so those nets were timed without their wires. The session was stopped; the extraction and the ECO now rename such nets alike (ed303fd), and the rerun printed none.

Sign-off
--------

From ``signoff run signoff/dxu.toml --record``::

    FAIL  electrical   10 of 19 items passed, 216 s
            fail slew/func/SS: 11 pins over; worst wire8929/A 0.4865 ns (at most 0.32), scan_en_region7548/A 0.4864 ns (at most 0.32)
    PASS  slack        66 of 66 items passed, 232 s
    FAIL  equiv        5 of 6 items passed, 365 s
            fail registers: 13 of 5649 registers' next states differ from the synthesised netlist: u_execute.div_rslot[2], u_execute.mul_rslot[2], u_execute.seq_rslot[2], u_execute.u_multiplier.acc_carry[0][24], u_execute.u_multiplier.acc_carry[0][25] and 8 more
    FAIL  clocks       21 of 24 items passed, 715 s
            fail slew/func/TT: 116.82 ps (at most 60), u_execute.wr_result[64]$_DFF_P_/CLK; 28 of 5649 pins over
    FAIL  gatesim      13 of 24 items passed, 892 s
            fail final/test=add_stream: fails from seed1, seed2, seed3, ones: BENCH FAIL store beat differs: got rslot 4 mask 000f ..., expected rslot 0 mask 000f ...
    ERROR power        0 of 1 items passed, 503 s
            error run: the workload test=virus fails on the final netlist: BENCH FAIL store beat differs: got rslot 0 mask ffff ..., expected rslot 4 mask ffff ...
    PASS  drc          3 of 3 items passed, 949 s
            note: 71792 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL dxu (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical and clocks lines repeat in shift and mbist and at the other corners; ir failed for want of the virus activity, and rtl on the same connections as equiv. The other 20 checks passed, among them bench, coverage, mutants, lvs, drc, routing, grid, placement, crossings, sdc, constrained, exceptions, parasitics, corners and goals (the die area is the frozen 18,453.0 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - second clean make signoff
     - this run
   * - setup at SS, func and mbist
     - -5.6 ps, 1 endpoint (input port ``iss_slot2[7]``)
     - +37.9 ps
   * - setup at SS, shift
     - met
     - +966.0 ps
   * - hold at FF, every mode
     - -0.47 ps, 1 endpoint (an SI pin)
     - +11.5 ps
   * - add latency
     - 7 cycles
     - 8 cycles
   * - placed standard cells, SLVT share
     - 53,512, 12.0%
     - 50,712, 13.4%
   * - cell area
     - 6,573.4 um2
     - 6,406.1 um2
   * - hold buffers, on scan links
     - 9,054, 7,643
     - 6,640, 4,949
   * - scan enable tree at the end
     - 182 buffers, 48.5 um2, 20 levels, 17.7 uW leakage at SS
     - 145 buffers, 36.0 um2, 12 levels, 0.8 uW leakage at SS
   * - wire
     - 363,371 um
     - 379,308 um
   * - stock-class DRC markers, 40 sampled windows (not judged)
     - 92,252
     - 71,792
   * - ECO
     - two sessions, 5,499 nets routed again
     - one session, 222 nets routed again

The power that the scan enable tree gives back could not be measured under the virus, since the power check did not run; at SS its leakage fell by 16.9 uW and its area by 12.5 um2.

After the run, ``make check-views`` passed on its views (the abstract LEF's size, 501 pins and clear notch, and the Liberty views' port arcs against flat timing at SS and FF), and ``make handoff`` collected 16 files with their manifest. Those views carry the restitch fault too.

Project checks: the scan shift simulation (chains of 799 and 800 flops and one of 48 shift on ``6_final.v``), the four-state Icarus run, the SLVT share (13.4% of 50,712) and the clock check (every SRAM clock pin within 10.1 ps of the registers' mean latency at SS and 13.0 ps at FF) passed. The IR maps failed, since the ir check wrote no voltage files.

Causes
------

- Equivalence. The restitch disconnects the pin that carries each chain's last output toward ``scan_out`` and connects it to the new last flop. It took the first buffer after the old last flop's output as that pin. Repair had put a chain of repeaters on that output which also drove functional pins, so the whole branch moved. In one chain ``wire8892``, which feeds the inverter ``_40250_`` that forms ``u_execute.add_rslot[2]``, moved to ``_00763_`` in the clock tree stage, and every later stage kept it. The restitch now cuts at the pin nearest the port whose net carries other loads too. Rerun on this run's ``4_place.odb``, the clock tree stage keeps ``wire8892`` on ``u_execute.add_rslot[2]`` (through a hold buffer), and ``signoff run --only equiv -D layout=...`` on that clock-tree database passed 6 of 6 items (its nets named as their buffers had to be renamed first, or Yosys stops on the netlist; the placement script now gives the scan enable nets names of their own). The rebuild from that fix has not run.
- Scan enable slew. The top net of the tree is driven by a repeater that repair added between the region buffers, and reaches two region buffers, a leaf and the next repeater over about 75 by 48 um. The ECO's ``repair_design`` did not change it: on this run's routed database it read 0.480 ns at ``wire8929/A`` before and after repair, with or without the placement estimate that the ECO sets ahead of the SPEF. The tree's top level needs a trunk of its own rather than repair's repeaters. Seven logic pins also break the limit at SS only, up to 0.371 ns.
- Clock slew. 28 clock pins read up to 116.8 ps at TT. The worst leaf has 10 sinks over 34 by 4 um on a BUFx12f, but its route is 110.8 um of wire over M2 to M7 (23.3 um of it on M7), three times its span. The scan enable net above is routed the same way: 284.9 um over M2 to M7 for a 76 by 48 um box. Both routes come from the first detailed route and the ECO left them alone. Over all clock nets the wire is 1.47 times the half-perimeter, as in the second run (1.46), but the three worst leaves are all the write-stage gate's, at 4.4, 2.95 and 2.6 times (the second run's worst leaf was 2.9 times, on the add stage). The global routes of those nets already use M1 to M7. Why they detour was not found.

Not checked in this run: IR drop with the lighter M7 (only redraws on the second run's routing read it), the virus power, the release run (stopped, since closure failed), and DRC outside the deck's 40 sampled windows.
