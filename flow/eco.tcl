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

# LONG ROUTES
# A net routed round a bank row carries two to four times its span, and
# repair buffers along a Steiner tree of its pins, which is short. In the
# third full pass such nets kept up to 0.49 ns of slew at SS after this
# repair. A net whose worst load still has more than 90% of the slew limit is
# cut half way along its routed wire to that load, off the banks, by a buffer
# that drives the loads beyond the cut.
proc wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lappend segments [list {*}$last {*}$point]
      }
      set last $point
    }
  }
  # Layers are dropped, since a via joins two layers at one point. A segment
  # is cut where another one ends on it.
  set nodes {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set nodes $x1,$y1 [list $x1 $y1]
    dict set nodes $x2,$y2 [list $x2 $y2]
  }
  set edges {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set axis [expr {$x1 == $x2 ? 1 : 0}]
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    dict for {key node} $nodes {
      lassign $node x y
      if {($x == $x1 && $x == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
          ($y == $y1 && $y == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend cuts $node
      }
    }
    set cuts [lsort -integer -index $axis [lsort -unique $cuts]]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts [expr {$i - 1}]] ax ay
      lassign [lindex $cuts $i] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      dict lappend edges $ax,$ay [list $bx,$by $length]
      dict lappend edges $bx,$by [list $ax,$ay $length]
    }
  }
  list $nodes $edges
}

proc nearest_node {iterm nodes} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  dict for {key node} $nodes {
    lassign $node x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $key $distance]
    }
  }
  lindex $best 0
}

# Returns the cut {x y loads length}, in database units, or nothing
proc route_cut {net load macro_boxes} {
  lassign [wire_graph $net] nodes edges
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [nearest_node $iterm $nodes]
    } elseif {[$iterm isInputSignal]} {
      lappend pins $iterm [nearest_node $iterm $nodes]
    }
  }

  # Shortest wire from the driver to every node
  set distance [dict create $driver 0]
  set parent [dict create $driver ""]
  set open [list $driver]
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach key $open {
      if {[dict get $distance $key] < [dict get $distance $best]} {
        set best $key
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
      } elseif {$through >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $through
      dict set parent $next $best
    }
  }

  # Half way back from the load, moved on past any bank
  set target [nearest_node $load $nodes]
  set path {}
  for {set key $target} {$key ne ""} {set key [dict get $parent $key]} {
    set path [linsert $path 0 $key]
  }
  set half [expr {[dict get $distance $target] / 2.0}]
  set cut {}
  for {set i 1} {$i < [llength $path] && ![llength $cut]} {incr i} {
    set from [lindex $path [expr {$i - 1}]]
    set to [lindex $path $i]
    if {[dict get $distance $to] < $half} continue
    lassign [dict get $nodes $from] ax ay
    lassign [dict get $nodes $to] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set fraction [expr {$length > 0 ? max(0.0, min(1.0, ($half - [dict get $distance $from]) / double($length))) : 0.0}]
    set x [expr {round($ax + ($bx - $ax) * $fraction)}]
    set y [expr {round($ay + ($by - $ay) * $fraction)}]
    set on_bank 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_bank 1
      }
    }
    if {$on_bank} {
      set half [dict get $distance $to]
    } else {
      set cut [list $x $y $to]
    }
  }
  if {![llength $cut]} {
    return {}
  }
  lassign $cut x y below
  set loads {}
  foreach {iterm key} $pins {
    for {set node $key} {$node ne ""} {set node [dict get $parent $node]} {
      if {$node eq $below} {
        lappend loads $iterm
        break
      }
    }
  }
  list $x $y $loads [dict get $distance $target]
}

set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The slew limit is the Liberty's 320 ps: 90% of it for this search alone
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
set_max_transition 320 [current_design]
set worst {}
foreach line [split $slews \n] {
  if {![regexp {^\s*(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} continue
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "the slew report names $pin, which is not in the design"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} continue
  if {![dict exists $worst [$net getName]] || $slew > [lindex [dict get $worst [$net getName]] 1]} {
    dict set worst [$net getName] [list $iterm $slew]
  }
}
set cut_count 0
dict for {name entry} $worst {
  lassign $entry load slew
  set net [$block findNet $name]
  set cut [route_cut $net $load $macro_boxes]
  if {![llength $cut]} {
    puts "ECO: $name has no point off the banks to cut at"
    continue
  }
  lassign $cut x y loads length
  set cell BUFx6f_ASAP7_75t_R
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set cell [[[$iterm getInst] getMaster] getName]
    }
  }
  insert_buffer -net $name -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name long_route -net_name long_route_net
  incr cut_count
  puts [format "ECO: %s cut at (%.2f, %.2f) um, %.1f um along its %.1f um to %s (%.1f ps), %d loads beyond" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$length / 2.0 / $dbu}] [expr {$length / double($dbu)}] \
    [$load getName] $slew [llength $loads]]
}
puts "ECO: $cut_count long routes cut"
repair_design -slew_margin 20 -cap_margin 20

# Hold is repaired with scan_en free, so that shift paths are seen, and setup
# as the func and mbist modes see it, with scan_en and test_mode at 0.
# This repair catches what the earlier stages' margins left. 10 ps covers
# this view's largest loss on unchanged paths (4.5 ps), the FF arcs that are
# dropped with both corners loaded (2.3 ps) and the error on nets that the
# slew repair above split (3.0 ps), which are estimated again from placement
# rather than kept at their stale extraction.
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
