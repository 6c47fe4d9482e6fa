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

# The mode's constraints take these paths out of the reset bound, since the
# port's output budget would count on them. Here they are timed again,
# against one core period at the pins.
unset_path_exceptions -setup -from [get_ports cfg_rst_n] -fall_to [get_ports {cfg_ack cfg_rdata[*]}]
set bound [sta::time_sta_ui [[sta::find_clock clk] period]]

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
  set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
  if {$arrival > $::bound} {
    puts [format "FAIL %s falls %.1f ps after cfg_rst_n, above the bound of %.1f ps" $port $arrival $::bound]
    incr ::failures
  }
  return $arrival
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
  puts [format "%s %s: the latest fall, %.1f ps, leaves %.1f ps of the bound of %.1f ps" $mode $corner \
    [expr {max($ack, $latest)}] [expr {$bound - max($ack, $latest)}] $bound]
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
