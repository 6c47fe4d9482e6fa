source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $root flow checks.tcl]

read_db $build/2_floorplan.odb
setup_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD and VSS bumps alternate on a 50 um grid by the parity of i + j. Each is a
# 16 um landing on M9 that belongs to the block only when it lies wholly over
# the L. The grid origin is chosen so that each rail has a bump as near as can
# be to both ends of the long leg, and then for the most bumps.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign [notch_box] notch_x notch_y
set notch_x [expr {$notch_x / double($dbu)}]
set notch_y [expr {$notch_y / double($dbu)}]
set pitch 50.0
set half 8.0

proc bump_grid {origin_x origin_y} {
  upvar width width height height notch_x notch_x notch_y notch_y pitch pitch half half
  set bumps {}
  for {set i 0} {$origin_x + $i * $pitch + $half <= $width} {incr i} {
    for {set j 0} {$origin_y + $j * $pitch + $half <= $height} {incr j} {
      set x [expr {$origin_x + $i * $pitch}]
      set y [expr {$origin_y + $j * $pitch}]
      if {$x - $half < 0 || $y - $half < 0} continue
      if {$x + $half > $notch_x && $y + $half > $notch_y} continue
      lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
    }
  }
  return $bumps
}

# Lexical comparison of scores, lower is better
proc score_less {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

set best {}
for {set step 0} {$step <= 100} {incr step} {
  set origin_x [expr {$half + 0.5 * $step}]
  set bumps [bump_grid $origin_x 25.0]
  set reach 0.0
  foreach rail {VDD VSS} {
    set xs {}
    foreach bump $bumps {
      lassign $bump net x y
      if {$net eq $rail && $y + $half <= $notch_y} {
        lappend xs $x
      }
    }
    if {![llength $xs]} {
      set reach $width
      continue
    }
    set xs [lsort -real $xs]
    set reach [expr {max($reach, [lindex $xs 0], $width - [lindex $xs end])}]
  }
  set score [list $reach [expr {-[llength $bumps]}] [expr {abs($origin_x - 25.0)}]]
  if {$best eq "" || [score_less $score [lindex $best 0]]} {
    set best [list $score $origin_x $bumps]
  }
}
lassign $best score origin_x bumps

# CORE GRID
# M1 and M2 rails and the platform's M5 and M6 straps. M7 straps every 2.025 um,
# then M8 and M9 straps that carry power only, as close as the LEF's
# wide-metal spacing of 1.0 um allows. The deck caps M9 at 2.0 um and M8 stays
# below the 1.805 um from which the LEF asks for two cuts in every via. The
# static drop is mostly lateral spreading from six bumps, and the short leg's
# northeast corner lies 60 to 80 um from the nearest VSS bumps. The VSS peak
# there is in the channel between banks R0 and R1, and the M7 pitch of 4.05 um
# a pair is the widest tried that still puts two VSS straps in it. Pitches that
# left one lost most of the margin, so check the channel again if the banks
# move. Denser M7 costs a stock-class V7.M8.AUX.2 marker for every V7 cut. The
# M9 pitch of 6.25 um divides the bump pitch, so every bump sees the same
# straps: a VSS strap is centred under each VSS bump, which puts three VSS
# straps and two VDD straps under every 16 um landing. The first M9 strap of
# the grid is VSS, centred at the offset from the core's edge.
set m9_pitch 6.25
set vss_bump_x [lindex [lsearch -inline -index 0 $bumps VSS] 1]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {fmod($vss_bump_x - $core_x0, $m9_pitch)}]
puts [format "M9 straps every %.2f um, offset %.3f um from the core's edge" $m9_pitch $m9_offset]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.481 -pitch 4.05 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart against the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the deck's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each bank draws 3 mW over 8.4 x 28 um through its eighteen M4 rails of each
# net. The core's M5 pitch crosses a bank with one or two straps of a net, so
# the banks get their own M5 straps every 1.08 um, and M6 and M7 straps every
# 2.7 um up to the core's M8.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
check_supplies

write_db $build/3_pdn.odb


# FEED POINTS
# A landing joins each M9 strap of its rail that lies under it over the whole
# 16 um, so each such strap is fed at eight 2 um points that tile the landing's
# length.
set layer [[ord::get_db_tech] findLayer M9]
set report [open $build/reports/bumps.rpt w]
puts $report [format "Bump grid origin (%.1f, 25.0) um, pitch %.0f um, landing %.0f um" $origin_x $pitch [expr {2 * $half}]]
puts $report [format "Farthest end of the long leg from a bump of each rail: %.1f um" [lindex $score 0]]
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump rail x y
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      if {[$box xMin] >= ($x - $half) * $dbu && [$box xMax] <= ($x + $half) * $dbu && $low <= $y - $half && $high >= $y + $half} {
        lappend straps $center
      }
    }
  }
  set want [expr {$rail eq "VSS" ? 3 : 2}]
  if {[llength [lsort -unique -real $straps]] < $want} {
    error "[llength [lsort -unique -real $straps]] M9 straps of $rail under the bump at ($x, $y), against $want"
  }
  foreach center [lsort -unique -real $straps] {
    foreach offset {-7 -5 -3 -1 1 3 5 7} {
      dict lappend sources $rail [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
    }
  }
  puts $report [format "%s bump at (%.1f, %.1f) um, on %d straps" $rail $x $y [llength [lsort -unique -real $straps]]]
}
close $report

set toml [open $build/dxu_bumps.toml w]
puts $toml "\[power\]"
foreach rail {VDD VSS} {
  puts $toml "sources.$rail = \[[join [dict get $sources $rail] {, }]\]"
}
close $toml
puts "Bumps: [llength $bumps] over the L, origin x [format %.1f $origin_x] um"
