ECO 1: a clearing write keeps its cycle's event
================================================

Release 1.1 changes one rule of the register port. A write that clears ``ERR_FILL``, ``ERR_DATA``, ``ERR_SPEC``, ``ERR_DIVIDE`` or ``ERR_OVERFLOW`` in the core cycle of an event of that counter now leaves the counter at 1, where release 1.0 lost the event (Camaqua-DXU interface, Register port and Requests that meet). The RTL, model and bench of release 1.0 are frozen, so the change is the patch ``eco/eco1.patch``, which make applies to a copy in ``build/eco1/src``, and the layout change is a scripted stage on release 1.0's final database (``make eco1``, ``flow/eco1.tcl``). Its sign-off configuration is ``signoff/dxu_eco1.toml``.

The figures below come from the fourth trial of the stage, whose scripts are those of commit 46610ea, on a copy of release 1.0's final database from the release run. Its MD5 sum is b19e4b78b1460f04cd498bce93e281bd, the same as in the fourth clean make signoff, the release run, and a clean ``make signoff`` of 8dbdf61 on this machine type (84 minutes on 12 threads, SIGNOFF PASS at ``dxu`` with 29 checks passed and the lock compared). The clean run of 46610ea (``runs/release_1_1.rst``) rebuilt release 1.0 to that same database and made an ECO database byte for byte equal to the fourth trial's, so every figure here is also the release's.

