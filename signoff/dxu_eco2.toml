include = ["signoff/dxu.limits.toml", "signoff/dxu.common.toml", "signoff/dxu_eco2.bench.toml"]
design = "eco/dxu_eco2.json"

# Release 1.3: the patched RTL's synthesis, and release 1.2's final database
# with the ignored-start flag made from spare cells in metal only
# (flow/eco2.tcl)
[vars]
layout = "build/eco2/flow/6_final"

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
# The change's nets are routed on M2 to M6 with every other net held, so no
# shape changes on M7 or V6 and above (make eco-layers ECO=eco2), and every
# mask from V6 up is reused
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

# ECO SIZE
# Every gate and the flop are spare cells already in place. The routed nets
# are counted in runs/eco2.rst: the script's own nets and one and a half times
# the neighbours that the router moves. Every other net is held while the
# script's 29 are routed, but for the 15 neighbours that the router's check
# named round by round and that were released (build/eco2/flow/reports/
# eco_rounds.txt), so the bound is 29 + 1.5 x 15, rounded up.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 52

# Release 1.2's goals, and its drop as measured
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
# Release 1.2's final database must fail gate simulation of the patched bench
[[fault]]
name = "release_1_2_netlist"
build = "mkdir -p build/eco2/flow && cp build/flow/6_final.odb build/eco2/flow/6_final.odb"
fails = "gatesim"
