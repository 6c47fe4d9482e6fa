# Camaqua-DXU

Camaqua-DXU is the packed-decimal storage-to-storage execution unit of a server processor core. It executes AP, SP, ZAP, CP, MP and DP for two threads on operands of 1 to 16 bytes, read from two operand buffers that the L1 data cache fills, and drains its results to the store queue. The block is hardened flat in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with ten `fakeregfile_64x64` SRAMs, and is signed off for static IR drop under a power virus.

![Routed layout](runs/routed.png)

The picture is the routed database of release 1.1 (`make picture ECO=eco1`), with the power grid left out. The ECO's cells sit with the register port's, in brown at the lower right. Cells are coloured by the unit they belong to. Flops carry their unit in their names, and each logic cell takes the unit of most of the cells it shares nets with. The L-shaped outline, frozen at 171.720 by 107.460 um, leaves the northeast corner to the fixed-point unit's register file. A0 to A3, R0 and R1 hang from the north edge of the short leg, B0 to B3 from the notch's south edge.

**Status.** Signed off. Release 1.1 is commit 46610ea: one `make signoff` from a clean checkout of it rebuilt release 1.0 byte for byte, made the ECO of release 1.1 on it, and gave SIGNOFF PASS at `dxu` and at `dxu_eco1` with `signoff/pending` empty and the locked limits compared. Every project check passed on both databases, and `signoff run signoff/dxu_eco1.toml --release` gave SIGNOFF PASS (run record Release 1.1). Release 1.1 changes one rule of the register port: a clearing write in the cycle of an error counter's event leaves the counter at 1 (Camaqua-DXU interface, Register port). It is a base-layer ECO on release 1.0's routed database, 76 cells added and 10 removed, with every release cell in place (`runs/eco1.rst`).

Release 1.0 is commit 8331e38, signed off by one clean `make signoff` and its `--release` run (run record Release 1.0). Its RTL, model and bench are frozen and compared by the lock, and its configuration `signoff/dxu.toml` still passes.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 1.176 ns at SS in func and mbist, 10 ns in shift | routed, extracted: setup +29.0 ps at SS in func and mbist, +966.0 ps in shift; hold +11.2 ps at FF in every mode | release 1.1 run |
| cells | about 50,000 (estimate); sign-off ceiling 100,050 | 40,520 synthesized; 50,450 standard cells after port buffers, tie cells, the tree, repair and the ECO | release 1.1 run |
| add rate | one add per cycle | 1.0 cycle per add | bench `add_stream`, release 1.1 run |
| add latency | at most 10 cycles | 8 cycles | bench `add_latency`, release 1.1 run |
| multiply | 8 + ceil(31/d), 24 at d = 2 | 24 cycles | bench `mul_div`, release 1.1 run |
| power virus | 20,000 cycles | 20,000 cycles on the final netlist, 48.4 mW at TT | bench `virus`, sign-off power, release 1.1 run |
| IR drop | 3% per rail at 1.25 times virus power (2.4% at virus power) | VDD 2.10% (14.7 mV), VSS 2.22% (15.6 mV) at virus power, so 2.62% and 2.78% at 1.25 times | release 1.1 run, sign-off ir and `make ir-maps ECO=eco1` |
| SLVT share | at most 28% of cells | 13.5% of 50,450 standard cells | release 1.1 run, `make slvt ECO=eco1` |
| utilization | 53% of the L-shaped core | 52.9% at floorplan; 58.9% routed (cells and macros over the L-shaped core) | release 1.1 run, floorplan log and sign-off cell area |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7; no router marker, open or short; no DRC violation in any of the die's 198 windows | release 1.1 run, sign-off routing and drc, `make drc-seeds ECO=eco1` |
| memory BIST | all ten macros, on the final netlist | `mbist` and `mbist_fault` pass on the final netlist from four seeds | release 1.1 run, sign-off gatesim |
| scan | full scan, eight chains | seven chains of 799 or 800 `clk` flops and one of 48 `cfg_clk` flops; all eight shift on the final netlist | release 1.1 run, `make scan-sim ECO=eco1` |
| counter rule | a clearing write in the cycle of an event leaves 1 | each counter cleared in the cycle of its event reads 1, with no event 0, on the RTL and the final netlist | bench `registers,clear_meets_event`, release 1.1 run |

The run records in `runs/` give the commit and the tool lines behind each figure. The release 1.1 run is the clean `make signoff` and the `--release` run of commit 46610ea (`runs/release_1_1.rst`), and the DRC of the whole die is in `runs/drc_whole_die.rst`. The release 1.0 run is the clean `make signoff` and the `--release` run of commit 8331e38 (`runs/release_1_0.rst`). For release 1.0, the fourth clean make signoff (`runs/fourth_clean_rebuild.rst`, commit 84deb7e) gave the same figures, and the figures by stage, by unit and by place come from it. SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.

