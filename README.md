# Camaqua-DXU

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of a server processor core. It executes AP, SP, ZAP, CP, MP and DP for two threads on operands of 1 to 16 bytes, read from two operand buffers that the L1 data cache fills, and drains its results to the store queue. The block is hardened flat in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with ten `fakeregfile_64x64` SRAMs, and is to be signed off for static IR drop under a power virus.

![Routed layout](runs/routed.png)

The picture is the routed database of the third clean `make signoff` (`make picture`), with the power grid left out. Cells are coloured by the unit they belong to. Flops carry their unit in their names, and each logic cell takes the unit of most of the cells it shares nets with. The L-shaped outline, frozen at 171.720 by 107.460 um, leaves the northeast corner to the fixed-point unit's register file. A0 to A3, R0 and R1 hang from the north edge of the short leg, B0 to B3 from the notch's south edge.

**Status.** The design is not signed off, and release 1.0 has not been made. The RTL was frozen at commit bf5799e and has changed once since, when each issue lane got an input register so that no input path runs through the valid-bit lookup (ed14b51, with add latency 8 cycles). The third clean `make signoff` (its run record, from commit 4a774de, ECO onward ed303fd) closed timing in every mode and corner (setup +37.9 ps at SS, hold +11.5 ps at FF) and passed DRC, LVS, routing and 17 other checks. It failed seven: the scan chain restitch broke one functional connection per chain, which fails equivalence, the RTL comparison and the final-netlist benches and leaves power and IR drop without their virus activity, and the scan enable tree's top net and 28 clock pins break their slew limits. The restitch is fixed in `flow/scan.tcl` but not yet rebuilt. Each miss stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.176 ns at SS in func and mbist, 10 ns in shift | routed, extracted: setup +37.9 ps at SS in func and mbist, +966.0 ps in shift; hold +11.5 ps at FF in every mode | third clean make signoff |
| cells | about 50,000 (estimate); sign-off ceiling 100,050 | 40,505 synthesized; 50,712 standard cells after port buffers, tie cells, the tree and repair | third clean make signoff |
| add rate | one add per cycle | 1.0 cycle per add | bench `add_stream`, third clean make signoff |
| add latency | at most 10 cycles | 8 cycles | bench `add_latency`, third clean make signoff |
| multiply | 8 + ceil(31/d), 24 at d = 2 | 24 cycles | bench `mul_div`, third clean make signoff |
| power virus | 20,000 cycles | 20,000 cycles on the RTL; not measured on the final netlist, where the virus run fails (48.0 mW at TT in the second clean make signoff) | bench `virus`, third clean make signoff |
| IR drop | 3% per rail at 1.25 times virus power (2.4% at virus power) | not judged in the third run; VDD 1.85% and VSS 2.08% in the second clean make signoff, with M7 every 2.7 um; VDD 2.00% and VSS 2.15% on a redraw of that run with the present M7 every 4.05 um | second clean make signoff, `make ir-maps`; IR grid experiment, fourth round |
| SLVT share | at most 28% of cells | 13.4% of 50,712 standard cells | third clean make signoff, `make slvt` |
| utilization | 53% of the L-shaped core | 52.9% at floorplan; 59.2% routed (cells and macros over the L-shaped core), after port buffers, tie cells, the tree and repair | third clean make signoff, floorplan log and sign-off cell area |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7; no router marker, open or short; no DRC violation in the deck's 40 sampled windows | third clean make signoff, sign-off routing and drc |
| memory BIST | all ten macros, on the final netlist | `mbist` fails on the third run's final netlist with the restitch fault; `mbist` and `mbist_fault` passed on the second run's | third clean make signoff, sign-off gatesim |
| scan | full scan, eight chains | seven chains of 799 or 800 `clk` flops and one of 48 `cfg_clk` flops; all eight shift on the final netlist | third clean make signoff, `make scan-sim` |

The run records in `runs/` give the commit and the tool lines behind each figure. The third clean make signoff ran the scripts of commit 4a774de up to detailed routing, and from the ECO on those of ed303fd, which changed only the ECO, the extraction, the bench and documents. SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.

