include = ["signoff/dxu.limits.toml", "signoff/dxu.common.toml"]
design = "design.json"

# The routed database by default; -D layout=build/flow/4_place judges an
# earlier stage with the checks that need no routing
[vars]
layout = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# FAULTS
# Release 1.0's counter rule, where a clearing write loses the event of its
# cycle, must fail the bench
[[fault]]
patch = "tests/cases/release_1_0_counter_rule.patch"
fails = "bench"
