include = ["signoff/dxu.limits.toml", "signoff/dxu.common.toml"]
design = "eco/dxu_eco1.json"

# Release 1.1: the patched RTL's synthesis, and release 1.0's final database
# with the fan-in cones of the changed registers added (flow/eco1.tcl)
[vars]
layout = "build/eco1/flow/6_final"

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_49330_", "_49331_", "_49388_", "_49389_", "_49448_", "_49449_", "_49503_", "_49504_", "_51449_", "_51450_"]
reason = "the NAND2 and AND3 pairs that formed the old next state of the five changed counter bits drive nothing after the ECO and are removed"

# ECO SIZE
# Bounds from the cone of the resynthesized netlist (runs/eco1.rst): its 71
# gates and one buffer at most for each of its 82 inputs from the release
# netlist, the two gates of release 1.0's next state of each changed counter
# bit, and twice the 188 nets whose pins the ECO may change, since the router
# also reroutes neighbouring nets while it clears its markers.
[[goal]]
figure = "cells_added"
max = 153

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 376

# FAULTS
# The patched bench against release 1.0's counter rule, in the RTL and in
# release 1.0's final netlist
[[fault]]
patch = "tests/cases/eco1_release_rule.patch"
fails = "bench"

[[fault]]
name = "release_1_0_netlist"
build = "cp build/flow/6_final.odb build/eco1/flow/6_final.odb"
fails = "gatesim"