The patch
---------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/dxu_regs.sv``
     - a clearing write loads ``{15'd0, error_event[i]}`` instead of 0
   * - ``model/dxu_ref_pkg.sv``
     - ``counter_next``, a counter's next value from its count, its event and a clearing write
   * - ``tb/dxu_tb.sv``
     - the run ``clear_meets_event`` and timed register accesses; the register test clears a saturated ``ERR_FILL`` once in the cycle of a fill and once with no fill

The bench cannot see the core cycle of an access, so ``clear_meets_event`` finds it for each counter with reads. A read sees an event only from an earlier cycle, so a search over the event's offset from the request finds the offset that meets the access. Each clearing write is then placed one cycle before, in, and one cycle after an event, and with no event, and a write to the next counter is placed in this counter's event cycle. A timed access starts only where every ``cfg_clk`` edge of its handshake stays 15% of a ``clk`` period away from a ``clk`` edge, so the RTL and the netlists agree. The release 1.1 bench runs it after the register test, as ``+test=registers,clear_meets_event`` (188,693 cycles, with the run's watchdog raised to 300,000).

We saw the new checks fail before we relied on them. With the patched bench on release 1.0's RTL, five lines fail, one per counter, and the register test fails its saturated clear::

    BENCH FAIL ERR_FILL, clear of a saturated counter in the cycle of a fill: ERR_FILL reads 0, expected 1 (cycle 94935)
    BENCH FAIL ERR_FILL, clear in the cycle of an event: ERR_FILL reads 0, expected 1 (test clear_meets_event, cycle 3481, ...)
    BENCH FAIL ERR_DATA, clear in the cycle of an event: ERR_DATA reads 0, expected 1 (... cycle 7605 ...)
    BENCH FAIL ERR_SPEC, clear in the cycle of an event: ERR_SPEC reads 0, expected 1 (... cycle 12231 ...)
    BENCH FAIL ERR_DIVIDE, clear in the cycle of an event: ERR_DIVIDE reads 0, expected 1 (... cycle 16355 ...)
    BENCH FAIL ERR_OVERFLOW, clear in the cycle of an event: ERR_OVERFLOW reads 0, expected 1 (... cycle 20981 ...)

The ``clear_meets_event`` lines are from the run alone, the first line from the joint run. On release 1.0's final netlist, in a zero-delay Verilator build, the same five ``clear_meets_event`` lines fail at the same cycles. A copy of the patched RTL that clears a saturated counter to 1 fails the new no-event check (``ERR_FILL, clear of a saturated counter with no event: ERR_FILL reads 1, expected 0``). Sign-off repeats the first two as faults of ``signoff/dxu_eco1.toml``: release 1.0's rule planted in the patched RTL must fail ``bench``, and release 1.0's final database in place of the ECO's must fail ``gatesim``. Both were caught.

Resynthesis and the cone
------------------------

The patched copy is synthesized with release 1.0's settings (``make synth`` with the copy's RTL). It has 40,520 cells against 40,505. ABC maps the whole netlist again, so gate and net names differ throughout and the cell mix moves by up to 162 cells of one type, while register names stay.

``scripts/eco_cones.py`` cuts both netlists at their registers and writes each as one combinational module, with the ports and register outputs as inputs and the output ports and register inputs as outputs. Yosys builds a miter with one compare output for each of the 12,996 signals, and ABC's fraiging proves 12,991 of them equal. The five that differ are the D inputs of bit 0 of each counter::

    register inputs changed	5
    changed	u_regs.error_count[0]$_SDFFE_PP0P_/D
    changed	u_regs.error_count[16]$_SDFFE_PP0P_/D
    changed	u_regs.error_count[32]$_SDFFE_PP0P_/D
    changed	u_regs.error_count[48]$_SDFFE_PP0P_/D
    changed	u_regs.error_count[64]$_SDFFE_PP0P_/D

Synthesis names these five ``$_SDFFE_PN0P_`` in the patched netlist, since their inferred cell type changed. The script matches them by their RTL name, and the ECO keeps release 1.0's names. The ten registers that synthesis leaves without an RTL name are matched in their order.

The cone is the patched netlist's fan-in of the five D inputs, followed back until it meets a net that the database already has. A net counts as present when its logic, compared structurally back to registers and ports, equals a net of release 1.0's netlist that the routed database still gives to the same driver. The cone has 71 gates and 82 such inputs.

.. list-table::
   :header-rows: 1

   * - gates
     - count
   * - OR2, OR3, OR4, OR5
     - 22
   * - NAND2, NOR2, AND2, AND3, AND4
     - 22
   * - AO21, AOI21, AOI22, OA21, OA211, OAI21, OAI22
     - 12
   * - INV, BUF
     - 15

Release 1.0's logic for the five bits, a NAND2 and an AND3 each, drives nothing once the five D inputs move, and the stage removes those ten gates.

Placement and routing
---------------------

Each new gate starts at the register whose cone it belongs to and is legalized with one free site on each side, with every release cell locked. The 71 gates land between x 139.4 and 155.6 um and y 17.3 and 22.1 um, round the five registers (x 140.4 to 154.5 um). Five cone inputs come from drivers over 30 um away, among them ``u_completion.cmp_spec_exc`` and ``u_completion.cmp_overflow``. Each of those nets gets a ``BUFx4f`` at its driver for the new loads, so that no release cell changes its load or size. The fillers are removed first and placed again at the end. Sign-off's frozen check does not count fillers.

Incremental global routing, then detailed routing of the nets whose pins changed, with their wires removed::

    ECO: 71 gates added, 10 removed, 5 register inputs rewired
    ECO: 76 new cells placed, 5 of them buffers
    ECO: 172 nets to route again
    [INFO DRT-0199]   Number of violations = 515.
    [INFO DRT-0199]   Number of violations = 0.

The router cleared its markers in six iterations, in 11 minutes on 12 threads, and the antenna check found nothing. No pin lost its access points (no DRT-1231).

Frozen check
------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ports, pins, pin order, outline, clock tree
     - 0 changes
   * - placement
     - no release cell moved; the ten removed gates are listed under ``except``
   * - cells added, removed, resized, moved
     - 76, 10, 0, 0
   * - nets rerouted
     - 255: the 172 nets whose pins changed and 83 neighbours that the router moved

The goals of ``signoff/dxu_eco1.toml`` bound these figures from the cone. At most one buffer for each of the 82 cone inputs gives 71 + 82 = 153 added cells. Release 1.0's next state of each changed bit is two gates, so at most 10 are removed. The ECO can change the pins of at most 188 nets: the output nets of the 76 new cells, the 82 cone inputs, the five old D nets and the 25 input pins of the removed gates. The router also reroutes neighbouring nets while it clears its markers (90 more than the 167 that it was given in the second trial), so the bound is twice 188, 376.

Timing, power and IR
--------------------

Each mode at each corner, routed and extracted, in its own session (``make final``):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - release 1.0 setup
     - release 1.1 setup
     - release 1.0 hold
     - release 1.1 hold
   * - func, SS
     - +30.9 ps
     - +29.0 ps
     - +27.8 ps
     - +27.8 ps
   * - mbist, SS
     - +30.9 ps
     - +29.0 ps
     - +27.8 ps
     - +27.8 ps
   * - shift, SS
     - +970.3 ps
     - +966.0 ps
     - +27.8 ps
     - +27.8 ps
   * - func, FF
     - +229.9 ps
     - +228.7 ps
     - +11.2 ps
     - +11.2 ps
   * - mbist, FF
     - +229.9 ps
     - +228.7 ps
     - +11.2 ps
     - +11.2 ps
   * - shift, FF
     - +1,075.0 ps
     - +1,073.0 ps
     - +11.2 ps
     - +11.2 ps

The worst setup path is not in the cone. It lost 1.9 ps because the router moved neighbouring wires, and the mean clock arrival moved by 0.2 ps for the same reason, with no clock cell touched.

Under the power virus (sign-off power and ir, typical corner) the block draws 48.399 mW against release 1.0's 48.394 mW. The static drop is VDD 14.69 mV (2.10%) and VSS 15.56 mV (2.22%) against 14.68 and 15.56 mV, with the worst points where they were (``make ir-maps ECO=eco1``). VDD's worst point, at (156.4, 35.9) um, lies 14 um north of the cone and rose by 0.01 mV. VSS's lies at the north edge, far from it. SLVT stays at 13.5% of 50,450 standard cells.

A metal-only version
--------------------

Release 1.0 holds no spare cells, so this is a base-layer ECO: new cells, new placement and new masks from the front end up. A metal-only version of the same change would have needed spare gates within reach of the five registers, placed and tied at release 1.0, and only the upper masks changed. Written by hand, each changed bit needs one complex gate, since the new next state differs from the old one only in a clearing write, ``D_new = D_old | (clear_i & event_i & rst_n)``: the clear decode and the event already exist as nets, so five AO21 or AND3 and OR2 pairs, with the registers' QN polarity taken into account, and five buffers for the inputs from across the die. Yosys's resynthesized cone, which this stage takes as it is, has 71 gates because ABC maps the counters' next-state logic again from scratch.

Trials
------

- The first trial placed each new gate at the mean place of the cells it connects to and removed the fillers within 3 um of them. It routed clean, but it removed 19,093 fillers, and gates on inputs from across the die sat far from their registers.
- The second trial removed fillers within a row and 1 um only. Sign-off failed its slew check: ``slew/func/SS: 2 pins over; worst eco169608/B 0.4029 ns (at most 0.32)``, a new NAND2x1 placed at x 50.6 um that drove its loads 98 um away. The frozen check also asked for the ten removed gates under ``except``, and showed that it does not count fillers. Every other check passed, ``equiv`` against the resynthesized netlist, ``rtl``, ``gatesim``, ``power``, ``ir`` and ``drc`` among them, as did both faults.
- The third trial placed the gates at their registers and ran ``repair_design`` with every release cell marked dont_touch. It stopped: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net _10073_``, since a buffer cannot take loads from a dont_touch cell.
- The fourth trial buffers only the long cone inputs, at their drivers, as above.

Sign-off of the fourth trial
----------------------------

``signoff run signoff/dxu_eco1.toml --record`` on the fourth trial's database took 10 minutes on 12 threads::

    PASS  electrical   19 of 19 items passed, 116 s
    PASS  frozen       7 of 7 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  rtl          6 of 6 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 407 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 178 s
    SIGNOFF PASS dxu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``equiv`` proved the ECO's netlist against the resynthesized netlist register by register, although ABC had mapped the two differently throughout.

Run time
--------

On this machine with 12 threads: synthesis of the patched copy 80 s, the cone script 50 s (most of it the miter), the ECO stage 16 minutes (11 of them detailed routing), the final views and the timing of each mode and corner 6 minutes.

Not checked
-----------

- Hold was not repaired in the stage. The cone's paths have hold margin at every corner, and the worst hold of the block stays +11.2 ps at FF, in a path outside the cone.
- The clearing write in the first cycle after ``rst_n`` and the clearing write caught by ``cfg_rst_n`` are worked through in the design review but placed by no bench run.
- The other-counter case covers the next counter only, 5 of the 20 pairs, and the saturated clear with an event covers ``ERR_FILL`` only.
