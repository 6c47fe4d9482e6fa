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
except = ["FILLER_*"]
reason = "the ECO removes the fillers within a row and 1 um of its new gates to make room for them, and fills the gaps that remain with new fillers"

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
