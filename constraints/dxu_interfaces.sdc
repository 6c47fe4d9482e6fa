# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry twice the margin
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# PORT CLOCK ARRIVAL
# at_mean_arrival comes from the sign-off tool's own sdc.tcl, two folders above
# its command, so that port budgets follow the clock tree once it is built.
set signoff_command [lindex [auto_execok signoff] 0]
if {$signoff_command eq ""} {
  error "signoff is not on PATH, and the port budgets need its sdc.tcl"
}
if {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
set signoff_sdc [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
if {![file readable $signoff_sdc]} {
  error "sdc.tcl is missing at $signoff_sdc, beside $signoff_command"
}
source $signoff_sdc
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# ISSUE AND COMPLETION
set issue_inputs [get_ports iss_* -filter "direction == input"]
set issue_outputs [get_ports {iss_ready* cmp_*}]
set_input_delay {*}$core -max $issue_budget $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max $issue_budget $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# L1 FILL
set fill_inputs [get_ports fil_* -filter "direction == input"]
set_input_delay {*}$core -max $fill_budget $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max $fill_budget [get_ports fil_ready]
set_output_delay {*}$core -min 0 [get_ports fil_ready]

# STORE
set store_outputs [get_ports stq_* -filter "direction == output"]
set_input_delay {*}$core -max $store_budget [get_ports stq_ready]
set_input_delay {*}$core -min 0 [get_ports stq_ready]
set_output_delay {*}$core -max $store_budget $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# REGISTER PORT
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# TEST
# Chain 7 holds the cfg_clk flops, so its ports are timed on cfg_clk
set test_budget [expr {0.4 * $clk_period}]
set core_test_inputs [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $test_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$core -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max $test_budget $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[7]}]

# CROSSINGS
# The register port crosses between cfg_clk and clk only through two-flop
# synchronizers on request and acknowledge, and through address, write data
# and read data registers held stable while the synchronized handshake
# qualifies them. One core period bounds each register-to-register crossing.
# Hold between the two clocks is waived only by the modes in which they are
# asynchronous.
set cfg_registers [all_registers -clock cfg_clk]
set core_registers [all_registers -clock clk]
set_max_delay 1176 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $cfg_registers
