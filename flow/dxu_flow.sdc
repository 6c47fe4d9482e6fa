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
# The enable changes only in shift, at the 10 ns test clock, where the shift
# mode gives it 40% of the period as input delay
set scan_enable_budget 4000

source [file join [file dirname [info script]] .. constraints dxu_interfaces.sdc]

# CROSSING HOLD
# cfg_clk and clk are asynchronous here, so hold between their registers is
# meaningless
set_false_path -hold -from $cfg_registers -to $core_registers
set_false_path -hold -from $core_registers -to $cfg_registers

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
# Timed as the shift mode times it. Setup gets eight core periods (9.41 ns),
# the most that fits in the 10 ns test period, from the same 4 ns input
# delay, and hold stays at the launch edge so that shift paths are still
# repaired. This is not a relaxation of any mode: func and mbist hold the
# enable at 0 by case analysis, and sign-off times it in shift at 10 ns.
# Without it repair built an at-speed enable tree of BUFx16f chains that no
# mode needs.
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold -from [get_ports scan_en]

# Chain 7's SE pins are clocked by cfg_clk. The same eight periods bound that
# branch, and its hold is left to the shift mode, where cfg_clk and clk are
# the same test clock.
set_max_delay [expr {8 * $clk_period}] -from [get_ports scan_en] -to [all_registers -clock cfg_clk]
set_false_path -hold -from [get_ports scan_en] -to [all_registers -clock cfg_clk]
