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

# RELEASE 1.2 GOALS
# Against release 1.1's sign-off figures (runs/release_1_2.rst derives them).
# Its 6,410 hold buffers took 467.3 um2 and 0.757 mW. At the bound of 2,500
# they take at most 182.3 um2 and 0.295 mW, and the 57 spare groups add
# 69.8 um2 and their flops' clock power. Cell area: 6,376.2 - 285.0 + 69.8.
# Power: 48.399 - 0.462 + 0.06, with 0.2 mW left for a new placement's
# wiring. IR drop: no higher than release 1.1's.
[[goal]]
figure = "cell_area_um2"
max = 6161

[[goal]]
figure = "power_mw"
max = 48.2

[[goal]]
figure = "ir_drop_pct"
max = 2.22

# FAULTS
# Release 1.0's counter rule, where a clearing write loses the event of its
# cycle, must fail the bench
[[fault]]
patch = "tests/cases/release_1_0_counter_rule.patch"
fails = "bench"
