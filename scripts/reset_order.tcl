source [file join $::env(DXU_ROOT) flow corners.tcl]

set design $::env(ORDER_DB)
set parasitics $::env(ORDER_SPEF)
set mode $::env(DXU_MODE)
load_stage $design
foreach corner [dict keys $corners] {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc_checked [file join $root constraints dxu_$mode.sdc]
set_propagated_clock [all_clocks]
set corner [dict keys $corners]

# ARRIVALS FROM THE REGISTER-PORT RESET
# cfg_rdata must read 0 at any cfg_clk edge at which cfg_ack is low, so each
# read-data bit must fall ahead of cfg_ack when cfg_rst_n asserts. The timer
# gives these paths only as late paths through the synchronizer's clear, so
# the late arrivals are compared. The margin covers the 5% derate on the two
# branches after they part, each under 100 ps at SS.
set margin 10.0
set failures 0
proc fall_arrival {port} {
  set ends [find_timing_paths -from [get_ports cfg_rst_n] -fall_to [get_ports $port] -path_delay max]
  if {[llength $ends] != 1} {
    puts "FAIL no path from cfg_rst_n to the fall of $port"
    incr ::failures
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

set ack [fall_arrival cfg_ack]
set latest ""
set latest_port ""
for {set bit 0} {$bit < 16} {incr bit} {
  set port "cfg_rdata\[$bit\]"
  set arrival [fall_arrival $port]
  if {$arrival eq ""} continue
  puts [format "%-5s %-5s %-14s %8.1f ps" $mode $corner $port $arrival]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_port $port
  }
}
if {$ack ne ""} {
  puts [format "%-5s %-5s %-14s %8.1f ps" $mode $corner cfg_ack $ack]
}
if {$ack ne "" && $latest ne ""} {
  set lead [expr {$ack - $latest}]
  if {$lead < $margin} {
    puts [format "FAIL %s %s: cfg_ack falls %.1f ps after %s, less than %.1f ps" $mode $corner $lead $latest_port $margin]
    incr failures
  } else {
    puts [format "%s %s: cfg_ack falls %.1f ps after %s, the latest read-data bit" $mode $corner $lead $latest_port]
  }
}
if {$failures} {
  puts "RESET ORDER CHECK FAILED: $failures faults"
  exit 1
}
puts "RESET ORDER CHECK PASSED"
