# Camaqua-DXU

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of a server processor core. It executes AP, SP, ZAP, CP, MP and DP for two threads on operands of 1 to 16 bytes, read from two operand buffers that the L1 data cache fills, and drains its results to the store queue. The block is hardened flat in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with ten `fakeregfile_64x64` SRAMs, and is to be signed off for static IR drop under a power virus.

![Routed layout](runs/routed.png)

The picture is the routed database of the second clean `make signoff` (`make picture`), with the power grid left out. Cells are coloured by the unit they belong to. Flops carry their unit in their names, and each logic cell takes the unit of most of the cells it shares nets with. The L-shaped outline leaves the northeast corner to the fixed-point unit's register file. A0 to A3, R0 and R1 hang from the north edge of the short leg, B0 to B3 from the notch's south edge.

**Status.** The design is not signed off. The RTL is frozen at commit bf5799e. `make signoff` has rebuilt it from a clean checkout to a routed GDS, the hand-off views and the whole sign-off run (the second clean make signoff record). 23 checks pass, among them DRC, LVS, routing, power and IR drop (VDD 1.85%, VSS 2.08%, against 2.4%, on a grid within the deck's 2.0 um M9 width), clock slew and signal slew. Two endpoints miss: setup by 5.6 ps at SS on one input-port path, and hold by 0.47 ps at FF on one scan-in pin. Both stand in `signoff/pending` with their figures.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.176 ns at SS in func and mbist, 10 ns in shift | routed, extracted: setup -5.6 ps at SS in func and mbist (1 endpoint, input port `iss_slot2[7]`); hold -0.47 ps at FF (1 endpoint, an SI pin); shift met | second clean make signoff |
| cells | about 50,000 (estimate); sign-off ceiling 100,050 | 40,976 synthesized; 53,512 standard cells after port buffers, tie cells, the tree and repair | second clean make signoff |
| add rate | one add per cycle | 1.0 cycle per add | bench `add_stream`, second clean make signoff |
| add latency | at most 10 cycles | 7 cycles | bench `add_latency`, second clean make signoff |
| multiply | 8 + ceil(31/d), 24 at d = 2 | 24 cycles | bench `mul_div`, second clean make signoff |
| power virus | 20,000 cycles | 20,000 cycles; 48.0 mW at TT | bench `virus` and sign-off power, second clean make signoff |
| IR drop | 3% per rail at 1.25 times virus power (2.4% at virus power) | VDD 1.85% (13.0 mV) at bank B3, VSS 2.08% (14.6 mV) in the short leg's northeast corner; 8.91% and 6.82% in the first full pass | second clean make signoff, `make ir-maps` |
| SLVT share | at most 28% of cells | 12.0% of 53,512 standard cells | second clean make signoff, `make slvt` |
| utilization | 53% of the L-shaped core | 53.5% at floorplan; 60.3% routed (cells and macros over the L-shaped core), after port buffers, tie cells, the tree and repair | first full pass, `scripts/check_floorplan.tcl`; second clean make signoff, sign-off cell area |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7; no router marker, open or short; no DRC violation in the deck's 40 sampled windows | second clean make signoff, sign-off routing and drc |
| memory BIST | all ten macros, on the final netlist | `mbist` and `mbist_fault` pass on the final netlist; the latter needs a fail bit from every one of the ten macros | second clean make signoff, sign-off gatesim |
| scan | full scan, eight chains | seven chains of 785 or 786 `clk` flops and one of 48 `cfg_clk` flops; all eight shift on the final netlist | second clean make signoff, `make scan-sim` |

The run records in `runs/` give the commit and the tool lines behind each figure. The second clean make signoff ran the scripts of commit 95a8c87 up to detailed routing, and from the ECO on those of 37ca931. SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.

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

- Setup, -5.6 ps at SS on one endpoint: the input port `iss_slot2[7]` to the issue queue's `capture_have[2]`, through the valid-bit lookup described below. No timing ECO has run on the final database; a resize or Vt swap on that path is the next step.
- Hold, -0.47 ps at FF on one scan-in pin (`g_thread[1].u_issue_queue.queue[3][44]`). The ECO repairs hold to a 10 ps margin on its own extraction, which this pin lost by sign-off; one delay cell there is the next step.
- The router can stop in the ECO on a pin whose access point a new cell took (DRT-1231). The ECO then lists the net and make runs it again in a new session, which cost one extra session of about 25 min in the second clean make signoff. Which cell took the access point was not looked up.
- The DRC classes that stock blocks break too, which the drc check does not judge, rose from 43,382 to 92,252 markers in the 40 sampled windows once the core M7 straps went to every 1.35 um; which rules grew was not looked up.
- The ECO stage is part of `make signoff`, but the block has no ECO configuration of its own (`eco/`, a [frozen] table), since no change has been asked for as an ECO.
- The issue lane looks up the valid bits of an incoming instruction from the pins, against the rule that every input is registered first. It is one of the tightest input paths.
- Mutant survivor `u_mbist.wait_count[1]` stuck at 0 (a shorter settle and tail wait in the MBIST engine). No top-level run sees it, because a planted stuck bit is found long before the last reads. The engine's unit bench (`make unit`, run `mbist_last`) does catch it with a miscompare on the final read.
- The flow's SDC times `scan_en` setup at the core period, which no mode asks for. Repair builds a chain of BUFx16f on it (18 deep in the first clean make signoff), and global routing read -124.6 ps there in the second. Shift times it at 10 ns and passes.
