Camaqua-DXU integration notes
=============================

Camaqua-DXU is handed to chip integration as one flat hard block, top module ``dxu``, in ASAP7. It sits beside the fixed-point unit, whose register file takes the notch at the block's northeast corner. These notes give what the level above needs: the outline, the pins, the power grid and its bumps, the clocks and resets, the timing views and their limits, and the test access. The outline and the pins are frozen and no later run moves them. Figures marked "final run" come from the clean make signoff of release 1.2 (commit 08617b1, run record Release 1.2), which passed every sign-off check.

Outline and keep-outs
---------------------

The outline is a 1.6:1 rectangle less its northeast corner of W/3 by H/2. The DEF gives it as a six-point die area.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - W x H
     - 171.720 x 107.460 um
   * - long leg
     - the full width, y = 0 to 53.730 um
   * - short leg
     - x = 0 to 114.480 um, y = 53.730 to 107.460 um
   * - notch
     - 57.240 x 53.730 um, from (114.480, 53.730) to (171.720, 107.460) um
   * - core
     - the L drawn in by 1.08 um from every edge, the notch's edges included

- Nothing of the block lies in the notch. The block's own database carries a placement blockage and an obstruction on every layer there, so no cell, signal wire or power strap of ours enters it.
- The abstract LEF obstructs both legs on every layer it uses, M1 to M9 included, and leaves the notch clear. Its SIZE is the bounding box, 171.72 by 107.46 um, because the kit's technology LEF defines no OVERLAP layer. The top must therefore let the register file overlap the block's box in the notch.
- Over the L the top routes nothing. M8 and M9 of the block carry power only and the block's signals use M1 to M7, so no layer over the block is free for the top's signals.
- The 1.08 um strip between the outline and the core holds only pins, pin wires and the grid's strap ends.

Pins
----

The pins go by edge and interface. Issue and completion are on the west edge, L1 fill, store, ``clk`` and ``rst_n`` on the south edge, and the register port, ``cfg_clk``, ``cfg_rst_n`` and the test pins on the east edge of the long leg. No pin sits on the north edge of the short leg or on either notch edge. Each group is spread evenly over its stretch of edge, 2 um clear of the corners, on the 48 nm track grid of its layer (M4 on the west and east edges, M5 on the south edge). The signal functions are in Camaqua-DXU interface, section Ports.

The table below is written by ``make pin-table`` from the final database. Written again from the final run's database it did not change. The supply pins are the block's M9 straps (see Power grid and bumps).

.. include:: integration_pins.rst

Power grid and bumps
--------------------

The block's grid runs from the M1 and M2 cell rails up to M9 and is fed only through bumps on its own M9. The top's grid does not need to reach the block's straps from the side, and the block has no supply pin on its edges.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps of each net
   * - M7
     - vertical
     - 0.544 um wide, VDD and VSS pairs every 4.05 um over the core, every 2.7 um over the banks
   * - M8
     - horizontal
     - 1.7 um wide at 5.4 um pitch, VDD and VSS 2.7 um apart, power only
   * - M9
     - vertical
     - 2.0 um wide at 6.25 um pitch, VDD and VSS 3.0 um apart, power only; 27 straps of each net, the supply pins of the LEF

The M9 straps of the long leg east of x = 113 um end at y = 52.73 um, below the notch, and the others run to y = 106.39 um. The lower grid and its macro grid over the banks are described in Camaqua-DXU specification, section Power grid.

The bumps lie on a 50 um grid with VDD and VSS alternating by the parity of i + j. Bump (i, j) sits at (11 + 50 i, 25 + 50 j) um from the block's southwest corner, and only landings that lie wholly over the L belong to the block. The grid script chose the origin from the outline (Camaqua-DXU specification, section Bumps), so the chip's bump grid must pass through (11, 25) um of the block's coordinates. With another alignment the landings miss the straps below them and the drop figures below no longer hold.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - M9 straps under each 16 um landing
   * - VDD
     - (11, 25), (61, 75), (111, 25)
     - 2
   * - VSS
     - (11, 75), (61, 25), (161, 25)
     - 3

The top's bump layer must join each 16 um landing to every M9 strap of its rail beneath it over the whole landing. Sign-off models that contact as eight 2 um feed points along each such strap, 1, 3, 5 and 7 um above and below the bump centre, with the bump itself held at the supply. The flow writes these points with the bump list into ``build/flow/dxu_bumps.toml``, and ``make bumps-check`` holds the sign-off configuration to them.

IR drop budget
~~~~~~~~~~~~~~

