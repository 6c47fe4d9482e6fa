# Camaqua-DXU

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of a server processor core. It executes AP, SP, ZAP, CP, MP and DP for two threads on operands of 1 to 16 bytes, read from two operand buffers that the L1 data cache fills, and drains its results to the store queue. The block is hardened flat in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with ten `fakeregfile_64x64` SRAMs, and is signed off for static IR drop under a power virus.

![Routed layout](runs/routed.png)

The picture is release 1.4's routed database, ECO 3 on release 1.3 (`make picture ECO=eco3`), with the power grid left out. Cells are coloured by the unit they belong to, the 57 groups of spare cells show as magenta boxes, and the 12 spares that ECO 2 used as green markers in groups 9, 11 and 0. Flops carry their unit in their names, and each logic cell takes the unit of most of the cells it shares nets with. The L-shaped outline, frozen at 171.720 by 107.460 um, leaves the northeast corner to the fixed-point unit's register file. A0 to A3, R0 and R1 hang from the north edge of the short leg, B0 to B3 from the notch's south edge.

**Status.** Release 1.4 is signed off. It is ECO 3 on release 1.3 (`runs/eco3.rst`): `cfg_rdata` is gated by the register-port reset as `cfg_ack` is and falls ahead of it, the resets are timed through their synchronizers' clear to the gated outputs in func and mbist, and the register port's crossing is timed for hold in shift, where `clk` and `cfg_clk` are one test clock. The fall of `cfg_ack` and `cfg_rdata` that `cfg_rst_n` causes is launched by no clock edge, so the register port's output budget does not apply to it. The SDCs take those 17 paths out of the budgeted bound, and `make reset-order` holds each of them to one core period from pin to pin. One clean `make signoff` from an empty build folder, with the locked limits compared, rebuilt the final databases of releases 1.2, 1.3 and 1.4 byte for byte and gave SIGNOFF PASS at `dxu_eco3` with no `dxu_eco3` row in `signoff/pending`, and every project check passed on all three databases, `make reset-order` included. The run was made in two parts in the same build folder, the first at cfad385 and 805ba39 and the second at a5cfce3, which differ from 805ba39 only in files that the run does not read (`runs/release_1_4.rst`). `signoff run signoff/dxu_eco3.toml --release` passes on the same database.

Releases 1.2 and 1.3 are open under the present constraints, on exactly what release 1.4 mends. In the same run, sign-off at `dxu` and `dxu_eco2` finds the bound from `rst_n` to the core's gated outputs missed at five outputs at SS (`iss_ready[1]` by 93.1 and 93.2 ps) and the crossing's hold in shift missed by up to 100.9 and 101.8 ps at FF. Every other check of theirs passed, and `signoff/pending` lists these items alone.

Release 1.3 was signed off under the constraints before 30f7d7c, which did not time the two items above. It adds the ignored-start flag `MBIST_CTRL[3]` to release 1.2 in metal only on release 1.2's spare cells (ECO 2, `runs/eco2.rst`), and its flow is commit 9c9e96d. One `make signoff` from a clean checkout of 9c9e96d with an empty build folder built release 1.2 to the byte and gave SIGNOFF PASS at `dxu`. Its ECO part was stopped by the kernel for lack of memory when a `--release` run was started beside it, and ran again alone in the same build folder (`make ECO=eco2 signoff-eco`, the ECO part of `make signoff`), which gave SIGNOFF PASS at `dxu_eco2`. `signoff/pending` is empty and the locked limits were compared in both parts, every project check passed on release 1.3's database, and `signoff run --release` passed on `dxu` and `dxu_eco2` (run record Release 1.3). The change's 29 nets are routed in a scratch session with every other net held, but for 15 signal neighbours that the router's own check named beside the new wires, round by round, and that were released and routed with it. 35 nets differ from release 1.2 and no clock net is among them; hold at FF is release 1.2's +10.0 ps, and bank B1's SRAM clock lies 23.9 ps before the registers' mean at SS, against the check's 25 ps.

Release 1.2 is commit 08617b1: one `make signoff` from a clean checkout of it built the block from its RTL to GDS and gave SIGNOFF PASS at `dxu` with `signoff/pending` empty and the locked limits compared. Every project check passed, and `signoff run signoff/dxu.toml --release` gave SIGNOFF PASS (run record Release 1.2). Commit 08617b1 fails its own `.ci/run` on the register port's unit bench, which expected release 1.0's counter rule and was fixed in 5f7e425. Two changes followed the release commit and leave the flow as it was: the floorplan check on the final database (`make floorplan-final`), which passed on the release's database, and the unit bench of the register port, which now expects release 1.1's counter rule. Release 1.2 is a new implementation of release 1.1's function in release 1.1's outline, pins, bumps and grid. Its hold repair follows the measured loss of each stage, so it carries 1,409 hold buffers where release 1.1 carried 6,410, and 43 of them on scan links where release 1.1 had 4,909. It adds 57 groups of spare cells for metal-only changes, and its hand-off has late and early Liberty views of func and shift with the sign-off derates in their arcs.

