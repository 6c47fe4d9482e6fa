kind = "block"
kit = "asap7"

# Planned size about 50,000 cells. The size check allows 1.5 times this
# figure, so the ceiling is about 100,000 logic cells, twice the estimate.
cells = 66700

[limits]
# 3% per rail at 1.25 times the virus power. Static drop scales with
# current, so the drop at the virus power itself is held to 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
macro_mw.fakeregfile_64x64 = 3.0

[timing]
# One core period bounds every crossing and asynchronous input.
max_delay_ns = 1.176

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["iss_*", "cmp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["fil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["stq_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# East edge, 4 ns of the 10 ns register-port and shift clocks
[[timing.port]]
name = ["cfg_*", "scan_*", "test_*"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_add_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_add_latency_cycles"
max = 10

[[goal]]
figure = "bench_mul_busy_cycles"
max = 24

[[goal]]
figure = "bench_virus_cycles"
min = 20000

# OUTLINE
# Frozen with the RTL: W 171.720 um by H 107.460 um, the bounding box of the
# L-shaped die that the 53% starting utilization gives.
[[goal]]
figure = "die_area_um2"
max = 18453.1
