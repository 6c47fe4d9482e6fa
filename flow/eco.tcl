source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $build/6_route.odb
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED TIMING
# Nets that repair changes are estimated again from placement, not left with their
# stale extraction. Fillers leave first, or repair stops with EST-0104.
remove_fillers
estimate_parasitics -placement
# The routed wires, extracted in a session of their own, are read at both
# corners, so that repair sees the misses that the routes left
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/eco/6_route.spef
}
report_corners "Routed, extracted"

# REPAIR
# Port buffers and tie cells are placed with the other cells, so the ECO is
# left with what routing changed: hold, slew and capacitance. Fillers leave,
# every cell's place and master are kept, and after repair the nets of new,
# resized or moved cells lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20

# Hold is repaired with scan_en free, so that shift paths are seen. Setup is
# then repaired as the func and mbist modes see it: the flow's SDC times
# scan_en at the core period, which no mode asks for, and repair would
# otherwise rebuild the enable tree across the die.
# 10 ps covers the 8.3 ps of hold that sign-off lost against this session in
# the second clean make signoff, but not the 25 to 40 ps lost at seven SI pins
# whose driving nets the slew repair above had split.
set eco_hold_margin 10.0
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
# 15 ps covers the 13.7 ps that port paths lost at SS between this session and
# sign-off in the second clean make signoff, 11.8 ps of it because the flow's
# SDC, read with both corners loaded, counts the budgets from an earlier register.
set eco_setup_margin 15.0
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A cell placed beside an unchanged pin can take that pin's access point, and
# the router then stops (DRT-1231) on a net that still has its old wire. The
# nets of every cell within a bin of a changed cell are routed again too.
set bin [expr {1 * $dbu}]
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  set box [$inst getBBox]
  dict set changed [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] 1
  dict set changed [expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}] 1
}
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1 && !$near} {incr x} {
    for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} {
      if {[dict exists $changed $x,$y]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that stopped an earlier session of this ECO (DRT-1231)
set ::reroute_list $build/eco/reroute_nets.txt
if {[file exists $::reroute_list]} {
  set list [open $::reroute_list]
  foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$name, listed in $::reroute_list, is not in the design"
    }
    dict set touched $name $net
    puts "ECO: $name is routed again after DRT-1231 in an earlier session"
  }
  close $list
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets of changed cells and their neighbours to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE
# The router can stop (DRT-1231) on a pin whose access point a new neighbour
# took, on a net that kept its old wire. The log names the pin. Its net is
# written to a list, and the stage stops with status 3: the Makefile runs the
# ECO again in a new session, which gives the listed nets' wires up with the
# others before routing. Within one session a second detailed_route keeps the
# stopped run's state: in the first full run that tried it, 4,175 markers
# stood through all 64 iterations.
proc eco_detailed_route {report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set block [ord::get_db_block]
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    error "DRT-1231 without a pin that can be routed again"
  }
  set list [open $::reroute_list a]
  puts $list [join $nets \n]
  close $list
  puts "ECO: DRT-1231 on [join $nets {, }]: the ECO starts again with these nets routed anew"
  exit 3
}

# With nothing changed the routed wires stand as they are
if {[dict size $touched]} {
  eco_detailed_route $build/reports/eco_drc.rpt
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route $build/reports/eco_drc.rpt
  }
}
check_antennas -report_file $build/reports/eco_antennas.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_macros
check_supplies

report_design_area
write_db $build/6_eco.odb