The requirement allows a static drop of 3% per rail at 1.25 times the power-virus power. Static drop scales with current, so the block's drop at 1.25 times the virus power is 1.25 times its drop at the virus power. Sign-off holds the block alone to 2.4% at the virus power (16.8 mV of the 0.7 V typical supply). The block's drop counts from the bump landing, which sign-off holds at the supply, so the drop of the bumps, the package and the top's own grid must fit in what is left.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop at virus power (final run)
     - at 1.25 times virus power
     - left for the levels above at 1.25 times
   * - VDD
     - 2.20% (15.4 mV), in the channel between banks B2 and B3
     - 2.75% (19.2 mV)
     - 0.25% (1.8 mV)
   * - VSS
     - 2.17% (15.2 mV), on the north edge of the short leg between banks R0 and R1
     - 2.71% (19.0 mV)
     - 0.29% (2.0 mV)

The virus power in the final run was 47.96 mW at TT, 30.4 mW of it in the ten macros at the specified 3 mW each, from the bench's ``virus`` run on the final netlist with extracted parasitics. The IR maps before and after the grid repair are kept in the run records and go into the hand-off. The share left to the levels above is small, 1.8 mV on VDD and 2.0 mV on VSS at 1.25 times the virus power: the bumps, the package and the top's grid must drop less than that, or the top must feed the B2 to B3 channel and the R0 to R1 channel better than the block's three bumps of each rail do. Release 1.1 left 2.6 mV on VDD and 1.6 mV on VSS.

Clocks
------

The block has two clock inputs, each with its own tree inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty assumed
     - relation
   * - ``clk``
     - south edge
     - 1.176 ns (850 MHz) in func and mbist, 10 ns in scan shift
     - 35 ps setup, 8 ps hold
     - asynchronous to ``cfg_clk``
   * - ``cfg_clk``
     - east edge
     - 10 ns (100 MHz) in every mode
     - 35 ps setup, 8 ps hold
     - asynchronous to ``clk``

The block's timing spends the uncertainty above on each clock, so the clock that the top delivers must have no more jitter than that. ``clk`` and ``cfg_clk`` need no phase relation. The only crossing between them is the register port, whose request and acknowledge pass through two-flop synchronizers inside the block, with address and data held stable while the synchronized handshake qualifies them. The block's constraints bound each crossing by ``set_max_delay -ignore_clock_latency`` of one core period, with ``set_false_path -hold`` in func and mbist. In shift the tester pulses both clocks as one test clock, so there the crossing is timed for hold, and from release 1.4 it meets it. The top needs no exception of its own for these paths, and in flat timing it must keep the block's.

The insertion delay below runs from the ideal clock edge at the pin, with the specification's ``BUFx2_ASAP7_75t_R`` driving it, to the clock pins of the registers, at the sign-off corners with 5% derates. The mean is sign-off timing's clock arrival figure. The minimum and maximum of ``clk`` come from the project's clock report (``make clock-skew``) over all 5,656 registers, and those of ``cfg_clk`` over the 38 registers of the ``cfg_*`` ports, since that report lists ``cfg_clk`` for its port registers only.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk``
     - SS
     - 232.9
     - 257.9
     - 274.6
   * - ``clk``
     - FF
     - 132.7
     - 149.1
     - 166.1
   * - ``cfg_clk``
     - SS
     - 59.6
     - 60.5
     - 62.0
   * - ``cfg_clk``
     - FF
     - 33.7
     - 34.7
     - 36.1

All figures are from the final run. Release 1.2 is placed and routed anew, so its tree is 10.8 ps shorter at SS and 9.1 ps at FF than release 1.1's (268.7 and 158.2 ps). The port budgets count from the mean, so a register of the top that exchanges data with the block must see its clock edge at the same time as the block's registers, 257.9 ps after the pin at SS and 149.1 ps at FF. Sign-off holds the ``clk`` registers of the ports within 58.8 ps of that mean; the final run's widest was 25.0 ps. The Liberty views carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``cfg_clk``, measured from an undriven pin without derates, for the top's clock tree builder to balance against.

Resets
------

Each clock domain has its own active-low reset. ``rst_n`` resets the core domain and ``cfg_rst_n`` the ``cfg_clk`` side of the register port. Each is asserted asynchronously and released through a two-flop synchronizer in its own domain. What each reset alone does is specified in Camaqua-DXU interface, section Resets. For the top the sequence is:

- At power-up, assert both resets while the clocks start. Assertion needs no clock edge.
- Release them in either order, with the clocks running. The synchronizer of each domain releases its logic two edges of its clock after the pin rises.
- ``iss_ready`` and ``fil_ready`` are high at the fourth rising edge of ``clk`` after ``rst_n`` rises, or at the fifth when the rise falls within the synchronizer's setup and hold window of an edge. A transfer offered in the first cycle in which a ready is high is taken normally. The first register-port request after either release is served normally.
- Every ready and valid output of a domain, and the register port's read data, fall as soon as the domain's reset asserts, without a clock edge, after the delays given below. An edge within that delay can still see a ready or valid high.
- A ``rst_n`` pulse must last at least two ``cfg_clk`` periods, so that a register-port handshake caught by it ends as the interface specifies.
- With ``test_mode`` high the synchronizers are bypassed and the tester drives both resets like data inputs.

