source [file join $::env(DXU_ROOT) flow corners.tcl]

# SETTINGS
set design $build/6_route.odb
if {[info exists ::env(SPLIT_DB)]} {
  set design $::env(SPLIT_DB)
}
set parasitics $build/eco/6_route.spef
if {[info exists ::env(SPLIT_SPEF)]} {
  set parasitics $::env(SPLIT_SPEF)
}
# 1 estimates every net from placement ahead of the extracted wires, as the
# ECO does; 0 reads the extracted wires alone
set estimate_first 1
if {[info exists ::env(SPLIT_ESTIMATE_FIRST)]} {
  set estimate_first $::env(SPLIT_ESTIMATE_FIRST)
}
set out [file join $root build checks eco_split_nets]
if {[info exists ::env(SPLIT_OUT)]} {
  set out $::env(SPLIT_OUT)
}
foreach file [list $design $parasitics] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
file mkdir $out
set hold_corner [lindex [dict keys $corners] end]

# THE ECO'S SESSION UP TO HOLD REPAIR
# As the ECO stage loads, renames and reads, without routing afterward
load_stage $design
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
remove_fillers
if {$estimate_first} {
  estimate_parasitics -placement
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $parasitics
}

# Loads of every net, and the hold slack of every endpoint
proc net_loads {} {
  set loads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set loads [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $loads
}

proc hold_slacks {} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -corner $::hold_corner] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set slack [sta::time_sta_ui [$end slack]]
    set name [get_full_name [$end pin]]
    if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] <= $slack} continue
    dict set slacks $name [list $slack [get_full_name $start]]
  }
  return $slacks
}

# Capacitance that the driver of a net sees at the hold corner, wire and pins
proc driver_load {net_name} {
  sta::redirect_string_begin
  report_net -corner $::hold_corner -digits 3 $net_name
  set text [sta::redirect_string_end]
  set total ""
  regexp {Total capacitance:\s+([\d.]+)} $text -> total
  set wire ""
  regexp {Wire capacitance:\s+([\d.]+)} $text -> wire
  list $total $wire
}

set loads_before [net_loads]
set slacks_before [hold_slacks]

repair_design -slew_margin 20 -cap_margin 20
repair_design -slew_margin 20 -cap_margin 20

set loads_after [net_loads]
set slacks_after [hold_slacks]

# ENDPOINTS WHOSE LAUNCHING NET WAS SPLIT
# A launching flop's output net whose loads repair changed
set report [open [file join $out split_nets.tsv] w]
puts $report [join {endpoint startpoint net loads_before loads_after total_ff wire_ff slack_before slack_after} \t]
set count 0
dict for {endpoint entry} $slacks_after {
  lassign $entry slack start
  set start_pin [sta::find_pin $start]
  if {$start_pin eq "NULL" || $start_pin eq ""} continue
  set inst [sta::sta_to_db_inst [$start_pin instance]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {![dict exists $loads_before $name] || [dict get $loads_before $name] eq [dict get $loads_after $name]} continue
    lassign [driver_load $name] total wire
    set before [expr {[dict exists $slacks_before $endpoint] ? [lindex [dict get $slacks_before $endpoint] 0] : "-"}]
    puts $report [join [list $endpoint $start $name [llength [dict get $loads_before $name]] \
      [llength [dict get $loads_after $name]] $total $wire $before $slack] \t]
    incr count
  }
}
close $report
puts "Split nets: $count endpoints launched from a net that repair_design changed, in [file join $out split_nets.tsv]"
