source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $build/6_route.odb
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# Nets named as their driving buffer are renamed as in extract.tcl, so that
# the SPEF matches and the final database carries distinct names
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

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
# left with what routing changed: hold, slew and capacitance. Every cell's
# place and master are kept, and after repair the nets of new, resized or
# moved cells lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20

# Hold is repaired with scan_en free, so that shift paths are seen, and setup
# as the func and mbist modes see it, with scan_en and test_mode at 0.
# 10 ps covers the 8.3 ps of hold that sign-off lost against this session in
# the second clean make signoff. The 25 to 40 ps lost then at seven SI pins,
# whose driving nets the slew repair had split, is now seen here because
# those nets are estimated again.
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
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# WIRES CUT ON A PIN
# The first detailed route left its wires cut at the edges of its workers,
# which lie on gcell lines. Where a cut falls on a pin's own M2 or M4 shape
# (here mostly SE, SI and D of SDFHx1, and SRAM pins), the incremental router
# can meet the pin in a worker that holds none of its access points, and it
# then stops (DRT-1231) on a net that it was not asked to route. Those nets
# are routed again from their access points.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "[$block getName] has no gcell grid to find cut wires by"
}
set lines {}
foreach x [$grid getGridX] {
  dict set lines x$x 1
}
foreach y [$grid getGridY] {
  dict set lines y$y 1
}
set upper_pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
            dict set upper_pins [$master getName]/[$mterm getName] [$layer getName] 1
          }
        }
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set cut 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $upper_pins $pin]} {
      lappend pins [$iterm getBBox] [dict keys [dict get $upper_pins $pin]]
    }
  }
  if {![llength $pins]} continue
  $decoder begin [$net getWire]
  while {![dict exists $touched [$net getName]]} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {![dict exists $lines x$x] && ![dict exists $lines y$y]} continue
    set layer [[$decoder getLayer] getName]
    foreach {box layers} $pins {
      if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set touched [$net getName] $net
        incr cut
        puts "ECO: [$net getName] has a wire cut on a pin at ($x, $y) on $layer"
        break
      }
    }
  }
}
puts "ECO: $cut nets with a wire cut on a pin to route again"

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
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE
# Should the router still stop on a pin without an access point (DRT-1231),
# the log names the pin. Its net is written to a list, and the stage stops
# with status 3: the Makefile runs the ECO again in a new session, which
# gives the listed nets' wires up with the others before routing. Within one
# session a second detailed_route keeps the stopped run's state: in the first
# full run that tried it, 4,175 markers stood through all 64 iterations.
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
