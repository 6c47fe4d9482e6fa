source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $root flow checks.tcl]
source [file join $root flow scan.tcl]

read_verilog $build/1_synth.v
link_design dxu
setup_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED SIZE
set synthesized_area 0.0
set counts [dict create all 0 flops 0 clock_gates 0 macros 0 logic 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set synthesized_area [expr {$synthesized_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getName] {
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    default { dict incr counts logic }
  }
}
puts "Synthesized cells: [join [lmap {kind count} $counts {list $kind $count}] {, }]"

# SCAN FLOPS
# Swapped before sizing, so that the core is sized for the cells it will hold
set swapped [scan_swap]
puts "Scan: $swapped flops swapped to their scan twins"

read_sdc_checked [file join $root flow dxu_flow.sdc]

# OUTLINE
# A 1.6:1 rectangle of width W less its northeast corner (W/3 by H/2), fixed
# at RTL freeze from the netlist of that time at the 53% starting
# utilization. W is a multiple of three sites and H of two rows, so that the
# notch corner lies on the grid. A netlist change now moves the utilization,
# not the outline, the pins or the bumps.
set width $outline_width
set height $outline_height
set m $core_margin
set notch_x [expr {2.0 * $width / 3.0}]
set notch_y [expr {$height / 2.0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $notch_x) * ($height - $notch_y)}]
odb::dbIntProperty_create $block notch_x [expr {round($notch_x * $dbu)}]
odb::dbIntProperty_create $block notch_y [expr {round($notch_y * $dbu)}]
puts [format "Outline: W %.3f um, H %.3f um, notch corner (%.3f, %.3f)" $width $height $notch_x $notch_y]
puts [format "Areas: die box %.1f um2, L-shaped die %.1f um2, L-shaped core %.1f um2" \
  [expr {$width * $height}] [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}] $core_area]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells: synthesized %.1f um2, with scan %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $synthesized_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# NOTCH
# The fixed-point unit's register file sits in the notch: nothing of this block
# is placed or routed there, power included.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# MACROS
# Banks sit in facing pairs whose pin edges share a channel. The left macro of
# a pair is mirrored, so that its pins, on the west edge of the LEF, face east.
# A0 to A3 and R0, R1 hang from the north edge of the short leg, B0 to B3 from
# the notch's south edge in the long leg.
proc bank {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_bank_$name.u_sram" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "bank $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set master [[$block findInst [bank a0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]

# place_macro puts the pins on tracks, which can lift a macro past its edge by
# part of a track: it then goes one M4 pitch lower.
proc place_pair {left right x top} {
  upvar macro_width macro_width macro_channel macro_channel macro_height macro_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name [list $left $right] orientation {MY R0} column [list $x [expr {$x + $macro_width + $macro_channel}]] {
    set y [expr {$top - $macro_height}]
    set inst [bank $name]
    place_macro -macro_name $inst -location [list $column $y] -orientation $orientation
    set macro [[ord::get_db_block] findInst $inst]
    if {[[$macro getBBox] yMax] > round($top * $dbu)} {
      lassign [$macro getLocation] x_origin y_origin
      $macro setPlacementStatus PLACED
      $macro setLocation $x_origin [expr {$y_origin - round(0.048 * $dbu)}]
    }
  }
}

# Operand buffer A sits back to back from the west, above rotator 1. The
# result banks sit at the east end of the short leg, above the write stage.
set top [expr {$height - $m}]
set short_leg_end [expr {$notch_x - $m}]
set a_start [expr {$m + 0.1 * ($short_leg_end - $m)}]
place_pair a0 a1 $a_start $top
place_pair a2 a3 [expr {$a_start + $pair_width}] $top
place_pair r0 r1 [expr {$short_leg_end - 0.1 * ($short_leg_end - $m) - $pair_width}] $top

# Operand buffer B under the notch, centered on its south edge
set top [expr {$notch_y - $m}]
set b_start [expr {($notch_x - $m + $width - $m) / 2.0 - $pair_width}]
place_pair b0 b1 $b_start $top
place_pair b2 b3 [expr {$b_start + $pair_width}] $top

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# PINS
# Issue and completion on the west edge, fill, store, clk and rst_n on the
# south edge, the register port and test pins on the long leg's east edge.
# Nothing goes on the north edges or along the notch. Each group is spread
# evenly over its stretch of edge, on the edge layer's tracks.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary $names
}

proc place_edge {edge names from to} {
  upvar width width
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $width $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    incr index
  }
}

set corner 2.0
place_edge west [ports_of {cmp_*}] $corner [expr {0.3 * $height}]
place_edge west [ports_of {iss_*}] [expr {0.3 * $height}] [expr {$height - $corner}]
place_edge south [ports_of {fil_*}] $corner [expr {0.46 * $width}]
place_edge south [ports_of {clk rst_n}] [expr {0.46 * $width}] [expr {0.5 * $width}]
place_edge south [ports_of {stq_*}] [expr {0.5 * $width}] [expr {$width - $corner}]
place_edge east [ports_of {cfg_*}] $corner [expr {0.55 * $notch_y}]
place_edge east [ports_of {scan_* test_*}] [expr {0.55 * $notch_y}] [expr {$notch_y - $corner}]

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_floorplan.odb
