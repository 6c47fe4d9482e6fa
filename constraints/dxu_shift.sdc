# CLOCKS
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# CASE ANALYSIS
# Scan test bypasses the reset synchronizers. The enable stays free, so that
# shift, capture and the enable net itself are all timed.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# While shifting, every port has 40% of its clock's period
set issue_budget [expr {0.4 * $clk_period}]
set fill_budget [expr {0.4 * $clk_period}]
set store_budget [expr {0.4 * $clk_period}]
set scan_enable_budget [expr {0.4 * $clk_period}]

source [file join [file dirname [info script]] dxu_interfaces.sdc]

# SCAN ENABLE
# The enable is timed on clk alone, like the other test inputs of the core.
# Its paths to the SE pins of chain 7 reach cfg_clk registers, which the
# shift mode times against clk at the same 10 ns period. A second budget on
# cfg_clk would be checked for hold against the later clk tree at every clk
# scan flop.

# RESETS
# With test_mode high the resets bypass their synchronizers and the tester
# drives them like any other input, so they are timed on their own clocks.
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_port -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$register_port -min 0 [get_ports cfg_rst_n]