The reset pins are timed in func and mbist by a ``set_max_delay`` of one core period through the synchronizers' clear to the gated outputs, with no hold check, and in shift as inputs on their own clocks. On the core's gated outputs the bound counts each output's budget. In the timing of release 1.4's final database at SS, ``rst_n`` reaches them in up to 519.9 ps (``stq_valid``), and the tightest, ``iss_ready[1]``, takes 517.6 ps against 586.0 ps, +68.4 ps.

The fall of ``cfg_ack`` and ``cfg_rdata`` that ``cfg_rst_n`` causes is launched by no ``cfg_clk`` edge, so the register port's 4 ns output budget does not apply to it. The func and mbist SDCs take these 17 paths out of the bound with ``set_false_path -setup -from cfg_rst_n -fall_to``, and ``make reset-order`` times each of them against one core period from pin to pin, at SS and FF, in a session without that exception. In release 1.4 ``cfg_ack`` falls 510.0 ps after ``cfg_rst_n`` at SS and 250.9 ps at FF, and every ``cfg_rdata`` bit falls at least 51.2 ps ahead of it at SS and 25.9 ps at FF (``make reset-order ECO=eco3``, ``runs/release_1_4.rst``).

Timing views
------------

The block is signed off flat, in three modes, each with its own SDC. All three read ``constraints/dxu_interfaces.sdc``, which holds the uncertainty, the port driver and load, the derates, the port budgets and the crossings.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - ``clk``
     - case analysis
   * - func
     - ``constraints/dxu_func.sdc``
     - 1.176 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select off
   * - shift
     - ``constraints/dxu_shift.sdc``
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` free so that shift and capture are both timed
   * - mbist
     - ``constraints/dxu_mbist.sdc``
     - 1.176 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select on

The source SDCs read the sign-off command's ``sdc.tcl`` to place the port budgets against the mean clock arrival. The hand-off SDCs (``dxu_MODE.sdc``) are written from the routed database with the clocks propagated, so they stand alone. Their port budgets name as reference pin the register clock pin whose latency lies nearest the mean at every corner.

Port budgets
~~~~~~~~~~~~

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. A budget is the outside's share of the period, counted from the mean clock arrival at the block's registers. An input reaches its pin at most its budget after that edge, and an output leaves its pin at least its budget before the next one.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input budget
     - output budget
   * - ``iss_*``, ``cmp_*``
     - west
     - ``clk``
     - 590 ps
     - 590 ps (``iss_ready`` and ``cmp_*``)
   * - ``fil_*``
     - south
     - ``clk``
     - 530 ps
     - 530 ps (``fil_ready``)
   * - ``stq_*``
     - south
     - ``clk``
     - 470 ps (``stq_ready``)
     - 470 ps
   * - ``cfg_*``
     - east
     - ``cfg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - east
     - ``clk``, and ``cfg_clk`` for ``scan_in[7]`` and ``scan_out[7]``
     - 470 ps on ``clk`` (40% of the period), 4 ns on ``cfg_clk``
     - as the inputs

In shift every port gets 40% of the 10 ns period. The minimum delay of every port is 0, so the top's hold paths must leave the block's hold margins at its port registers intact.

Liberty views
~~~~~~~~~~~~~

``make views`` writes a late and an early Liberty view of func and of shift at each corner. Each holds the cell ``dxu``, in a library named after its file.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - late view
     - early view
   * - func
     - SS
     - ``dxu_func_slow_late.lib``
     - ``dxu_func_slow_early.lib``
   * - func
     - FF
     - ``dxu_func_fast_late.lib``
     - ``dxu_func_fast_early.lib``
   * - shift
     - SS
     - ``dxu_shift_slow_late.lib``
     - ``dxu_shift_slow_early.lib``
   * - shift
     - FF
     - ``dxu_shift_fast_late.lib``
     - ``dxu_shift_fast_early.lib``

The top reads the late view of a corner as its maximum library and the early view as its minimum library, in OpenSTA for example ``read_liberty -corner slow -max dxu_func_slow_late.lib`` and ``read_liberty -corner slow -min dxu_func_slow_early.lib``. Both views of a mode and corner carry the same setup and hold arcs at every input. They differ in the delays to the outputs only: the late view holds the late clock-to-output, which serves setup at the top's receivers, and the early view the early one, which serves hold. A timer that reads one library for both checks still times the block's inputs right, but hold on paths out of the block needs the early view.

Every arc carries the block's own derates, 5% on cells and nets and 10% on the SRAM (``constraints/dxu_interfaces.sdc``), late in the late direction and early in the early one. The top must not derate the block's arcs again. Where its SDC derates every cell, it must set the block's cell back to 1.0 with ``set_timing_derate -early 1.0 -cell_delay [get_lib_cells */dxu]`` and the same with ``-late``, and likewise for ``-cell_check`` if it derates checks. Timed in OpenSTA through the func views at SS written from release 1.1's final database, with the 5% cell derates applied again, ``cmp_valid`` lost 37.7 ps of setup slack and 19.3 ps of hold slack that it does not lose flat.

Each mode and corner is written in a session that loads that corner alone, since with both loaded the fast views would take the slow clock-to-output. The session reads the routed database and its extracted parasitics with the mode's SDC and propagated clocks. It leaves out the SDC's port driver, so that the top's own drivers count, and the SDC's port delays, and reads the parasitics again after the SDC so that the ports' loads are timed right. OpenROAD's ``write_timing_model`` writes the cell with its pins, arcs and tables. It writes the late clock-to-output only and sets the derates aside, so ``flow/view_arcs.tcl`` then times every arc again flat in the same session, with the derates on:

- Setup and hold of an input: each edge with its delay at 0 on the arc's clock, the data arrival against the capture clock's latency plus the register's own check, the largest over the registers. Recovery and removal at the reset synchronizers count as setup and hold.
- Clock-to-output: the late and the early arrival at the output from the clock edge at the clock pin, clock tree included, at each load of the table (1.44 to 92.16 fF), with the parasitics read again after each change of load, and the output transition at that load.
- Input to output, in shift only: the late and the early delay from ``rst_n`` to ``iss_ready``, ``fil_ready``, ``cmp_valid`` and ``stq_valid``, and from ``cfg_rst_n`` to ``cfg_ack``, at each load. With ``test_mode`` high the resets bypass their synchronizers and force these outputs low directly.
- The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs stay as the timing model wrote them (see Clocks).

In the shift views ``scan_in``, ``scan_out`` and ``scan_en`` have arcs, ``scan_in[7]`` and ``scan_out[7]`` on ``cfg_clk`` and the others on ``clk``. ``scan_en`` has arcs on both clocks, because it also drives the scan enables of chain 7, and the shift SDC times it on ``clk``. The resets are inputs on their own clocks there, as in the shift SDC.

The views leave out:

- The clock uncertainty. The top applies its own.
- The input transition. The arcs are timed from undriven pins and do not change with the slew that the top's drivers give.
- ``test_mode``. Case analysis holds it at 0 in func and at 1 in shift, so it has no arc in any view, and the top must hold it steady within a mode.
- The mbist mode, which has no view. BIST paths need flat timing.
- The bound on the resets in func. The func SDC bounds ``rst_n`` and ``cfg_rst_n`` by ``set_max_delay`` of one core period alone, which no Liberty arc carries. The func views keep the setup arc that the timing model writes for the rising edge of each reset, which ``make check-views`` does not time, since the func SDC gives the resets no input delay. They also carry each reset's fall arc through its synchronizer's clear to the outputs that it gates (``rst_n`` to ``iss_ready``, ``fil_ready``, ``cmp_valid`` and ``stq_valid``, ``cfg_rst_n`` to ``cfg_ack`` and ``cfg_rdata[15:0]``). The timer gives those paths as late paths only, so the early views carry the late values there. ``make check-views`` does not time these arcs either. The delays that the bound holds are given in Resets. The top can treat both pins as asynchronous inputs in func.
- Ports with no timing in func. ``cfg_rdata[31:16]`` and ``stq_mask[0]`` are driven by constants, and ``cfg_wdata[31:4]`` drive nothing, since no register takes more than the low four bits of a write (see Camaqua-DXU interface, section Register port).

``make check-views`` holds the views to the design (see Checks).

Test
----

Scan
~~~~

The block has full scan in eight chains, stitched after global placement along the placement, so neighbors in a chain are neighbors on the die. Chain 7 holds the ``cfg_clk`` flops and chains 0 to 6 the ``clk`` flops, so no chain crosses a clock domain. The flops are ASAP7 ``SDFH`` cells, which have only an inverted output, so every stage inverts the shifted bit. The hand-off's ``dxu_scan_chains.rpt`` lists every chain position.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in, scan out
     - clock
     - flops (final run)
     - inversions from scan in to scan out
   * - 0, 3
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 807
     - odd
   * - 1, 2, 4, 5, 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 808
     - even
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 48
     - even

- ``test_mode`` must be 1 throughout scan test. It bypasses both reset synchronizers, whose four flops stay off the chains.
- ``scan_en`` at 1 shifts every chain. Shift runs at 10 ns on both clocks, and shift and capture are both signed off in the shift mode, the register port's 12 paths from ``cfg_clk`` to ``clk`` registers included. Their hold in shift is given in the release sections.
- The 13 clock gates are ``ICGx*_ASAP7_75t_R`` cells with their test enable on ``scan_en``, so every gated flop shifts. In capture, with ``scan_en`` at 0, each gate follows its functional enable.
- In functional use ``test_mode`` and ``scan_en`` must be held at 0.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all ten macros in parallel at the core clock. It is started and read through the register port (Camaqua-DXU interface, sections Register port and Memory BIST).

1. Write 1 to ``MBIST_CTRL[0]`` (address 0x08). The run is pending, and ``iss_ready`` falls.
2. The block takes fills until both issue queues are empty, then drops ``fil_ready`` and waits for the pipeline, the multiplier, the divider and the store drain to empty. The drain needs ``stq_ready``, so the top must keep the store queue accepting.
3. The run takes fewer than 400 cycles after the drain. Poll ``MBIST_CTRL``: bit 0 is pending, bit 1 running, bit 2 done, and from release 1.3 bit 3 is ignored.
4. Read ``MBIST_FAIL`` (address 0x09). Bits 9 to 0 are the fail bits of A0 to A3, B0 to B3, R0 and R1.

At the end every operand valid bit is cleared and the buffers' contents are lost, so the issue unit must refill operands before it issues again. A start while a run is pending or running is ignored. In release 1.3 it also sets ``MBIST_CTRL[3]``, which stays set until a start is taken or ``rst_n`` is asserted, so a read after the start's handshake tells whether the start was taken (Camaqua-DXU interface, section Register port). Release 1.2 records nothing and reads 0 in bit 3.

Hand-off
--------

``make handoff`` collects the hand-off under ``build/handoff`` and writes ``MANIFEST`` with the commit, whether the tree was dirty, and for each file the make target that wrote it, its source and its SHA-256. It fails when a file is missing, the virus activity included (``VIRUS_ACTIVITY``, by default ``build/virus/dxu_virus.vcd`` from ``make virus``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``dxu.odb``
     - routed database
     - ``make final``
   * - ``dxu.gds``
     - GDS (the SRAMs are empty cells, since the kit has no layout for them)
     - ``make views``
   * - ``dxu.lef``
     - abstract LEF
     - ``make views``
   * - ``dxu_MODE_CORNER_late.lib``, ``dxu_MODE_CORNER_early.lib``
     - late and early Liberty views of func and shift at SS (``slow``) and FF (``fast``), eight files
     - ``make views``
   * - ``dxu.v``, ``dxu.spef``
     - final netlist and its extracted parasitics
     - ``make views``
   * - ``dxu_func.sdc``, ``dxu_shift.sdc``, ``dxu_mbist.sdc``
     - flat SDC of each mode
     - ``make views``
   * - ``dxu_scan_chains.rpt``
     - every scan chain position: chain, position from scan in, flop
     - ``make global_place``
   * - ``ir_before_*.png``, ``ir_after_*.png``
     - IR maps per rail before and after the grid repair
     - committed with the run records
   * - ``ir_signoff_VDD.png``, ``ir_signoff_VSS.png``
     - IR maps of the last sign-off run, when drawn
     - ``make ir-maps``
   * - ``dxu_virus.vcd``
     - activity of the power virus
     - ``make virus``

Checks
------

``make check-views`` holds the views to the routed database. The abstract must have the database's size, and every pin must have the same direction, layer and rectangles, with no obstruction over the notch. Each Liberty view is instantiated alone in a wrapper and timed with the clocks, uncertainty, loads and port clocks of its mode's SDC, every port delay at 0 and no port driver. Each port's worst setup and hold slack must lie within 5 ps of flat timing of the routed database with its parasitics and derates, under the same constraints, the mode's SDC and the view's corner. A late view is judged on setup at the outputs and an early view on hold at the outputs, and both on setup and hold at the inputs. A path from an input straight to an output counts at the output. The output check that a view does not serve is reported, and shows what that view would leave out if a top used it for both checks. ``make check-views-fault`` shows the check failing on views with one LEF pin moved, the setup arc of ``fil_valid`` in the late func view at SS 20 ps short, and the clock-to-output of ``cmp_valid`` in the early func view at FF 20 ps late (``tests/cases/bad_views.py``). It names each of the three.

On the final run's views ``make check-views`` passed: the abstract and all eight views. Every input arc lies within 0.05 ps of flat timing, and the outputs differ by at most 2.3 ps, at the specification's 4 fF load between two points of the tables. The reset bound in func is reported from flat timing alone. The views were first written and checked on release 1.1's final database, where the outputs differed by at most 1.0 ps.

.. list-table::
   :header-rows: 1

   * - view
     - port checks compared
     - largest judged difference
     - check not judged, largest difference
   * - ``dxu_func_slow_late.lib``
     - 896
     - 2.3 ps (output setup, ``iss_ready[1]``)
     - output hold, 367.0 ps (``stq_valid``)
   * - ``dxu_func_slow_early.lib``
     - 896
     - 2.1 ps (output hold, ``iss_ready[1]``)
     - output setup, 343.9 ps (``stq_valid``)
   * - ``dxu_func_fast_late.lib``
     - 896
     - 0.9 ps (output setup, ``iss_ready[1]``)
     - output hold, 216.6 ps (``stq_valid``)
   * - ``dxu_func_fast_early.lib``
     - 896
     - 0.9 ps (output hold, ``iss_ready[1]``)
     - output setup, 204.9 ps (``stq_valid``)
   * - ``dxu_shift_slow_late.lib``
     - 902
     - 1.8 ps (output setup, ``iss_ready[1]``)
     - output hold, 81.8 ps (``iss_ready[1]``)
   * - ``dxu_shift_slow_early.lib``
     - 902
     - 2.1 ps (output hold, ``iss_ready[1]``)
     - output setup, 112.1 ps (``stq_valid``)
   * - ``dxu_shift_fast_late.lib``
     - 902
     - 0.9 ps (output setup, ``iss_ready[1]``)
     - output hold, 45.6 ps (``cmp_valid``)
   * - ``dxu_shift_fast_early.lib``
     - 902
     - 0.9 ps (output hold, ``iss_ready[1]``)
     - output setup, 59.3 ps (``stq_valid``)


Release 1.1
-----------

Release 1.1 changes one rule of the register port, made as an ECO on release 1.0's routed database. A clearing write to ``ERR_FILL``, ``ERR_DATA``, ``ERR_SPEC``, ``ERR_DIVIDE`` or ``ERR_OVERFLOW`` in the core cycle of an event of that counter now leaves it at 1. Release 1.0 lost the event and left 0. Firmware that reads and then clears a counter no longer loses an event of the clearing cycle, but events between its read and its clear are still counted and then cleared (Camaqua-DXU interface, Register port). Nothing else that the ports show has changed.

For the chip team:

- The outline, the pins and their order, the bumps, the power grid, the clock tree and every release 1.0 cell keep their places. 76 cells were added next to the five counter registers and at the drivers of five long inputs, and 10 removed (``runs/eco1.rst``).
- The hand-off of release 1.1 comes from ``make handoff ECO=eco1`` into ``build/eco1/handoff``, with the same files as release 1.0: routed database, GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode, the scan chains (unchanged), the IR maps and the virus activity of the patched RTL. The netlist, the SPEF, the GDS, the database and the Liberty views are new. The abstract LEF is byte for byte release 1.0's. The SDCs hold the same constraints, except that the ``cfg_clk`` port delays count from the clock pin of ``u_cfg_port.cfg_rdata[10]`` where release 1.0's counted from ``cfg_rdata[7]``, since the interface constraints count from the ``cfg_clk`` register nearest the mean clock arrival, and the rerouted wires changed which one that is.
- ``make check-views ECO=eco1`` passes on release 1.1's views: the abstract matches the database, and no port arc of either corner's Liberty view lies more than 0.3 ps from flat timing. Those views held the late clock-to-output only, which overstates hold at the receivers by up to 305.3 ps at SS and 200.6 ps at FF (``cmp_valid``), against 303.1 and 199.4 ps in release 1.0, and had no derates, which left a port path up to 38.3 ps more slack at SS (``fil_ready``) and 22.7 ps at FF (``cmp_valid``) than flat timing with derates. The late and early views with derates (Liberty views) replace them.
- Timing of release 1.1, routed and extracted: setup +29.0 ps at SS in func and mbist, +966.0 ps in shift, hold +11.2 ps at FF in every mode. Power under the virus 48.4 mW, static drop VDD 2.10% and VSS 2.22%, as in release 1.0.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function in release 1.1's outline, pins, bumps and grid, placed, clocked and routed anew from the same RTL. Nothing that the ports show has changed.

For the chip team:

- The boundary is release 1.1's. The die, the core, every pin's shape, layer, place and order, the bumps and the grid's supply pins are the same, and ``make pin-check`` found the pin table written from release 1.2's final database equal to the one above. The bump list that the grid script writes equals the sign-off configuration's, which is release 1.1's.
- The clock tree is new, and its mean insertion delay of ``clk`` is 257.9 ps at SS and 149.1 ps at FF, against 268.7 and 158.2 ps in release 1.1 (see Clocks). A top balanced to release 1.1 must move its clock edge at the block's port registers by the difference.
- Hold is repaired to the measured loss of each stage (Camaqua-DXU specification, Timing closure), so the block holds 1,409 hold buffers where release 1.1 held 6,410, and 43 of them on scan links where release 1.1 had 4,909. Its virus power is 47.96 mW, 0.44 mW less, and its drop is 2.20% on VDD and 2.17% on VSS (see IR drop budget).
- The hand-off carries late and early Liberty views of func and shift at SS and FF, with the sign-off derates in their arcs (see Liberty views). They replace the two views of release 1.1, which held the late clock-to-output only and no derates. The top must not derate the block's arcs again.
- The block carries 57 groups of spare cells for metal-only changes (see Release 1.2 spare cells), and its scan chains 0 to 6 include the spare flops.

Release 1.2 spare cells
-----------------------

Release 1.2 lays down 57 groups of spare cells, so that a later change of a few registers can be made in the metal layers alone. Each group holds two AO21, one each of AND3, OR2, NAND2, NOR2, inverter, AO22 (which stands in for a multiplexer) and ``BUFx4f``, an ``SDFHx1`` scan flop, and one ``TIELOx1`` that holds every spare input low (Camaqua-DXU specification, section Spare cells). Every register lies within 20 um of a spare of each kind, measured along x and y, and ``make floorplan-final`` holds that on the final database. The spare gates have no output net and draw leakage only.

- The spare flops are scan flops on chains 0 to 6. Each is clocked by ``clk`` below no clock gate, has SE on ``scan_en`` and its D tied low, so in capture it loads 0. A pattern generator must take them as part of the chains. In release 1.2 chains 0 to 6 hold 807 or 808 flops, against 799 or 800 in release 1.1, and chain 7 keeps its 48. The hand-off's chain report lists every position.
- A multiplexer made of the AO22 takes the group's inverter for its select. A change that also needs an inverter of its own takes the group's NAND2 or NOR2 with both inputs joined, or a spare of the next group, which lies within 32 um.
- The groups, their centres and the chain position of each spare flop are in the table below, written by ``make ECO=eco2 spare-table`` from release 1.3's final database. It marks the spares that ECO 2 used, says what each group still holds and gives the reach of the spares left.

.. include:: integration_spares.rst

A metal-only change rewires spare inputs from their tie net to functional nets, and connects the spare's output. The cells' pins are on M1. The table counts the nets that use each layer in two routed databases. In the spare-cell run's detailed route, the tie net of each group joins its ten spares within about 2 by 1 um. The spare-cell run (commit 186e7cf, 52 groups from release 1.0's synthesis) routed them so. Release 1.1's database gives what the flow draws for the other tie nets, each a tie cell about 1 um from its load, and for the nets of the cells that ECO 1 added, five of them from drivers over 30 um away.

.. list-table::
   :header-rows: 1

   * - nets
     - M1, V1, M2
     - V2, M3
     - V3, M4
     - V4, M5
     - V5, M6
     - V6, M7
   * - 52 spare tie nets, spare-cell run
     - 52
     - 52
     - 8
     - 0
     - 0
     - 0
   * - 543 tie nets, release 1.1
     - 543
     - 539
     - 520
     - 3
     - 0
     - 0
   * - 157 nets of ECO 1's new cells, release 1.1
     - 157
     - 157
     - 126
     - 37
     - 19
     - 4

A metal-only change with the spares therefore changes the masks from M1 and V1 up to the highest layer that its new wires take. Cutting a spare input from its tie changes the group's tie net, which lies on M1 to M3 with V1 and V2, and on M4 with V3 in 8 of the 52 groups of the spare-cell run. A short connection takes M1 to M4 with V1 to V3, as nearly every tie net of release 1.1 does, and a connection across the die can go up to M7 with V6, as 4 of ECO 1's 157 nets did. The layers below M1 stay as they are, and so do M8 and M9, which carry power only.

Release 1.3
-----------

Release 1.3 is release 1.2 with one change of function, made in metal only on release 1.2's spare cells (ECO 2, ``runs/eco2.rst``). A start of the memory BIST that the engine ignores, because a run is pending or running, now sets ``MBIST_CTRL[3]``, which stays set until a start is taken or ``rst_n`` is asserted (see Memory BIST). Release 1.2 ignores the same starts and reads 0 in bit 3. Nothing else that the ports show has changed.

Release 1.3 was signed off under the constraints of its release (run record Release 1.3). Under the present constraints it misses two bounds, as release 1.2 does, and release 1.4 mends both (``signoff/pending``, ``runs/release_1_4.rst``). The bound from ``rst_n`` through the synchronizer's clear to the core's gated outputs misses at five outputs at SS, ``iss_ready[1]`` by 93.2 ps. Hold in shift on the register port's 12 paths from ``cfg_clk`` to ``clk`` registers misses by up to 101.8 ps at FF and 148.6 ps at SS, so a capture that pulses both clocks together can corrupt them. These notes describe its final database, on which the change's nets were routed with every other net held but for neighbours that the router's check named beside the change (``runs/eco2.rst``).

For the chip team:

- The boundary is release 1.2's. The die, the core, the pins, the bumps, the grid and every cell keep their places, and ``make pin-check`` found the pin table of release 1.3's final database equal to the one above.
- The change uses 12 spares in groups 9, 11 and 0: the scan flop of group 9 holds the flag, and ten gates and a buffer make its next state and the read term (table below). The flag's flop keeps its chain position, so the chains, their lengths and the chain report are release 1.2's. In capture the flop now loads the flag's next state instead of 0.
- The masks that changed are M1 to M6 and V1 to V5. The base layers and every mask from V6 up, M7, M8 and M9 included, are release 1.2's, as sign-off's frozen check on release 1.3 confirms.
- The change's 29 nets are routed again with every other net held, but for 15 signal neighbours that the router's check named beside the change's new wires, which were released and routed with it; the router moved six of them. 35 nets differ from release 1.2, and no clock net is among them: every clock net keeps release 1.2's wires, and the tree's cells and sinks did not move. Hold at FF is +10.0 ps on release 1.2's endpoint, and setup at SS is +52.0 ps. The new wires beside the clock trunk add 0.7 fF of coupling to it, and bank B1's SRAM clock now lies 23.9 ps before the registers' mean at SS, where release 1.2's lay 24.6 ps before it.
- After the change, the reach of the spares left from any register is up to 31.0 um for the AND3, NOR2, inverter, AO22, buffer and flop, around groups 9 and 11, and 22.7 um for the OR2, against the 20 um for which the spares were placed. A later change near the MBIST engine or the register port takes its spares from the groups next to those.
- The hand-off of release 1.3 comes from ``make handoff ECO=eco2`` into ``build/eco2/handoff``, with the same files as release 1.2. The database, the GDS, the netlist, the SPEF and the Liberty views are new. ``make check-views ECO=eco2`` holds the views to release 1.3's database.

Release 1.4
-----------

Release 1.4 is release 1.3 with one change at the ports: ``cfg_rdata`` is 0 from the moment ``cfg_rst_n`` falls, and falls ahead of ``cfg_ack``, where release 1.3 cleared it only at the next ``cfg_clk`` edge (Camaqua-DXU interface, section Resets). It is made as ECO 3 on release 1.3's final database with new cells among the locked release cells (``runs/eco3.rst``). The same change gives the gated core outputs their own reset buffers and buffers the register port's crossing for hold in shift, which the corrected constraints time.

Sign-off of its final database passes every check, with the fall of ``cfg_ack`` and ``cfg_rdata`` from ``cfg_rst_n`` bounded at the pins (see Resets, ``runs/release_1_4.rst``). The README's Status says whether the release is signed off. For the top:

- The pins, the outline, the bumps and the grid are release 1.3's, and the pin table is unchanged.
- The masks that changed are the base layers, M1 to M6 and V1 to V5, and M7 and V6 on one net of the core reset. M8, M9, V7 and V8 are release 1.3's.
- 131 cells were added and 16 removed among release 1.3's cells, none of which moved, and no spare cell was used, so the spare table of release 1.3 stands.
- Hold at FF is +8.6 ps in shift, on the register port's crossing, and +10.0 ps in func and mbist. The virus power and the IR drop are release 1.3's to the figure given (47.96 mW, VDD 2.20%, VSS 2.17%).
- The func Liberty views now carry the resets' fall arcs (see Liberty views). ``make check-views ECO=eco3`` holds the views to release 1.4's database.

Known limits
------------

- The SRAM has a typical view only. Its timing carries a 10% derate in every corner, and every figure that involves an SRAM, the IR drop included, is an estimate.
- Each macro is counted at the specified 3 mW. Sign-off reads a copy of the kit's Liberty with its internal and leakage power removed and adds the 3 mW, since the kit's view charges about 4.7 mW at 850 MHz. A macro that draws more takes the difference from the IR budget left above.
- The Liberty views carry the block's derates, so the top must not derate their arcs again (see Liberty views). They do not follow the input transition that the top's drivers give, and in func they do not carry the ``set_max_delay`` bound on ``rst_n`` and ``cfg_rst_n``. ``test_mode`` has no arc and mbist has no view, so those paths need flat timing.
- Timing margins of the final run are thin at the corner that binds hold: +10.0 ps at FF, the ECO's margin, in every mode, and in release 1.4 less on the register port's crossing in shift (see Release 1.4). Setup has +53.9 ps at SS in func and mbist in release 1.2 and +52.0 ps in release 1.3. Flat timing of the block inside the chip was not run, so its hold margin there is not known.
- Sign-off's DRC deck runs on 40 of the die's 198 windows, drawn by its seed. For release 1.2 the default draw and fourteen further seeds, chosen on its final database, judged every one of the 168 windows with layout at least once, with no violation (``make drc-seeds``), and the same draws did so on release 1.3's GDS (``make drc-seeds ECO=eco2``). On release 1.4's GDS they judged 166 of the 168, with no violation, and windows 8/0 and 15/5 (column and row from the southwest corner) are not judged (``runs/release_1_4.rst``). The 30 windows of the notch hold no layout. The markers in the 16 to 18 rules that stock blocks also break, as many as a draw holds, are not judged.
- The hand-off SDCs name internal register pins as reference pins. They serve flat timing of the routed block and not a top that uses the Liberty views.