## Hand-off

`make handoff ECO=eco1` collects release 1.1's hand-off in `build/eco1/handoff`, and `make handoff` release 1.0's. `doc/integration.rst` holds the integration notes, with what release 1.1 changed for the chip team: outline, pins, bumps and grid, the IR budget left to the levels above, clocks and resets, timing views, test access and known limits. `make handoff` collects the routed database, GDS, abstract LEF, late and early Liberty views of func and shift at SS and FF, netlist, SPEF, the SDC of each mode, the IR maps and the virus activity, with a manifest of commit, target and checksum.

The IR maps of both rails before the hot-spot repair (`runs/ir_before_VDD.png`, `runs/ir_before_VSS.png`, first full pass) and after it (`runs/ir_after_VDD.png`, `runs/ir_after_VSS.png`, fourth clean make signoff, equal to the release run's) are drawn by `make ir-maps` in one scale, ten steps of 1.68 mV up to the 16.8 mV limit. `runs/hot_spot_repair.rst` traces each hot spot to its fix, and `runs/virus_run.rst` gives the virus run's rates, toggles and power by unit.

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
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, late and early Liberty views of func and shift at SS and FF with the derates in their arcs, netlist, SPEF and the flat SDC of each mode |
| `make ir-maps` | one static IR drop map per rail, drawn from the voltage files of the sign-off ir check |
| `make check-views` | the abstract LEF against the routed database (size, pins, the clear notch) and every Liberty view against flat timing of the routed database with derates; `make check-views-fault` shows it failing on views with a moved pin, a short setup arc and a late early arc |
| `make pin-table` | the pin table of the integration notes, `doc/integration_pins.rst`, from the final database |
| `make virus` | the 20,000-cycle virus run on the RTL, dumped as VCD over the power window into `build/virus/dxu_virus.vcd`, with its per-cycle rates and the adder's toggle count |
| `make handoff` | the routed database, the views, the IR maps and the virus activity (`VIRUS_ACTIVITY`) in `build/handoff`, with a manifest |
| `make eco1` | release 1.1: applies `eco/eco1.patch` to a copy of the RTL, model and bench in `build/eco1/src`, resynthesizes it, and makes the ECO on release 1.0's final database, then its views, in `build/eco1/flow` |
| `make TARGET ECO=eco1` | any target above on release 1.1's sources and database, for example `make check-views ECO=eco1` or `make handoff ECO=eco1` |
| `make hold-loss LOSS_DB=... LOSS_VIEW=...` | hold slack at FF of every endpoint of a database in one repair stage's view, for `scripts/hold_loss.py`, which gives the loss against sign-off by class of endpoint |
| `make drc-seeds` | the drc check once for each of sixteen further seeds, and the windows each judged (`scripts/drc_windows.py`) |
| `make signoff` | release 1.0's flow to GDS and views, then release 1.1's ECO, the whole `signoff run` of `signoff/dxu.toml` and of `signoff/dxu_eco1.toml`, and after each the scan shift simulation, the four-state check, the SLVT count, the clock check and the IR maps |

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
| `scripts/` | the floorplan check, the scan shift simulation, the four-state check, the SLVT count, the clock check, the views check, the IR maps, the pin table, the SRAM Liberty copy, the layout picture, the ECO's cone finder, the DRC window reader, and the hold loss of each repair stage's view |
| `eco/` | the patch of release 1.1 and its design description |
| `signoff/` | the sign-off configurations of release 1.0 and 1.1, their shared part and the locked limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table, run records and the layout picture |

## Open items

`signoff/pending` is empty. What sign-off does not judge, or judges only in part:

- DRC: sign-off's deck draws 40 of the die's 198 windows. For release 1.1, sixteen further seeds and the default draw judged every window once at least, with no violation (`runs/drc_whole_die.rst`). The 30 windows of the notch were told apart by the draw rule, not by their clips. 71,589 markers in 16 rules that stock blocks also break are not judged.
- SRAM timing and power rest on the kit's typical-only model and on the specified 3 mW a macro, so every figure that involves an SRAM is an estimate.
- The IR budget left to the levels above is 1.6 mV on VSS at 1.25 times the virus power (integration notes, IR drop budget).
- Release 1.1's bench covers a clearing write to another counter for the next counter only (5 of 20 pairs) and a saturated clear with an event for `ERR_FILL` only. No run places a clearing write in the first cycle after `rst_n` or under `cfg_rst_n` (design review, release 1.1's counter rule).
