source [file join $::env(DXU_ROOT) flow corners.tcl]

# SETTINGS
foreach name {HOLD_DB HOLD_VIEW HOLD_MODE HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set design $::env(HOLD_DB)
set view $::env(HOLD_VIEW)
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)
if {$view ni {placement global_route spef}} {
  error "HOLD_VIEW is $view, not one of placement, global_route and spef"
}
set inputs [list $design]
if {$view eq "spef"} {
  if {![info exists ::env(HOLD_SPEF)]} {
    error "the spef view needs HOLD_SPEF"
  }
  lappend inputs $::env(HOLD_SPEF)
}
set sdc [expr {$mode eq "flow" ? [file join $root flow dxu_flow.sdc] : [file join $root constraints dxu_$mode.sdc]}]
lappend inputs $sdc
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
# Endpoints under this slack in the view get their data path written
set path_limit 60.0
if {[info exists ::env(HOLD_PATH_LIMIT)]} {
  set path_limit $::env(HOLD_PATH_LIMIT)
}
file mkdir $out

# With both corners loaded the FF arcs of some RVT XOR2, XNOR2 and HA cells
# are dropped, so the hold corner is loaded alone
if {[dict size $corners] != 1 || [dict keys $corners] ne "fast"} {
  error "hold loss is measured with DXU_CORNER=fast alone"
}

load_stage $design
set block [ord::get_db_block]

# The routed database ahead of the ECO carries nets named as their driving
# buffer, which extraction renamed
if {[info exists ::env(HOLD_RENAME)] && $::env(HOLD_RENAME)} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "Hold loss: $renamed nets renamed as in extraction"
}

# CONSTRAINTS
set ::clock_tree_built 1
if {$view eq "spef"} {
  read_spef $::env(HOLD_SPEF)
}
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Without the flow's hold buffers, the slack that hold repair starts from
if {[info exists ::env(HOLD_UNBUFFERED)] && $::env(HOLD_UNBUFFERED)} {
  # remove_buffers removes every buffer when it is given none it can find
  set hold_buffers [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]
  if {![llength $hold_buffers]} {
    error "$design has no hold buffers to remove"
  }
  set count [llength [get_cells -quiet *]]
  remove_buffers {*}$hold_buffers
  set removed [expr {$count - [llength [get_cells -quiet *]]}]
  if {$removed != [llength $hold_buffers]} {
    error "remove_buffers took out $removed cells for [llength $hold_buffers] hold buffers"
  }
  puts "Hold loss: $removed hold buffers removed"
}

# PARASITICS OF THE VIEW
switch $view {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # As the global-route stage routes, on a database without fillers
    remove_fillers
    set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-$max_routing_layer 0.1
    pin_access
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  spef {
    # Port loads are timed right only once the parasitics are read again
    read_spef $::env(HOLD_SPEF)
    report_parasitic_annotation
  }
}

# CLOCK LEAVES
proc leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return -
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return -
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  sta::sta_to_db_inst [$pin instance]
}

# Data path pins with their cells and places, and the pins of each net that
# a path pin drives, so that two databases can be compared path by path
proc path_signature {end} {
  set items {}
  foreach pin [[$end path] pins] {
    set inst [instance_of $pin]
    if {$inst eq "NULL"} {
      lappend items [get_full_name $pin]
      continue
    }
    lappend items "[get_full_name $pin] [[$inst getMaster] getName] [join [$inst getLocation] ,]"
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend items "net [lsort [lmap member [[$iterm getNet] getITerms] {$member getName}]]"
    }
  }
  join $items |
}

# HOLD ENDPOINTS
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set worst {}
foreach end $ends {
  set name [get_full_name [$end pin]]
  set slack [sta::time_sta_ui [$end slack]]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
  dict set worst $name [list $slack $end]
}
set table [open [file join $out endpoints.tsv] w]
set paths [open [file join $out paths.tsv] w]
puts $table [join {endpoint role kind slack startpoint launch_leaf capture_leaf} \t]
dict for {name entry} $worst {
  lassign $entry slack end
  set pin [$end pin]
  set inst [instance_of $pin]
  set start [get_property $end startpoint]
  set start_inst [instance_of $start]
  set kind data
  if {$inst eq "NULL"} {
    set kind port
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[[sta::sta_to_db_pin $pin] getMTerm] ne "NULL" && [[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "SI"} {
    set kind scan
  }
  set launch_leaf [expr {$start_inst eq "NULL" ? "-" : [leaf_of $start_inst]}]
  set capture_leaf [expr {$inst eq "NULL" ? "-" : [leaf_of $inst]}]
  puts $table [join [list $name [$end check_role] $kind [format %.4f $slack] [get_full_name $start] $launch_leaf $capture_leaf] \t]
  if {$slack < $path_limit} {
    puts $paths "$name\t[path_signature $end]"
  }
}
close $table
close $paths
puts [format "Hold loss: %s, view %s, mode %s: %d hold endpoints, worst %.2f ps" $design $view $mode \
  [dict size $worst] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
