# CLOCKS
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# CASE ANALYSIS
# scan_en and the BIST select stay free, so that repair sees the shift, capture
# and memory BIST paths as well as the functional ones. test_mode only bypasses
# the reset synchronizers, on paths that the shift mode times at 10 ns, and is
# held here so that its paths into the cfg_clk domain do not steer repair.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
set issue_budget 590
set fill_budget 530
set store_budget 470
# The enable changes only between shifts, at the 10 ns test clock, where the
# shift mode gives it 4 ns. A budget at the core period would steer repair
# towards an at-speed enable that no mode needs, so here the enable tree alone
# is held to one period. Its hold is still timed, so that repair sees the
# shift paths.
set scan_enable_budget 0

source [file join [file dirname [info script]] .. constraints dxu_interfaces.sdc]

# RESETS
# Both resets assert asynchronously and are released through their own
# synchronizers, so one core period bounds every path from them. Their hold
# and removal checks stay, with the shift mode's earliest arrival, because
# scan test drives the resets from the tester and the shift mode times the
# removal at the synchronizer flops.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_port -min 0 [get_ports cfg_rst_n]

# SCAN ENABLE
# The enable is timed on clk alone here. Its paths to the SE pins of chain 7,
# which cfg_clk clocks, get a core period so that repair keeps that branch of
# the enable tree as short as the rest.
set_max_delay 1176 -from [get_ports scan_en] -to [all_registers -clock cfg_clk]
set_false_path -hold -from [get_ports scan_en] -to [all_registers -clock cfg_clk]
