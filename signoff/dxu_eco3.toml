include = ["signoff/dxu.limits.toml", "signoff/dxu.common.toml", "signoff/dxu_eco3.bench.toml"]
design = "eco/dxu_eco3.json"

# Release 1.4: the patched RTL's synthesis, and release 1.3's final database
# with cfg_rdata gated by the register-port reset and the crossing's hold in
# shift repaired, in new cells among the locked release cells (flow/eco3.tcl)
[vars]
layout = "build/eco3/flow/6_final"

[files]
synth = "build/eco3/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[frozen]
start = "build/eco2/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# The change's nets are routed on M2 to M6 with every other net held. One
# leaf of the core reset tree, _18342_, reached the output gates at the west
# edge on M6 and M7; those gates now take the reset from their own buffers,
# so that net loses its M7 and V6 wires (make eco-layers ECO=eco3). No other
# M7 shape changes, and every mask from V7 up is reused.
layers = ["M8", "M9", "V7", "V8"]

# ECO SIZE
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.2's goals, and release 1.3's drop as measured
[[goal]]
figure = "cell_area_um2"
max = 6161

[[goal]]
figure = "power_mw"
max = 48.2

[[goal]]
figure = "ir_drop_pct"
max = 2.20

# FAULTS
# Release 1.3's final database must fail gate simulation of the patched bench
[[fault]]
name = "release_1_3_netlist"
build = "mkdir -p build/eco3/flow && cp build/eco2/flow/6_final.odb build/eco3/flow/6_final.odb"
fails = "gatesim"
