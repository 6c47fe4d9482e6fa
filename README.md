# Camaqua-DXU

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of a server processor core. It executes AP, SP, ZAP, CP, MP and DP for two threads on operands of 1 to 16 bytes, read from two operand buffers that the L1 data cache fills, and drains its results to the store queue. The block is hardened flat in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with ten `fakeregfile_64x64` SRAMs, and is to be signed off for static IR drop under a power virus.

![Placed layout](runs/placed.png)

The picture is the placed database of the first placement run (`make picture`). The L-shaped outline leaves the northeast corner to the fixed-point unit's register file. A0 to A3, R0 and R1 hang from the north edge of the short leg, B0 to B3 from the notch's south edge.

**Status.** The design is not signed off. The RTL, the bench and the flow through detailed placement exist at full size and pass CI. The clock tree and global routing have run (no overflow, WNS -15.8 ps at SS on global routes), but the first detailed routing did not converge, so there is no GDS and no whole sign-off run yet.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.176 ns at SS in func and mbist, 10 ns in shift | placed, ideal clocks: func WNS -1.7 ps, mbist -1.7 ps, shift +993.7 ps | first placement, 59147aa |
| cells | about 50,000 (estimate); sign-off ceiling 100,050 | 39,947 synthesized at d = 2 (38,635 at d = 1); 40,986 after the reset fix | first synthesis, 59147aa; resynthesis, 9605e47 |
| add rate | one add per cycle | 1.0 cycle per add | bench `add_stream`, 59147aa |
| add latency | at most 10 cycles | 7 cycles | bench `add_latency`, 59147aa |
| multiply | 8 + ceil(31/d), 24 at d = 2 | 24 cycles | bench `mul_div`, 59147aa |
| power virus | 20,000 cycles | 20,000 cycles, add thread accepted 0.90 of its offers | bench `virus`, 59147aa |
| SLVT share | at most 28% of cells | 14.9% of placed cells | first placement, 59147aa |
| utilization | 53% of the L-shaped core | 53.1% at floorplan, 53.8% after global placement (53.5% after the reset fix) | first placement, 59147aa; resynthesis, 9605e47 |
| layers | signals M1 to M7, M8 and M9 power only | global routing on M2 to M7, no overflow; detailed routing not converged | first route attempt, 6cecce4 |
| IR drop | 3% per rail at 1.25 times virus power (2.4% at virus power) | not analysed | |
| memory BIST | all ten macros, on the final netlist | all ten on the RTL (`mbist`, `mbist_fault`); netlist not simulated | bench, 59147aa |
| scan | full scan, eight chains | eight chains stitched by placement (seven of 785 or 786 flops on `clk`, 48 on `cfg_clk`); the shift simulation flushes all eight on the placed netlist | first placement, 59147aa; `make scan-sim` |

The run records in `runs/` give the tool lines behind each figure. SRAM timing and power rest on the kit's typical-only model, so every figure that involves an SRAM is an estimate.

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

- Detailed routing (13,559 markers after its first iteration, mostly M2), then fill, GDS and the whole sign-off run in every mode.
- Shift-mode hold on the scan-enable pins (about -122 ps after the tree) comes from the second input delay of `scan_en` on `cfg_clk` in the shift SDC, and removal at the reset synchronizers fails by about -44 ps in shift. Both are constraint and repair work for the next run.
- The scan shift simulation passes on the placed netlist; it has not run on a final netlist, since there is none.
- The issue lane looks up the valid bits of an incoming instruction from the pins, against the rule that every input is registered first. It is the tightest input path.
- Mutant survivor `u_mbist.wait_count[1]` stuck at 0 (a shorter settle and tail wait in the MBIST engine). No top-level run sees it, because a planted stuck bit is found long before the last reads. The engine's unit bench (`make unit`, run `mbist_last`) does catch it with a miscompare on the final read.
- Gate-level simulation, equivalence, crossings, power and IR are not run yet. Coverage runs in CI (99.1% of lines, 98.8% of branches).
