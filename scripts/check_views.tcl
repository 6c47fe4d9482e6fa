source [file join $::env(DXU_ROOT) flow corners.tcl]

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set views $::env(VIEWS_DIR)
# Largest difference between an arc of the view and the flat timing it stands for
set tolerance 5.0
file mkdir $out

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {what} {
  if {$::failures} {
    puts "VIEWS CHECK FAILED: $::failures faults in the $what"
    exit 1
  }
  puts "VIEWS CHECK PASSED: $what"
  exit 0
}

# Worst slack of the paths from an input to registers, or of the paths to an
# output, INF when none is timed (an unconnected port or one held by case
# analysis). A path from an input straight to an output counts at the output,
# whose view arc it takes.
set straight_limit 50
proc port_slack {port min_max} {
  if {[get_property $port direction] eq "input"} {
    set ends {}
    set straight 0
    foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count $::straight_limit -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        incr straight
      } else {
        lappend ends $end
      }
    }
    if {$straight >= $::straight_limit} {
      error "[get_full_name $port] reaches $::straight_limit outputs or more, which hide its registers"
    }
  } else {
    # Only clocked launches: the resets reach their gated outputs unclocked,
    # through the synchronizers' clear, under a bound that no view carries
    set ends [find_timing_paths -from [all_clocks] -to $port -path_delay $min_max -group_path_count 1]
  }
  set slack INF
  foreach end $ends {
    set end_slack [get_property $end slack]
    if {$slack eq "INF" || $end_slack < $slack} {
      set slack $end_slack
    }
  }
  return $slack
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# LAYOUT ABSTRACT
# Pins (direction, layer, rectangle) and size of the LEF macro against the
# routed database, and no obstruction over the notch
if {$step eq "layout"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  read_lef -library $views/dxu.lef
  set master [[ord::get_db] findMaster dxu]
  if {$master eq "NULL"} {
    fail "$views/dxu.lef holds no macro dxu"
    finish "layout abstract"
  }

  set size_db [list [microns [$die dx]] [microns [$die dy]]]
  set size_lef [list [microns [$master getWidth]] [microns [$master getHeight]]]
  if {$size_db ne $size_lef} {
    fail "size: LEF $size_lef um, database $size_db um"
  }

  set shapes_db {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [microns [expr {[$box xMin] - [$die xMin]}]] \
          [microns [expr {[$box yMin] - [$die yMin]}]] [microns [expr {[$box xMax] - [$die xMin]}]] [microns [expr {[$box yMax] - [$die yMin]}]]]
      }
    }
    dict set shapes_db [$bterm getName] [list [$bterm getIoType] [lsort $boxes]]
  }
  set shapes_lef {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    dict set shapes_lef [$mterm getName] [list [$mterm getIoType] [lsort $boxes]]
  }

  set compared 0
  dict for {name shape} $shapes_db {
    if {![dict exists $shapes_lef $name]} {
      fail "pin $name is in the database but not in the LEF"
      continue
    }
    lassign $shape direction boxes
    lassign [dict get $shapes_lef $name] lef_direction lef_boxes
    if {$direction ne $lef_direction} {
      fail "pin $name: LEF direction $lef_direction, database $direction"
    }
    if {$boxes ne $lef_boxes} {
      fail "pin $name: LEF [lrange $lef_boxes 0 1], database [lrange $boxes 0 1]"
    }
    incr compared
  }
  foreach name [dict keys $shapes_lef] {
    if {![dict exists $shapes_db $name]} {
      fail "pin $name is in the LEF but not in the database"
    }
  }

  lassign [notch_box] notch_x notch_y die_x die_y
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  if {[llength $covered]} {
    fail "the LEF obstructs the notch above ([microns $notch_x], [microns $notch_y]) um on [llength $covered] layers ([lrange $covered 0 3] ...)"
  }

  puts "Size: LEF $size_lef um, database $size_db um"
  puts "Pins: $compared of [dict size $shapes_db] database pins compared with [dict size $shapes_lef] LEF pins"
  finish "layout abstract"
}

