# CLOCKS
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# CASE ANALYSIS
# Memory BIST runs with scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The BIST select register has only an inverted output: QN at 0 hands the
# banks to the BIST engine
set_case_analysis 0 [get_pins -of_objects [get_cells u_mbist.bist_sel*] -filter "direction == output"]

# PORT BUDGETS
set issue_budget 590
set fill_budget 530
set store_budget 470
set scan_enable_budget [expr {0.4 * $clk_period}]

source [file join [file dirname [info script]] dxu_interfaces.sdc]

# CROSSING HOLD
# cfg_clk and clk are asynchronous here, so hold between their registers is
# meaningless
set_false_path -hold -from $cfg_registers -to $core_registers
set_false_path -hold -from $core_registers -to $cfg_registers

# RESETS
# Both resets assert asynchronously and are released through their own
# synchronizers, so one core period bounds every path from them and their hold
# checks are meaningless. Each reset clears its domain's gated outputs through
# the synchronizer's asynchronous clear, which the timer follows only with
# preset and clear arcs enabled.
set sta_preset_clear_arcs_enabled 1
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The fall of cfg_ack and cfg_rdata that cfg_rst_n causes is launched by no
# cfg_clk edge, so the register port's output budget means nothing on it and
# the bound above would subtract it. make reset-order holds each of these
# paths to one core period from pin to pin instead.
set_false_path -setup -from [get_ports cfg_rst_n] -fall_to [get_ports {cfg_ack cfg_rdata[*]}]