## Building

The project needs the installed tools only: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME` set), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. The Makefile keeps every output under `build/` and redoes a stage when the content of its inputs changes.

| command | what it does |
| --- | --- |
| `make ci` | the test command: reference-model check, unit benches, the four-state reset check, `signoff run signoff/dxu.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan, bump and planted-fault checks, and `signoff run --early` on the placed database |
| `make synth` | ORFS synthesis at WC, netlist in `build/flow/1_synth.v` |
| `make place timing` | floorplan, power grid, scan stitching, placement, and timing reports of the three modes |
| `make picture` | the layout picture above, from the final database |
| `make unit` | the unit benches of the RTL modules |
| `make xcheck` | the four-state Icarus run: no control output unknown after reset |
| `make scan-sim SCAN_NETLIST=... SCAN_CHAINS=...` | flushes a stream through all eight scan chains of a netlist |
| `make slvt SLVT_DESIGN=...` | the SLVT share of cells of a database or netlist |
| `make clock-skew CLOCK_DB=... CLOCK_SPEF=...` | clock insertion delay at both corners, and every SRAM clock pin within 25 ps of the registers' mean latency |
| `make cts global_route route eco final` | clock tree, global routing with repair, detailed routing and fill, the ECO on the extracted routed database, then GDS, netlist, parasitics and the timing of each mode |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the flat SDC of each mode |
| `make ir-maps` | one static IR drop map per rail, drawn from the voltage files of the sign-off ir check |
| `make check-views` | the abstract LEF against the routed database (size, pins, the clear notch) and each corner's Liberty view against flat timing of the routed database; `make check-views-fault` shows it failing on views with a moved pin and an edited arc |
| `make pin-table` | the pin table of the integration notes, `doc/integration_pins.rst`, from the final database |
| `make virus` | the 20,000-cycle virus run on the RTL, dumped as VCD over the power window into `build/virus/dxu_virus.vcd`, with its per-cycle rates and the adder's toggle count |
| `make handoff` | the routed database, the views, the IR maps and the virus activity (`VIRUS_ACTIVITY`) in `build/handoff`, with a manifest |
| `make signoff` | the flow to GDS and the views, the whole `signoff run signoff/dxu.toml`, then the scan shift simulation, the four-state check, the SLVT count, the clock check and the IR maps |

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
| `scripts/` | the floorplan check, the scan shift simulation, the four-state check, the SLVT count, the clock check, the views check, the IR maps, the pin table, the SRAM Liberty copy and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table, run records and the layout picture |

## Open items

Each failing sign-off item stands in `signoff/pending` with its figure.

- Equivalence, the RTL comparison, the final-netlist benches, power and IR drop: the restitch after the clock tree moved, in each chain, the repeaters on the old last flop's output that also drove functional pins. Fixed in `flow/scan.tcl` (the chain is now cut at the pin nearest `scan_out` whose net carries other loads), shown on this run's placed database by the clock tree stage and the sign-off equivalence check on it (6 of 6 items), not yet rebuilt to GDS.
- Signal slew, up to 0.4865 ns at SS against 0.32, on the top net of the scan enable tree, which repair's repeaters carry about 75 um between region buffers, and on 7 logic pins at SS only. The ECO's `repair_design` leaves that net as it is; the tree needs a trunk of its own.
- Clock slew, up to 116.8 ps at TT against 60, on 28 clock pins, worst on a 10-sink leaf of the write-stage clock gate 34 by 4 um wide whose route takes 110.8 um of wire over M2 to M7. The scan enable net above is detoured the same way. Why the router detoured was not found.
- IR drop with the core M7 every 4.05 um a pair is known only from a redraw on the second run's routing (VDD 2.00%, VSS 2.15%), since the third run produced no virus activity.
- The ECO stage is part of `make signoff`, but the block has no ECO configuration of its own (`eco/`, a [frozen] table), since no change has been asked for as an ECO.
- Release 1.0 (`signoff run signoff/dxu.toml --release` on the release commit) waits for a clean `make signoff`.