# FLAT TIMING
# The routed database with its parasitics and the mode's SDC, derates
# included, one corner in the session as when the views were written. Every
# port delay is set to 0 on its own clock, with no reference pin, so that a
# port's slack differs from the view's by the difference of their arcs alone.
# The ports are left undriven, as in the views, whose arcs do not follow the
# input transition. The clocks, uncertainty, load and port clocks that the SDC
# sets are recorded for the views.
if {$step eq "flat"} {
  set mode $::env(VIEWS_MODE)
  set corner [dict keys $corners]
  load_stage $::env(VIEWS_DB)
  read_spef -corner $corner $::env(VIEWS_SPEF)
  set ::clock_tree_built 1

  set recorded [open $out/ports_${mode}_$corner.sdc w]
  foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay} {
    rename ::$command ::sdc_$command
  }
  proc ::create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    set sources [lmap port [lindex $args end] {get_full_name $port}]
    puts $::recorded "create_clock -name $name -period $period \[get_ports {$sources}\]"
    sdc_create_clock {*}$args
  }
  proc ::set_clock_uncertainty {args} {
    puts $::recorded "set_clock_uncertainty [lrange $args 0 end-1] \[all_clocks\]"
    sdc_set_clock_uncertainty {*}$args
  }
  proc ::set_driving_cell {args} {}
  proc ::set_load {args} {
    puts $::recorded "set_load [lrange $args 0 end-1] \[all_outputs\]"
    sdc_set_load {*}$args
  }
  proc port_delay {command arguments} {
    set kept {}
    set values {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr i]] }
        -reference_pin { incr i }
        default {
          if {[string match -* $word]} {
            lappend kept $word
          } else {
            lappend values $word
          }
        }
      }
    }
    if {![info exists clock] || [llength $values] != 2} {
      error "$command $arguments: expected a clock, a delay and ports"
    }
    set clock [get_name [get_clocks $clock]]
    set ports [lmap port [lindex $values 1] {get_full_name $port}]
    puts $::recorded "$command 0 -clock $clock $kept \[get_ports {$ports}\]"
    sdc_$command 0 -clock $clock {*}$kept [lindex $values 1]
  }
  proc ::set_input_delay {args} { port_delay set_input_delay $args }
  proc ::set_output_delay {args} { port_delay set_output_delay $args }

  read_sdc_checked [file join $root constraints dxu_$mode.sdc]
  foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  close $recorded
  set_propagated_clock [all_clocks]
  # The ports' loads are timed right only once the parasitics are read again
  read_spef -corner $corner $::env(VIEWS_SPEF)

  set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set slacks [open $out/flat_${mode}_$corner.txt w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in {VDD VSS}} continue
    puts $slacks [list $name [get_property $port direction] [port_slack $port max] [port_slack $port min]]
  }
  close $slacks

  # Wrapper that instantiates the view with the block's ports
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $direction $bit]
    } else {
      dict set buses $name [list [list $direction {}]]
    }
  }
  set wrapper [open $out/dxu_view.v w]
  puts $wrapper "module dxu_view ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    lassign [lindex $bits 0] direction
    set indices [lsearch -all -inline -not [lmap bit $bits {lindex $bit 1}] {}]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  dxu u_dxu ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  puts "Flat timing of $mode at $corner written with [dict size $buses] ports"
  exit
}

# TIMING VIEW
# One Liberty view in a wrapper, under the port constraints recorded from the
# flat session, against the flat slack of every port. The late view's
# clock-to-output serves setup at the top's receivers and the early view's
# serves hold, so the other check of an output is reported but not judged.
# Setup and hold of the inputs are judged in both views.
if {$step eq "view"} {
  set mode $::env(VIEWS_MODE)
  set corner [dict keys $corners]
  set arcs $::env(VIEWS_ARCS)
  set view dxu_${mode}_${corner}_$arcs.lib
  read_liberty -corner $corner $views/$view
  read_lef -library $views/dxu.lef
  read_verilog $out/dxu_view.v
  link_design dxu_view
  source $out/ports_${mode}_$corner.sdc
  # The view's clock tree latency is its clock pins' clock_tree_path arcs,
  # which count only under a propagated clock
  set_propagated_clock [all_clocks]
  set unjudged [expr {$arcs eq "late" ? "output hold" : "output setup"}]

  # The func SDC bounds the resets by set_max_delay alone, which the view
  # does not carry. Their flat slack is reported instead.
  set unmodelled [expr {$mode eq "func" ? {rst_n cfg_rst_n} : {}}]

  set flat [open $out/flat_${mode}_$corner.txt]
  set worst [dict create]
  set untimed {}
  set compared 0
  while {[gets $flat line] >= 0} {
    lassign $line name direction flat_setup flat_hold
    set port [get_ports $name]
    foreach check {setup hold} min_max {max min} flat_slack [list $flat_setup $flat_hold] {
      set view_slack [port_slack $port $min_max]
      set kind "$direction $check"
      set judged [expr {$kind ne $unjudged}]
      set flat_timed [expr {$flat_slack ne "INF"}]
      set view_timed [expr {$view_slack ne "INF"}]
      if {!$flat_timed && !$view_timed} {
        lappend untimed "$name $check"
        continue
      }
      if {$name in $unmodelled && !$view_timed} {
        puts [format "Not in the view: %s %s, flat slack %.1f ps" $name $check $flat_slack]
        continue
      }
      if {$flat_timed != $view_timed} {
        if {$judged} {
          fail "$name $check: flat slack $flat_slack, view slack $view_slack"
        }
        continue
      }
      incr compared
      set difference [expr {$view_slack - $flat_slack}]
      if {![dict exists $worst $kind]} {
        dict set worst $kind [list {} 0.0 0]
      }
      lassign [dict get $worst $kind] worst_name worst_difference count
      if {abs($difference) >= abs($worst_difference)} {
        set worst_name $name
        set worst_difference $difference
      }
      dict set worst $kind [list $worst_name $worst_difference [incr count]]
      if {$judged && abs($difference) > $tolerance} {
        fail [format "%s %s: view slack %.1f ps, flat %.1f ps, differs by %.1f ps" $name $check $view_slack $flat_slack $difference]
      }
    }
  }
  close $flat

  puts [format "View %s: %d port checks compared with flat timing with derates, tolerance %.1f ps" $view $compared $tolerance]
  puts [format "%-14s %6s %-18s %10s" check ports "worst port" "view-flat"]
  dict for {kind record} $worst {
    lassign $record name difference count
    puts [format "%-14s %6d %-18s %7.1f ps%s" $kind $count $name $difference [expr {$kind eq $unjudged ? "   not judged" : ""}]]
  }
  puts "Untimed in both: [llength $untimed] port checks ([lrange $untimed 0 5] ...)"
  finish "$view"
}

error "VIEWS_STEP must be layout, flat or view, not $step"