Release 1.1 is commit 46610ea, a base-layer ECO on release 1.0 that changed one rule of the register port (run record Release 1.1, `runs/eco1.rst`), and release 1.0 is commit 8331e38 (run record Release 1.0). Release 1.2's RTL, model and bench are release 1.1's, and the lock holds them. Commit 46610ea keeps release 1.0's RTL beside release 1.1's patch, so its lock check fails beside the present lock. To rebuild release 1.1, run `make signoff` in a clone of 46610ea that has no lock beside it, where the lock is not compared, or beside a copy of that release's lock. That run gave the figures of `runs/release_1_1.rst`.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.176 ns at SS in func and mbist, 10 ns in shift | routed, extracted: setup +68.4 ps at SS in func and mbist (the bound from `rst_n` to `iss_ready[1]`; release 1.3: +52.0 ps before the bound timed the synchronizer's clear); the fall of `cfg_ack` from `cfg_rst_n` 510.0 ps at SS against the bound of one core period at the pins, +666.0 ps; hold +8.6 ps at FF in shift (the register port's crossing), +10.0 ps in func and mbist | release 1.4 run |
| cells | about 50,000 (estimate); sign-off ceiling 100,050 | 41,569 synthesized from the patched RTL (release 1.3: 40,539); 46,140 standard cells after port buffers, tie cells, spares, the tree, repair and ECO 3's 131 cells less 16 | release 1.4 run |
| hold buffers | release 1.2: at most 2,500, at most 1,000 on scan links | 1,519, 43 on scan links (release 1.3: 1,409; release 1.1: 6,410 and 4,909) | release 1.4 run, `make hold-buffers` |
| spare cells | every register within 20 um of a spare of each kind | 57 groups, 627 cells with their tie cells; 19.1 um at release 1.2; after ECO 2's 12 spares, up to 31.0 um to the spares left (`doc/integration_spares.rst`); ECO 3 used none | release 1.2, 1.3 and 1.4 runs, `make floorplan-final` |
| add rate | one add per cycle | 1.0 cycle per add | bench `add_stream`, release 1.4 run |
| add latency | at most 10 cycles | 8 cycles | bench `add_latency`, release 1.4 run |
| multiply | 8 + ceil(31/d), 24 at d = 2 | 24 cycles | bench `mul_div`, release 1.4 run |
| power virus | 20,000 cycles | 20,000 cycles on the final netlist, 47.96 mW at TT (release 1.1: 48.40 mW) | bench `virus`, sign-off power, release 1.4 run |
| IR drop | 3% per rail at 1.25 times virus power (2.4% at virus power) | VDD 2.20% (15.4 mV), VSS 2.17% (15.2 mV) at virus power, so 2.75% and 2.71% at 1.25 times | release 1.4 run, sign-off ir and `make ir-maps` |
| SLVT share | at most 28% of cells | 15.1% of 46,140 standard cells | release 1.4 run, `make slvt` |
| utilization | 53% of the L-shaped core | 52.9% at floorplan; 57.5% routed (cells and macros over the L-shaped core) | release 1.2 run, floorplan log and `make floorplan-final` |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7; ECO 3 changed M1 to M6 and V1 to V5, and M7 and V6 on one net; no router marker, open or short; sign-off's DRC passes on its default draw, and its 15 draws judged 166 of the 168 windows with layout with no violation (8/0 and 15/5 not judged) | release 1.4 run, sign-off routing, drc and frozen |
| memory BIST | all ten macros, on the final netlist | `mbist` and `mbist_fault` pass on the final netlist from four seeds | release 1.4 run, sign-off gatesim |
| scan | full scan, eight chains | seven chains of 807 or 808 `clk` flops, spare flops included, and one of 48 `cfg_clk` flops; all eight shift on the final netlist | release 1.4 run, `make scan-sim` |
| counter rule | a clearing write in the cycle of an event leaves 1 | each counter cleared in the cycle of its event reads 1, with no event 0, on the RTL and the final netlist | bench `registers,clear_meets_event,counter_resets,rdata_reset`, release 1.4 run |
| register-port reset | `cfg_rdata` 0 while `cfg_ack` is low, from the moment `cfg_rst_n` falls, within one core period | on the RTL and the final netlist; in the layout every read-data bit falls at least 51.2 ps (SS) and 25.9 ps (FF) ahead of `cfg_ack`, and `cfg_ack` 510.0 ps (SS) and 250.9 ps (FF) after the pin | bench `rdata_reset`, `make reset-order ECO=eco3`, release 1.4 run |

The run records in `runs/` give the commit and the tool lines behind each figure. The release 1.4 run is the clean `make signoff` that ended at commit a5cfce3, with its sign-off of `dxu_eco3` and its project checks on ECO 3's final database (`runs/release_1_4.rst`). The release 1.3 run is the clean `make signoff` of commit 9c9e96d with its ECO part run again, and the `--release` runs on it (`runs/release_1_3.rst`). The release 1.2 run is the clean `make signoff` and the `--release` run of commit 08617b1 (`runs/release_1_2.rst`), which also gives the figures of release 1.1 beside it. The margins of the hold repair come from `runs/hold_margins.rst`. SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.

## Hand-off

`make handoff ECO=eco3` collects release 1.4's hand-off in `build/eco3/handoff`, with the same files as release 1.2's below, made from release 1.4's database and the patched RTL's virus run (`make virus ECO=eco3`); `make check-views ECO=eco3` holds its views to that database, and passed on it. Its func views also carry the resets' fall arcs to the outputs that they gate (integration notes, Liberty views).

`make handoff ECO=eco2` collects release 1.3's hand-off in `build/eco2/handoff`, with the same files as release 1.2's below, made from release 1.3's database; `make check-views ECO=eco2` holds its views to that database.

`make handoff` collects release 1.2's hand-off in `build/handoff`: the routed database, GDS, abstract LEF, late and early Liberty views of func and shift at SS and FF, netlist, SPEF, the SDC of each mode, the scan chain report, the IR maps and the virus activity, with a manifest of commit, target and checksum. `doc/integration.rst` holds the integration notes, with what release 1.2 changed for the chip team: nothing at the boundary, the new views and the spare cells. It also gives the outline, pins, bumps and grid, the IR budget left to the levels above, clocks and resets, timing views, test access and known limits.

The IR maps of both rails before the hot-spot repair (`runs/ir_before_VDD.png`, `runs/ir_before_VSS.png`, first full pass) and after it (`runs/ir_after_VDD.png`, `runs/ir_after_VSS.png`, fourth clean make signoff of release 1.0) are drawn by `make ir-maps` in one scale, ten steps of 1.68 mV up to the 16.8 mV limit. `runs/hot_spot_repair.rst` traces each hot spot to its fix, and `runs/virus_run.rst` gives the virus run's rates, toggles and power by unit.

## Building

The project needs the installed tools only: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME` set), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. The Makefile keeps every output under `build/` and redoes a stage when the content of its inputs changes.

| command | what it does |
| --- | --- |
| `make ci` | the test command: reference-model check, unit benches, the four-state reset check, `signoff run signoff/dxu.toml --only lock,design,bench,coverage,mutants`, the same on ECO 3's patched sources, which carry ECO 2's change too (`make eco-bench ECO=eco3`), the flow through global placement with its floorplan, bump and planted-fault checks, and `signoff run --early` on the placed database |
| `make synth` | ORFS synthesis at WC, netlist in `build/flow/1_synth.v` |
| `make place timing` | floorplan, power grid, scan stitching, placement, and timing reports of the three modes |
| `make picture` | the layout picture above, from the final database; with `ECO=NAME`, from the ECO's, with the spares that it used as green markers |
| `make unit` | the unit benches of the RTL modules |
| `make xcheck` | the four-state Icarus run: no control output unknown after reset |
| `make scan-sim SCAN_NETLIST=... SCAN_CHAINS=...` | flushes a stream through all eight scan chains of a netlist |
| `make slvt SLVT_DESIGN=...` | the SLVT share of cells of a database or netlist |
| `make clock-skew CLOCK_DB=... CLOCK_SPEF=...` | clock insertion delay at both corners, and every SRAM clock pin within 25 ps of the registers' mean latency |
| `make cts global_route route eco final` | clock tree, global routing with repair, detailed routing and fill, the ECO on the extracted routed database, then GDS, netlist, parasitics and the timing of each mode |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, late and early Liberty views of func and shift at SS and FF with the derates in their arcs, netlist, SPEF and the flat SDC of each mode |
| `make ir-maps` | one static IR drop map per rail, drawn from the voltage files of the sign-off ir check |
| `make check-views` | the abstract LEF against the routed database (size, pins, the clear notch) and every Liberty view against flat timing of the routed database with derates; `make check-views-fault` shows it failing on views with a moved pin, a short setup arc and a late early arc |
| `make pin-table` | the pin table of the integration notes, `doc/integration_pins.rst`, from the final database |
| `make virus` | the 20,000-cycle virus run on the RTL, dumped as VCD over the power window into `build/virus/dxu_virus.vcd`, with its per-cycle rates and the adder's toggle count |
| `make handoff` | the routed database, the views, the IR maps and the virus activity (`VIRUS_ACTIVITY`) in `build/handoff`, with a manifest |
| `make eco-build ECO=NAME` | an ECO on the release's final database, or on the final database of the ECO that `ECO_BASE_NAME` names (ECO 3 on ECO 2): applies the base's patches and `eco/NAME.patch` to a copy of the RTL, model and bench, resynthesizes it, runs `flow/NAME.tcl` on the database, and writes its views, in `build/NAME/flow`; `make TARGET ECO=NAME` runs any target on it, and `signoff/dxu_NAME.toml` signs it off. ECO 2 is metal-only on release 1.2's spare cells, ECO 3 places new cells among release 1.3's locked cells. The nets that the script touched are routed on M2 to M6 in a scratch session in which every other net holds its wires (`scripts/eco_held_route.py`); a held net that the scratch router leaves a marker against is routed again from no wires with the change (`scripts/eco_scratch_neighbours.py`). The wiring is spliced into the database (`flow/eco_splice.tcl`) and compared with the scratch session's (`scripts/eco_splice_nets.py`); the router's own check then runs on the whole database, and each held neighbour that a new marker names is released and the change routed again, round by round, until the check finds only the start database's own markers; `make signoff-eco ECO=NAME` builds and signs it off, and `make signoff` does so for each ECO after the release. Release 1.1's ECO, which copied the changed registers' fan-in cones into release 1.0's database (`flow/eco_patch_nets.tcl`, `scripts/eco_cones.py`, `flow/eco_patch.tcl`), is no longer part of the build; it runs at commit 46610ea |
| `make reset-order ECO=eco3` | the fall of `cfg_ack` and of each `cfg_rdata` bit from `cfg_rst_n` in func and mbist at both corners, each within one core period from pin to pin and every read-data bit at least 10 ps ahead of `cfg_ack`, timed without the SDCs' exception on these paths; `make reset-order-fault ECO=eco3` plants a slow `cfg_ack`; `make signoff-eco ECO=eco3` runs it with the other project checks |
| `make eco-timing ECO=NAME` | worst setup and hold through each net that a metal-only ECO routed, and to each scan input that such a net drives, in each mode at both corners |
| `make eco-layers ECO=NAME` | every net whose wires differ between the release's and the ECO's final database, with its layers before and after and the layers whose shapes changed |
| `make eco-held-faults ECO=NAME` | the held routing's planted faults: a spliced net with a moved point fails the comparison, a net to route that still has wires stops the scratch session, and the reading of the router's check handles seven planted reports |
| `make hold-loss LOSS_DB=... LOSS_VIEW=...` | hold slack at FF of every endpoint of a database in one repair stage's view, for `scripts/hold_loss.py`, which gives the loss against sign-off by class of endpoint |
| `make hold-buffers` | hold buffers in all and on scan links at FF on the final database, against the bounds of 2,500 and 1,000; `make hold-buffers-fault` shows it failing on 1,001 planted buffers |
| `make floorplan-final` | the floorplan and scan check on the final database: outline, pins, keep-outs, chains, signal layers, and every register within 20 um of a spare of each kind; with `SPARES_USED=FILE`, an ECO's list of the spares that it used, those are judged as used and left out of the reach; `make floorplan-final-fault` shows it failing on a signal wire on M8, and `make floorplan-final-used-fault` on a used spare left off the list |
| `make pin-check` | the pin table of the final database against `doc/integration_pins.rst`, which must not change |
| `make spare-table` | the table of spare groups in the integration notes, `doc/integration_spares.rst`, from the final database; with `SPARES_USED=FILE` it also marks the used spares, says what each group still holds and measures the reach of the spares left |
| `make drc-seeds` | the drc check for the default draw and fourteen further seeds, the windows each judged (`scripts/drc_windows.py`), and a failure unless every window with layout was judged |
| `make signoff` | the flow to GDS and views, the whole `signoff run` of `signoff/dxu.toml`, then the scan shift simulation, the four-state check, the SLVT count, the clock check, the IR maps, the hold-buffer count, the pin table and the floorplan check on the final database |

`.ci/run` installs what is missing and runs `make ci`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `dxu` |
| `macros/` | the behavioural model of `fakeregfile_64x64` with the ports of its LEF |
| `model/` | the reference model, a SystemVerilog package |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `tests/` | unit benches and the model cross-check |
| `constraints/` | one SDC per mode (`func`, `shift`, `mbist`) and their shared interface budgets |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the floorplan check, the scan shift simulation, the four-state check, the SLVT count, the clock check, the views check, the IR maps, the pin table, the SRAM Liberty copy, the layout picture, the spare table, the ECO's cone finder, the ECO's held routing and splice comparison, the DRC window reader, and the hold loss of each repair stage's view |
| `signoff/` | the sign-off configuration, its part shared with an ECO's configuration, and the locked limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table, run records and the layout picture |

## Open items

`signoff/pending` lists what releases 1.2 and 1.3 miss under the present constraints, with its figures: the bound from `rst_n` to the core's gated outputs at SS (`dxu` and `dxu_eco2`, `output_setup/func/SS` and `output_setup/mbist/SS`) and the crossing's hold in shift at every corner (`hold/shift/*`). Release 1.4 mends both, and the rows name the two configurations alone. Every other check of theirs passed in release 1.4's clean run.

What ECO 3 left open, and what sign-off does not judge or judges only in part:

- The held routing of ECO 3 reroutes, besides its own nets, each held net that its scratch router left a marker against, one clock leaf among them (`runs/eco3.rst`).
- `make drc-seeds ECO=eco3` ran all 15 draws on release 1.4's GDS. Each passed, and together they judged 166 of the 168 windows with layout. Windows 8/0 and 15/5 (column and row of the 9.54 by 9.77 um windows from the die's southwest corner) were drawn by none of them, nor by any of 49 further seeds whose clips we read, so they are not judged on this GDS. The fifteen draws judged both on release 1.3's GDS.
- The hold of the register port's crossing in shift is +8.6 ps at FF, below the 10 ps margin that the ECO's repair aimed at on its estimated wires.

- DRC: sign-off's deck draws 40 of the die's 198 windows. For release 1.2, fourteen further seeds, chosen again on its final database, and the default draw judged every one of the 168 windows with layout at least once, with no violation (`make drc-seeds`, run record Release 1.2), and the same fifteen draws did so on release 1.3's GDS (`make drc-seeds ECO=eco2`, run record Release 1.3). The 30 windows of the notch hold no layout. The markers in the 16 to 18 rules that stock blocks also break, as many as a draw holds, are not judged.
- Release 1.3's clean run is one `make signoff` of 9c9e96d whose ECO part was run again in the same build folder after the kernel stopped it for memory (run record Release 1.3). The router's check in the ECO stage takes about 45 GB, so nothing else may run beside that stage on this machine's 47 GB.
- Release 1.3's clock check passes with bank B1's SRAM clock 23.9 ps before the registers' mean at SS, within 1.1 ps of the check's 25 ps; the coupling of the change's wires to the held clock trunk moved it by 0.7 ps from release 1.2's 24.6 (`runs/eco2.rst`, Timing). Setup at SS fell from +53.9 to +52.0 ps, which we did not trace.
- SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.
- The IR budget left to the levels above is 1.8 mV on VDD at 1.25 times the virus power (integration notes, IR drop budget).
- Two findings of the review of release 1.2 stand without a change: the global-route hold margin lies below the ECO's, so the ECO buffers some endpoints again, and a group's single inverter serves either the multiplexer's select or a change's own inverter, with the NAND2 or NOR2 standing in for the other (design review, Review of release 1.2).
- The bench covers a clearing write to another counter for the next counter only (5 of 20 pairs) and a saturated clear with an event for `ERR_FILL` only. No run of release 1.2's bench places a clearing write in the first cycle after `rst_n` or under `cfg_rst_n`. Release 1.3's bench adds one (counter_resets), which runs on the patched sources only (design review, release 1.1's counter rule).
- No test reaches the register port's branch in which `cfg_req` falls while an access waits for the core's acknowledge (`requester_left` in `rtl/dxu_cfg_port.sv`), so that the access completes in the core without `cfg_ack` rising. By the interface's rule the requester holds `cfg_req` until `cfg_ack` is high (interface, Register port), so the branch serves only a handshake caught by a core reset: `cfg_ack` fell after the requester had seen it high, and the requester lowers `cfg_req` before the repeated access is acknowledged (interface, Resets, Handshake caught by a core reset). The repeated access is then made but not shown, and the port returns to idle once the core's acknowledge falls.
