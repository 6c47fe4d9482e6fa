# Camaqua-DXU

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of a server processor core. It executes AP, SP, ZAP, CP, MP and DP for two threads on operands of 1 to 16 bytes, read from two operand buffers that the L1 data cache fills, and drains its results to the store queue. The block is hardened flat in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with ten `fakeregfile_64x64` SRAMs, and is to be signed off for static IR drop under a power virus.

![Routed layout](runs/routed.png)

The picture is the routed database of the first full pass (`make picture`). The L-shaped outline leaves the northeast corner to the fixed-point unit's register file. A0 to A3, R0 and R1 hang from the north edge of the short leg, B0 to B3 from the notch's south edge.

**Status.** The design is not signed off. The RTL is frozen at commit bf5799e. The first full pass took it to a routed GDS with no router marker and ran the whole sign-off on it: 25 checks pass, and four fail, each listed in `signoff/pending` with its figure. Setup closes in every mode at both corners; hold misses by up to 11.8 ps at FF, and two electrical classes fail. The ECO stage repaired all three on a second routed database, but broke the netlist at six outputs and lost 26 ps on two port paths, so its result is not taken (see the ECO attempts record). Static IR drop is 8.91% on VDD and 6.82% on VSS against 2.4%, so the power grid is the main open item.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.176 ns at SS in func and mbist, 10 ns in shift | routed, extracted: setup +5.3 ps at SS in func and mbist, +983.1 ps in shift; hold -11.8 ps at FF (15 endpoints) | first full pass |
| cells | about 50,000 (estimate); sign-off ceiling 100,050 | 40,976 synthesized (37,685 logic cells); 46,575 placed standard cells after the tree and repair | first full pass |
| add rate | one add per cycle | 1.0 cycle per add | bench `add_stream`, first full pass |
| add latency | at most 10 cycles | 7 cycles | bench `add_latency`, first full pass |
| multiply | 8 + ceil(31/d), 24 at d = 2 | 24 cycles | bench `mul_div`, first full pass |
| power virus | 20,000 cycles | 20,000 cycles; 47.2 mW at TT, of which 30.4 mW in the ten macros | bench `virus` and sign-off power, first full pass |
| IR drop | 3% per rail at 1.25 times virus power (2.4% at virus power) | VDD 8.91% (62.3 mV), VSS 6.82% (47.7 mV); a denser M8 and wider M9 gave 2.65% and 3.32% on the same routed design | first full pass; IR grid experiment |
| SLVT share | at most 28% of cells | 13.9% of 46,575 standard cells | first full pass, `make slvt` |
| utilization | 53% of the L-shaped core | 53.5% at floorplan; 57.8% routed, after the tree and repair | first full pass, `scripts/check_floorplan.tcl` |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7; no router marker, open or short | first full pass, sign-off routing |
| memory BIST | all ten macros, on the final netlist | `mbist` and `mbist_fault` pass on the final netlist; the latter needs a fail bit from every one of the ten macros | first full pass, sign-off gatesim |
| scan | full scan, eight chains | seven chains of 785 or 786 `clk` flops and one of 48 `cfg_clk` flops; all eight shift on the final netlist | first full pass, `make scan-sim` |

The run records in `runs/` give the commit and the tool lines behind each figure; the first full pass ran the stage scripts of commit 3d3cde7, with the exceptions that its record states. SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.

## Building

The project needs the installed tools only: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME` set), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. The Makefile keeps every output under `build/` and redoes a stage when the content of its inputs changes.

| command | what it does |
| --- | --- |
| `make ci` | the test command: reference-model check, unit benches, the four-state reset check, `signoff run signoff/dxu.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan, bump and planted-fault checks, and `signoff run --early` on the placed database |
| `make synth` | ORFS synthesis at WC, netlist in `build/flow/1_synth.v` |
| `make place timing` | floorplan, power grid, scan stitching, placement, and timing reports of the three modes |
| `make picture` | the layout picture above, from the placed database |
| `make unit` | the unit benches of the RTL modules |
| `make xcheck` | the four-state Icarus run: no control output unknown after reset |
| `make scan-sim SCAN_NETLIST=... SCAN_CHAINS=...` | flushes a stream through all eight scan chains of a netlist |
| `make slvt SLVT_DESIGN=...` | the SLVT share of cells of a database or netlist |
| `make clock-skew CLOCK_DB=... CLOCK_SPEF=...` | clock insertion delay at both corners, and every SRAM clock pin within 25 ps of the registers' mean latency |
| `make cts global_route route eco final` | clock tree, global routing with repair, detailed routing and fill, the ECO on the extracted routed database, then GDS, netlist, parasitics and the timing of each mode |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the flat SDC of each mode |
| `make ir-maps` | one static IR drop map per rail, drawn from the voltage files of the sign-off ir check |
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
| `scripts/` | the floorplan check, the scan shift simulation, the four-state check, the SLVT count, the clock check, the IR maps, the SRAM Liberty copy and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface and review table |
| `runs/` | the run table, run records and the layout picture |

## Open items

Each failing sign-off item stands in `signoff/pending` with its figure.

- Static IR drop: 8.91% on VDD and 6.82% on VSS against 2.4%. Each M9 strap meets M8 at only five vias, since the M8 straps of a rail are 21.6 um apart, and two VDD bumps feed M9 about 11 um from them. The IR grid experiment redrew M8 at a 5.4 um pitch and M9 at 4 um wide on the routed design and read 2.65% and 3.32%; the grid change and a further step are the next run's work.
- Hold (-11.8 ps at FF), slew at the tie-driven reset synchronizer pins (14.6 ns) and 66 ports without a buffer: the ECO stage (`make eco`) repaired all three on a second routed database, but its netlist drove six outputs twice (fixed in the script, not yet run), two port paths lost 26 ps and five clock pins reached 61.3 ps of slew (`runs/eco_attempts.rst`). The tie cells and port buffers belong in the placement stage, where they would leave the ECO only the hold buffers.
- `make signoff` has not yet run from a clean checkout in one go. The first full pass ran stage by stage, with 30 clock-buffer instances renamed on its routed database (the flow has named them apart since c82dbd6) and without the ECO.
- `runs/signoff.csv` does not exist yet, so the record check fails until a recorded run.
- The issue lane looks up the valid bits of an incoming instruction from the pins, against the rule that every input is registered first. It is one of the tightest input paths.
- Mutant survivor `u_mbist.wait_count[1]` stuck at 0 (a shorter settle and tail wait in the MBIST engine). No top-level run sees it, because a planted stuck bit is found long before the last reads. The engine's unit bench (`make unit`, run `mbist_last`) does catch it with a miscompare on the final read.
- The flow's SDC times `scan_en` setup at the core period, which no mode asks for, and repair builds a deep enable tree for it (about 1.1 ns at SS). Shift times it at 10 ns and passes.
- Hand-off views (`make views`) have not been built from a routed database yet.
